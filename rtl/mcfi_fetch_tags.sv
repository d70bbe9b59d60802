// Window cache tile entries

module mcfi_fetch_tags (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 frame_start,
  input  logic                 check_valid,
  input  logic                 check_current,
  input  logic                 check_budgeted,
  input  logic                 queue_full,
  input  logic [1:0][10:0]     check_x,
  input  logic [1:0][9:0]      check_y,
  input  logic [1:0][7:0]      check_column_hit,
  input  logic [1:0][7:0][3:0] check_column_tag,
  input  logic [1:0][7:0]      check_row_hit,
  input  logic [1:0][7:0][5:0] check_row_tag,
  output logic                 check_compared,
  output logic                 check_done,
  output logic [1:0][11:0]     check_allocate,
  output logic                 check_conflict,
  input  logic                 head_valid,
  input  logic [1:0][3:0]      head_column,
  input  logic [1:0][2:0]      head_row,
  input  logic                 issue_start,
  output logic                 head_ready,
  input  logic [4:0]           pin_valid,
  input  logic [4:0][1:0][3:0] pin_column,
  input  logic [4:0][1:0][2:0] pin_row,
  input  logic                 row_filled,
  input  logic                 row_filled_frame,
  input  logic [5:0]           row_filled_entry,
  input  logic [1:0]           read_enable,
  input  logic [35:0]          read_addr
);

  logic [127:0] tag_valid;
  logic [127:0] resident;
  logic [127:0] half_filled;

  logic [9:0]   expected [128];
  logic [127:0] in_window;
  logic [127:0] matched;
  logic [127:0] blocked;
  logic [127:0] allocate;
  logic [127:0] in_head;
  logic [127:0] pinned;
  logic [127:0] filled;
  logic [1:0][7:0]      head_row_hit;
  logic [1:0][7:0]      head_column_hit;
  logic [4:0][1:0][7:0] pin_row_hit;
  logic [4:0][1:0][7:0] pin_column_hit;
  logic         decided;
  logic [127:0] blocked_decided;
  logic [127:0] in_head_decided;
  logic [14:0]  head_key;
  logic [14:0]  head_key_decided;
  logic         head_stable;
  logic [127:0] allocate_decided;
  logic         decision_clk;
  logic         head_resident;
  logic [3:0]           recent_valid;
  logic [3:0][1:0][7:0] recent_row_hit;
  logic [3:0][1:0][7:0] recent_column_hit;
  logic [127:0] recent;
  logic         recent_clk;

  // Decode window rows and columns; bit 3 marks a window that needs a second column
  function automatic logic column_in_window(input logic [2:0] column, input logic [3:0] left);
    return column == left[2:0] || (left[3] && column == left[2:0] + 3'd1);
  endfunction

  function automatic logic row_in_window(input logic [2:0] row, input logic [2:0] top);
    return 3'(row - top) <= 3'd5;
  endfunction

  // Decode head and pinning blocks
  for (genvar frame = 0; frame < 2; frame++) begin : g_frame
    for (genvar line = 0; line < 8; line++) begin : g_line
      assign head_row_hit[frame][line] = row_in_window(3'(line), head_row[frame]);
      assign head_column_hit[frame][line] = column_in_window(3'(line), head_column[frame]);

      for (genvar block = 0; block < 5; block++) begin : g_block
        assign pin_row_hit[block][frame][line] = pin_valid[block] & row_in_window(3'(line), pin_row[block][frame]);
        assign pin_column_hit[block][frame][line] = column_in_window(3'(line), pin_column[block][frame]);
      end
    end
  end

  // Compare each entry with its window tile
  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    localparam int FRAME = entry / 64;
    localparam int ROW = (entry / 8) % 8;
    localparam int COLUMN = entry % 8;

    logic [4:0] covered;
    logic       tag_clk;
    logic [9:0] tag;

    assign expected[entry] = {check_row_tag[FRAME][ROW], check_column_tag[FRAME][COLUMN]};
    assign in_window[entry] = check_row_hit[FRAME][ROW] & check_column_hit[FRAME][COLUMN];
    assign matched[entry] = tag_valid[entry] && tag == expected[entry];
    assign blocked[entry] = in_window[entry] & ~matched[entry] & pinned[entry];
    assign allocate[entry] = in_window[entry] & ~matched[entry];
    assign in_head[entry] = head_row_hit[FRAME][ROW] & head_column_hit[FRAME][COLUMN];
    assign filled[entry] = row_filled && {row_filled_frame, row_filled_entry} == 7'(entry);

    // A pin count is nonzero exactly while a waiting or issuing block covers the entry.
    for (genvar block = 0; block < 5; block++) begin : g_block
      assign covered[block] = pin_row_hit[block][FRAME][ROW] & pin_column_hit[block][FRAME][COLUMN];
    end

    assign pinned[entry] = |covered;

    // Entries covered by one of the four blocks committed before in the frame
    logic [3:0] recently;

    for (genvar block = 0; block < 4; block++) begin : g_recent
      assign recently[block] = recent_valid[block] & recent_row_hit[block][FRAME][ROW] & recent_column_hit[block][FRAME][COLUMN];
    end

    assign recent[entry] = |recently;

    // Load the tag on allocation
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_done & allocate_decided[entry]),
      .test_enable (test_mode),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= expected[entry];
    end
  end

  // The compare is registered and the entries change in the next cycle,
  // so the 128-entry conflict does not fan out to every entry's update in
  // one cycle. The vector under check stays in place until check_done.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else begin
      decided <= ~decided & check_valid & ~queue_full;
    end
  end

  mcfi_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (~decided),
    .test_enable (test_mode),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    blocked_decided <= blocked;
    allocate_decided <= allocate;
  end

  // Commit only a window that the fill budget has accepted. The allocation
  // bits of every decided cycle come from the compare of the cycle before,
  // so they always describe the window then in the check register.
  assign check_compared = decided;
  assign check_done = decided & check_budgeted & check_current & ~(|blocked_decided);

  // Keep the windows of the last four blocks committed in the frame. At most four
  // blocks ahead pin entries during a compare, and they are always the last ones
  // committed, so a check can wait only for an entry that one of them covers. The
  // flag depends on the frame's blocks alone, never on when they issue.
  mcfi_clock_gate u_recent_gate (
    .clk         (clk),
    .enable      (check_done),
    .test_enable (test_mode),
    .gated_clk   (recent_clk)
  );

  always_ff @(posedge recent_clk) begin
    recent_row_hit <= {recent_row_hit[2:0], check_row_hit};
    recent_column_hit <= {recent_column_hit[2:0], check_column_hit};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recent_valid <= 4'b0000;
    end else if (frame_start) begin
      recent_valid <= 4'b0000;
    end else if (check_done) begin
      recent_valid <= {recent_valid[2:0], 1'b1};
    end
  end

  // Flag a check that allocates an entry which one of those blocks covers
  assign check_conflict = |(allocate_decided & recent);

  // Gather allocations in tile order
  for (genvar frame = 0; frame < 2; frame++) begin : g_gather
    logic [1:0][7:0] allocate_column;

    for (genvar line = 0; line < 8; line++) begin : g_line
      assign allocate_column[0][line] = allocate_decided[{frame[0], 3'(line), check_x[frame][6:4]}];
      assign allocate_column[1][line] = allocate_decided[{frame[0], 3'(line), 3'(check_x[frame][6:4] + 3'd1)}];
    end

    for (genvar tile = 0; tile < 12; tile++) begin : g_tile
      assign check_allocate[frame][tile] = allocate_column[tile % 2][3'(check_y[frame][3:1] + 3'(tile / 2))];
    end
  end

  // Update entry state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      resident <= '0;
      half_filled <= '0;
    end else begin
      for (int entry = 0; entry < 128; entry++) begin
        if (frame_start) begin
          tag_valid[entry] <= 1'b0;
        end else if (check_done && allocate_decided[entry]) begin
          tag_valid[entry] <= 1'b1;
        end

        if (check_done && allocate_decided[entry]) begin
          resident[entry] <= 1'b0;
          half_filled[entry] <= 1'b0;
        end else if (filled[entry]) begin
          resident[entry] <= half_filled[entry];
          half_filled[entry] <= ~half_filled[entry];
        end

      end
    end
  end

  // Check that the next block is resident, from its entries decoded a cycle
  // earlier; a head whose window changed waits one cycle more.
  assign head_key = {head_valid, head_column, head_row};

  always_ff @(posedge clk) begin
    in_head_decided <= in_head;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_key_decided <= '0;
    end else begin
      head_key_decided <= head_key;
    end
  end

  assign head_stable = head_key == head_key_decided;
  assign head_resident = head_stable & (&(~in_head_decided | resident));

  // Hold the result at 0 for the cycle after a start, because it still describes the block that started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_valid & ~issue_start & head_resident;
    end
  end

  // Check that port B reads only resident entries
  // The macro samples a read's address one cycle after it is made, which is
  // also the first cycle after a block's last read has unpinned its tiles.
  for (genvar macro = 0; macro < 4; macro++) begin : g_read_check
    logic [6:0] read_entry;

    assign read_entry = {1'(macro / 2), read_addr[9 * macro + 3 +: 6]};

    always_ff @(posedge clk) begin
      if (rst_n && read_enable[macro / 2]) begin
        // A scan capture loads arbitrary state, so the check is off in test mode. Keep test_mode out of the
        // condition above, because synthesis elaborates it without the assertion and a change there moves the netlist.
        assert (test_mode || resident[read_entry]);
      end
    end
  end

endmodule
