// Asynchronous FIFO

module mcfi_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  input  logic             test_mode
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2:0]   wr_binary;
  logic [DEPTH_LOG2:0]   wr_gray;
  logic [DEPTH_LOG2:0]   wr_binary_next;
  logic [DEPTH_LOG2:0]   wr_gray_next;
  logic [DEPTH_LOG2:0]   rd_gray_at_wr;
  logic                  wr_push;
  logic                  wr_full_next;
  logic [DEPTH_LOG2:0]   rd_binary;
  logic [DEPTH_LOG2:0]   rd_gray;
  logic [DEPTH_LOG2:0]   rd_binary_next;
  logic [DEPTH_LOG2:0]   rd_gray_next;
  logic [DEPTH_LOG2:0]   wr_gray_at_rd;
  logic                  rd_pop;
  logic [DEPTH-1:0]      word_clk;
  logic [WIDTH-1:0]      words [DEPTH];

  // write pointer
  assign wr_push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary + {{DEPTH_LOG2{1'b0}}, wr_push};
  assign wr_gray_next = (wr_binary_next >> 1) ^ wr_binary_next;
  assign wr_full_next = wr_gray_next == {~rd_gray_at_wr[DEPTH_LOG2:DEPTH_LOG2-1], rd_gray_at_wr[DEPTH_LOG2-2:0]};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
      wr_ready <= 1'b0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_gray_next;
      wr_ready <= ~wr_full_next;
    end
  end

  mcfi_sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_at_wr)
  );

  // storage, one gate per word
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    mcfi_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_push && wr_binary[DEPTH_LOG2-1:0] == index[DEPTH_LOG2-1:0]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[index])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge word_clk[index]) begin
      word <= wr_data;
    end

    assign words[index] = word;
  end

  // read pointer
  assign rd_pop = rd_valid & rd_ready;
  assign rd_binary_next = rd_binary + {{DEPTH_LOG2{1'b0}}, rd_pop};
  assign rd_gray_next = (rd_binary_next >> 1) ^ rd_binary_next;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray <= rd_gray_next;
      rd_valid <= rd_gray_next != wr_gray_at_rd;
    end
  end

  mcfi_sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_at_rd)
  );

  assign rd_data = words[rd_binary[DEPTH_LOG2-1:0]];

endmodule
