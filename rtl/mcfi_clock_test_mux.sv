// Clock test mux

module mcfi_clock_test_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_test (
    .A0 (functional_clk),
    .A1 (scan_clk),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
