// Window cache tile entries

module mcfi_fetch_tags (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 frame_start,
  input  logic                 check_valid,
  input  logic                 queue_full,
  input  logic [1:0][10:0]     check_x,
  input  logic [1:0][9:0]      check_y,
  input  logic [1:0][7:0]      check_column_hit,
  input  logic [1:0][7:0][3:0] check_column_tag,
  input  logic [1:0][7:0]      check_row_hit,
  input  logic [1:0][7:0][5:0] check_row_tag,
  output logic                 check_done,
  output logic [1:0][11:0]     check_allocate,
  input  logic                 head_valid,
  input  logic [1:0][2:0]      head_column,
  input  logic [1:0][2:0]      head_row,
  input  logic                 issue_start,
  output logic                 head_ready,
  input  logic [4:0]           pin_valid,
  input  logic [4:0][1:0][2:0] pin_column,
  input  logic [4:0][1:0][2:0] pin_row,
  input  logic                 row_filled,
  input  logic                 row_filled_frame,
  input  logic [5:0]           row_filled_entry
);

  logic [9:0]   tags [128];
  logic [127:0] tag_clk;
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
  logic [1:0][1:0][7:0] allocate_column;
  logic [1:0][7:0]      head_row_hit;
  logic [1:0][7:0]      head_column_hit;
  logic [4:0][1:0][7:0] pin_row_hit;
  logic [4:0][1:0][7:0] pin_column_hit;
  logic         conflict;
  logic         head_resident;

  // Decode window rows and columns
  function automatic logic column_in_window(input logic [2:0] column, input logic [2:0] left);
    return column == left || column == left + 3'd1;
  endfunction

  function automatic logic row_in_window(input logic [2:0] row, input logic [2:0] top);
    return 3'(row - top) <= 3'd5;
  endfunction

  // Expect each entry's window tile
  always_comb begin
    for (int entry = 0; entry < 128; entry++) begin
      expected[entry] = {check_row_tag[entry / 64][(entry / 8) % 8], check_column_tag[entry / 64][entry % 8]};
    end
  end

  // Decode head and pinning blocks
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int line = 0; line < 8; line++) begin
        head_row_hit[frame][line] = row_in_window(3'(line), head_row[frame]);
        head_column_hit[frame][line] = column_in_window(3'(line), head_column[frame]);
        for (int block = 0; block < 5; block++) begin
          pin_row_hit[block][frame][line] = pin_valid[block] & row_in_window(3'(line), pin_row[block][frame]);
          pin_column_hit[block][frame][line] = column_in_window(3'(line), pin_column[block][frame]);
        end
      end
    end
  end

  // An entry's pin count is nonzero exactly while a waiting or issuing block covers it.
  always_comb begin
    for (int entry = 0; entry < 128; entry++) begin
      pinned[entry] = 1'b0;
      for (int block = 0; block < 5; block++) begin
        pinned[entry] = pinned[entry]
                      | pin_row_hit[block][entry / 64][(entry / 8) % 8]
                      & pin_column_hit[block][entry / 64][entry % 8];
      end
    end
  end

  // Compare entries with window tiles
  always_comb begin
    for (int entry = 0; entry < 128; entry++) begin
      in_window[entry] = check_row_hit[entry / 64][(entry / 8) % 8] & check_column_hit[entry / 64][entry % 8];
      matched[entry] = tag_valid[entry] && tags[entry] == expected[entry];
      blocked[entry] = in_window[entry] & ~matched[entry] & pinned[entry];
      allocate[entry] = in_window[entry] & ~matched[entry];
      in_head[entry] = head_row_hit[entry / 64][(entry / 8) % 8] & head_column_hit[entry / 64][entry % 8];
      filled[entry] = row_filled && {row_filled_frame, row_filled_entry} == 7'(entry);
    end
  end

  assign conflict = |blocked;
  assign check_done = check_valid & ~queue_full & ~conflict;

  // Gather allocations in tile order
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int row = 0; row < 8; row++) begin
        for (int side = 0; side < 2; side++) begin
          allocate_column[frame][side][row] = allocate[{frame[0], 3'(row), 3'(check_x[frame][6:4] + 3'(side))}];
        end
      end
      for (int tile = 0; tile < 12; tile++) begin
        check_allocate[frame][tile] = allocate_column[frame][tile % 2][3'(check_y[frame][3:1] + 3'(tile / 2))];
      end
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
        end else if (check_done && allocate[entry]) begin
          tag_valid[entry] <= 1'b1;
        end

        if (check_done && allocate[entry]) begin
          resident[entry] <= 1'b0;
          half_filled[entry] <= 1'b0;
        end else if (filled[entry]) begin
          resident[entry] <= half_filled[entry];
          half_filled[entry] <= ~half_filled[entry];
        end

      end
    end
  end

  // Load the tags of allocated entries
  for (genvar entry = 0; entry < 128; entry++) begin : g_tag
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_done & allocate[entry]),
      .test_enable (test_mode),
      .gated_clk   (tag_clk[entry])
    );

    logic [9:0] tag;

    always_ff @(posedge tag_clk[entry]) begin
      tag <= expected[entry];
    end

    assign tags[entry] = tag;
  end

  // Check that the next block is resident
  assign head_resident = &(~in_head | resident);

  // Hold the result at 0 for the cycle after a start, because it still describes the block that started.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_valid & ~issue_start & head_resident;
    end
  end

endmodule
