// AXI4 read master

module mcfi_axi_master (
  input  logic         proc_clk,
  input  logic         proc_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_proc_rst_n,
  input  logic         fab_proc_in_reset,
  input  logic         proc_fab_in_reset,
  input  logic         test_mode,
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [31:5]  ar_addr,
  input  logic [3:0]   ar_id,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [3:0]   r_id,
  output logic         r_last,
  output logic [127:0] r_data,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arid,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic [3:0]   m_axi_rid,
  output logic         axi_error
);

  logic         request_valid;
  logic [30:0]  request;
  logic         request_room;
  logic         address_free;
  logic         request_take;
  logic         address_clk;
  logic [26:0]  address;
  logic         address_stale;
  logic         address_fire;

  logic         pin_clk;
  logic         pin_valid;
  logic [132:0] pin_beat;
  logic         hold_clk;
  logic         hold_valid;
  logic [132:0] hold_beat;
  logic         hold_load;
  logic         head_valid;
  logic [132:0] head_beat;
  logic [3:0]   head_id;
  logic         head_stale;
  logic         head_leaves;
  logic         pin_valid_next;
  logic         hold_valid_next;
  logic         beat_ready;
  logic         fifo_r_valid;

  logic [1:0]   outstanding [16];
  logic [1:0]   stale [16];
  logic [1:0]   outstanding_next [16];

  // Cross requests to fab_clk
  mcfi_async_fifo #(
    .WIDTH      (31),
    .DEPTH_LOG2 (2)
  ) u_ar_fifo (
    .wr_clk    (proc_clk),
    .wr_rst_n  (proc_rst_n),
    .wr_valid  (ar_valid),
    .wr_ready  (ar_ready),
    .wr_data   ({ar_id, ar_addr}),
    .rd_clk    (fab_clk),
    .rd_rst_n  (fab_proc_rst_n),
    .rd_valid  (request_valid),
    .rd_ready  (request_take),
    .rd_data   (request),
    .test_mode (test_mode)
  );

  // After a proc reset a read waits while its ID has reads in flight, so outstanding IDs stay distinct.
  assign request_room = outstanding[request[30:27]] == 2'd0 && !(m_axi_arvalid && m_axi_arid == request[30:27]);
  assign address_free = ~m_axi_arvalid | m_axi_arready;
  // Stop loads while the proc side is in reset, because its cleared write pointer
  // can reach this side as a mixture before the FIFO's own reset.
  assign request_take = address_free & request_room & ~fab_proc_in_reset;
  assign address_fire = m_axi_arvalid & m_axi_arready;

  // A proc reset never clears this register, so a request held here is still completed.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      m_axi_arvalid <= 1'b0;
      address_stale <= 1'b0;
    end else begin
      if (address_free) begin
        m_axi_arvalid <= request_valid & request_room & ~fab_proc_in_reset;
      end
      if (request_valid && request_take) begin
        address_stale <= 1'b0;
      end else if (fab_proc_in_reset) begin
        address_stale <= 1'b1;
      end
    end
  end

  mcfi_clock_gate u_address_gate (
    .clk         (fab_clk),
    .enable      (request_valid & request_take),
    .test_enable (test_mode),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= request[26:0];
    m_axi_arid <= request[30:27];
  end

  assign m_axi_araddr = {address, 5'd0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // Capture beats at the pins
  mcfi_clock_gate u_pin_gate (
    .clk         (fab_clk),
    .enable      (m_axi_rready),
    .test_enable (test_mode),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_beat <= {m_axi_rid, m_axi_rlast, m_axi_rdata};
  end

  // Hold a blocked beat
  assign head_valid = hold_valid | pin_valid;
  assign head_beat = hold_valid ? hold_beat : pin_beat;
  assign head_id = head_beat[132:129];
  assign head_stale = stale[head_id] != 2'd0;
  assign head_leaves = head_valid & (head_stale | beat_ready);
  assign hold_load = ~hold_valid & pin_valid & ~head_leaves & m_axi_rready;

  assign pin_valid_next = m_axi_rready ? m_axi_rvalid : pin_valid & ~(~hold_valid & head_leaves);
  assign hold_valid_next = hold_valid ? ~head_leaves : hold_load;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      pin_valid <= 1'b0;
      hold_valid <= 1'b0;
      m_axi_rready <= 1'b0;
    end else begin
      pin_valid <= pin_valid_next;
      hold_valid <= hold_valid_next;
      m_axi_rready <= ~(pin_valid_next & hold_valid_next);
    end
  end

  // Flag error responses at the pins, stale beats included, until a fab reset
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      axi_error <= 1'b0;
    end else if (m_axi_rvalid && m_axi_rready && m_axi_rresp[1]) begin
      axi_error <= 1'b1;
    end
  end

  mcfi_clock_gate u_hold_gate (
    .clk         (fab_clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_beat <= pin_beat;
  end

  // Count outstanding and stale beats per ID
  always_comb begin
    for (int id = 0; id < 16; id++) begin
      outstanding_next[id] = outstanding[id]
                           + {address_fire && m_axi_arid == 4'(id), 1'b0}
                           - {1'b0, head_leaves && head_id == 4'(id)};
    end
  end

  // While the proc side is in reset, every beat in flight becomes stale.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      for (int id = 0; id < 16; id++) begin
        outstanding[id] <= 2'd0;
        stale[id] <= 2'd0;
      end
    end else begin
      for (int id = 0; id < 16; id++) begin
        outstanding[id] <= outstanding_next[id];
        if (fab_proc_in_reset) begin
          stale[id] <= outstanding_next[id];
        end else begin
          stale[id] <= stale[id]
                     + {address_fire && address_stale && m_axi_arid == 4'(id), 1'b0}
                     - {1'b0, head_leaves && head_stale && head_id == 4'(id)};
        end
      end
    end
  end

  // Cross beats to proc_clk
  mcfi_async_fifo #(
    .WIDTH      (133),
    .DEPTH_LOG2 (3)
  ) u_r_fifo (
    .wr_clk    (fab_clk),
    .wr_rst_n  (fab_proc_rst_n),
    .wr_valid  (head_valid & ~head_stale),
    .wr_ready  (beat_ready),
    .wr_data   (head_beat),
    .rd_clk    (proc_clk),
    .rd_rst_n  (proc_rst_n),
    .rd_valid  (fifo_r_valid),
    .rd_ready  (r_ready & ~proc_fab_in_reset),
    .rd_data   ({r_id, r_last, r_data}),
    .test_mode (test_mode)
  );

  // hold the fill writer while fab_clk is in reset
  assign r_valid = fifo_r_valid & ~proc_fab_in_reset;

endmodule
