// Clock test mux

module mcfi_clock_test_mux (
  input  logic functional_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic functional_n;
  logic scan_n;

  // Pairs of NAND2 stages, as in mcfi_clock_mux, so that the output keeps
  // the duty cycle of its source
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
