// Interpolation datapath

module mcfi_datapath #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         flush,
  output logic         row_ready,
  input  logic         row_start,
  input  logic         win_valid,
  input  logic [3:0]   win_row,
  input  logic [1:0]   win_part,
  input  logic [63:0]  win_prev,
  input  logic [63:0]  win_next,
  input  logic [37:0]  win_meta,
  output logic         elem_valid,
  input  logic         elem_ready,
  output logic [127:0] elem_data,
  output logic         elem_tag
);

  // register stages of each interpolator
  localparam int LANE_LATENCY = 4;

  logic                            advance;
  logic                            group_valid;
  logic                            group_first;
  logic                            group_row_end;
  logic                            group_block;
  logic [1:0]                      group_index;
  logic                            group_tag;
  logic [3:0]                      group_vconf;
  logic [8:0]                      group_gain;
  logic [7:0]                      group_phase;
  logic                            group_blend_mode;
  logic [1:0]                      prev_fx;
  logic [1:0]                      prev_fy;
  logic                            prev_shift;
  logic [1:0]                      next_fx;
  logic [1:0]                      next_fy;
  logic                            next_shift;
  logic [LANES-1:0][3:0][3:0][7:0] prev_luma_window;
  logic [LANES-1:0][1:0][3:0][7:0] prev_chroma_window;
  logic [LANES-1:0][3:0][3:0][7:0] next_luma_window;
  logic [LANES-1:0][1:0][3:0][7:0] next_chroma_window;
  logic [LANES-1:0][7:0]           prev_luma;
  logic [LANES-1:0][7:0]           prev_chroma;
  logic [LANES-1:0][7:0]           next_luma;
  logic [LANES-1:0][7:0]           next_chroma;

  mcfi_aligner #(
    .LANES (LANES)
  ) u_align (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .flush            (flush),
    .row_ready        (row_ready),
    .row_start        (row_start),
    .win_valid        (win_valid),
    .win_row          (win_row),
    .win_part         (win_part),
    .win_prev         (win_prev),
    .win_next         (win_next),
    .win_meta         (win_meta),
    .advance          (advance),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_row_end    (group_row_end),
    .group_block      (group_block),
    .group_index      (group_index),
    .group_tag        (group_tag),
    .group_vconf      (group_vconf),
    .group_gain       (group_gain),
    .group_phase      (group_phase),
    .group_blend_mode (group_blend_mode),
    .prev_fx          (prev_fx),
    .prev_fy          (prev_fy),
    .prev_shift       (prev_shift),
    .next_fx          (next_fx),
    .next_fy          (next_fy),
    .next_shift       (next_shift),
    .prev_luma        (prev_luma_window),
    .prev_chroma      (prev_chroma_window),
    .next_luma        (next_luma_window),
    .next_chroma      (next_chroma_window)
  );

  mcfi_lane u_lane_0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .advance            (advance),
    .in_valid           (group_valid),
    .prev_luma_window   (prev_luma_window[0]),
    .prev_chroma_window (prev_chroma_window[0]),
    .next_luma_window   (next_luma_window[0]),
    .next_chroma_window (next_chroma_window[0]),
    .prev_fx            (prev_fx),
    .prev_fy            (prev_fy),
    .prev_shift         (prev_shift),
    .next_fx            (next_fx),
    .next_fy            (next_fy),
    .next_shift         (next_shift),
    .prev_luma          (prev_luma[0]),
    .prev_chroma        (prev_chroma[0]),
    .next_luma          (next_luma[0]),
    .next_chroma        (next_chroma[0])
  );

  mcfi_lane u_lane_1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .advance            (advance),
    .in_valid           (group_valid),
    .prev_luma_window   (prev_luma_window[1]),
    .prev_chroma_window (prev_chroma_window[1]),
    .next_luma_window   (next_luma_window[1]),
    .next_chroma_window (next_chroma_window[1]),
    .prev_fx            (prev_fx),
    .prev_fy            (prev_fy),
    .prev_shift         (prev_shift),
    .next_fx            (next_fx),
    .next_fy            (next_fy),
    .next_shift         (next_shift),
    .prev_luma          (prev_luma[1]),
    .prev_chroma        (prev_chroma[1]),
    .next_luma          (next_luma[1]),
    .next_chroma        (next_chroma[1])
  );

  if (LANES > 2) begin : g_third_lane
    mcfi_lane u_lane_2 (
      .clk                (clk),
      .rst_n              (rst_n),
      .test_mode          (test_mode),
      .advance            (advance),
      .in_valid           (group_valid),
      .prev_luma_window   (prev_luma_window[2]),
      .prev_chroma_window (prev_chroma_window[2]),
      .next_luma_window   (next_luma_window[2]),
      .next_chroma_window (next_chroma_window[2]),
      .prev_fx            (prev_fx),
      .prev_fy            (prev_fy),
      .prev_shift         (prev_shift),
      .next_fx            (next_fx),
      .next_fy            (next_fy),
      .next_shift         (next_shift),
      .prev_luma          (prev_luma[2]),
      .prev_chroma        (prev_chroma[2]),
      .next_luma          (next_luma[2]),
      .next_chroma        (next_chroma[2])
    );
  end

  mcfi_blender #(
    .LANES        (LANES),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_blend (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .advance          (advance),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_row_end    (group_row_end),
    .group_block      (group_block),
    .group_index      (group_index),
    .group_tag        (group_tag),
    .group_vconf      (group_vconf),
    .group_gain       (group_gain),
    .group_phase      (group_phase),
    .group_blend_mode (group_blend_mode),
    .prev_luma        (prev_luma),
    .prev_chroma      (prev_chroma),
    .next_luma        (next_luma),
    .next_chroma      (next_chroma),
    .elem_valid       (elem_valid),
    .elem_ready       (elem_ready),
    .elem_data        (elem_data),
    .elem_tag         (elem_tag)
  );

endmodule
