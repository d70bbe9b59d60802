# Scan shift mode

source constraints/mcfi_clocks.sdc

# Shift through every chain, with scan_clk on all three trees.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

source /opt/signoff/sdc.tcl

# scan_mode holds the mux flip-flops in reset, which selects the 120 Hz
# sources, so the mux gates see constant enables as in func_120.
set_case_analysis 1 [get_pins {u_clocks.u_proc_mux.u_gate_a/B u_clocks.u_pix_mux.u_gate_a/B}]
set_case_analysis 0 [get_pins {u_clocks.u_proc_mux.u_gate_b/B u_clocks.u_pix_mux.u_gate_b/B}]

# Every port against scan_clk
set outside [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 5.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# region_sel still feeds the mux synchronizers on the source clocks,
# which run apart from scan_clk. Bound that wire and leave hold out. The
# bound is looser than in the functional modes because the port already
# has 5.0 ns outside, and region_sel must be held while scan_mode is 1.
set source_clocks [get_clocks {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100}]
set_max_delay -ignore_clock_latency 12.0 -from [get_ports region_sel] -to $source_clocks
set_false_path -hold -from [get_ports region_sel] -to $source_clocks

source constraints/mcfi_mux_crossings.sdc
