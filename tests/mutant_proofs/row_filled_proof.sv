// Fill writer reset proof

module row_filled_proof (
  input logic         clk,
  input logic         raw_rst_n,
  input logic         hold_n,
  input logic         id_take,
  input logic         id_frame,
  input logic [5:0]   id_entry,
  input logic         id_row,
  input logic         r_valid,
  input logic [3:0]   r_id,
  input logic         r_last,
  input logic [127:0] r_data
);

  logic         test_mode;
  logic         rst_n;
  logic         id_available;
  logic [3:0]   id_free;
  logic         r_ready;
  logic [3:0]   fill_write;
  logic [35:0]  fill_addr;
  logic [127:0] fill_data;
  logic         row_filled;
  logic         row_filled_frame;
  logic [5:0]   row_filled_entry;
  logic         mutant_row_filled;
  logic         reset_seen = 1'b0;

  // hold scan mode off, or on for the bypass
`ifdef SCAN_BYPASS
  assign test_mode = 1'b1;
`else
  assign test_mode = 1'b0;
`endif

  // proc reset as the fetch engine gets it
  mcfi_reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (raw_rst_n),
    .hold_n    (hold_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  mcfi_fetch_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .id_available     (id_available),
    .id_free          (id_free),
    .id_take          (id_take),
    .id_frame         (id_frame),
    .id_entry         (id_entry),
    .id_row           (id_row),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_last           (r_last),
    .r_data           (r_data),
    .fill_write       (fill_write),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .row_filled       (row_filled),
    .row_filled_frame (row_filled_frame),
    .row_filled_entry (row_filled_entry)
  );

  // The mutant's flip-flop takes the same input, second_half & r_last, with no reset.
  always_ff @(posedge clk) begin
    mutant_row_filled <= r_ready & r_last;
  end

  // Judge nothing before the first reset
  always @($global_clock) begin
    if (!raw_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen && rst_n) begin
      assert (mutant_row_filled == row_filled);
    end
  end

endmodule
