// Window cache

module mcfi_window_cache (
  input  logic         clk,
  input  logic [3:0]   fill_write,
  input  logic [35:0]  fill_addr,
  input  logic [127:0] fill_data,
  input  logic [1:0]   read_enable,
  input  logic [35:0]  read_addr,
  output logic [63:0]  read_data_prev,
  output logic [63:0]  read_data_next
);

  logic [31:0] prev_0_data;
  logic [31:0] prev_1_data;
  logic [31:0] next_0_data;
  logic [31:0] next_1_data;

  // Previous frame, even and odd pixel pairs
  mcfi_sram_2p_512x32 u_prev_0 (
    .clk          (clk),
    .write_enable (fill_write[0]),
    .write_addr   (fill_addr[8:0]),
    .write_data   (fill_data[31:0]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[8:0]),
    .read_data    (prev_0_data)
  );

  mcfi_sram_2p_512x32 u_prev_1 (
    .clk          (clk),
    .write_enable (fill_write[1]),
    .write_addr   (fill_addr[17:9]),
    .write_data   (fill_data[63:32]),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[17:9]),
    .read_data    (prev_1_data)
  );

  // Next frame, even and odd pixel pairs
  mcfi_sram_2p_512x32 u_next_0 (
    .clk          (clk),
    .write_enable (fill_write[2]),
    .write_addr   (fill_addr[26:18]),
    .write_data   (fill_data[95:64]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[26:18]),
    .read_data    (next_0_data)
  );

  mcfi_sram_2p_512x32 u_next_1 (
    .clk          (clk),
    .write_enable (fill_write[3]),
    .write_addr   (fill_addr[35:27]),
    .write_data   (fill_data[127:96]),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[35:27]),
    .read_data    (next_1_data)
  );

  // The macro outputs are late in the cycle, so they go straight into these registers.
  always_ff @(posedge clk) begin
    read_data_prev <= {prev_1_data, prev_0_data};
    read_data_next <= {next_1_data, next_0_data};
  end

endmodule
