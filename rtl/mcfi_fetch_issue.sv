// Fetch issue queue and read sequencer

module mcfi_fetch_issue (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [8:0]       frame_gain,
  input  logic [7:0]       frame_phase,
  input  logic             frame_blend_mode,
  input  logic             check_done,
  input  logic [1:0][10:0] check_x,
  input  logic [1:0][9:0]  check_y,
  input  logic [1:0][1:0]  check_fx,
  input  logic [1:0][1:0]  check_fy,
  input  logic [3:0]       check_conf,
  input  logic             check_tag,
  output logic             queue_full,
  output logic [1:0]       write_slot,
  output logic [1:0]       oldest_slot,
  output logic             head_valid,
  output logic [1:0][3:0]  head_column,
  output logic [1:0][2:0]  head_row,
  output logic             issue_start,
  input  logic             head_ready,
  output logic [4:0]           pin_valid,
  output logic [4:0][1:0][3:0] pin_column,
  output logic [4:0][1:0][2:0] pin_row,
  output logic [1:0]       read_enable,
  output logic [35:0]      read_addr,
  input  logic [63:0]      read_data_prev,
  input  logic [63:0]      read_data_next,
  input  logic             row_ready,
  output logic             row_start,
  output logic             win_valid,
  output logic [3:0]       win_row,
  output logic [1:0]       win_part,
  output logic [63:0]      win_prev,
  output logic [63:0]      win_next,
  output logic [37:0]      win_meta
);

  localparam int RECORD_BITS = 35;

  logic [RECORD_BITS-1:0] slots [4];
  logic [3:0]             slot_clk;
  logic [3:0]             slot_valid;
  logic [RECORD_BITS-1:0] check_record;
  logic [RECORD_BITS-1:0] head_record;

  logic                   block_clk;
  logic [RECORD_BITS-1:0] block;
  logic [1:0][6:0]        block_x;
  logic [1:0][3:0]        block_y;
  logic [1:0][5:0]        block_pair;
  logic                   active;
  logic [3:0]             row;
  logic [1:0]             part;
  logic [1:0][3:0]        line;
  logic [1:0][5:0]        pair;
  logic                   issue;
  logic                   last_read;
  logic                   address_clk;
  logic [35:0]            address;

  logic                   first_1;
  logic                   valid_1;
  logic [3:0]             row_1;
  logic [1:0]             part_1;
  logic                   first_2;
  logic                   valid_2;
  logic [3:0]             row_2;
  logic [1:0]             part_2;
  logic                   meta_clk;
  logic [1:0]             swap;

  // Record checked blocks
  assign check_record = {check_tag, check_conf,
                         check_fy[1], check_fx[1], check_y[1][3:0], check_x[1][6:0],
                         check_fy[0], check_fx[0], check_y[0][3:0], check_x[0][6:0]};

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_done && write_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[slot])
    );

    logic [RECORD_BITS-1:0] record;

    always_ff @(posedge slot_clk[slot]) begin
      record <= check_record;
    end

    assign slots[slot] = record;
  end

  assign head_record = slots[oldest_slot];
  assign queue_full = &slot_valid;
  assign head_valid = |slot_valid;

  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      head_column[frame] = {head_record[15 * frame + 3 -: 4] >= 4'd6, head_record[15 * frame + 6 -: 3]};
      head_row[frame] = head_record[15 * frame + 10 -: 3];
    end
  end

  // Track waiting blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      oldest_slot <= 2'd0;
      slot_valid <= 4'd0;
    end else begin
      write_slot <= write_slot + {1'b0, check_done};
      oldest_slot <= oldest_slot + {1'b0, issue_start};
      for (int slot = 0; slot < 4; slot++) begin
        if (check_done && write_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b1;
        end else if (issue_start && oldest_slot == 2'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // Issue reads
  assign issue = active & (part != 2'd0 | row_ready);
  assign last_read = issue & row == 4'd10 & part == 2'd2;
  assign issue_start = (~active | last_read) & head_valid & head_ready;

  mcfi_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (issue_start),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block <= head_record;
  end

  for (genvar frame = 0; frame < 2; frame++) begin : g_block
    assign block_x[frame] = block[15 * frame +: 7];
    assign block_y[frame] = block[15 * frame + 7 +: 4];
    assign block_pair[frame] = block[15 * frame + 1 +: 6];
  end

  // Pin waiting and issuing blocks
  for (genvar slot = 0; slot < 4; slot++) begin : g_pin
    assign pin_valid[slot] = slot_valid[slot];

    for (genvar frame = 0; frame < 2; frame++) begin : g_frame
      assign pin_column[slot][frame] = {slots[slot][15 * frame + 3 -: 4] >= 4'd6, slots[slot][15 * frame + 6 -: 3]};
      assign pin_row[slot][frame] = slots[slot][15 * frame + 10 -: 3];
    end
  end

  assign pin_valid[4] = active;
  assign pin_column[4][0] = {block_x[0][3:0] >= 4'd6, block_x[0][6:4]};
  assign pin_column[4][1] = {block_x[1][3:0] >= 4'd6, block_x[1][6:4]};
  assign pin_row[4][0] = block_y[0][3:1];
  assign pin_row[4][1] = block_y[1][3:1];

  // Step rows and reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= 4'd0;
      part <= 2'd0;
      line <= '0;
      pair <= '0;
    end else if (issue_start) begin
      active <= 1'b1;
      row <= 4'd0;
      part <= 2'd0;
      for (int frame = 0; frame < 2; frame++) begin
        line[frame] <= head_record[15 * frame + 7 +: 4];
        pair[frame] <= head_record[15 * frame + 1 +: 6];
      end
    end else if (last_read) begin
      active <= 1'b0;
    end else if (issue) begin
      if (part == 2'd2) begin
        part <= 2'd0;
        row <= row + 4'd1;
        for (int frame = 0; frame < 2; frame++) begin
          line[frame] <= line[frame] + 4'd1;
          pair[frame] <= block_pair[frame];
        end
      end else begin
        part <= part + 2'd1;
        for (int frame = 0; frame < 2; frame++) begin
          pair[frame] <= pair[frame] + 6'd2;
        end
      end
    end
  end

  // Address both macros of each frame
  for (genvar frame = 0; frame < 2; frame++) begin : g_address
    for (genvar macro = 0; macro < 2; macro++) begin : g_macro
      logic [4:0] macro_word;

      assign macro_word = 5'((pair[frame] + {5'd0, pair[frame][0] ^ 1'(macro)}) >> 1);
      assign address[18 * frame + 9 * macro +: 9] = {line[frame][3:1], macro_word[4:2], line[frame][0], macro_word[1:0]};
    end
  end

  mcfi_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    read_addr <= address;
  end

  // Follow reads to the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 2'b00;
      row_start <= 1'b0;
      valid_1 <= 1'b0;
      first_1 <= 1'b0;
      row_1 <= 4'd0;
      part_1 <= 2'd0;
      valid_2 <= 1'b0;
      first_2 <= 1'b0;
      row_2 <= 4'd0;
      part_2 <= 2'd0;
      win_valid <= 1'b0;
      win_row <= 4'd0;
      win_part <= 2'd0;
    end else begin
      read_enable <= {issue, issue};
      row_start <= issue & part == 2'd0;
      valid_1 <= issue;
      first_1 <= issue & row == 4'd0 & part == 2'd0;
      row_1 <= row;
      part_1 <= part;
      valid_2 <= valid_1;
      first_2 <= first_1;
      row_2 <= row_1;
      part_2 <= part_1;
      win_valid <= valid_2;
      win_row <= row_2;
      win_part <= part_2;
    end
  end

  // Load meta with the first beat
  mcfi_clock_gate u_meta_gate (
    .clk         (clk),
    .enable      (first_2),
    .test_enable (test_mode),
    .gated_clk   (meta_clk)
  );

  always_ff @(posedge meta_clk) begin
    win_meta <= {block[12:11], block[14:13], block[0],
                 block[27:26], block[29:28], block[15],
                 block[33:30], frame_gain, frame_phase, frame_blend_mode, block[34], 5'd0};
    swap <= {block[16], block[1]};
  end

  // Order the four pixels
  assign win_prev = swap[0] ? {read_data_prev[31:0], read_data_prev[63:32]} : read_data_prev;
  assign win_next = swap[1] ? {read_data_next[31:0], read_data_next[63:32]} : read_data_next;

endmodule
