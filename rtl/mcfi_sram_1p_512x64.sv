// Single-port 512x64 SRAM wrapper

module mcfi_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        pin_enable;
  logic        pin_write;
  logic [8:0]  pin_addr;
  logic [63:0] pin_data;
  logic        addr_clk;
  logic        data_clk;

  // Register every macro input at the macro's own pins, one cycle ahead of
  // the access, so that the long wires from the arbiter end in registers
  // and the macro's hold margin is met next to its pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable <= 1'b0;
      pin_write <= 1'b0;
    end else begin
      pin_enable <= enable;
      pin_write <= write;
    end
  end

  mcfi_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_mode),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    pin_addr <= addr;
  end

  mcfi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (enable & write),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    pin_data <= write_data;
  end

  // BIST idle, delay pin tied high as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (~pin_write),
    .A_ADDR      (pin_addr),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
