// Register set handshake

module mcfi_handshake_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data,
  output logic             dst_update,
  input  logic             test_mode
);

  logic             request;
  logic             pending;
  logic             acknowledge_sync;
  logic             waiting;
  logic             launch;
  logic [WIDTH-1:0] hold;
  logic             hold_clk;
  logic             request_sync;
  logic             request_seen;
  logic             load;
  logic             dst_data_clk;

  // source side
  assign waiting = request ^ acknowledge_sync;
  assign launch = (pending | src_send) & ~waiting;
  assign src_busy = waiting | pending;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (launch) begin
        request <= ~request;
      end
      pending <= (pending | src_send) & waiting;
    end
  end

  mcfi_clock_gate u_hold_gate (
    .clk         (src_clk),
    .enable      (launch),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  // held stable while the request is in flight
  always_ff @(posedge hold_clk) begin
    hold <= src_data;
  end

  mcfi_sync2 u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (request_seen),
    .q     (acknowledge_sync)
  );

  // destination side
  mcfi_sync2 u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign load = request_sync ^ request_seen;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      request_seen <= 1'b0;
      dst_update <= 1'b0;
    end else begin
      request_seen <= request_sync;
      dst_update <= load;
    end
  end

  mcfi_clock_gate u_dst_gate (
    .clk         (dst_clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (dst_data_clk)
  );

  // no reset, so a destination reset alone keeps the last set
  always_ff @(posedge dst_data_clk) begin
    dst_data <= hold;
  end

endmodule
