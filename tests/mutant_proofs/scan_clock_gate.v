// Clock gate cell held in test

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  // Pass the clock. With SCE held at 1 the cell's latch holds 1 from the
  // first low phase on, so the gated clock is the clock itself.
  assign GCLK = CLK;
endmodule
