// Interpolation lane

module mcfi_lane (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [3:0][3:0][7:0] prev_luma_window,
  input  logic [1:0][3:0][7:0] prev_chroma_window,
  input  logic [3:0][3:0][7:0] next_luma_window,
  input  logic [1:0][3:0][7:0] next_chroma_window,
  input  logic [1:0]           prev_fx,
  input  logic [1:0]           prev_fy,
  input  logic                 prev_shift,
  input  logic [1:0]           next_fx,
  input  logic [1:0]           next_fy,
  input  logic                 next_shift,
  output logic [7:0]           prev_luma,
  output logic [7:0]           prev_chroma,
  output logic [7:0]           next_luma,
  output logic [7:0]           next_chroma
);

  mcfi_interp_luma u_prev_luma (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .advance   (advance),
    .in_valid  (in_valid),
    .window    (prev_luma_window),
    .fx        (prev_fx),
    .fy        (prev_fy),
    .luma      (prev_luma)
  );

  mcfi_interp_luma u_next_luma (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .advance   (advance),
    .in_valid  (in_valid),
    .window    (next_luma_window),
    .fx        (next_fx),
    .fy        (next_fy),
    .luma      (next_luma)
  );

  mcfi_interp_chroma u_prev_chroma (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .advance   (advance),
    .in_valid  (in_valid),
    .window    (prev_chroma_window),
    .fx        (prev_fx),
    .fy        (prev_fy),
    .shift     (prev_shift),
    .chroma    (prev_chroma)
  );

  mcfi_interp_chroma u_next_chroma (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .advance   (advance),
    .in_valid  (in_valid),
    .window    (next_chroma_window),
    .fx        (next_fx),
    .fy        (next_fy),
    .shift     (next_shift),
    .chroma    (next_chroma)
  );

endmodule
