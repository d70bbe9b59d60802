// Fill request generator

module mcfi_fetch_request (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [19:0]      frame_prev_base,
  input  logic [19:0]      frame_next_base,
  input  logic [10:0]      frame_stride,
  input  logic             check_done,
  input  logic [1:0]       write_slot,
  input  logic [1:0]       oldest_slot,
  input  logic [1:0][10:0] check_x,
  input  logic [1:0][9:0]  check_y,
  input  logic [1:0][11:0] check_allocate,
  output logic             ar_valid,
  input  logic             ar_ready,
  output logic [31:5]      ar_addr,
  output logic [3:0]       ar_id,
  input  logic             id_available,
  input  logic [3:0]       id_free,
  output logic             id_take,
  output logic             id_frame,
  output logic [5:0]       id_entry,
  output logic             id_row
);

  logic [31:0]      origins [4];
  logic [3:0]       origin_clk;
  logic [23:0]      masks [4];

  logic [7:0]       pending;
  logic [1:0]       frame_pending;
  logic             last_frame;
  logic             select;
  logic             select_frame;
  logic [1:0]       select_slot;
  logic [11:0]      select_mask;
  logic [3:0]       select_tile;

  logic             tile_valid;
  logic             tile_row;
  logic             tile_frame;
  logic [1:0]       tile_slot;
  logic [3:0]       tile_index;
  logic             tile_clk;

  logic             load_position;
  logic             position_valid;
  logic             position_frame;
  logic [6:0]       position_x;
  logic [8:0]       position_y;
  logic             position_row;
  logic             position_clk;

  logic             load_multiply;
  logic             multiply_valid;
  logic             multiply_frame;
  logic [6:0]       multiply_x;
  logic [5:0]       multiply_entry;
  logic             multiply_row;
  logic [20:0]      multiply_product;
  logic             multiply_clk;

  logic             address_clk;
  logic [19:0]      base;

  // Store tile origins of checked blocks
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (check_done && write_slot == 2'(slot)),
      .test_enable (test_mode),
      .gated_clk   (origin_clk[slot])
    );

    logic [31:0] origin;

    always_ff @(posedge origin_clk[slot]) begin
      origin <= {check_y[1][9:1], check_x[1][10:4], check_y[0][9:1], check_x[0][10:4]};
    end

    assign origins[slot] = origin;
  end

  // Pick frame, block and tile
  always_comb begin
    for (int frame = 0; frame < 2; frame++) begin
      for (int slot = 0; slot < 4; slot++) begin
        pending[4 * frame + slot] = |masks[slot][12 * frame +: 12];
      end
    end
    frame_pending[0] = |pending[3:0];
    frame_pending[1] = |pending[7:4];

    select_frame = &frame_pending ? ~last_frame : frame_pending[1];

    select_slot = oldest_slot;
    for (int step = 3; step >= 0; step--) begin
      if (pending[{select_frame, 2'(oldest_slot + 2'(step))}]) begin
        select_slot = 2'(oldest_slot + 2'(step));
      end
    end

    select_mask = masks[select_slot][12 * select_frame +: 12];
    select_tile = 4'd0;
    for (int tile = 11; tile >= 0; tile--) begin
      if (select_mask[tile]) begin
        select_tile = 4'(tile);
      end
    end
  end

  assign select = |frame_pending & (~tile_valid | (tile_row & load_position));

  // Set and clear the request masks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        masks[slot] <= '0;
      end
      last_frame <= 1'b1;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (check_done && write_slot == 2'(slot)) begin
          masks[slot] <= check_allocate;
        end else if (select && select_slot == 2'(slot)) begin
          masks[slot][12 * select_frame + select_tile] <= 1'b0;
        end
      end
      if (select) begin
        last_frame <= select_frame;
      end
    end
  end

  // Hold the tile for two reads
  assign load_multiply = ~multiply_valid | id_take;
  assign load_position = ~position_valid | load_multiply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_row <= 1'b0;
    end else if (select) begin
      tile_valid <= 1'b1;
      tile_row <= 1'b0;
    end else if (tile_valid && load_position) begin
      tile_valid <= ~tile_row;
      tile_row <= 1'b1;
    end
  end

  mcfi_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (select),
    .test_enable (test_mode),
    .gated_clk   (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_frame <= select_frame;
    tile_slot <= select_slot;
    tile_index <= select_tile;
  end

  // Place the tile in the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (load_position) begin
      position_valid <= tile_valid;
    end
  end

  mcfi_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (load_position & tile_valid),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    position_frame <= tile_frame;
    position_x <= origins[tile_slot][16 * tile_frame +: 7] + {6'd0, tile_index[0]};
    position_y <= origins[tile_slot][16 * tile_frame + 7 +: 9] + {6'd0, tile_index[3:1]};
    position_row <= tile_row;
  end

  // Multiply line by stride
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else if (load_multiply) begin
      multiply_valid <= position_valid;
    end
  end

  mcfi_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (load_multiply & position_valid),
    .test_enable (test_mode),
    .gated_clk   (multiply_clk)
  );

  always_ff @(posedge multiply_clk) begin
    multiply_frame <= position_frame;
    multiply_x <= position_x;
    multiply_entry <= {position_y[2:0], position_x[2:0]};
    multiply_row <= position_row;
    multiply_product <= {position_y, position_row} * frame_stride;
  end

  // Issue the read with a free ID
  assign id_take = multiply_valid & id_available & (~ar_valid | ar_ready);
  assign id_frame = multiply_frame;
  assign id_entry = multiply_entry;
  assign id_row = multiply_row;
  assign base = multiply_frame ? frame_next_base : frame_prev_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (id_take) begin
      ar_valid <= 1'b1;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  mcfi_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (id_take),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    ar_addr <= {base, 7'd0} + {6'd0, multiply_product} + {20'd0, multiply_x};
    ar_id <= id_free;
  end

endmodule
