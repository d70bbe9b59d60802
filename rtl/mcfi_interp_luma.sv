// Quarter-pel luma filter

module mcfi_interp_luma (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [3:0][3:0][7:0] window,
  input  logic [1:0]           fx,
  input  logic [1:0]           fy,
  output logic [7:0]           luma
);

  logic [2:0]              valid;
  logic [3:0]              stage_enable;
  logic [3:0]              stage_clk;
  logic [3:0][7:0]         steep_pixel;
  logic [3:0][13:0]        steep_product;
  logic [3:0][9:0]         outer_left;
  logic [3:0][9:0]         outer_right;
  logic [3:0][13:0]        left_product;
  logic [3:0][13:0]        right_product;
  logic [3:0][10:0]        outer_product;
  logic [3:0][13:0]        left_term;
  logic [3:0][13:0]        right_term;
  logic [3:0][10:0]        outer_term;
  logic [1:0]              fy_term;
  logic [3:0][15:0]        row_sum;
  logic [1:0]              fy_row;
  logic [15:0]             steep_sum;
  logic signed [21:0]      steep_sum_product;
  logic signed [18:0]      edge_top;
  logic signed [18:0]      edge_bottom;
  logic signed [21:0]      top_product;
  logic signed [21:0]      bottom_product;
  logic signed [18:0]      edge_product;
  logic signed [21:0]      top_term;
  logic signed [21:0]      bottom_term;
  logic signed [18:0]      edge_term;
  logic signed [21:0]      total;
  logic signed [9:0]       scaled;

  // constant products of a pixel
  function automatic logic [13:0] pixel_times_16(input logic [7:0] pixel);
    return {2'b0, pixel, 4'b0};
  endfunction

  function automatic logic [13:0] pixel_times_36(input logic [7:0] pixel);
    return {1'b0, pixel, 5'b0} + {4'b0, pixel, 2'b0};
  endfunction

  function automatic logic [13:0] pixel_times_54(input logic [7:0] pixel);
    return {pixel, 6'b0} - {3'b0, pixel, 3'b0} - {5'b0, pixel, 1'b0};
  endfunction

  function automatic logic [13:0] pixel_times_64(input logic [7:0] pixel);
    return {pixel, 6'b0};
  endfunction

  // constant products of a row sum
  function automatic logic signed [21:0] sum_times_16(input logic [15:0] value);
    return 22'(signed'(value)) <<< 4;
  endfunction

  function automatic logic signed [21:0] sum_times_36(input logic [15:0] value);
    return (22'(signed'(value)) <<< 5) + (22'(signed'(value)) <<< 2);
  endfunction

  function automatic logic signed [21:0] sum_times_54(input logic [15:0] value);
    return (22'(signed'(value)) <<< 6) - (22'(signed'(value)) <<< 3) - (22'(signed'(value)) <<< 1);
  endfunction

  function automatic logic signed [21:0] sum_times_64(input logic [15:0] value);
    return 22'(signed'(value)) <<< 6;
  endfunction

  // stage occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (advance) begin
      valid <= {valid[1:0], in_valid};
    end
  end

  assign stage_enable = {4{advance}} & {valid, in_valid};

  for (genvar stage = 0; stage < 4; stage++) begin : g_stage_gate
    mcfi_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (test_mode),
      .gated_clk   (stage_clk[stage])
    );
  end

  // select the horizontal products
  for (genvar row = 0; row < 4; row++) begin : g_row
    assign steep_pixel[row] = (fx == 2'd3) ? window[row][2] : window[row][1];
    assign steep_product[row] = pixel_times_54(steep_pixel[row]);

    always_comb begin
      case (fx)
        2'd0: begin
          left_product[row] = pixel_times_64(window[row][1]);
          right_product[row] = '0;
        end
        2'd1: begin
          left_product[row] = steep_product[row];
          right_product[row] = pixel_times_16(window[row][2]);
        end
        2'd2: begin
          left_product[row] = pixel_times_36(window[row][1]);
          right_product[row] = pixel_times_36(window[row][2]);
        end
        default: begin
          left_product[row] = pixel_times_16(window[row][1]);
          right_product[row] = steep_product[row];
        end
      endcase
    end

    always_comb begin
      case (fx)
        2'd0: outer_left[row] = '0;
        2'd3: outer_left[row] = {1'b0, window[row][0], 1'b0};
        default: outer_left[row] = {window[row][0], 2'b0};
      endcase
      case (fx)
        2'd0: outer_right[row] = '0;
        2'd1: outer_right[row] = {1'b0, window[row][3], 1'b0};
        default: outer_right[row] = {window[row][3], 2'b0};
      endcase
    end

    assign outer_product[row] = {1'b0, outer_left[row]} + {1'b0, outer_right[row]};

    // add the horizontal taps
    always_ff @(posedge stage_clk[1]) begin
      row_sum[row] <= {2'b0, left_term[row]} + {2'b0, right_term[row]} - {5'b0, outer_term[row]};
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    left_term <= left_product;
    right_term <= right_product;
    outer_term <= outer_product;
    fy_term <= fy;
  end

  always_ff @(posedge stage_clk[1]) begin
    fy_row <= fy_term;
  end

  // select the vertical products
  always_comb begin
    steep_sum = (fy_row == 2'd3) ? row_sum[2] : row_sum[1];
    steep_sum_product = sum_times_54(steep_sum);
    case (fy_row)
      2'd0: begin
        top_product = sum_times_64(row_sum[1]);
        bottom_product = '0;
      end
      2'd1: begin
        top_product = steep_sum_product;
        bottom_product = sum_times_16(row_sum[2]);
      end
      2'd2: begin
        top_product = sum_times_36(row_sum[1]);
        bottom_product = sum_times_36(row_sum[2]);
      end
      default: begin
        top_product = sum_times_16(row_sum[1]);
        bottom_product = steep_sum_product;
      end
    endcase
    case (fy_row)
      2'd0: edge_top = '0;
      2'd3: edge_top = 19'(signed'(row_sum[0])) <<< 1;
      default: edge_top = 19'(signed'(row_sum[0])) <<< 2;
    endcase
    case (fy_row)
      2'd0: edge_bottom = '0;
      2'd1: edge_bottom = 19'(signed'(row_sum[3])) <<< 1;
      default: edge_bottom = 19'(signed'(row_sum[3])) <<< 2;
    endcase
    edge_product = edge_top + edge_bottom;
  end

  always_ff @(posedge stage_clk[2]) begin
    top_term <= top_product;
    bottom_term <= bottom_product;
    edge_term <= edge_product;
  end

  // round, scale and clamp
  assign total = top_term + bottom_term - 22'(edge_term) + 22'sd2048;
  assign scaled = 10'(total >>> 12);

  always_ff @(posedge stage_clk[3]) begin
    if (scaled[9]) begin
      luma <= '0;
    end else if (scaled[8]) begin
      luma <= '1;
    end else begin
      luma <= scaled[7:0];
    end
  end

endmodule
