# Engineering change on the routed design, functional modes: repair on
# the extracted wires. The wires are rerouted in flow/eco_route.tcl, after
# flow/eco_scan.tcl has repaired hold in scan_shift.

source flow/common.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

rename_instance_nets
read_extracted eco_before
report_stage_slack "before the change"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_before_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_before_hold.txt
set before [placement_signatures]

repair_all
report_stage_slack "after repair in func_120"

# The nets that the repair made have no extracted wires, so it saw a
# long-wire buffer as driving nothing. Estimate every net from placement
# and repair again, so that the new wires count.
estimate_parasitics -placement
report_stage_slack "after repair, placement estimates"
repair_all
report_stage_slack "after the second repair, placement estimates"

legalize_changed $before
check_supplies
report_design_area
save_stage eco
