// Window row aligner

module mcfi_aligner #(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,
  input  logic                            flush,
  output logic                            row_ready,
  input  logic                            row_start,
  input  logic                            win_valid,
  input  logic [3:0]                      win_row,
  input  logic [1:0]                      win_part,
  input  logic [63:0]                     win_prev,
  input  logic [63:0]                     win_next,
  // Bits 4:0 of the metadata carry no field.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [37:0]                     win_meta,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            advance,
  output logic                            group_valid,
  output logic                            group_first,
  output logic                            group_row_end,
  output logic                            group_block,
  output logic [1:0]                      group_index,
  output logic                            group_tag,
  output logic [3:0]                      group_vconf,
  output logic [8:0]                      group_gain,
  output logic [7:0]                      group_phase,
  output logic                            group_blend_mode,
  output logic [1:0]                      prev_fx,
  output logic [1:0]                      prev_fy,
  output logic                            prev_shift,
  output logic [1:0]                      next_fx,
  output logic [1:0]                      next_fy,
  output logic                            next_shift,
  output logic [LANES-1:0][3:0][3:0][7:0] prev_luma,
  output logic [LANES-1:0][1:0][3:0][7:0] prev_chroma,
  output logic [LANES-1:0][3:0][3:0][7:0] next_luma,
  output logic [LANES-1:0][1:0][3:0][7:0] next_chroma
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int COLUMNS = 11;
  localparam int SLOTS = 8;
  localparam int META_BITS = 33;
  localparam logic [2:0] DRAIN_CYCLES = 3'd7;

  // column spans of a stored row, each filled by one read
  localparam int SPANS = 5;

  function automatic int span_first(input int span);
    case (span)
      0: return 0;
      1: return 3;
      2: return 4;
      3: return 7;
      default: return 8;
    endcase
  endfunction

  function automatic int span_last(input int span);
    case (span)
      0: return 2;
      1: return 3;
      2: return 6;
      3: return 7;
      default: return 10;
    endcase
  endfunction

  logic [2:0]                          drain;
  logic                                draining;
  logic                                beat;
  logic                                row_match;
  logic                                row_open;
  logic                                in_sync;
  logic [3:0]                          in_row;
  logic                                take_beat;
  logic                                row_done;
  logic                                block_done;
  logic                                meta_load;
  logic [3:0]                          inflight;
  logic [3:0]                          inflight_next;
  logic [3:0]                          complete;
  logic [3:0]                          complete_next;
  logic [2:0]                          waiting;
  logic                                retire;
  logic [3:0]                          write_slot;
  logic                                write_block;
  logic                                read_block;
  logic [2:0]                          out_row;
  logic [1:0]                          out_group;
  logic                                row_load;
  logic                                issue;
  logic                                last_group;
  logic                                prev_beat_shift;
  logic                                next_beat_shift;
  logic [COLUMNS-1:0][15:0]            prev_aligned;
  logic [COLUMNS-1:0][15:0]            next_aligned;
  logic [SLOTS-1:0][COLUMNS-1:0][15:0] prev_rows;
  logic [SLOTS-1:0][COLUMNS-1:0][15:0] next_rows;
  logic [1:0][META_BITS-1:0]           meta_buffer;
  logic [META_BITS-1:0]                meta;
  logic [3:0][COLUMNS-1:0][7:0]        prev_luma_load;
  logic [1:0][COLUMNS-1:0][7:0]        prev_chroma_load;
  logic [3:0][COLUMNS-1:0][7:0]        next_luma_load;
  logic [1:0][COLUMNS-1:0][7:0]        next_chroma_load;
  logic [3:0][COLUMNS-1:0][7:0]        prev_luma_window;
  logic [1:0][COLUMNS-1:0][7:0]        prev_chroma_window;
  logic [3:0][COLUMNS-1:0][7:0]        next_luma_window;
  logic [1:0][COLUMNS-1:0][7:0]        next_chroma_window;
  logic                                group_clk;
  logic                                prev_window_clk;
  logic                                next_window_clk;

  // drop beats for a few cycles after a flush or reset
  assign draining = drain != 3'd0;
  assign beat = win_valid & ~draining & ~flush;

  // follow the rows of a block in order
  assign row_match = in_sync ? (win_row == in_row) : (win_row == 4'd0);
  assign take_beat = beat & ((win_part == 2'd0) ? row_match : row_open);
  assign row_done = take_beat & (win_part == 2'd2);
  assign block_done = row_done & (win_row == 4'd10);
  assign meta_load = take_beat & (win_part == 2'd0) & (win_row == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= DRAIN_CYCLES;
      in_sync <= 1'b0;
      in_row <= '0;
      row_open <= 1'b0;
      write_block <= 1'b0;
    end else if (flush) begin
      drain <= DRAIN_CYCLES;
      in_sync <= 1'b0;
      in_row <= '0;
      row_open <= 1'b0;
      write_block <= 1'b0;
    end else begin
      if (draining) begin
        drain <= drain - 3'd1;
      end
      if (beat && win_part == 2'd0) begin
        row_open <= row_match;
        in_sync <= row_match;
      end
      if (row_done) begin
        in_row <= block_done ? 4'd0 : win_row + 4'd1;
      end
      if (block_done) begin
        write_block <= ~write_block;
      end
    end
  end

  // count rows started and not yet received
  always_comb begin
    inflight_next = inflight;
    if (row_start && !draining) begin
      inflight_next = inflight_next + 4'd1;
    end
    if (beat && win_part == 2'd2 && inflight != 4'd0) begin
      inflight_next = inflight_next - 4'd1;
    end
  end

  // Rows that no output row needs any more leave from the bottom of the
  // queue one a cycle. The first leaves while the window loads, and the
  // other three at a block end leave during the rest of that output row.
  assign last_group = out_group == 2'(GROUPS - 1);
  assign row_load = (out_group == 2'd0) & (complete >= 4'd4) & (waiting == 3'd0);
  assign issue = advance & ~flush & ((out_group != 2'd0) | row_load);
  assign retire = (waiting != 3'd0) | (issue & row_load);
  assign complete_next = complete + {3'b0, row_done} - {3'b0, retire};
  assign write_slot = complete - {3'b0, retire};

  // promise room for every row started plus one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= '0;
      complete <= '0;
      waiting <= '0;
      row_ready <= 1'b0;
    end else if (flush) begin
      inflight <= '0;
      complete <= '0;
      waiting <= '0;
      row_ready <= 1'b0;
    end else begin
      inflight <= inflight_next;
      complete <= complete_next;
      if (issue && row_load) begin
        waiting <= (out_row == 3'd7) ? 3'd3 : 3'd0;
      end else if (waiting != 3'd0) begin
        waiting <= waiting - 3'd1;
      end
      row_ready <= (drain <= 3'd1) & ({1'b0, complete_next} + {1'b0, inflight_next} <= 5'd7);
    end
  end

  // align each beat to window columns
  assign prev_beat_shift = win_meta[33];
  assign next_beat_shift = win_meta[28];

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      prev_aligned[column] = win_prev[16 * ((column + 32'(prev_beat_shift)) % 4) +: 16];
      next_aligned[column] = win_next[16 * ((column + 32'(next_beat_shift)) % 4) +: 16];
    end
  end

  // store rows, moving every row down one slot when the bottom one retires
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar span = 0; span < SPANS; span++) begin : g_span
      localparam int FIRST = span_first(span);
      localparam int WIDTH = span_last(span) - FIRST + 1;

      logic                   prev_write;
      logic                   next_write;
      logic                   prev_clk;
      logic                   next_clk;
      logic [WIDTH-1:0][15:0] prev_store;
      logic [WIDTH-1:0][15:0] next_store;
      logic [WIDTH-1:0][15:0] prev_above;
      logic [WIDTH-1:0][15:0] next_above;

      if (slot < SLOTS - 1) begin : g_above
        assign prev_above = prev_rows[slot + 1][FIRST +: WIDTH];
        assign next_above = next_rows[slot + 1][FIRST +: WIDTH];
      end else begin : g_top
        assign prev_above = prev_aligned[FIRST +: WIDTH];
        assign next_above = next_aligned[FIRST +: WIDTH];
      end

      // find the spans that this beat writes
      assign prev_write = take_beat & (write_slot == 4'(slot))
        & (32'(win_part) == (FIRST + 32'(prev_beat_shift)) / 4);
      assign next_write = take_beat & (write_slot == 4'(slot))
        & (32'(win_part) == (FIRST + 32'(next_beat_shift)) / 4);

      mcfi_clock_gate u_prev_gate (
        .clk         (clk),
        .enable      (retire | prev_write),
        .test_enable (test_mode),
        .gated_clk   (prev_clk)
      );

      mcfi_clock_gate u_next_gate (
        .clk         (clk),
        .enable      (retire | next_write),
        .test_enable (test_mode),
        .gated_clk   (next_clk)
      );

      always_ff @(posedge prev_clk) begin
        prev_store <= prev_write ? prev_aligned[FIRST +: WIDTH] : prev_above;
      end

      always_ff @(posedge next_clk) begin
        next_store <= next_write ? next_aligned[FIRST +: WIDTH] : next_above;
      end

      assign prev_rows[slot][FIRST +: WIDTH] = prev_store;
      assign next_rows[slot][FIRST +: WIDTH] = next_store;
    end
  end

  // keep the metadata of two blocks
  for (genvar entry = 0; entry < 2; entry++) begin : g_meta
    logic                 entry_clk;
    logic [META_BITS-1:0] store;

    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (meta_load & (write_block == 1'(entry))),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      store <= win_meta[37:5];
    end

    assign meta_buffer[entry] = store;
  end

  assign meta = meta_buffer[read_block];

  // step through the groups of each block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_row <= '0;
      out_group <= '0;
      read_block <= 1'b0;
      group_valid <= 1'b0;
    end else if (flush) begin
      out_row <= '0;
      out_group <= '0;
      read_block <= 1'b0;
      group_valid <= 1'b0;
    end else begin
      if (issue) begin
        out_group <= last_group ? 2'd0 : out_group + 2'd1;
      end
      if (issue && last_group) begin
        out_row <= out_row + 3'd1;
      end
      if (issue && last_group && out_row == 3'd7) begin
        read_block <= ~read_block;
      end
      if (advance) begin
        group_valid <= issue;
      end
    end
  end

  // load the four bottom rows into the window, then slide it by a group
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam bit SLIDES = column + LANES < COLUMNS;
    localparam int SOURCE = SLIDES ? column + LANES : column;

    logic slide;

    assign slide = SLIDES & (out_group != 2'd0);

    for (genvar row = 0; row < 4; row++) begin : g_luma
      assign prev_luma_load[row][column] = slide ? prev_luma_window[row][SOURCE] : prev_rows[row][column][7:0];
      assign next_luma_load[row][column] = slide ? next_luma_window[row][SOURCE] : next_rows[row][column][7:0];
    end

    for (genvar row = 0; row < 2; row++) begin : g_chroma
      assign prev_chroma_load[row][column] = slide ? prev_chroma_window[row][SOURCE] : prev_rows[row + 1][column][15:8];
      assign next_chroma_load[row][column] = slide ? next_chroma_window[row][SOURCE] : next_rows[row + 1][column][15:8];
    end
  end

  mcfi_clock_gate u_prev_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (prev_window_clk)
  );

  mcfi_clock_gate u_next_window_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (next_window_clk)
  );

  always_ff @(posedge prev_window_clk) begin
    prev_luma_window <= prev_luma_load;
    prev_chroma_window <= prev_chroma_load;
  end

  always_ff @(posedge next_window_clk) begin
    next_luma_window <= next_luma_load;
    next_chroma_window <= next_chroma_load;
  end

  // register the group position and metadata
  mcfi_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_first <= (out_row == 3'd0) & (out_group == 2'd0);
    group_row_end <= last_group;
    group_block <= read_block;
    group_index <= out_group;
    {prev_fx, prev_fy, prev_shift, next_fx, next_fy, next_shift} <= meta[32:23];
    {group_vconf, group_gain, group_phase, group_blend_mode, group_tag} <= meta[22:0];
  end

  // give each lane its columns of the window
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      for (genvar row = 0; row < 4; row++) begin : g_luma
        assign prev_luma[lane][row][tap] = prev_luma_window[row][lane + tap];
        assign next_luma[lane][row][tap] = next_luma_window[row][lane + tap];
      end

      for (genvar row = 0; row < 2; row++) begin : g_chroma
        assign prev_chroma[lane][row][tap] = prev_chroma_window[row][lane + tap];
        assign next_chroma[lane][row][tap] = next_chroma_window[row][lane + tap];
      end
    end
  end

endmodule
