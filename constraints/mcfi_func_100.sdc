# Functional mode, 100 Hz output

source constraints/mcfi_clocks.sdc

# Scan is off in functional modes.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Both region muxes stay on the 100 Hz sources for the whole mode, so
# only proc_clk_100 and pix_clk_100 reach the trees.
set_case_analysis 0 [get_pins {u_clocks.u_proc_mux.u_gate_a/B u_clocks.u_pix_mux.u_gate_a/B}]
set_case_analysis 1 [get_pins {u_clocks.u_proc_mux.u_gate_b/B u_clocks.u_pix_mux.u_gate_b/B}]

set proc_clock proc_clk_100
set pix_clock pix_clk_100
set pixel_output_delay 5.907
source constraints/mcfi_functional.sdc
