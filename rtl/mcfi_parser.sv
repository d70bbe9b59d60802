// Packet parser

module mcfi_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  input  logic        frame_abandon,
  input  logic [7:0]  frame_blocks,
  input  logic [6:0]  frame_strips,
  output logic        cfg_write,
  output logic [7:0]  cfg_index,
  output logic [31:0] cfg_data,
  output logic        stat_valid,
  output logic [23:0] stat_diff_same,
  output logic [23:0] stat_diff_adj,
  output logic        sof_valid,
  input  logic        sof_ready,
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [11:0] vec_mvx,
  output logic [11:0] vec_mvy,
  output logic [3:0]  vec_conf,
  output logic        vectors_done
);

  typedef enum logic [2:0] {
    DROP,
    HEADER,
    CONFIG,
    STATISTICS,
    VECTOR
  } state_t;

  localparam logic [7:0] TYPE_START = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam logic [7:0] TYPE_STATISTICS = 8'h03;
  localparam logic [7:0] TYPE_VECTOR = 8'h04;

  state_t      state;
  state_t      state_next;
  logic        take;
  logic [7:0]  beat_type;
  logic        vectors_on;
  logic        malformed;
  logic        start_seen;
  logic        start_taken;
  logic        start_held;
  logic [1:0]  start_settle;
  logic        config_end;
  logic        statistics_end;
  logic        vector_end;
  logic        vector_pass;
  logic        index_load;
  logic        index_clk;
  logic        payload_load;
  logic        payload_clk;
  logic [47:0] payload;
  logic        vector_clk;
  logic [7:0]  block_count;
  logic [6:0]  strip_count;
  logic        count_done;
  logic        frame_empty;
  logic        last_block;
  logic        last_strip;

  // stall behind a held start or a full vector register
  assign beat_ready = ~start_held & (~vec_valid | vec_ready);
  assign take = beat_valid & beat_ready;
  assign beat_type = beat_data[63:56];

  // decode the packet position
  always_comb begin
    state_next = state;
    malformed = 1'b0;
    start_seen = 1'b0;
    config_end = 1'b0;
    statistics_end = 1'b0;
    vector_end = 1'b0;

    case (state)
      DROP: begin
        if (beat_last) begin
          state_next = HEADER;
        end
      end
      HEADER: begin
        if (beat_type == TYPE_START && beat_last) begin
          start_seen = 1'b1;
        end else if (beat_type == TYPE_CONFIG && !beat_last) begin
          state_next = CONFIG;
        end else if (beat_type == TYPE_STATISTICS && !beat_last) begin
          state_next = STATISTICS;
        end else if (beat_type == TYPE_VECTOR && !beat_last) begin
          state_next = VECTOR;
        end else begin
          malformed = 1'b1;
        end
      end
      CONFIG: begin
        config_end = beat_last;
        malformed = ~beat_last;
        state_next = HEADER;
      end
      STATISTICS: begin
        statistics_end = beat_last;
        malformed = ~beat_last;
        state_next = HEADER;
      end
      VECTOR: begin
        vector_end = beat_last;
        malformed = ~beat_last;
        state_next = HEADER;
      end
      default: begin
        state_next = DROP;
      end
    endcase

    // The beat that makes a packet malformed ends the drop when it
    // carries s_last itself.
    if (malformed && !beat_last) begin
      state_next = DROP;
    end
  end

  // count the frame's vectors
  assign frame_empty = frame_blocks == 8'd0 || frame_strips == 7'd0;
  assign last_block = block_count == frame_blocks - 8'd1;
  assign last_strip = strip_count == frame_strips - 7'd1;
  assign vector_pass = take & vector_end & vectors_on & ~count_done & ~frame_empty & ~frame_abandon;
  assign vectors_done = (count_done | frame_empty) & ~vec_valid;
  assign start_taken = sof_valid & sof_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= 8'd0;
      strip_count <= 7'd0;
      count_done <= 1'b0;
    end else if (start_taken) begin
      block_count <= 8'd0;
      strip_count <= 7'd0;
      count_done <= 1'b0;
    end else if (vector_pass) begin
      if (last_block) begin
        block_count <= 8'd0;
        if (last_strip) begin
          count_done <= 1'b1;
        end else begin
          strip_count <= strip_count + 7'd1;
        end
      end else begin
        block_count <= block_count + 8'd1;
      end
    end
  end

  // advance the packet state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      vectors_on <= 1'b0;
      cfg_write <= 1'b0;
      stat_valid <= 1'b0;
      vec_valid <= 1'b0;
    end else begin
      if (take) begin
        state <= state_next;
      end

      if (start_taken) begin
        vectors_on <= 1'b1;
      end else if (frame_abandon || (take && malformed)) begin
        vectors_on <= 1'b0;
      end

      cfg_write <= take & config_end;
      stat_valid <= take & statistics_end;

      if (vector_pass) begin
        vec_valid <= 1'b1;
      end else if (vec_ready || frame_abandon) begin
        vec_valid <= 1'b0;
      end
    end
  end

  // hold the start of frame
  // The hold waits three cycles before it is offered, so that every
  // packet ahead of it has reached the registers, the cadence detector
  // and the scheduler's precomputed values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      start_settle <= 2'd0;
    end else if (take && start_seen) begin
      start_held <= 1'b1;
      start_settle <= 2'd3;
    end else if (start_taken) begin
      start_held <= 1'b0;
    end else if (start_settle != 2'd0) begin
      start_settle <= start_settle - 2'd1;
    end
  end

  assign sof_valid = start_held & start_settle == 2'd0;

  // keep the register index
  assign index_load = take & state == HEADER & beat_type == TYPE_CONFIG;

  mcfi_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (test_mode),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    cfg_index <= beat_data[55:48];
  end

  // keep configuration and statistics payloads
  assign payload_load = take & (state == CONFIG || state == STATISTICS);

  mcfi_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (payload_load),
    .test_enable (test_mode),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= beat_data[47:0];
  end

  assign cfg_data = payload[31:0];
  assign stat_diff_same = payload[23:0];
  assign stat_diff_adj = payload[47:24];

  // keep the vector
  mcfi_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_pass),
    .test_enable (test_mode),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    vec_mvx <= beat_data[11:0];
    vec_mvy <= beat_data[23:12];
    vec_conf <= beat_data[27:24];
  end

endmodule
