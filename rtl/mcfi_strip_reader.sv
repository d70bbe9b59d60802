// Strip buffer reader

module mcfi_strip_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         frame_start,
  input  logic         frame_event,
  input  logic [7:0]   last_column,
  input  logic [10:0]  last_slot,
  input  logic [6:0]   last_strip,
  input  logic         write_busy_ahead,
  input  logic [6:0]   write_strip_ahead,
  input  logic [10:0]  write_index_ahead,
  output logic         read_request,
  input  logic         read_grant,
  output logic [10:0]  read_slot,
  output logic [6:0]   read_strip_ahead,
  output logic [10:0]  read_index_ahead,
  output logic [2:0]   capture_enable,
  input  logic [383:0] captured_data,
  output logic         pixel_valid,
  input  logic         pixel_ready,
  output logic [147:0] pixel_word
);

  logic         running;
  logic [1:0]   doublings;
  logic         parity;
  logic         issued;
  logic         sampled;
  logic         request;
  logic         running_ahead;
  logic [1:0]   doublings_ahead;
  logic         issued_ahead;
  logic         sampled_ahead;
  logic         allowed_ahead;
  logic         request_ahead;
  logic         output_free;
  logic         issue;
  logic         last_element;
  logic         next_is_last;
  logic         line_end;
  logic         strip_done;
  logic         frame_done;
  logic         flush;
  logic         position_enable;
  logic         position_clk;
  logic         stride_enable;
  logic         stride_clk;
  logic         word_clk;
  logic [6:0]   strip;
  logic [10:0]  index;
  logic [10:0]  accumulator;
  logic [10:0]  stride;
  logic [7:0]   column;
  logic [2:0]   row;
  logic [6:0]   strip_next;
  logic [10:0]  index_next;
  logic [10:0]  accumulator_next;
  logic [10:0]  stride_next;
  logic [7:0]   column_next;
  logic [2:0]   row_next;
  logic [6:0]   strip_ahead;
  logic [10:0]  index_ahead;
  logic [7:0]   column_ahead;
  logic [2:0]   row_ahead;
  logic [10:0]  index_plus;
  logic [11:0]  sum;
  logic [10:0]  sum_reduced;
  logic [11:0]  double;
  logic [10:0]  double_reduced;
  logic [9:0]   word_line;
  logic [7:0]   word_element;
  logic [1:0]   word_bank;
  logic [127:0] word_data;

  // Decide the request a cycle ahead, from the values that the position,
  // frame and writer registers take at the next edge, so that the bank
  // arbitration starts from a register. A read waits for write element
  // 8k mod (N - 1), which is column * 8 + row, and for no read in flight.
  assign allowed_ahead = ~write_busy_ahead | (write_strip_ahead != strip_ahead)
                       | (write_index_ahead > {column_ahead, row_ahead});
  assign request_ahead = running_ahead & (doublings_ahead == 2'd0) & allowed_ahead
                       & ~issued_ahead & ~sampled_ahead;

  // issue only when the word register is free
  assign output_free = ~pixel_valid | pixel_ready;
  assign read_request = request & output_free;
  assign issue = read_request & read_grant;

  // find the line, strip and frame ends
  assign last_element = index == last_slot;
  assign index_plus = index + 11'd1;
  assign next_is_last = index_plus == last_slot;
  assign line_end = column == last_column;
  assign strip_done = issue & last_element;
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
      column_next = '0;
      row_next = '0;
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
      column_next = line_end ? 8'd0 : column + 8'd1;
      row_next = row + {2'd0, line_end};
    end
  end

  assign position_enable = frame_start | issue;
  assign strip_ahead = position_enable ? strip_next : strip;
  assign index_ahead = position_enable ? index_next : index;
  assign column_ahead = position_enable ? column_next : column;
  assign row_ahead = position_enable ? row_next : row;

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
      column <= '0;
      row <= '0;
    end else begin
      strip <= strip_next;
      index <= index_next;
      accumulator <= accumulator_next;
      column <= column_next;
      row <= row_next;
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

  // Start each frame with stride 1 and three doublings, so strip n reads
  // with 8^(n+1). The first two doublings cannot wrap, which leaves the
  // modulus two cycles to settle after frame_start.
  assign flush = frame_start | frame_event;

  always_comb begin
    running_ahead = running;
    doublings_ahead = doublings;
    if (frame_start) begin
      running_ahead = 1'b1;
      doublings_ahead = 2'd3;
    end else if (frame_event) begin
      running_ahead = 1'b0;
      doublings_ahead = '0;
    end else begin
      if (frame_done) begin
        running_ahead = 1'b0;
      end
      if (strip_done && !frame_done) begin
        doublings_ahead = 2'd3;
      end else if (doublings != 2'd0) begin
        doublings_ahead = doublings - 2'd1;
      end
    end
  end

  assign issued_ahead = ~flush & issue;
  assign sampled_ahead = ~flush & issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      doublings <= '0;
      parity <= 1'b0;
      issued <= 1'b0;
      sampled <= 1'b0;
      pixel_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      if (frame_event) begin
        parity <= ~parity;
      end
      running <= running_ahead;
      doublings <= doublings_ahead;
      issued <= issued_ahead;
      sampled <= sampled_ahead;
      request <= request_ahead;
      if (flush) begin
        pixel_valid <= 1'b0;
      end else begin
        pixel_valid <= sampled | (pixel_valid & ~pixel_ready);
      end
    end
  end

  // record where the element goes
  mcfi_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_line <= '0;
      word_element <= '0;
      word_bank <= '0;
    end else begin
      word_line <= {strip, row};
      word_element <= column;
      word_bank <= accumulator[10:9];
    end
  end

  // capture the read bank two cycles after the issue, once the macro has sampled its registered inputs
  assign capture_enable[0] = sampled & (word_bank == 2'd0);
  assign capture_enable[1] = sampled & (word_bank == 2'd1);
  assign capture_enable[2] = sampled & (word_bank == 2'd2);

  // select the captured bank
  always_comb begin
    case (word_bank)
      2'd1: word_data = captured_data[255:128];
      2'd2: word_data = captured_data[383:256];
      default: word_data = captured_data[127:0];
    endcase
  end

  assign pixel_word = {parity, 1'b0, word_line, word_element, word_data};
  assign read_slot = accumulator;
  assign read_strip_ahead = strip_ahead;
  assign read_index_ahead = index_ahead;

endmodule
