// Scan output gates

module mcfi_scan_out (
  input  logic [7:0] chain_end,
  input  logic       scan_mode,
  output logic [7:0] scan_out
);

  // scan stitching connects each chain's last flop to an A pin
  sg13g2_and2_1 u_gate_0 (.A(chain_end[0]), .B(scan_mode), .X(scan_out[0]));
  sg13g2_and2_1 u_gate_1 (.A(chain_end[1]), .B(scan_mode), .X(scan_out[1]));
  sg13g2_and2_1 u_gate_2 (.A(chain_end[2]), .B(scan_mode), .X(scan_out[2]));
  sg13g2_and2_1 u_gate_3 (.A(chain_end[3]), .B(scan_mode), .X(scan_out[3]));
  sg13g2_and2_1 u_gate_4 (.A(chain_end[4]), .B(scan_mode), .X(scan_out[4]));
  sg13g2_and2_1 u_gate_5 (.A(chain_end[5]), .B(scan_mode), .X(scan_out[5]));
  sg13g2_and2_1 u_gate_6 (.A(chain_end[6]), .B(scan_mode), .X(scan_out[6]));
  sg13g2_and2_1 u_gate_7 (.A(chain_end[7]), .B(scan_mode), .X(scan_out[7]));

endmodule
