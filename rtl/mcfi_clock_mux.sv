// Glitch-free clock mux

module mcfi_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  input  logic mux_rst_n,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic disable_a_1;
  logic disable_a_2;
  logic disable_a;
  logic enable_b_1;
  logic enable_b_2;
  logic enable_b;
  logic enable_a;
  logic gated_a_n;
  logic gated_b_n;
  logic functional_clk;
  logic functional_n;
  logic scan_n;

  // source a side, stored inverted so that reset selects source a
  always_ff @(posedge clk_a or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      disable_a_1 <= 1'b0;
      disable_a_2 <= 1'b0;
    end else begin
      disable_a_1 <= select_b | enable_b;
      disable_a_2 <= disable_a_1;
    end
  end

  always_ff @(negedge clk_a or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      disable_a <= 1'b0;
    end else begin
      disable_a <= disable_a_2;
    end
  end

  // source b side
  always_ff @(posedge clk_b or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      enable_b_1 <= 1'b0;
      enable_b_2 <= 1'b0;
    end else begin
      enable_b_1 <= select_b & disable_a;
      enable_b_2 <= enable_b_1;
    end
  end

  always_ff @(negedge clk_b or negedge mux_rst_n) begin
    if (!mux_rst_n) begin
      enable_b <= 1'b0;
    end else begin
      enable_b <= enable_b_2;
    end
  end

  assign enable_a = ~disable_a;

  // Gating, OR and test mux as pairs of NAND2 stages, kept as cells so
  // that each enable stays on its own gate. Each output edge passes one
  // rising and one falling NAND output in every pair, so the cells' rise
  // and fall delays nearly cancel and the mux keeps the source's duty
  // cycle. AND, OR and mux2 cells shortened every low pulse by about
  // 70 ps at the slow corner (runs/t16_clock_mux_distortion.rst).
  sg13g2_nand2_1 u_gate_a (
    .A (clk_a),
    .B (enable_a),
    .Y (gated_a_n)
  );

  sg13g2_nand2_1 u_gate_b (
    .A (clk_b),
    .B (enable_b),
    .Y (gated_b_n)
  );

  sg13g2_nand2_1 u_or (
    .A (gated_a_n),
    .B (gated_b_n),
    .Y (functional_clk)
  );

  // Test mux: scan_clk while scan_mode is 1
  sg13g2_nand2b_1 u_test_f (
    .A_N (scan_mode),
    .B   (functional_clk),
    .Y   (functional_n)
  );

  sg13g2_nand2_1 u_test_s (
    .A (scan_clk),
    .B (scan_mode),
    .Y (scan_n)
  );

  sg13g2_nand2_2 u_test (
    .A (functional_n),
    .B (scan_n),
    .Y (clk_out)
  );

endmodule
