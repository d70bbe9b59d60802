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
  logic gated_a;
  logic gated_b;
  logic functional_clk;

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

  // gating cells, kept as cells so that each enable stays on its own AND
  sg13g2_and2_1 u_gate_a (
    .A (clk_a),
    .B (enable_a),
    .X (gated_a)
  );

  sg13g2_and2_1 u_gate_b (
    .A (clk_b),
    .B (enable_b),
    .X (gated_b)
  );

  sg13g2_or2_1 u_or (
    .A (gated_a),
    .B (gated_b),
    .X (functional_clk)
  );

  sg13g2_mux2_2 u_test (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
