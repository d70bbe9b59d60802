// Strip buffer writer

module mcfi_strip_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic         frame_tag,
  input  logic         frame_event,
  input  logic [10:0]  last_slot,
  input  logic [6:0]   last_strip,
  input  logic         elem_valid,
  output logic         elem_ready,
  input  logic [127:0] elem_data,
  input  logic         elem_tag,
  input  logic [6:0]   read_strip_ahead,
  input  logic [10:0]  read_index_ahead,
  output logic         write_request,
  input  logic         write_grant,
  output logic [10:0]  write_slot,
  output logic [127:0] write_data,
  output logic         write_busy_ahead,
  output logic [6:0]   write_strip_ahead,
  output logic [10:0]  write_index_ahead
);

  logic         running;
  logic [1:0]   doublings;
  logic         holding;
  logic         request;
  logic         running_ahead;
  logic [1:0]   doublings_ahead;
  logic         holding_ahead;
  logic         allowed_ahead;
  logic         request_ahead;
  logic         discard;
  logic         load;
  logic         fire;
  logic         last_element;
  logic         next_is_last;
  logic         strip_done;
  logic         frame_done;
  logic         position_enable;
  logic         position_clk;
  logic         stride_enable;
  logic         stride_clk;
  logic         data_clk;
  logic [6:0]   strip;
  logic [10:0]  index;
  logic [10:0]  accumulator;
  logic [10:0]  stride;
  logic [6:0]   strip_next;
  logic [10:0]  index_next;
  logic [6:0]   strip_ahead;
  logic [10:0]  index_ahead;
  logic [10:0]  accumulator_next;
  logic [10:0]  stride_next;
  logic [10:0]  index_plus;
  logic [11:0]  sum;
  logic [10:0]  sum_reduced;
  logic [11:0]  double;
  logic [10:0]  double_reduced;

  // take or drop the offered element
  assign discard = ~running | (elem_tag != frame_tag);
  assign elem_ready = ~frame_start & (discard | ~holding | fire);
  assign load = elem_valid & elem_ready & ~discard;

  // Decide the request a cycle ahead, from the values that the position,
  // frame and reader registers take at the next edge, so that the bank
  // arbitration starts from a register. A write waits for the reader in
  // later strips.
  assign fire = request & write_grant;
  assign allowed_ahead = (strip_ahead == read_strip_ahead) | (read_index_ahead > index_ahead);
  assign request_ahead = holding_ahead & running_ahead & (doublings_ahead == 2'd0) & allowed_ahead;
  assign write_request = request;

  // find the strip and frame ends
  assign last_element = index == last_slot;
  assign index_plus = index + 11'd1;
  assign next_is_last = index_plus == last_slot;
  assign strip_done = fire & last_element;
  assign frame_done = strip_done & (strip == last_strip);

  // add the stride modulo N - 1
  assign sum = {1'b0, accumulator} + {1'b0, stride};
  assign sum_reduced = (sum >= {1'b0, last_slot}) ? sum[10:0] - last_slot : sum[10:0];

  // double the stride modulo N - 1
  assign double = {stride, 1'b0};
  assign double_reduced = (double >= {1'b0, last_slot}) ? double[10:0] - last_slot : double[10:0];

  // advance the position per element
  always_comb begin
    if (frame_start) begin
      strip_next = '0;
      index_next = '0;
      accumulator_next = '0;
    end else begin
      strip_next = strip + {6'd0, last_element};
      index_next = last_element ? 11'd0 : index_plus;
      if (last_element) begin
        accumulator_next = '0;
      end else if (next_is_last) begin
        accumulator_next = last_slot;
      end else begin
        accumulator_next = sum_reduced;
      end
    end
  end

  assign position_enable = frame_start | fire;
  assign strip_ahead = position_enable ? strip_next : strip;
  assign index_ahead = position_enable ? index_next : index;

  mcfi_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (position_enable),
    .test_enable (test_mode),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      strip <= '0;
      index <= '0;
      accumulator <= '0;
    end else begin
      strip <= strip_next;
      index <= index_next;
      accumulator <= accumulator_next;
    end
  end

  // advance the stride per strip
  assign stride_next = frame_start ? 11'd1 : double_reduced;
  assign stride_enable = frame_start | (doublings != 2'd0);

  mcfi_clock_gate u_stride_gate (
    .clk         (clk),
    .enable      (stride_enable),
    .test_enable (test_mode),
    .gated_clk   (stride_clk)
  );

  always_ff @(posedge stride_clk or negedge rst_n) begin
    if (!rst_n) begin
      stride <= 11'd1;
    end else begin
      stride <= stride_next;
    end
  end

  // track the frame and the held element
  always_comb begin
    running_ahead = running;
    doublings_ahead = doublings;
    holding_ahead = holding;
    if (frame_start) begin
      running_ahead = 1'b1;
      doublings_ahead = '0;
      holding_ahead = 1'b0;
    end else if (frame_event) begin
      running_ahead = 1'b0;
      doublings_ahead = '0;
      holding_ahead = 1'b0;
    end else begin
      if (frame_done) begin
        running_ahead = 1'b0;
      end
      if (strip_done && !frame_done) begin
        doublings_ahead = 2'd3;
      end else if (doublings != 2'd0) begin
        doublings_ahead = doublings - 2'd1;
      end
      if (load) begin
        holding_ahead = 1'b1;
      end else if (fire) begin
        holding_ahead = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      doublings <= '0;
      holding <= 1'b0;
      request <= 1'b0;
    end else begin
      running <= running_ahead;
      doublings <= doublings_ahead;
      holding <= holding_ahead;
      request <= request_ahead;
    end
  end

  // hold the element until its slot is free
  mcfi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= elem_data;
  end

  assign write_slot = accumulator;
  assign write_busy_ahead = running_ahead;
  assign write_strip_ahead = strip_ahead;
  assign write_index_ahead = index_ahead;

endmodule
