// Scan-out gate proof

module scan_out_proof (
  input logic [7:0] stitched_end,
  input logic       scan_mode
);

  logic [7:0] chain_end;
  logic [7:0] design_out;
  logic [7:0] mutant_out;

  // tie the chain ends as the top does, or free them as after stitching
`ifdef STITCHED
  assign chain_end = stitched_end;
`else
  assign chain_end = 8'd0;
`endif

  mcfi_scan_out u_design (
    .chain_end (chain_end),
    .scan_mode (scan_mode),
    .scan_out  (design_out)
  );

  mcfi_scan_out_mutant u_mutant (
    .chain_end (chain_end),
    .scan_mode (scan_mode),
    .scan_out  (mutant_out)
  );

  always_comb begin
    assert (mutant_out == design_out);
  end

endmodule
