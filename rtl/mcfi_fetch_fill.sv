// Fill writes and read IDs

module mcfi_fetch_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         id_available,
  output logic [3:0]   id_free,
  input  logic         id_take,
  input  logic         id_frame,
  input  logic [5:0]   id_entry,
  input  logic         id_row,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [3:0]   r_id,
  input  logic         r_last,
  input  logic [127:0] r_data,
  output logic [3:0]   fill_write,
  output logic [35:0]  fill_addr,
  output logic [127:0] fill_data,
  output logic         row_filled,
  output logic         row_filled_frame,
  output logic [5:0]   row_filled_entry
);

  logic [15:0] free;
  logic [7:0]  owners [16];
  logic [15:0] owner_clk;
  logic [7:0]  owner;
  logic        second_half;
  logic        write_clk;
  logic        write_frame;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        release_id;

  // Take the lowest free ID
  assign id_available = |free;

  always_comb begin
    id_free = 4'd0;
    for (int id = 15; id >= 0; id--) begin
      if (free[id]) begin
        id_free = 4'(id);
      end
    end
  end

  for (genvar id = 0; id < 16; id++) begin : g_owner
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (id_take && id_free == 4'(id)),
      .test_enable (test_mode),
      .gated_clk   (owner_clk[id])
    );

    logic [7:0] record;

    always_ff @(posedge owner_clk[id]) begin
      record <= {id_frame, id_entry, id_row};
    end

    assign owners[id] = record;
  end

  // Write each beat in two halves
  assign owner = owners[r_id];
  assign release_id = second_half & r_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free <= '1;
      second_half <= 1'b0;
      fill_write <= 4'b0000;
      row_filled <= 1'b0;
    end else begin
      for (int id = 0; id < 16; id++) begin
        if (release_id && r_id == 4'(id)) begin
          free[id] <= 1'b1;
        end else if (id_take && id_free == 4'(id)) begin
          free[id] <= 1'b0;
        end
      end
      second_half <= r_valid & ~second_half;
      fill_write <= r_valid ? {owner[7], owner[7], ~owner[7], ~owner[7]} : 4'b0000;
      row_filled <= release_id;
    end
  end

  assign r_ready = second_half;

  mcfi_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (r_valid),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_frame <= owner[7];
    write_addr <= {owner[6:0], r_last, second_half};
    write_data <= second_half ? r_data[127:64] : r_data[63:0];
  end

  assign row_filled_frame = write_frame;
  assign row_filled_entry = write_addr[8:3];

  // Drive both macros of a frame
  assign fill_addr = {4{write_addr}};
  assign fill_data = {2{write_data}};

endmodule
