// Phase scheduler

module mcfi_scheduler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        region_sel,
  input  logic        frame_event,
  input  logic        proc_pix_in_reset,
  input  logic        proc_fab_in_reset,
  input  logic        sof_valid,
  output logic        sof_ready,
  input  logic        vectors_done,
  input  logic [4:0]  conf,
  input  logic [7:0]  reg_frame_blocks,
  input  logic [6:0]  reg_frame_strips,
  input  logic [19:0] reg_fb_base,
  input  logic [19:0] reg_fb_size,
  input  logic [10:0] reg_fb_stride,
  input  logic [8:0]  reg_gain,
  input  logic        reg_blend_mode,
  input  logic [23:0] reg_cadence_threshold,
  output logic        region,
  output logic        region_change,
  output logic        frame_start,
  output logic        frame_tag,
  output logic [7:0]  frame_blocks,
  output logic [6:0]  frame_strips,
  output logic [19:0] frame_prev_base,
  output logic [19:0] frame_next_base,
  output logic [10:0] frame_stride,
  output logic [8:0]  frame_gain,
  output logic [7:0]  frame_phase,
  output logic        frame_blend_mode,
  output logic [23:0] frame_threshold,
  output logic        frame_abandon
);

  logic        region_synced;
  logic [2:0]  phase_step;
  logic [1:0]  film_frame;
  logic [1:0]  next_film_frame;
  logic        last_step;
  logic [7:0]  phase;
  logic [19:0] size_double;
  logic [19:0] size_triple;
  logic [19:0] prev_offset;
  logic [19:0] next_offset;
  logic [19:0] prev_base;
  logic [19:0] next_base;
  logic [8:0]  gain_next;
  logic [8:0]  gain;
  logic        start;
  logic        start_clk;
  logic        event_pending;
  logic        frame_open;
  logic        pix_in_reset_last;
  logic        fab_in_reset_last;
  logic        abandon;

  // synchronize the region
  mcfi_sync2 u_region_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (region_sel),
    .q     (region_synced)
  );

  assign region_change = region_synced ^ region;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region <= 1'b0;
    end else begin
      region <= region_synced;
    end
  end

  // look up the phase
  always_comb begin
    if (region) begin
      case (phase_step)
        3'd1: phase = 8'd64;
        3'd2: phase = 8'd128;
        3'd3: phase = 8'd192;
        default: phase = 8'd0;
      endcase
    end else begin
      case (phase_step)
        3'd1: phase = 8'd51;
        3'd2: phase = 8'd102;
        3'd3: phase = 8'd154;
        3'd4: phase = 8'd205;
        default: phase = 8'd0;
      endcase
    end
  end

  // precompute the frame values
  // These follow the registers two cycles late. The parser offers a
  // start of frame only some cycles after taking it, so a value is
  // always settled when it is sampled.
  assign next_film_frame = film_frame + 2'd1;
  assign size_double = {reg_fb_size[18:0], 1'b0};
  assign gain_next = 9'((14'(conf) * 14'(reg_gain)) >> 4);

  always_comb begin
    case (film_frame)
      2'd1: prev_offset = reg_fb_size;
      2'd2: prev_offset = size_double;
      2'd3: prev_offset = size_triple;
      default: prev_offset = 20'd0;
    endcase

    case (next_film_frame)
      2'd1: next_offset = reg_fb_size;
      2'd2: next_offset = size_double;
      2'd3: next_offset = size_triple;
      default: next_offset = 20'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    size_triple <= reg_fb_size + size_double;
    prev_base <= reg_fb_base + prev_offset;
    next_base <= reg_fb_base + next_offset;
    gain <= gain_next;
  end

  // decide start and abandon
  assign abandon = (frame_event & frame_open & ~vectors_done) | (proc_pix_in_reset & ~pix_in_reset_last) | (proc_fab_in_reset & ~fab_in_reset_last);
  assign sof_ready = event_pending & ~abandon & ~frame_abandon & ~frame_start;
  assign start = sof_valid & sof_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_in_reset_last <= 1'b0;
      fab_in_reset_last <= 1'b0;
      event_pending <= 1'b0;
      frame_open <= 1'b0;
      frame_start <= 1'b0;
      frame_abandon <= 1'b0;
    end else begin
      pix_in_reset_last <= proc_pix_in_reset;
      fab_in_reset_last <= proc_fab_in_reset;

      // An event in the cycle of a start is taken by that start.
      if (proc_pix_in_reset || start) begin
        event_pending <= 1'b0;
      end else if (frame_event) begin
        event_pending <= 1'b1;
      end

      if (start) begin
        frame_open <= 1'b1;
      end else if (frame_event || abandon) begin
        frame_open <= 1'b0;
      end

      frame_start <= start;
      frame_abandon <= abandon;
    end
  end

  // step the phase and film frame
  assign last_step = region ? phase_step == 3'd3 : phase_step == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= 3'd0;
      film_frame <= 2'd0;
    end else begin
      if (start && last_step) begin
        film_frame <= film_frame + 2'd1;
      end

      if (region_change || (start && last_step)) begin
        phase_step <= 3'd0;
      end else if (start) begin
        phase_step <= phase_step + 3'd1;
      end
    end
  end

  // load the frame parameters
  // The gate also runs in reset, so that the reset values are clocked in.
  // A power-up reset has no falling edge in a two-state simulation, and
  // the cadence detector uses frame_threshold before the first frame.
  mcfi_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_tag <= 1'b0;
      frame_blocks <= 8'd171;
      frame_strips <= 7'd96;
      frame_prev_base <= 20'h00000;
      frame_next_base <= 20'h00204;
      frame_stride <= 11'd86;
      frame_gain <= 9'd0;
      frame_phase <= 8'd0;
      frame_blend_mode <= 1'b0;
      frame_threshold <= 24'h000400;
    end else begin
      frame_tag <= ~frame_tag;
      frame_blocks <= reg_frame_blocks;
      frame_strips <= reg_frame_strips;
      frame_prev_base <= prev_base;
      frame_next_base <= next_base;
      frame_stride <= reg_fb_stride;
      frame_gain <= gain;
      frame_phase <= phase;
      frame_blend_mode <= reg_blend_mode;
      frame_threshold <= reg_cadence_threshold;
    end
  end

endmodule
