# Detailed placement

source flow/common.tcl
load_stage scan_stitch
read_constraints $main_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells

# Give each tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Case analysis holds scan_en and scan_mode in every mode, which would hide
# their fanout from the repair below. Free them in this session only.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_stage place
