// Clock mux output checker

`timescale 1ps/1ps

module clock_mux_monitor #(
  parameter string   NAME = "mux",
  parameter longint  MIN_PULSE = 0,
  parameter longint  SLOW_PERIOD = 0,
  parameter longint  EDGE_WINDOW = 500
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
  longint switch_start = 0;
  longint deadline = 0;
  longint last_foreign = -1;
  longint shortest = 0;
  longint longest_switch = 0;
  bit     target_b = 0;
  bit     pending = 0;
  bit     tracking = 0;
  int     switches = 0;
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

  always @(posedge excluded) begin
    pending = 0;
    tracking = 0;
  end

  always @(select_b or negedge excluded) begin
    if (!excluded) begin
      target_b = select_b;
      switch_start = $time;
      deadline = $time + 8 * SLOW_PERIOD;
      last_foreign = -1;
      pending = 1;
      tracking = 1;
    end
  end

  // Check every output edge
  always @(clk_out) begin
    longint now;
    bit     from_a;
    bit     from_b;
    bit     foreign;

    now = $time;

    // Pulse length, outside resets and scan and not across their ends
    if (last_edge >= 0 && !excluded && excluded_end < last_edge) begin
      pulses++;
      if (shortest == 0 || now - last_edge < shortest) begin
        shortest = now - last_edge;
      end
      if (now - last_edge < MIN_PULSE) begin
        fail($sformatf("%0s pulse of %0d ps, shorter than %0d ps", clk_out ? "low " : "high", now - last_edge, MIN_PULSE));
      end
    end
    last_edge = now;

    // Attribute the edge to a source, except the step of the test mux as scan_mode ends
    if (!excluded && now - excluded_end > EDGE_WINDOW) begin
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

      // The switch is done at the first new-source rising edge after the last old-source edge
      if (clk_out && !foreign && pending && tracking && (target_b ? from_b : from_a)) begin
        pending = 0;
        switches++;
        if (now - switch_start > longest_switch) begin
          longest_switch = now - switch_start;
        end
      end
    end
  end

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
    if (in_scan && scan_mode && clk_out !== scan_clk) begin
      fail("output does not follow scan_clk in scan_mode");
    end
  end

endmodule
