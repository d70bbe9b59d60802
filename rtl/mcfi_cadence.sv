// Cadence detector

module mcfi_cadence (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_valid,
  input  logic [23:0] stat_diff_same,
  input  logic [23:0] stat_diff_adj,
  input  logic [23:0] threshold,
  input  logic        region,
  input  logic        region_change,
  output logic [4:0]  conf
);

  logic       field_valid;
  logic       field_low;
  logic [2:0] field_count;
  logic [2:0] low_position;
  logic [2:0] last_field;
  logic       at_position;

  // classify the field
  // A field in flight when the region changes is discarded with the
  // detector state, because it was measured against the old pulldown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      field_low <= 1'b0;
    end else begin
      field_valid <= stat_valid & ~region_change;
      if (region) begin
        field_low <= stat_diff_adj < threshold;
      end else begin
        field_low <= stat_diff_same < threshold;
      end
    end
  end

  // follow the low field
  assign last_field = region ? 3'd1 : 3'd4;
  assign at_position = field_count == low_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= 3'd0;
      low_position <= 3'd0;
      conf <= 5'd0;
    end else if (region_change) begin
      field_count <= 3'd0;
      low_position <= 3'd0;
      conf <= 5'd0;
    end else if (field_valid) begin
      if (field_low && at_position) begin
        if (conf != 5'd16) begin
          conf <= conf + 5'd1;
        end
      end else if (field_low) begin
        low_position <= field_count;
        conf <= 5'd0;
      end else if (at_position) begin
        conf <= 5'd0;
      end

      if (field_count == last_field) begin
        field_count <= 3'd0;
      end else begin
        field_count <= field_count + 3'd1;
      end
    end
  end

endmodule
