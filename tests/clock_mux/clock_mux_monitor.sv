// Clock mux output checker

`timescale 1ps/1ps

module clock_mux_monitor #(
  parameter string   NAME = "mux",
  parameter longint  MIN_PULSE = 0,
  parameter longint  SLOW_PERIOD = 0,
  parameter longint  SOURCE_LATENCY = 0,
  parameter longint  CONTROL_LATENCY = 0,
  parameter longint  SCAN_LATENCY = 0,
  parameter longint  EDGE_WINDOW = 500 + SOURCE_LATENCY
) (
  input logic source_a,
  input logic source_b,
  input logic scan_clk,
  input logic clk_out,
  input logic select_b,
  input logic scan_mode,
  input logic excluded,
  input logic domain_reset
);

  longint rise_a = -1;
  longint fall_a = -1;
  longint rise_b = -1;
  longint fall_b = -1;
  longint last_edge = -1;
  longint excluded_end = 0;
  longint excluded_start = 0;
  longint scan_start = 0;
  longint switch_start = 0;
  longint deadline = 0;
  longint last_foreign = -1;
  longint shortest = 0;
  longint shortest_high = 0;
  longint shortest_low = 0;
  longint steady_high = 0;
  longint steady_low = 0;
  longint domain_high = 0;
  longint domain_low = 0;
  longint reset_entry = 0;
  longint reset_exit = 0;
  longint scan_entry = 0;
  longint scan_exit = 0;
  bit     window_scan = 0;
  bit     restart_open = 0;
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
  int     reset_in_flight = 0;
  int     scan_in_flight = 0;
  int     restarts = 0;
  int     restarts_on_a = 0;
  int     domain_pulses = 0;
  int     pulses = 0;
  int     errors = 0;
  int     pulse_errors = 0;
  int     edge_errors = 0;
  int     restart_errors = 0;
  int     switch_errors = 0;
  int     scan_errors = 0;

  // Print the first ten errors, and every error that is not a short
  // pulse, since a netlist with a distorted duty cycle gives one short
  // pulse each cycle and would hide the rarer kinds
  function automatic void fail(input string message, input bit always_print = 1);
    errors++;
    if (errors <= 10 || always_print) begin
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
    restart_open = 1;
  end

  always @(posedge scan_mode) begin
    scan_start = $time;
    window_scan = 1;
  end

  // Count switches cut short by all three resets or by scan_mode
  always @(posedge excluded) begin
    excluded_start = $time;
    window_scan = scan_mode;
    if (pending && tracking) begin
      if (scan_mode) begin
        scan_in_flight++;
      end else begin
        reset_in_flight++;
      end
    end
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
    bit     entering;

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
      // Track pulses during one- or two-domain resets, which must not reach the muxes
      if (domain_reset) begin
        domain_pulses++;
        if (!clk_out && (domain_high == 0 || now - last_edge < domain_high)) begin
          domain_high = now - last_edge;
        end
        if (clk_out && (domain_low == 0 || now - last_edge < domain_low)) begin
          domain_low = now - last_edge;
        end
      end
      if (now - last_edge < MIN_PULSE) begin
        pulse_errors++;
        fail($sformatf("%0s pulse of %0d ps, shorter than %0d ps", clk_out ? "low " : "high", now - last_edge, MIN_PULSE), 0);
      end
    end else if (last_edge >= 0) begin
      // Keep the shortest unchecked pulse at the start and at the end of each kind of window.
      // A pulse that begins as the window starts counts to the start, even if a brief overlap of the resets ends inside it.
      entering = excluded || last_edge <= excluded_start + CONTROL_LATENCY;
      if (window_scan && entering && (scan_entry == 0 || now - last_edge < scan_entry)) begin
        scan_entry = now - last_edge;
      end
      if (window_scan && !entering && (scan_exit == 0 || now - last_edge < scan_exit)) begin
        scan_exit = now - last_edge;
      end
      if (!window_scan && entering && (reset_entry == 0 || now - last_edge < reset_entry)) begin
        reset_entry = now - last_edge;
      end
      if (!window_scan && !entering && (reset_exit == 0 || now - last_edge < reset_exit)) begin
        reset_exit = now - last_edge;
      end
    end
    last_edge = now;
    open_at_last_edge = pending;

    // Attribute the edge to a source, except the step of the test mux as scan_mode ends
    if (!excluded && now - excluded_end > EDGE_WINDOW + CONTROL_LATENCY) begin
      from_a = clk_out ? (rise_a >= 0 && now - rise_a <= EDGE_WINDOW) : (fall_a >= 0 && now - fall_a <= EDGE_WINDOW);
      from_b = clk_out ? (rise_b >= 0 && now - rise_b <= EDGE_WINDOW) : (fall_b >= 0 && now - fall_b <= EDGE_WINDOW);
      if (!from_a && !from_b) begin
        edge_errors++;
        fail("output edge without a source edge");
      end

      // The first rising edge after the resets or scan_mode end comes from the 120 Hz source
      if (clk_out && restart_open) begin
        restart_open = 0;
        restarts++;
        if (from_a) begin
          restarts_on_a++;
        end else begin
          restart_errors++;
          fail("first rising edge after the resets or scan_mode not from source a");
        end
      end

      foreign = target_b ? (from_a && !from_b) : (from_b && !from_a);
      if (foreign && tracking) begin
        last_foreign = now;
        if (now > deadline) begin
          switch_errors++;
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
    $display("SUMMARY mux=%0s seed=%0d switches=%0d to_a=%0d to_b=%0d after_release=%0d changes_in_flight=%0d reset_in_flight=%0d scan_in_flight=%0d restarts=%0d restarts_on_a=%0d pulses=%0d shortest_high_ps=%0d shortest_low_ps=%0d steady_high_ps=%0d steady_low_ps=%0d domain_pulses=%0d domain_high_ps=%0d domain_low_ps=%0d reset_entry_ps=%0d reset_exit_ps=%0d scan_entry_ps=%0d scan_exit_ps=%0d min_pulse_ps=%0d longest_switch_ps=%0d slow_period_ps=%0d source_latency_ps=%0d control_latency_ps=%0d errors=%0d pulse_errors=%0d edge_errors=%0d restart_errors=%0d switch_errors=%0d scan_errors=%0d",
      label, seed, switches, switches_to_a, switches_to_b, switches_after_release, changes_in_flight, reset_in_flight, scan_in_flight,
      restarts, restarts_on_a, pulses, shortest_high, shortest_low, steady_high, steady_low, domain_pulses, domain_high, domain_low,
      reset_entry, reset_exit, scan_entry, scan_exit, MIN_PULSE, longest_switch, SLOW_PERIOD, SOURCE_LATENCY, CONTROL_LATENCY, errors,
      pulse_errors, edge_errors, restart_errors, switch_errors, scan_errors);
  endfunction

  // Switch deadline
  always #1000 begin
    if (pending && tracking && !excluded && $time > deadline) begin
      switch_errors++;
      fail($sformatf("switch not done within eight cycles (%0d ps)", 8 * SLOW_PERIOD));
      pending = 0;
    end
  end

  // Scan clock passes straight through
  always @(scan_clk) begin
    bit in_scan;

    in_scan = scan_mode;
    #(EDGE_WINDOW);
    if (in_scan && scan_mode && $time > scan_start + SCAN_LATENCY && clk_out !== scan_clk) begin
      scan_errors++;
      fail("output does not follow scan_clk in scan_mode");
    end
  end

endmodule
