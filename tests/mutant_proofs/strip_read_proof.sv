// Strip buffer capture proof

module strip_read_proof (
  input logic         clk,
  input logic         rst_n,
  input logic         frame_start,
  input logic         frame_tag,
  input logic [7:0]   frame_blocks,
  input logic [6:0]   frame_strips,
  input logic         frame_event,
  input logic         elem_valid,
  input logic [127:0] elem_data,
  input logic         elem_tag,
  input logic         pixel_ready
);

  logic         test_mode;
  logic         elem_ready;
  logic         pixel_valid;
  logic [147:0] pixel_word;
  logic [5:0]   macro_read;
  logic [5:0]   read_1;
  logic [5:0]   read_2;
  logic [63:0]  captured [6];
  logic [63:0]  captured_last [6];
  logic [1:0]   edges = 2'd0;
  logic         reset_seen = 1'b0;

  // Hold scan mode with the clock running
  assign test_mode = 1'b1;

  mcfi_strip_buffer u_strip (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .frame_start  (frame_start),
    .frame_tag    (frame_tag),
    .frame_blocks (frame_blocks),
    .frame_strips (frame_strips),
    .frame_event  (frame_event),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready),
    .elem_data    (elem_data),
    .elem_tag     (elem_tag),
    .pixel_valid  (pixel_valid),
    .pixel_ready  (pixel_ready),
    .pixel_word   (pixel_word)
  );

  // Read each macro's pins, in the order of the capture registers
  assign macro_read[0] = u_strip.u_bank_0_lo.pin_enable & ~u_strip.u_bank_0_lo.pin_write;
  assign macro_read[1] = u_strip.u_bank_0_hi.pin_enable & ~u_strip.u_bank_0_hi.pin_write;
  assign macro_read[2] = u_strip.u_bank_1_lo.pin_enable & ~u_strip.u_bank_1_lo.pin_write;
  assign macro_read[3] = u_strip.u_bank_1_hi.pin_enable & ~u_strip.u_bank_1_hi.pin_write;
  assign macro_read[4] = u_strip.u_bank_2_lo.pin_enable & ~u_strip.u_bank_2_lo.pin_write;
  assign macro_read[5] = u_strip.u_bank_2_hi.pin_enable & ~u_strip.u_bank_2_hi.pin_write;

  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    assign captured[macro] = u_strip.g_capture[macro].captured;
  end

  // Keep two cycles of read history and the last captured words
  always_ff @(posedge clk) begin
    read_1 <= macro_read;
    read_2 <= read_1;
    captured_last <= captured;
  end

  // Count the edges since the last reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      edges <= 2'd0;
    end else if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  // Check each capture register. Its open gate takes A_DOUT at every edge,
  // so it may change only at the edge after a read of its own macro.
  always_comb begin
    if (reset_seen && edges >= 2'd2) begin
      for (int macro = 0; macro < 6; macro++) begin
        if (captured[macro] != captured_last[macro]) begin
          assert (read_2[macro]);
        end
      end
    end
  end

endmodule
