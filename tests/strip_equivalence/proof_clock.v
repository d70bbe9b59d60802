// Proof clock and first step

module strip_equivalence_clock (output reg clk, output reg first);
  initial clk = 1'b0;
  initial first = 1'b1;

  // Toggle the clock at every solver step, so that a cycle is two steps
  always @($global_clock) begin
    clk <= !clk;
    first <= 1'b0;
  end
endmodule
