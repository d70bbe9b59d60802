// Strip buffer equivalence proof

module strip_equivalence_proof (
  input logic         rst_n,
  input logic         frame_start,
  input logic         frame_tag,
  input logic [7:0]   frame_blocks,
  input logic [6:0]   frame_strips,
  input logic         frame_event,
  input logic         elem_valid,
  input logic [127:0] elem_data,
  input logic         elem_tag,
  input logic         pixel_ready
);

  logic         clk;
  logic         first;
  logic         test_mode;
  logic         elem_ready_before;
  logic         elem_ready_after;
  logic         pixel_valid_before;
  logic         pixel_valid_after;
  logic [147:0] pixel_word_before;
  logic [147:0] pixel_word_after;
  logic         macro_enable_before [6];
  logic         macro_enable_after [6];
  logic         macro_write_before [6];
  logic         macro_write_after [6];
  logic [8:0]   macro_addr_before [6];
  logic [8:0]   macro_addr_after [6];
  logic [63:0]  macro_data_before [6];
  logic [63:0]  macro_data_after [6];
  logic [63:0]  macro_read_before [6];
  logic [63:0]  macro_read_after [6];
  logic [63:0]  captured_before [6];
  logic [63:0]  captured_after [6];

  strip_equivalence_clock u_clock (
    .clk   (clk),
    .first (first)
  );

  // Hold functional mode
  assign test_mode = 1'b0;

  mcfi_strip_buffer_before u_before (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .frame_start  (frame_start),
    .frame_tag    (frame_tag),
    .frame_blocks (frame_blocks),
    .frame_strips (frame_strips),
    .frame_event  (frame_event),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready_before),
    .elem_data    (elem_data),
    .elem_tag     (elem_tag),
    .pixel_valid  (pixel_valid_before),
    .pixel_ready  (pixel_ready),
    .pixel_word   (pixel_word_before)
  );

  mcfi_strip_buffer u_after (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .frame_start  (frame_start),
    .frame_tag    (frame_tag),
    .frame_blocks (frame_blocks),
    .frame_strips (frame_strips),
    .frame_event  (frame_event),
    .elem_valid   (elem_valid),
    .elem_ready   (elem_ready_after),
    .elem_data    (elem_data),
    .elem_tag     (elem_tag),
    .pixel_valid  (pixel_valid_after),
    .pixel_ready  (pixel_ready),
    .pixel_word   (pixel_word_after)
  );

  // Gather the macro pins of both copies
  `define MACRO_PINS(macro, bank) \
    assign macro_enable_before[macro] = u_before.bank.pin_enable; \
    assign macro_enable_after[macro] = u_after.bank.pin_enable; \
    assign macro_write_before[macro] = u_before.bank.pin_write; \
    assign macro_write_after[macro] = u_after.bank.pin_write; \
    assign macro_addr_before[macro] = u_before.bank.pin_addr; \
    assign macro_addr_after[macro] = u_after.bank.pin_addr; \
    assign macro_data_before[macro] = u_before.bank.pin_data; \
    assign macro_data_after[macro] = u_after.bank.pin_data; \
    assign macro_read_before[macro] = u_before.bank.read_data; \
    assign macro_read_after[macro] = u_after.bank.read_data;

  `MACRO_PINS(0, u_bank_0_lo)
  `MACRO_PINS(1, u_bank_0_hi)
  `MACRO_PINS(2, u_bank_1_lo)
  `MACRO_PINS(3, u_bank_1_hi)
  `MACRO_PINS(4, u_bank_2_lo)
  `MACRO_PINS(5, u_bank_2_hi)

  for (genvar macro = 0; macro < 6; macro++) begin : g_macro
    assign captured_before[macro] = u_before.g_capture[macro].captured;
    assign captured_after[macro] = u_after.g_capture[macro].captured;
  end

  // Start both copies in reset, with equal capture registers, which no
  // reset clears
  always_comb begin
    if (first) begin
      assume (!rst_n);
      for (int macro = 0; macro < 6; macro++) begin
        assume (captured_before[macro] == captured_after[macro]);
      end
    end
  end

  // Give each pair of macros the same read data, as two macros with equal
  // contents give for equal pins. The pins are asserted equal below, and
  // read data depend only on earlier pins, so no real run is excluded.
  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      assume (macro_read_before[macro] == macro_read_after[macro]);
    end
  end

  // Compare the ports
  always_comb begin
    port_elem_ready: assert (elem_ready_before == elem_ready_after);
    port_pixel_valid: assert (pixel_valid_before == pixel_valid_after);
    port_pixel_word: assert (pixel_word_before == pixel_word_after);
  end

  // Compare the macro pins and capture enables
  always_comb begin
    for (int macro = 0; macro < 6; macro++) begin
      assert (macro_enable_before[macro] == macro_enable_after[macro]);
      assert (macro_write_before[macro] == macro_write_after[macro]);
      if (macro_enable_before[macro]) begin
        assert (macro_addr_before[macro] == macro_addr_after[macro]);
      end
      if (macro_enable_before[macro] && macro_write_before[macro]) begin
        assert (macro_data_before[macro] == macro_data_after[macro]);
      end
    end
    assert (u_before.capture_enable == u_after.capture_enable);
  end

  // Show that words leave, that writer and reader contend for a bank, and
  // that the writer reaches its second strip
  always_comb begin
    word_leaves: cover (pixel_valid_after && pixel_ready);
    bank_conflict: cover (u_after.conflict);
    second_strip: cover (u_after.u_writer.strip == 7'd1 && u_after.write_request);
  end

`ifndef PORTS_AND_PINS
  // Compare the state of both copies, which k-induction needs to close
  `define SAME(name) assert (u_before.name == u_after.name);

  always_comb begin
    `SAME(last_column)
    `SAME(last_strip)
    `SAME(reader_first)
    `SAME(u_writer.running)
    `SAME(u_writer.doublings)
    `SAME(u_writer.holding)
    `SAME(u_writer.strip)
    `SAME(u_writer.index)
    `SAME(u_writer.accumulator)
    `SAME(u_writer.stride)
    `SAME(u_reader.running)
    `SAME(u_reader.doublings)
    `SAME(u_reader.parity)
    `SAME(u_reader.issued)
    `SAME(u_reader.sampled)
    `SAME(u_reader.strip)
    `SAME(u_reader.index)
    `SAME(u_reader.accumulator)
    `SAME(u_reader.stride)
    `SAME(u_reader.column)
    `SAME(u_reader.row)
    `SAME(u_reader.word_line)
    `SAME(u_reader.word_element)
    `SAME(u_reader.word_bank)
    if (u_before.u_writer.holding) begin
      `SAME(u_writer.write_data)
    end
    for (int macro = 0; macro < 6; macro++) begin
      assert (captured_before[macro] == captured_after[macro]);
    end
  end

  // Check that each early request equals the request that the earlier
  // design derives from its present registers
  always_comb begin
    `SAME(write_request)
    `SAME(read_request)
  end
`endif

endmodule
