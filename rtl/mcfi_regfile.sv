// Register file

module mcfi_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_data,
  output logic [7:0]  reg_frame_blocks,
  output logic [6:0]  reg_frame_strips,
  output logic [19:0] reg_fb_base,
  output logic [19:0] reg_fb_size,
  output logic [10:0] reg_fb_stride,
  output logic [8:0]  reg_gain,
  output logic        reg_blend_mode,
  output logic [23:0] reg_cadence_threshold,
  input  logic        raster_waiting,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  output logic [10:0] h_active,
  output logic [10:0] h_total,
  output logic [10:0] h_sync_start,
  output logic [10:0] h_sync_end,
  output logic [10:0] v_active,
  output logic [10:0] v_total,
  output logic [10:0] v_sync_start,
  output logic [10:0] v_sync_end,
  output logic        raster_update
);

  localparam logic [7:0] INDEX_FRAME_BLOCKS = 8'h00;
  localparam logic [7:0] INDEX_FRAME_STRIPS = 8'h01;
  localparam logic [7:0] INDEX_FB_BASE = 8'h02;
  localparam logic [7:0] INDEX_FB_SIZE = 8'h03;
  localparam logic [7:0] INDEX_FB_STRIDE = 8'h04;
  localparam logic [7:0] INDEX_GAIN = 8'h05;
  localparam logic [7:0] INDEX_BLEND_MODE = 8'h06;
  localparam logic [7:0] INDEX_CADENCE_THRESHOLD = 8'h07;
  localparam logic [4:0] INDEX_RASTER = 5'b00010;

  localparam logic [87:0] RASTER_RESET = {
    11'd776,
    11'd772,
    11'd790,
    11'd768,
    11'd720,
    11'd700,
    11'd750,
    11'd683
  };

  logic        write_frame_blocks;
  logic        write_frame_strips;
  logic        write_fb_base;
  logic        write_fb_size;
  logic        write_fb_stride;
  logic        write_gain;
  logic        write_blend_mode;
  logic        write_cadence_threshold;
  logic        frame_blocks_clk;
  logic        fb_base_clk;
  logic        fb_size_clk;
  logic        fb_stride_clk;
  logic        gain_clk;
  logic        cadence_threshold_clk;
  logic        pix_waiting;
  logic        raster_busy;
  logic        commit;
  logic        committed;
  logic        raster_send;

  // decode the writes
  assign write_frame_blocks = cfg_write & cfg_index == INDEX_FRAME_BLOCKS;
  assign write_frame_strips = cfg_write & cfg_index == INDEX_FRAME_STRIPS;
  assign write_fb_base = cfg_write & cfg_index == INDEX_FB_BASE;
  assign write_fb_size = cfg_write & cfg_index == INDEX_FB_SIZE;
  assign write_fb_stride = cfg_write & cfg_index == INDEX_FB_STRIDE;
  assign write_gain = cfg_write & cfg_index == INDEX_GAIN;
  assign write_blend_mode = cfg_write & cfg_index == INDEX_BLEND_MODE;
  assign write_cadence_threshold = cfg_write & cfg_index == INDEX_CADENCE_THRESHOLD;

  // frame geometry
  mcfi_clock_gate u_frame_blocks_gate (
    .clk         (clk),
    .enable      (write_frame_blocks),
    .test_enable (test_mode),
    .gated_clk   (frame_blocks_clk)
  );

  always_ff @(posedge frame_blocks_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_frame_blocks <= 8'd171;
    end else begin
      reg_frame_blocks <= cfg_data[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_frame_strips <= 7'd96;
    end else if (write_frame_strips) begin
      reg_frame_strips <= cfg_data[6:0];
    end
  end

  // frame buffers
  mcfi_clock_gate u_fb_base_gate (
    .clk         (clk),
    .enable      (write_fb_base),
    .test_enable (test_mode),
    .gated_clk   (fb_base_clk)
  );

  always_ff @(posedge fb_base_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_fb_base <= 20'h00000;
    end else begin
      reg_fb_base <= cfg_data[31:12];
    end
  end

  mcfi_clock_gate u_fb_size_gate (
    .clk         (clk),
    .enable      (write_fb_size),
    .test_enable (test_mode),
    .gated_clk   (fb_size_clk)
  );

  always_ff @(posedge fb_size_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_fb_size <= 20'h00204;
    end else begin
      reg_fb_size <= cfg_data[31:12];
    end
  end

  mcfi_clock_gate u_fb_stride_gate (
    .clk         (clk),
    .enable      (write_fb_stride),
    .test_enable (test_mode),
    .gated_clk   (fb_stride_clk)
  );

  always_ff @(posedge fb_stride_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_fb_stride <= 11'd86;
    end else begin
      reg_fb_stride <= cfg_data[15:5];
    end
  end

  // gain and blending
  mcfi_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (write_gain),
    .test_enable (test_mode),
    .gated_clk   (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_gain <= 9'd256;
    end else begin
      reg_gain <= cfg_data[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_blend_mode <= 1'b0;
    end else if (write_blend_mode) begin
      reg_blend_mode <= cfg_data[0];
    end
  end

  // cadence threshold
  mcfi_clock_gate u_cadence_threshold_gate (
    .clk         (clk),
    .enable      (write_cadence_threshold),
    .test_enable (test_mode),
    .gated_clk   (cadence_threshold_clk)
  );

  always_ff @(posedge cadence_threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_cadence_threshold <= 24'h000400;
    end else begin
      reg_cadence_threshold <= cfg_data[23:0];
    end
  end

  // raster timing
  for (genvar index = 0; index < 8; index++) begin : g_raster
    logic        raster_clk;
    logic [10:0] value;

    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (cfg_write && cfg_index == {INDEX_RASTER, index[2:0]}),
      .test_enable (test_mode),
      .gated_clk   (raster_clk)
    );

    always_ff @(posedge raster_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= RASTER_RESET[11 * index +: 11];
      end else begin
        value <= cfg_data[10:0];
      end
    end
  end

  // the video output waits for a set after its own reset
  mcfi_sync2 u_waiting_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (raster_waiting),
    .q     (pix_waiting)
  );

  // The raster set goes to pix_clk whole, the cycle after V_SYNC_END is
  // written, so the raster never loads a half-written set. It goes again
  // while the video output waits after its reset, once a set has been
  // written. A proc reset alone sends nothing, so the raster keeps running.
  assign commit = cfg_write & cfg_index == 8'h17;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raster_send <= 1'b0;
      committed <= 1'b0;
    end else begin
      raster_send <= commit | (pix_waiting & committed & ~raster_busy & ~raster_send);
      if (commit) begin
        committed <= 1'b1;
      end
    end
  end

  mcfi_handshake_sync #(
    .WIDTH (88)
  ) u_raster_sync (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_send   (raster_send),
    .src_data   ({g_raster[7].value, g_raster[6].value, g_raster[5].value, g_raster[4].value, g_raster[3].value, g_raster[2].value, g_raster[1].value, g_raster[0].value}),
    .src_busy   (raster_busy),
    .dst_clk    (pix_clk),
    .dst_rst_n  (pix_rst_n),
    .dst_data   ({v_sync_end, v_sync_start, v_total, v_active, h_sync_end, h_sync_start, h_total, h_active}),
    .dst_update (raster_update),
    .test_mode  (test_mode)
  );

endmodule
