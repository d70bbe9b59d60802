// Reset synchronizer

module mcfi_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic hold_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_1;
  logic stage_2;

  // assert at once on rst_n_in, two edges after hold_n falls, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_1 <= 1'b0;
      stage_2 <= 1'b0;
    end else begin
      stage_1 <= hold_n;
      stage_2 <= stage_1;
    end
  end

  // scan bypass
  assign rst_n_out = test_mode ? rst_n_in : stage_2;

endmodule
