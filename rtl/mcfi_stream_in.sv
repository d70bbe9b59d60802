// Stream input

module mcfi_stream_in (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_proc_rst_n,
  input  logic        fab_proc_in_reset,
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [63:0] s_data,
  input  logic        s_last,
  input  logic        proc_clk,
  input  logic        proc_fab_rst_n,
  input  logic        proc_fab_in_reset,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  input  logic        test_mode
);

  logic        accept;
  logic        pin_valid;
  logic [63:0] pin_data;
  logic        pin_last;
  logic        pin_clk;
  logic        skid_valid;
  logic        skid_valid_next;
  logic        skid_load;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_clk;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [64:0] fifo_data;
  logic        fifo_out_valid;
  logic        packet_open;
  logic        packet_open_next;
  logic        discard;

  // capture at the pins
  assign accept = s_valid & s_ready;

  mcfi_clock_gate u_pin_gate (
    .clk         (fab_clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= s_data;
    pin_last <= s_last;
  end

  // A pin beat that cannot enter the FIFO moves to the skid register,
  // because s_ready was already high for the next beat.
  assign skid_load = s_ready & pin_valid & ~fifo_ready;

  mcfi_clock_gate u_skid_gate (
    .clk         (fab_clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= pin_data;
    skid_last <= pin_last;
  end

  // Follow packet boundaries at the pins on fab_rst_n alone. After a proc reset the
  // rest of a packet that the pins had started is discarded, so the FIFO restarts at a header.
  assign packet_open_next = accept ? ~s_last : packet_open;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      packet_open <= 1'b0;
      discard <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
      if (fab_proc_in_reset) begin
        discard <= packet_open_next;
      end else if (accept && s_last) begin
        discard <= 1'b0;
      end
    end
  end

  // track both stages
  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~fifo_ready;
    end else begin
      skid_valid_next = skid_load;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_proc_rst_n) begin
    if (!fab_proc_rst_n) begin
      pin_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      if (s_ready) begin
        pin_valid <= s_valid & ~discard;
      end
      skid_valid <= skid_valid_next;
      s_ready <= ~skid_valid_next & ~fab_proc_in_reset;
    end
  end

  // write the older beat first
  assign fifo_valid = skid_valid | pin_valid;
  assign fifo_data = skid_valid ? {skid_last, skid_data} : {pin_last, pin_data};

  mcfi_async_fifo #(
    .WIDTH      (65),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .wr_clk    (fab_clk),
    .wr_rst_n  (fab_proc_rst_n),
    .wr_valid  (fifo_valid),
    .wr_ready  (fifo_ready),
    .wr_data   (fifo_data),
    .rd_clk    (proc_clk),
    .rd_rst_n  (proc_fab_rst_n),
    .rd_valid  (fifo_out_valid),
    .rd_ready  (beat_ready & ~proc_fab_in_reset),
    .rd_data   ({beat_last, beat_data}),
    .test_mode (test_mode)
  );

  // Hold the parser while fab_clk is in reset, because the write pointer has
  // been cleared and its synchronized copy can be a mixture for a cycle.
  assign beat_valid = fifo_out_valid & ~proc_fab_in_reset;

endmodule
