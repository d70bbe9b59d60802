// Strip buffer

module mcfi_strip_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic         frame_tag,
  input  logic [7:0]   frame_blocks,
  input  logic [6:0]   frame_strips,
  input  logic         frame_event,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_tag,
  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [147:0] pixel_word
);

  logic [7:0]   last_column;
  logic [6:0]   last_strip;
  logic [10:0]  last_slot;
  logic         write_request;
  logic         write_grant;
  logic [10:0]  write_slot;
  logic [127:0] write_data;
  logic         write_busy_ahead;
  logic [6:0]   write_strip_ahead;
  logic [10:0]  write_index_ahead;
  logic         read_request;
  logic         read_grant;
  logic [10:0]  read_slot;
  logic [6:0]   read_strip_ahead;
  logic [10:0]  read_index_ahead;
  logic [2:0]   capture_enable;
  logic [383:0] captured_data;
  logic         conflict;
  logic         reader_first;
  logic [2:0]   bank_enable;
  logic [2:0]   bank_write;
  logic [8:0]   bank_addr [3];
  logic [63:0]  read_data [6];

  // derive the frame limits, N - 1 is last_column * 8 + 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_column <= '0;
      last_strip <= '0;
    end else begin
      last_column <= frame_blocks - 8'd1;
      last_strip <= frame_strips - 7'd1;
    end
  end

  assign last_slot = {last_column, 3'b111};

  mcfi_strip_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .frame_start       (frame_start),
    .frame_tag         (frame_tag),
    .frame_event       (frame_event),
    .last_slot         (last_slot),
    .last_strip        (last_strip),
    .elem_valid        (elem_valid),
    .elem_ready        (elem_ready),
    .elem_data         (elem_data),
    .elem_tag          (elem_tag),
    .read_strip_ahead  (read_strip_ahead),
    .read_index_ahead  (read_index_ahead),
    .write_request     (write_request),
    .write_grant       (write_grant),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .write_busy_ahead  (write_busy_ahead),
    .write_strip_ahead (write_strip_ahead),
    .write_index_ahead (write_index_ahead)
  );

  mcfi_strip_reader u_reader (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .frame_start       (frame_start),
    .frame_event       (frame_event),
    .last_column       (last_column),
    .last_slot         (last_slot),
    .last_strip        (last_strip),
    .write_busy_ahead  (write_busy_ahead),
    .write_strip_ahead (write_strip_ahead),
    .write_index_ahead (write_index_ahead),
    .read_request      (read_request),
    .read_grant        (read_grant),
    .read_slot         (read_slot),
    .read_strip_ahead  (read_strip_ahead),
    .read_index_ahead  (read_index_ahead),
    .capture_enable    (capture_enable),
    .captured_data     (captured_data),
    .pixel_valid       (pixel_valid),
    .pixel_ready       (pixel_ready),
    .pixel_word        (pixel_word)
  );

  // alternate the bank between writer and reader on a conflict
  assign conflict = write_request & read_request & (write_slot[10:9] == read_slot[10:9]);
  assign write_grant = write_request & ~(conflict & reader_first);
  assign read_grant = read_request & ~(conflict & ~reader_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_first <= 1'b0;
    end else if (conflict) begin
      reader_first <= ~reader_first;
    end
  end

  // drive each bank from the granted side
  always_comb begin
    for (int bank = 0; bank < 3; bank++) begin
      bank_write[bank] = write_grant & (write_slot[10:9] == bank[1:0]);
      bank_enable[bank] = bank_write[bank] | (read_grant & (read_slot[10:9] == bank[1:0]));
      bank_addr[bank] = bank_write[bank] ? write_slot[8:0] : read_slot[8:0];
    end
  end

  mcfi_sram_1p_512x64 u_bank_0_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (write_data[63:0]),
    .read_data  (read_data[0])
  );

  mcfi_sram_1p_512x64 u_bank_0_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .addr       (bank_addr[0]),
    .write_data (write_data[127:64]),
    .read_data  (read_data[1])
  );

  mcfi_sram_1p_512x64 u_bank_1_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (write_data[63:0]),
    .read_data  (read_data[2])
  );

  mcfi_sram_1p_512x64 u_bank_1_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .addr       (bank_addr[1]),
    .write_data (write_data[127:64]),
    .read_data  (read_data[3])
  );

  mcfi_sram_1p_512x64 u_bank_2_lo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2]),
    .write_data (write_data[63:0]),
    .read_data  (read_data[4])
  );

  mcfi_sram_1p_512x64 u_bank_2_hi (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .addr       (bank_addr[2]),
    .write_data (write_data[127:64]),
    .read_data  (read_data[5])
  );

  // Capture each macro's read data straight from its pins, because the
  // macro's clock-to-output leaves no time for logic in front. The macro
  // inputs are registered in the wrapper, so data arrive two cycles after
  // the grant.
  for (genvar macro = 0; macro < 6; macro++) begin : g_capture
    logic        capture_clk;
    logic [63:0] captured;

    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[macro / 2]),
      .test_enable (test_mode),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= read_data[macro];
    end

    assign captured_data[64 * macro +: 64] = captured;
  end

endmodule
