// Clock mux output checker

`timescale 1ps/1ps

module clock_mux_monitor #(
  parameter string   NAME = "mux",
  parameter longint  MIN_PULSE = 0,
  parameter longint  SLOW_PERIOD = 0,
  parameter longint  SOURCE_LATENCY = 0,
  parameter longint  CONTROL_LATENCY = 0,
  parameter longint  EDGE_WINDOW = 500 + SOURCE_LATENCY
) (
  input logic source_a,
  input logic source_b,
  input logic scan_clk,
  input logic clk_out,
  input logic select_b,
  input logic scan_mode,
  input logic excluded
);

  longint rise_a = -1;
  longint fall_a = -1;
  longint rise_b = -1;
  longint fall_b = -1;
  longint last_edge = -1;
  longint excluded_end = 0;
  longint scan_start = 0;
  longint switch_start = 0;
  longint deadline = 0;
  longint last_foreign = -1;
  longint shortest = 0;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint steady_high = 0;
  longint steady_low = 0;
  bit     open_at_last_edge = 0;
  longint longest_switch = 0;
  bit     target_b = 0;
  bit     pending = 0;
  bit     tracking = 0;
  bit     released = 0;
  bit     seen_select = 0;
  bit     counted = 0;
  int     switches = 0;
  int     switches_to_a = 0;
  int     switches_to_b = 0;
  int     switches_after_release = 0;
  int     changes_in_flight = 0;
  int     pulses = 0;
  int     errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t ps %s: ERROR %s", $time, NAME, message);
    end
  endfunction

  // Record source edges
  always @(posedge source_a) rise_a = $time;
  always @(negedge source_a) fall_a = $time;
  always @(posedge source_b) rise_b = $time;
  always @(negedge source_b) fall_b = $time;

  // Start a switch at each select change outside resets and scan
  always @(negedge excluded) begin
    excluded_end = $time;
  end

  always @(posedge scan_mode) begin
    scan_start = $time;
  end

  always @(posedge excluded) begin
    pending = 0;
    tracking = 0;
  end

  always @(select_b or negedge excluded) begin
    if (!excluded) begin
      if (pending && tracking) begin
        changes_in_flight++;
      end
      target_b = select_b;
      released = select_b == seen_select;
      switch_start = $time;
      deadline = $time + 8 * SLOW_PERIOD;
      last_foreign = -1;
      pending = 1;
      tracking = 1;
      counted = 0;
    end
    seen_select = select_b;
  end

  // Check every output edge
  always @(clk_out) begin
    longint now;
    bit     from_a;
    bit     from_b;
    bit     foreign;

    now = $time;

    // Pulse length, outside resets and scan and not across their ends, which reach the output late in a netlist
    if (last_edge >= 0 && !excluded && excluded_end + CONTROL_LATENCY < last_edge) begin
      pulses++;
      if (shortest == 0 || now - last_edge < shortest) begin
        shortest = now - last_edge;
      end
      if (!clk_out && (shortest_high == 0 || now - last_edge < shortest_high)) begin
        shortest_high = now - last_edge;
      end
      if (clk_out && (shortest_low == 0 || now - last_edge < shortest_low)) begin
        shortest_low = now - last_edge;
      end

      // Track pulses outside switches, which show the path's own duty-cycle distortion
      if (!pending && !open_at_last_edge) begin
        if (!clk_out && (steady_high == 0 || now - last_edge < steady_high)) begin
          steady_high = now - last_edge;
        end
        if (clk_out && (steady_low == 0 || now - last_edge < steady_low)) begin
          steady_low = now - last_edge;
        end
      end
      if (now - last_edge < MIN_PULSE) begin
        fail($sformatf("%0s pulse of %0d ps, shorter than %0d ps", clk_out ? "low " : "high", now - last_edge, MIN_PULSE));
      end
    end
    last_edge = now;
    open_at_last_edge = pending;

    // Attribute the edge to a source, except the step of the test mux as scan_mode ends
    if (!excluded && now - excluded_end > EDGE_WINDOW + CONTROL_LATENCY) begin
      from_a = clk_out ? (rise_a >= 0 && now - rise_a <= EDGE_WINDOW) : (fall_a >= 0 && now - fall_a <= EDGE_WINDOW);
      from_b = clk_out ? (rise_b >= 0 && now - rise_b <= EDGE_WINDOW) : (fall_b >= 0 && now - fall_b <= EDGE_WINDOW);
      if (!from_a && !from_b) begin
        fail("output edge without a source edge");
      end

      foreign = target_b ? (from_a && !from_b) : (from_b && !from_a);
      if (foreign && tracking) begin
        last_foreign = now;
        if (now > deadline) begin
          fail($sformatf("old source still at the output %0d ps after the switch", now - switch_start));
        end
        pending = 1;
      end

      // The switch is done at the first new-source rising edge after the last old-source edge.
      // An old-source edge after that reopens it, so a switch is counted once but timed to its last end.
      if (clk_out && !foreign && pending && tracking && (target_b ? from_b : from_a)) begin
        pending = 0;
        if (!counted) begin
          counted = 1;
          switches++;
          if (released) begin
            switches_after_release++;
          end else if (target_b) begin
            switches_to_b++;
          end else begin
            switches_to_a++;
          end
        end
        if (now - switch_start > longest_switch) begin
          longest_switch = now - switch_start;
        end
      end
    end
  end

  // Print the machine-readable summary
  function automatic void summary(input string label, input int seed);
    $display("SUMMARY mux=%0s seed=%0d switches=%0d to_a=%0d to_b=%0d after_release=%0d changes_in_flight=%0d pulses=%0d shortest_high_ps=%0d shortest_low_ps=%0d steady_high_ps=%0d steady_low_ps=%0d min_pulse_ps=%0d longest_switch_ps=%0d slow_period_ps=%0d source_latency_ps=%0d control_latency_ps=%0d errors=%0d",
      label, seed, switches, switches_to_a, switches_to_b, switches_after_release, changes_in_flight, pulses, shortest_high, shortest_low,
      steady_high, steady_low, MIN_PULSE, longest_switch, SLOW_PERIOD, SOURCE_LATENCY, CONTROL_LATENCY, errors);
  endfunction

  // Switch deadline
  always #1000 begin
    if (pending && tracking && !excluded && $time > deadline) begin
      fail($sformatf("switch not done within eight cycles (%0d ps)", 8 * SLOW_PERIOD));
      pending = 0;
    end
  end

  // Scan clock passes straight through
  always @(scan_clk) begin
    bit in_scan;

    in_scan = scan_mode;
    #(EDGE_WINDOW);
    if (in_scan && scan_mode && $time > scan_start + CONTROL_LATENCY && clk_out !== scan_clk) begin
      fail("output does not follow scan_clk in scan_mode");
    end
  end

endmodule
