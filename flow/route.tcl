# Detailed routing

source flow/common.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer

route_in_detail route

estimate_parasitics -placement
report_design_area

save_stage route
