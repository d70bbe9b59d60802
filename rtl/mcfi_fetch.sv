// Fetch engine

module mcfi_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic         frame_abandon,
  input  logic         frame_tag,
  input  logic [7:0]   frame_blocks,
  input  logic [6:0]   frame_strips,
  input  logic [19:0]  frame_prev_base,
  input  logic [19:0]  frame_next_base,
  input  logic [10:0]  frame_stride,
  input  logic [8:0]   frame_gain,
  input  logic [7:0]   frame_phase,
  input  logic         frame_blend_mode,
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [11:0]  vec_mvx,
  input  logic [11:0]  vec_mvy,
  input  logic [3:0]   vec_conf,
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [31:5]  ar_addr,
  output logic [3:0]   ar_id,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [3:0]   r_id,
  input  logic         r_last,
  input  logic [127:0] r_data,
  output logic [3:0]   fill_write,
  output logic [35:0]  fill_addr,
  output logic [127:0] fill_data,
  output logic [1:0]   read_enable,
  output logic [35:0]  read_addr,
  input  logic [63:0]  read_data_prev,
  input  logic [63:0]  read_data_next,
  input  logic         row_ready,
  output logic         row_start,
  output logic         win_valid,
  output logic [3:0]   win_row,
  output logic [1:0]   win_part,
  output logic [63:0]  win_prev,
  output logic [63:0]  win_next,
  output logic [37:0]  win_meta
);

  logic                 check_valid;
  logic                 check_current;
  logic                 check_budgeted;
  logic                 check_compared;
  logic                 check_done;
  logic [1:0][10:0]     check_x;
  logic [1:0][9:0]      check_y;
  logic [1:0][1:0]      check_fx;
  logic [1:0][1:0]      check_fy;
  logic [3:0]           check_conf;
  logic                 check_tag;
  logic [1:0][7:0]      check_column_hit;
  logic [1:0][7:0][3:0] check_column_tag;
  logic [1:0][7:0]      check_row_hit;
  logic [1:0][7:0][5:0] check_row_tag;
  logic [1:0][11:0]     check_allocate;
  logic                 check_conflict;

  logic                 queue_full;
  logic [1:0]           write_slot;
  logic [1:0]           oldest_slot;
  logic                 head_valid;
  logic [1:0][3:0]      head_column;
  logic [1:0][2:0]      head_row;
  logic                 head_ready;
  logic                 issue_start;
  logic [4:0]           pin_valid;
  logic [4:0][1:0][3:0] pin_column;
  logic [4:0][1:0][2:0] pin_row;

  logic                 id_available;
  logic [3:0]           id_free;
  logic                 id_take;
  logic                 id_frame;
  logic [5:0]           id_entry;
  logic                 id_row;
  logic                 row_filled;
  logic                 row_filled_frame;
  logic [5:0]           row_filled_entry;

  mcfi_fetch_vector u_vector (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .frame_start      (frame_start),
    .frame_abandon    (frame_abandon),
    .frame_tag        (frame_tag),
    .frame_blocks     (frame_blocks),
    .frame_strips     (frame_strips),
    .frame_gain       (frame_gain),
    .frame_phase      (frame_phase),
    .vec_valid        (vec_valid),
    .vec_ready        (vec_ready),
    .vec_mvx          (vec_mvx),
    .vec_mvy          (vec_mvy),
    .vec_conf         (vec_conf),
    .check_compared   (check_compared),
    .check_done       (check_done),
    .check_allocate   (check_allocate),
    .check_conflict   (check_conflict),
    .check_valid      (check_valid),
    .check_current    (check_current),
    .check_budgeted   (check_budgeted),
    .check_x          (check_x),
    .check_y          (check_y),
    .check_fx         (check_fx),
    .check_fy         (check_fy),
    .check_conf       (check_conf),
    .check_tag        (check_tag),
    .check_column_hit (check_column_hit),
    .check_column_tag (check_column_tag),
    .check_row_hit    (check_row_hit),
    .check_row_tag    (check_row_tag)
  );

  mcfi_fetch_tags u_tags (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .frame_start      (frame_start),
    .check_valid      (check_valid),
    .check_current    (check_current),
    .check_budgeted   (check_budgeted),
    .queue_full       (queue_full),
    .check_x          (check_x),
    .check_y          (check_y),
    .check_column_hit (check_column_hit),
    .check_column_tag (check_column_tag),
    .check_row_hit    (check_row_hit),
    .check_row_tag    (check_row_tag),
    .check_compared   (check_compared),
    .check_done       (check_done),
    .check_allocate   (check_allocate),
    .check_conflict   (check_conflict),
    .head_valid       (head_valid),
    .head_column      (head_column),
    .head_row         (head_row),
    .issue_start      (issue_start),
    .head_ready       (head_ready),
    .pin_valid        (pin_valid),
    .pin_column       (pin_column),
    .pin_row          (pin_row),
    .row_filled       (row_filled),
    .row_filled_frame (row_filled_frame),
    .row_filled_entry (row_filled_entry),
    .read_enable      (read_enable),
    .read_addr        (read_addr)
  );

  mcfi_fetch_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .frame_gain       (frame_gain),
    .frame_phase      (frame_phase),
    .frame_blend_mode (frame_blend_mode),
    .check_done       (check_done),
    .check_x          (check_x),
    .check_y          (check_y),
    .check_fx         (check_fx),
    .check_fy         (check_fy),
    .check_conf       (check_conf),
    .check_tag        (check_tag),
    .queue_full       (queue_full),
    .write_slot       (write_slot),
    .oldest_slot      (oldest_slot),
    .head_valid       (head_valid),
    .head_column      (head_column),
    .head_row         (head_row),
    .issue_start      (issue_start),
    .head_ready       (head_ready),
    .pin_valid        (pin_valid),
    .pin_column       (pin_column),
    .pin_row          (pin_row),
    .read_enable      (read_enable),
    .read_addr        (read_addr),
    .read_data_prev   (read_data_prev),
    .read_data_next   (read_data_next),
    .row_ready        (row_ready),
    .row_start        (row_start),
    .win_valid        (win_valid),
    .win_row          (win_row),
    .win_part         (win_part),
    .win_prev         (win_prev),
    .win_next         (win_next),
    .win_meta         (win_meta)
  );

  mcfi_fetch_request u_request (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .frame_prev_base (frame_prev_base),
    .frame_next_base (frame_next_base),
    .frame_stride    (frame_stride),
    .check_done      (check_done),
    .write_slot      (write_slot),
    .oldest_slot     (oldest_slot),
    .check_x         (check_x),
    .check_y         (check_y),
    .check_allocate  (check_allocate),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_id           (ar_id),
    .id_available    (id_available),
    .id_free         (id_free),
    .id_take         (id_take),
    .id_frame        (id_frame),
    .id_entry        (id_entry),
    .id_row          (id_row)
  );

  mcfi_fetch_fill u_fill (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .id_available     (id_available),
    .id_free          (id_free),
    .id_take          (id_take),
    .id_frame         (id_frame),
    .id_entry         (id_entry),
    .id_row           (id_row),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_last           (r_last),
    .r_data           (r_data),
    .fill_write       (fill_write),
    .fill_addr        (fill_addr),
    .fill_data        (fill_data),
    .row_filled       (row_filled),
    .row_filled_frame (row_filled_frame),
    .row_filled_entry (row_filled_entry)
  );

endmodule
