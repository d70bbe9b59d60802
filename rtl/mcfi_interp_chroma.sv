// Bilinear chroma filter

module mcfi_interp_chroma (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 advance,
  input  logic                 in_valid,
  input  logic [1:0][3:0][7:0] window,
  input  logic [1:0]           fx,
  input  logic [1:0]           fy,
  input  logic                 shift,
  output logic [7:0]           chroma
);

  logic [2:0]         valid;
  logic [3:0]         stage_enable;
  logic [3:0]         stage_clk;
  logic [2:0]         eighths;
  logic [1:0][7:0]    near_sample;
  logic [1:0][7:0]    far_sample;
  logic               exchange;
  logic [2:0]         light_weight;
  logic [1:0][7:0]    heavy_sample;
  logic [1:0][7:0]    light_sample;
  logic [1:0][10:0]   heavy_product;
  logic [1:0][10:0]   light_product;
  logic [1:0][10:0]   heavy_term;
  logic [1:0][10:0]   light_term;
  logic [1:0]         fy_term;
  logic [1:0][10:0]   row_sum;
  logic [1:0]         fy_row;
  logic [10:0]        heavy_sum;
  logic [10:0]        light_sum;
  logic [12:0]        top_product;
  logic [12:0]        bottom_product;
  logic [12:0]        top_term;
  logic [12:0]        bottom_term;
  logic [12:0]        total;
  logic [7:0]         scaled;

  // constant products of a sample
  function automatic logic [10:0] sample_times(input logic [7:0] sample, input logic [3:0] weight);
    logic [10:0] value;
    value = {3'b0, sample};
    case (weight)
      4'd1: return value;
      4'd2: return value << 1;
      4'd3: return (value << 2) - value;
      4'd4: return value << 2;
      4'd5: return (value << 2) + value;
      4'd6: return (value << 3) - (value << 1);
      4'd7: return (value << 3) - value;
      4'd8: return value << 3;
      default: return '0;
    endcase
  endfunction

  // constant products of a row sum
  function automatic logic [12:0] sum_times(input logic [10:0] sum, input logic [2:0] weight);
    logic [12:0] value;
    value = {2'b0, sum};
    case (weight)
      3'd1: return value;
      3'd2: return value << 1;
      3'd3: return (value << 2) - value;
      3'd4: return value << 2;
      default: return '0;
    endcase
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

  // pick the samples of the pixel's own chroma kind
  assign eighths = {~shift, fx};

  // Weights 8 - q and q are exchanged together with their samples for q
  // above 4, so the heavy product only needs the weights 4 to 8.
  assign exchange = eighths > 3'd4;
  assign light_weight = exchange ? 3'd0 - eighths : eighths;

  for (genvar row = 0; row < 2; row++) begin : g_row
    assign near_sample[row] = shift ? window[row][1] : window[row][0];
    assign far_sample[row] = shift ? window[row][3] : window[row][2];
    assign heavy_sample[row] = exchange ? far_sample[row] : near_sample[row];
    assign light_sample[row] = exchange ? near_sample[row] : far_sample[row];

    // select the horizontal products
    always_comb begin
      case (light_weight)
        3'd0: heavy_product[row] = sample_times(heavy_sample[row], 4'd8);
        3'd1: heavy_product[row] = sample_times(heavy_sample[row], 4'd7);
        3'd2: heavy_product[row] = sample_times(heavy_sample[row], 4'd6);
        3'd3: heavy_product[row] = sample_times(heavy_sample[row], 4'd5);
        default: heavy_product[row] = sample_times(heavy_sample[row], 4'd4);
      endcase
      case (light_weight)
        3'd0: light_product[row] = '0;
        3'd1: light_product[row] = sample_times(light_sample[row], 4'd1);
        3'd2: light_product[row] = sample_times(light_sample[row], 4'd2);
        3'd3: light_product[row] = sample_times(light_sample[row], 4'd3);
        default: light_product[row] = sample_times(light_sample[row], 4'd4);
      endcase
    end

    // add the horizontal taps
    always_ff @(posedge stage_clk[1]) begin
      row_sum[row] <= heavy_term[row] + light_term[row];
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    heavy_term <= heavy_product;
    light_term <= light_product;
    fy_term <= fy;
  end

  always_ff @(posedge stage_clk[1]) begin
    fy_row <= fy_term;
  end

  // select the vertical products
  always_comb begin
    heavy_sum = (fy_row == 2'd3) ? row_sum[1] : row_sum[0];
    light_sum = (fy_row == 2'd3) ? row_sum[0] : row_sum[1];
    case (fy_row)
      2'd0: begin
        top_product = sum_times(heavy_sum, 3'd4);
        bottom_product = '0;
      end
      2'd2: begin
        top_product = sum_times(heavy_sum, 3'd2);
        bottom_product = sum_times(light_sum, 3'd2);
      end
      default: begin
        top_product = sum_times(heavy_sum, 3'd3);
        bottom_product = sum_times(light_sum, 3'd1);
      end
    endcase
  end

  always_ff @(posedge stage_clk[2]) begin
    top_term <= top_product;
    bottom_term <= bottom_product;
  end

  // round and scale
  assign total = top_term + bottom_term + 13'd16;
  assign scaled = 8'(total >> 5);

  always_ff @(posedge stage_clk[3]) begin
    chroma <= scaled;
  end

endmodule
