// Prediction blender and element packer

module mcfi_blender #(
  parameter int LANES = 2,
  parameter int LANE_LATENCY = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  output logic                  advance,
  input  logic                  group_valid,
  input  logic                  group_first,
  input  logic                  group_row_end,
  input  logic                  group_block,
  input  logic [1:0]            group_index,
  input  logic                  group_tag,
  input  logic [3:0]            group_vconf,
  input  logic [8:0]            group_gain,
  input  logic [7:0]            group_phase,
  input  logic                  group_blend_mode,
  input  logic [LANES-1:0][7:0] prev_luma,
  input  logic [LANES-1:0][7:0] prev_chroma,
  input  logic [LANES-1:0][7:0] next_luma,
  input  logic [LANES-1:0][7:0] next_chroma,
  output logic                  elem_valid,
  input  logic                  elem_ready,
  output logic [127:0]          elem_data,
  output logic                  elem_tag
);

  localparam int SIDE_STAGES = LANE_LATENCY + 5;
  localparam int FIRST_BLEND = LANE_LATENCY - 1;

  typedef struct packed {
    logic       block;
    logic [1:0] index;
    logic       row_end;
    logic       tag;
  } side_t;

  typedef struct packed {
    logic [3:0]        vconf;
    logic [8:0]        gain;
    logic              nearer;
    logic signed [6:0] slope;
    logic [6:0]        fallback;
    logic [8:0]        complement;
  } block_t;

  logic                               hold;
  logic [SIDE_STAGES-1:0]             side_valid;
  side_t [SIDE_STAGES-1:0]            side;
  logic [SIDE_STAGES-1:0]             side_enable;
  logic [6:0]                         phase_weight;
  logic                               phase_near;
  block_t                             block_entry;
  logic [1:0]                         table_write;
  logic [1:0]                         offset_write;
  logic [8:0]                         offset_complement;
  logic [6:0]                         offset_fallback;
  logic [14:0]                        offset;
  block_t [1:0]                       block_table;
  logic [1:0][14:0]                   offset_table;
  logic [4:0]                         stage_enable;
  logic [4:0]                         stage_clk;
  logic [LANES-1:0][15:0]             blended;
  logic [7:0]                         slot_write;
  logic [7:0][15:0]                   assembly;
  logic                               assembly_full;
  logic                               assembly_tag;
  logic                               assembly_fill;
  logic                               output_take;
  logic                               output_move;
  logic                               assembly_full_next;
  logic                               output_valid_next;
  logic                               output_clk;

  // The stall is registered and computed one element ahead, so advance
  // leaves a flop and reaches the aligner and every lane within a cycle.
  assign advance = ~hold;

  // carry each group's position alongside the lanes
  assign side_enable = {SIDE_STAGES{advance}} & {side_valid[SIDE_STAGES-2:0], group_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_valid <= '0;
    end else if (advance) begin
      side_valid <= {side_valid[SIDE_STAGES-2:0], group_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (side_enable[0]) begin
      side[0].block <= group_block;
      side[0].index <= group_index;
      side[0].row_end <= group_row_end;
      side[0].tag <= group_tag;
    end
    for (int stage = 1; stage < SIDE_STAGES; stage++) begin
      if (side_enable[stage]) begin
        side[stage] <= side[stage - 1];
      end
    end
  end

  // derive the block weights from the phase
  assign phase_weight = 7'(({1'b0, group_phase} + 9'd2) >> 2);
  assign phase_near = phase_weight >= 7'd32;

  always_comb begin
    block_entry.vconf = group_vconf;
    block_entry.gain = group_gain;
    block_entry.nearer = phase_near;
    block_entry.slope = phase_near ? 7'(phase_weight - 7'd64) : phase_weight;
    block_entry.complement = 9'd256 - group_gain;
    if (group_blend_mode) begin
      block_entry.fallback = phase_weight;
    end else begin
      block_entry.fallback = phase_near ? 7'd64 : 7'd0;
    end
  end

  // Two blocks at most are between the aligner and the packer, so each
  // block's weights are kept once, by block parity, and not per pixel.
  assign table_write[0] = advance & group_valid & group_first & ~group_block;
  assign table_write[1] = advance & group_valid & group_first & group_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_write <= '0;
    end else begin
      offset_write <= table_write;
    end
  end

  // fallback share of the weight, (256 - g) * wf, for the entry written last
  assign offset_complement = block_table[offset_write[1]].complement;
  assign offset_fallback = block_table[offset_write[1]].fallback;
  assign offset = 15'(offset_complement * offset_fallback);

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clk;
    logic        offset_clk;
    block_t      entry_store;
    logic [14:0] offset_store;

    mcfi_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (table_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_store <= block_entry;
    end

    mcfi_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (offset_write[entry]),
      .test_enable (test_mode),
      .gated_clk   (offset_clk)
    );

    always_ff @(posedge offset_clk) begin
      offset_store <= offset;
    end

    assign block_table[entry] = entry_store;
    assign offset_table[entry] = offset_store;
  end

  // stage gates
  assign stage_enable = {5{advance}} & side_valid[FIRST_BLEND +: 5];

  for (genvar stage = 0; stage < 5; stage++) begin : g_stage_gate
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // each lane's blend
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0]  luma_step;
    logic [8:0]  chroma_step;
    logic [8:0]  luma_back;
    logic [4:0]  coarse;
    logic [3:0]  vconf;
    logic        fits;
    logic [4:0]  reliability;
    logic [12:0] mc_sum;
    logic [15:0] gain_sum;
    logic [7:0]  luma_blend;
    logic [7:0]  chroma_blend;
    logic [7:0]  base_luma_1;
    logic [7:0]  base_chroma_1;
    logic [8:0]  luma_step_1;
    logic [8:0]  chroma_step_1;
    logic [4:0]  reliability_1;
    logic [7:0]  base_luma_2;
    logic [7:0]  base_chroma_2;
    logic [8:0]  luma_step_2;
    logic [8:0]  chroma_step_2;
    logic [6:0]  mc_weight_2;
    logic [7:0]  base_luma_3;
    logic [7:0]  base_chroma_3;
    logic [8:0]  luma_step_3;
    logic [8:0]  chroma_step_3;
    logic [14:0] gain_product_3;
    logic [7:0]  base_luma_4;
    logic [7:0]  base_chroma_4;
    logic [8:0]  luma_step_4;
    logic [8:0]  chroma_step_4;
    logic [6:0]  weight_4;
    logic [7:0]  base_luma_5;
    logic [7:0]  base_chroma_5;
    logic [15:0] luma_product_5;
    logic [15:0] chroma_product_5;

    // difference and reliability
    assign luma_step = {1'b0, next_luma[lane]} - {1'b0, prev_luma[lane]};
    assign chroma_step = {1'b0, next_chroma[lane]} - {1'b0, prev_chroma[lane]};
    assign luma_back = {1'b0, prev_luma[lane]} - {1'b0, next_luma[lane]};
    assign coarse = 5'((luma_step[8] ? luma_back : luma_step) >> 3);
    assign vconf = block_table[side[FIRST_BLEND].block].vconf;

    // vconf + 1 <= 16 - (d >> 3) is tested as a carry, beside the two sums
    assign fits = ({1'b0, vconf} + {1'b0, coarse[3:0]}) <= 5'd15;

    always_comb begin
      if (coarse[4]) begin
        reliability = 5'd0;
      end else if (fits) begin
        reliability = {1'b0, vconf} + 5'd1;
      end else begin
        reliability = 5'd16 - {1'b0, coarse[3:0]};
      end
    end

    always_ff @(posedge stage_clk[0]) begin
      base_luma_1 <= prev_luma[lane];
      base_chroma_1 <= prev_chroma[lane];
      luma_step_1 <= luma_step;
      chroma_step_1 <= chroma_step;
      reliability_1 <= reliability;
    end

    // motion-compensated weight
    assign mc_sum = 13'(signed'({1'b0, reliability_1}) * block_table[side[FIRST_BLEND + 1].block].slope)
      + (block_table[side[FIRST_BLEND + 1].block].nearer ? 13'd1024 : 13'd0) + 13'd8;

    always_ff @(posedge stage_clk[1]) begin
      base_luma_2 <= base_luma_1;
      base_chroma_2 <= base_chroma_1;
      luma_step_2 <= luma_step_1;
      chroma_step_2 <= chroma_step_1;
      mc_weight_2 <= 7'(mc_sum >> 4);
    end

    // gain times the motion-compensated weight
    always_ff @(posedge stage_clk[2]) begin
      base_luma_3 <= base_luma_2;
      base_chroma_3 <= base_chroma_2;
      luma_step_3 <= luma_step_2;
      chroma_step_3 <= chroma_step_2;
      gain_product_3 <= 15'(block_table[side[FIRST_BLEND + 2].block].gain * mc_weight_2);
    end

    // final weight
    assign gain_sum = {1'b0, gain_product_3} + {1'b0, offset_table[side[FIRST_BLEND + 3].block]} + 16'd128;

    always_ff @(posedge stage_clk[3]) begin
      base_luma_4 <= base_luma_3;
      base_chroma_4 <= base_chroma_3;
      luma_step_4 <= luma_step_3;
      chroma_step_4 <= chroma_step_3;
      weight_4 <= 7'(gain_sum >> 8);
    end

    // weighted differences
    always_ff @(posedge stage_clk[4]) begin
      base_luma_5 <= base_luma_4;
      base_chroma_5 <= base_chroma_4;
      luma_product_5 <= 16'(signed'({1'b0, weight_4}) * signed'(luma_step_4));
      chroma_product_5 <= 16'(signed'({1'b0, weight_4}) * signed'(chroma_step_4));
    end

    // blend
    assign luma_blend = base_luma_5 + 8'((signed'(luma_product_5) + 16'sd32) >>> 6);
    assign chroma_blend = base_chroma_5 + 8'((signed'(chroma_product_5) + 16'sd32) >>> 6);
    assign blended[lane] = {chroma_blend, luma_blend};
  end

  // place each pixel in its element slot
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      slot_write[slot] = advance & side_valid[SIDE_STAGES - 1] & (side[SIDE_STAGES - 1].index == 2'(slot / LANES));
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_clk;
    logic [15:0] pixel;

    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[slot]),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      pixel <= blended[slot % LANES];
    end

    assign assembly[slot] = pixel;
  end

  // hand each finished row to the output register
  assign assembly_fill = advance & side_valid[SIDE_STAGES - 1] & side[SIDE_STAGES - 1].row_end;
  assign output_take = elem_valid & elem_ready;
  assign output_move = assembly_full & (~elem_valid | output_take);
  assign assembly_full_next = (assembly_full & ~output_move) | assembly_fill;
  assign output_valid_next = output_move | (elem_valid & ~output_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assembly_full <= 1'b0;
      elem_valid <= 1'b0;
      hold <= 1'b0;
    end else begin
      assembly_full <= assembly_full_next;
      elem_valid <= output_valid_next;
      hold <= assembly_full_next & output_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (assembly_fill) begin
      assembly_tag <= side[SIDE_STAGES - 1].tag;
    end
  end

  mcfi_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_move),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    elem_data <= assembly;
    elem_tag <= assembly_tag;
  end

endmodule
