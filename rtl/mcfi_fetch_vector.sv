// Fetch vector pipeline

module mcfi_fetch_vector (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 frame_start,
  input  logic                 frame_abandon,
  input  logic                 frame_tag,
  input  logic [7:0]           frame_blocks,
  input  logic [6:0]           frame_strips,
  input  logic [8:0]           frame_gain,
  input  logic [7:0]           frame_phase,
  input  logic                 vec_valid,
  output logic                 vec_ready,
  input  logic [11:0]          vec_mvx,
  input  logic [11:0]          vec_mvy,
  input  logic [3:0]           vec_conf,
  input  logic                 check_compared,
  input  logic                 check_done,
  input  logic [1:0][11:0]     check_allocate,
  input  logic                 check_conflict,
  output logic                 check_valid,
  output logic                 check_current,
  output logic                 check_budgeted,
  output logic [1:0][10:0]     check_x,
  output logic [1:0][9:0]      check_y,
  output logic [1:0][1:0]      check_fx,
  output logic [1:0][1:0]      check_fy,
  output logic [3:0]           check_conf,
  output logic                 check_tag,
  output logic [1:0][7:0]      check_column_hit,
  output logic [1:0][7:0][3:0] check_column_tag,
  output logic [1:0][7:0]      check_row_hit,
  output logic [1:0][7:0][5:0] check_row_tag
);

  logic [28:0]             queue_words [8];
  logic [7:0]              queue_clk;
  logic [2:0]              queue_write_pointer;
  logic [2:0]              queue_read_pointer;
  logic [3:0]              queue_count;
  logic                    queue_push;
  logic                    queue_pop;
  logic [28:0]             queue_head;
  logic                    head_current;

  logic [7:0]              block_x;
  logic [6:0]              block_y;

  logic                    load_0;
  logic                    load_1;
  logic                    load_2;
  logic                    load_3;
  logic                    load_4;
  logic                    load_5;
  logic                    load_check;
  logic                    valid_0;
  logic                    valid_1;
  logic                    valid_2;
  logic                    valid_3;
  logic                    valid_4;
  logic                    valid_5;
  logic                    stage_0_clk;
  logic                    component_clk;
  logic                    stage_1_clk;
  logic                    stage_2_clk;
  logic                    stage_3_clk;
  logic                    stage_4_clk;
  logic                    stage_x_clk;
  logic                    stage_y_clk;
  logic                    check_clk;

  logic [11:0]             component_0;
  logic [11:0]             vector_y_0;
  logic [3:0]              conf_0;
  logic                    tag_0;
  logic                    axis_0;
  logic [13:0]             scaled_product_1;
  logic [3:0]              conf_1;
  logic                    tag_1;
  logic                    axis_1;
  logic signed [12:0]      scaled_2;
  logic [3:0]              conf_2;
  logic                    tag_2;
  logic                    axis_2;
  logic [13:0]             phase_product_3;
  logic signed [12:0]      scaled_3;
  logic [3:0]              conf_3;
  logic                    tag_3;
  logic                    axis_3;
  logic signed [13:0]      offset_4 [2];
  logic [3:0]              conf_4;
  logic                    tag_4;
  logic                    axis_4;
  logic [1:0][10:0]        x_5;
  logic [1:0][9:0]         y_5;
  logic [1:0][1:0]         fx_5;
  logic [1:0][1:0]         fy_5;
  logic [10:0]             home_x_5;
  logic [9:0]              home_y_5;
  logic [3:0]              conf_5;
  logic                    tag_5;

  logic [13:0]             scaled_product;
  logic [13:0]             phase_product;
  logic signed [12:0]      displacement;
  logic signed [11:0]      limit_x;
  logic signed [11:0]      limit_y;
  logic [1:0][10:0]        window;
  logic [1:0][10:0]        source_x;
  logic [1:0][9:0]         source_y;
  logic [1:0][1:0]         source_fx;
  logic [1:0][1:0]         source_fy;
  logic [1:0][6:0]         tile_x;
  logic [1:0][6:0]         tile_x_right;
  logic [1:0][8:0]         tile_y;
  logic [1:0][7:0]         column_hit;
  logic [1:0][7:0][3:0]    column_tag;
  logic [1:0][7:0]         row_hit;
  logic [1:0][7:0][5:0]    row_tag;
  logic [1:0][7:0][8:0]    row_tile;

  logic [10:0]             home;
  logic                    settled;
  logic [4:0]              allocated;
  logic                    conflicted;
  logic signed [11:0]      charge;
  logic                    allocated_valid;
  logic                    counted;
  logic                    check_home;
  logic                    fits;
  logic                    fallback;
  logic signed [11:0]      headroom;
  logic signed [11:0]      headroom_expensive;
  logic signed [11:0]      headroom_start;
  logic signed [11:0]      headroom_expensive_start;
  logic [1:0][6:0]         history_column [2];
  logic [1:0][8:0]         history_row [2];
  logic [1:0]              history_valid;
  logic [1:0][1:0]         continued;
  logic                    scattered;
  logic                    expensive;
  logic                    headroom_clk;

  // Clamp one window coordinate
  function automatic logic [10:0] clamp_window(input logic [10:0] block_origin,
                                               input logic signed [13:0] offset_quarter,
                                               input logic signed [11:0] limit);
    logic signed [13:0] position;
    position = $signed({3'b000, block_origin}) + (offset_quarter >>> 2) - 14'sd1;
    if (position < 14'sd0) begin
      return 11'd0;
    end
    if (position > 14'(limit)) begin
      return limit[10:0];
    end
    return position[10:0];
  endfunction

  // Queue vectors
  assign queue_push = vec_valid & vec_ready;
  assign queue_head = queue_words[queue_read_pointer];
  assign head_current = queue_head[28] == frame_tag;
  assign queue_pop = queue_count != 4'd0 & load_0;

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_push && queue_write_pointer == 3'(slot)),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[slot])
    );

    logic [28:0] word;

    always_ff @(posedge queue_clk[slot]) begin
      word <= {frame_tag, vec_conf, vec_mvy, vec_mvx};
    end

    assign queue_words[slot] = word;
  end

  // Flush the queue on abandon
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
      vec_ready <= 1'b0;
    end else if (frame_abandon) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
      vec_ready <= 1'b1;
    end else begin
      queue_write_pointer <= queue_write_pointer + {2'b00, queue_push};
      queue_read_pointer <= queue_read_pointer + {2'b00, queue_pop};
      queue_count <= queue_count + {3'b000, queue_push} - {3'b000, queue_pop};
      vec_ready <= queue_count + {3'b000, queue_push} - {3'b000, queue_pop} < 4'd8;
    end
  end

  // Count block positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_x <= 8'd0;
      block_y <= 7'd0;
    end else if (frame_start) begin
      block_x <= 8'd0;
      block_y <= 7'd0;
    end else if (load_5 && valid_4 && axis_4 && tag_4 == frame_tag) begin
      if (block_x == frame_blocks - 8'd1) begin
        block_x <= 8'd0;
        block_y <= block_y + 7'd1;
      end else begin
        block_x <= block_x + 8'd1;
      end
    end
  end

  // Each vector passes as an x token and then a y token, which share the multipliers.
  // An x token waits until the block before it has been checked and its tiles counted,
  // so that the headroom update still sees the block counter at the token's block.
  assign load_check = ~check_valid;
  assign settled = ~valid_5 & ~check_valid & ~allocated_valid;
  assign load_5 = valid_4 & ~axis_4 ? settled : ~valid_5 | load_check;
  assign load_4 = ~valid_4 | load_5;
  assign load_3 = ~valid_3 | load_4;
  assign load_2 = ~valid_2 | load_3;
  assign load_1 = ~valid_1 | load_2;
  assign load_0 = ~valid_0 | load_1 & axis_0;

  // Drop vectors of earlier frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_0 <= 1'b0;
      axis_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      if (load_0) begin
        valid_0 <= queue_pop & head_current;
        axis_0 <= 1'b0;
      end else if (load_1) begin
        axis_0 <= 1'b1;
      end
      if (load_1) begin
        valid_1 <= valid_0;
      end
      if (load_2) begin
        valid_2 <= valid_1;
      end
      if (load_3) begin
        valid_3 <= valid_2;
      end
      if (load_4) begin
        valid_4 <= valid_3;
      end
      if (load_5) begin
        valid_5 <= valid_4 & axis_4;
      end else if (load_check) begin
        valid_5 <= 1'b0;
      end
      if (load_check) begin
        check_valid <= valid_5 & tag_5 == frame_tag;
      end else if (check_done || !check_current) begin
        check_valid <= 1'b0;
      end
    end
  end

  // Gate each stage
  mcfi_clock_gate u_stage_0_gate (
    .clk         (clk),
    .enable      (queue_pop & head_current),
    .test_enable (test_mode),
    .gated_clk   (stage_0_clk)
  );

  mcfi_clock_gate u_stage_1_gate (
    .clk         (clk),
    .enable      (load_1 & valid_0),
    .test_enable (test_mode),
    .gated_clk   (stage_1_clk)
  );

  mcfi_clock_gate u_stage_2_gate (
    .clk         (clk),
    .enable      (load_2 & valid_1),
    .test_enable (test_mode),
    .gated_clk   (stage_2_clk)
  );

  mcfi_clock_gate u_stage_3_gate (
    .clk         (clk),
    .enable      (load_3 & valid_2),
    .test_enable (test_mode),
    .gated_clk   (stage_3_clk)
  );

  mcfi_clock_gate u_stage_4_gate (
    .clk         (clk),
    .enable      (load_4 & valid_3),
    .test_enable (test_mode),
    .gated_clk   (stage_4_clk)
  );

  mcfi_clock_gate u_stage_x_gate (
    .clk         (clk),
    .enable      (load_5 & valid_4 & ~axis_4),
    .test_enable (test_mode),
    .gated_clk   (stage_x_clk)
  );

  mcfi_clock_gate u_stage_y_gate (
    .clk         (clk),
    .enable      (load_5 & valid_4 & axis_4),
    .test_enable (test_mode),
    .gated_clk   (stage_y_clk)
  );

  mcfi_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (load_check & valid_5 | fallback),
    .test_enable (test_mode),
    .gated_clk   (check_clk)
  );

  // Take the head vector
  always_ff @(posedge stage_0_clk) begin
    vector_y_0 <= queue_head[23:12];
    conf_0 <= queue_head[27:24];
    tag_0 <= queue_head[28];
  end

  // Hold the component of the next token, so that no multiplexer feeds the multiplier
  mcfi_clock_gate u_component_gate (
    .clk         (clk),
    .enable      (queue_pop & head_current | load_1 & valid_0 & ~axis_0),
    .test_enable (test_mode),
    .gated_clk   (component_clk)
  );

  always_ff @(posedge component_clk) begin
    component_0 <= load_0 ? queue_head[11:0] : vector_y_0;
  end

  // Multiply by the gain, keep bits 20:7
  assign scaled_product = 14'((21'($signed(component_0)) * $signed({12'd0, frame_gain})) >>> 7);

  always_ff @(posedge stage_1_clk) begin
    scaled_product_1 <= scaled_product;
    conf_1 <= conf_0;
    tag_1 <= tag_0;
    axis_1 <= axis_0;
  end

  // Adding 128 before the shift equals adding bit 7 after it.
  always_ff @(posedge stage_2_clk) begin
    scaled_2 <= scaled_product_1[13:1] + {12'd0, scaled_product_1[0]};
    conf_2 <= conf_1;
    tag_2 <= tag_1;
    axis_2 <= axis_1;
  end

  // Multiply by the phase, keep bits 20:7
  assign phase_product = 14'((21'(scaled_2) * $signed({13'd0, frame_phase})) >>> 7);

  always_ff @(posedge stage_3_clk) begin
    phase_product_3 <= phase_product;
    scaled_3 <= scaled_2;
    conf_3 <= conf_2;
    tag_3 <= tag_2;
    axis_3 <= axis_2;
  end

  // Split into frame offsets
  assign displacement = phase_product_3[13:1] + {12'd0, phase_product_3[0]};

  always_ff @(posedge stage_4_clk) begin
    offset_4[0] <= -14'(displacement);
    offset_4[1] <= 14'(scaled_3) - 14'(displacement);
    conf_4 <= conf_3;
    tag_4 <= tag_3;
    axis_4 <= axis_3;
  end

  // Place and clamp the windows
  always_ff @(posedge clk) begin
    limit_x <= $signed({1'b0, frame_blocks, 3'b000}) - 12'sd11;
    limit_y <= $signed({2'b00, frame_strips, 3'b000}) - 12'sd11;
  end

  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      if (axis_4) begin
        window[frame] = clamp_window({1'b0, block_y, 3'b000}, offset_4[frame], limit_y);
      end else begin
        window[frame] = clamp_window({block_x, 3'b000}, offset_4[frame], limit_x);
      end
    end
    if (axis_4) begin
      home = clamp_window({1'b0, block_y, 3'b000}, 14'sd0, limit_y);
    end else begin
      home = clamp_window({block_x, 3'b000}, 14'sd0, limit_x);
    end
  end

  always_ff @(posedge stage_x_clk) begin
    x_5[0] <= window[0];
    x_5[1] <= window[1];
    fx_5[0] <= offset_4[0][1:0];
    fx_5[1] <= offset_4[1][1:0];
    home_x_5 <= home;
  end

  always_ff @(posedge stage_y_clk) begin
    y_5[0] <= window[0][9:0];
    y_5[1] <= window[1][9:0];
    fy_5[0] <= offset_4[0][1:0];
    fy_5[1] <= offset_4[1][1:0];
    home_y_5 <= home[9:0];
    conf_5 <= conf_4;
    tag_5 <= tag_4;
  end

  // Count the tiles each check allocates
  function automatic logic [4:0] count_tiles(input logic [23:0] tiles);
    logic [4:0] total;
    total = 5'd0;
    for (int tile = 0; tile < 24; tile++) begin
      total = total + {4'd0, tiles[tile]};
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    allocated <= count_tiles(check_allocate);
    conflicted <= check_conflict;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_valid <= 1'b0;
    end else begin
      allocated_valid <= check_done;
    end
  end

  // Keep the own windows of the two blocks before
  always_ff @(posedge stage_x_clk) begin
    history_column[1] <= history_column[0];
    history_column[0] <= {x_5[1][10:4], x_5[0][10:4]};
  end

  always_ff @(posedge stage_y_clk) begin
    history_row[1] <= history_row[0];
    history_row[0] <= {y_5[1][9:1], y_5[0][9:1]};
  end

  // Mark those that lie in the same strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 2'b00;
    end else if (load_5 && valid_4 && axis_4) begin
      history_valid <= {history_valid[0] && block_x != 8'd0, block_x != 8'd0};
    end
  end

  // Compare each own window with both earlier ones
  for (genvar age = 0; age < 2; age++) begin : g_history
    for (genvar frame = 0; frame < 2; frame++) begin : g_frame
      logic [6:0] column_step;
      logic [8:0] row_step;

      assign column_step = x_5[frame][10:4] - history_column[age][frame];
      assign row_step = y_5[frame][9:1] - history_row[age][frame];
      assign continued[age][frame] = history_valid[age] && column_step <= 7'd2 && (row_step <= 9'd1 || row_step == 9'h1ff);
    end
  end

  // Flag a block whose window in either frame continues neither earlier one. The flag
  // settles long before the decision, because the next x token waits for the update.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scattered <= 1'b0;
    end else begin
      scattered <= history_valid[0] && !((continued[0][0] || continued[1][0]) && (continued[0][1] || continued[1][1]));
    end
  end

  assign expensive = allocated > 5'd16 || scattered;

  // Keep the headroom, which is the number of tiles that the next block may be charged:
  // the budget less the tiles charged and the reserve of every later block. The second
  // headroom keeps a larger reserve and limits only expensive blocks. A check is charged
  // its allocations, and the surcharge when it allocates an entry that one of the four
  // blocks committed before it covers, because it may then wait for that block to issue.
  // The second headroom also holds back one surcharge, which the next block is charged
  // when it allocates an entry that an expensive block keeping its own windows covers.
  // The block counters already point past a counted block, so a count at column 0
  // ends a strip and restarts both.
  localparam logic signed [11:0] SURCHARGE = 12'sd10;

  assign headroom_start = 12'sd1126 - $signed({2'b00, frame_blocks, 2'b00}) - $signed({3'b000, frame_blocks, 1'b0});
  assign headroom_expensive_start = 12'sd1117 - $signed({1'b0, frame_blocks, 3'b000}) + $signed({4'b0000, frame_blocks});
  assign charge = $signed({7'd0, allocated}) + (conflicted ? SURCHARGE : 12'sd0);

  mcfi_clock_gate u_headroom_gate (
    .clk         (clk),
    .enable      (allocated_valid | frame_start),
    .test_enable (test_mode),
    .gated_clk   (headroom_clk)
  );

  always_ff @(posedge headroom_clk) begin
    if (frame_start || block_x == 8'd0) begin
      headroom <= headroom_start;
      headroom_expensive <= headroom_expensive_start;
    end else begin
      headroom <= headroom + 12'sd6 - charge;
      headroom_expensive <= headroom_expensive + 12'sd7 - charge;
    end
  end

  // Decide on the charge of the block's own windows. The count of their first
  // compare is registered, and the decision after it either accepts the windows
  // or loads the co-located ones in the next cycle. Those are compared again
  // before they may allocate, so the budget allows them one cycle after the load.
  assign fits = headroom >= charge && (!expensive || headroom_expensive >= charge);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
      fallback <= 1'b0;
      check_budgeted <= 1'b0;
      check_home <= 1'b0;
    end else begin
      counted <= check_compared & check_valid & ~check_budgeted & ~fallback & ~check_home;
      if (load_check) begin
        fallback <= 1'b0;
        check_budgeted <= 1'b0;
        check_home <= 1'b0;
      end else if (counted) begin
        fallback <= ~fits;
        check_budgeted <= fits;
      end else if (fallback) begin
        fallback <= 1'b0;
        check_home <= 1'b1;
      end else if (check_home) begin
        check_budgeted <= 1'b1;
      end
    end
  end

  // Select the co-located windows with fraction 0 on a fallback
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      source_x[frame] = fallback ? home_x_5 : x_5[frame];
      source_y[frame] = fallback ? home_y_5 : y_5[frame];
      source_fx[frame] = fallback ? 2'b00 : fx_5[frame];
      source_fy[frame] = fallback ? 2'b00 : fy_5[frame];
    end
  end

  // Decode tile columns and rows
  for (genvar frame = 0; frame < 2; frame++) begin : g_decode
    assign tile_x[frame] = source_x[frame][10:4];
    assign tile_x_right[frame] = tile_x[frame] + 7'd1;
    assign tile_y[frame] = source_y[frame][9:1];

    for (genvar line = 0; line < 8; line++) begin : g_line
      // a read of pixels wx & ~1 to that plus 11 reaches the next tile only from column 6 of a tile
      assign column_hit[frame][line] = tile_x[frame][2:0] == 3'(line) || (source_x[frame][3:0] >= 4'd6 && tile_x_right[frame][2:0] == 3'(line));
      assign column_tag[frame][line] = tile_x[frame][2:0] == 3'(line) ? tile_x[frame][6:3] : tile_x_right[frame][6:3];
      assign row_hit[frame][line] = 3'(3'(line) - tile_y[frame][2:0]) <= 3'd5;
      assign row_tile[frame][line] = tile_y[frame] + {6'd0, 3'(3'(line) - tile_y[frame][2:0])};
      assign row_tag[frame][line] = row_tile[frame][line][8:3];
    end
  end

  always_ff @(posedge check_clk) begin
    check_x <= source_x;
    check_y <= source_y;
    check_fx <= source_fx;
    check_fy <= source_fy;
    check_conf <= conf_5;
    check_tag <= tag_5;
    check_column_hit <= column_hit;
    check_column_tag <= column_tag;
    check_row_hit <= row_hit;
    check_row_tag <= row_tag;
  end

  // Commit no block of an earlier frame
  // A block still under check when the next frame starts is dropped, so that it
  // neither allocates an entry nor spends the new frame's budget.
  assign check_current = check_tag == frame_tag;

endmodule
