// Behavioural models of the kit cells instantiated in the RTL

`timescale 1ns/1ps

module sg13g2_and2_1 (input A, input B, output X);
  assign X = A & B;
endmodule

module sg13g2_or2_1 (input A, input B, output X);
  assign X = A | B;
endmodule

module sg13g2_mux2_1 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  reg enable_latched;

  // latch open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;
endmodule
