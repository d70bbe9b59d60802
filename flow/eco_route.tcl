# Engineering change: detailed routing of the new global route, in a
# session of its own as in the main flow. The database is saved before
# extraction.

source flow/common.tcl
load_stage eco_grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
file mkdir $build_dir/reports

route_in_detail eco
check_placement -verbose
check_supplies

rename_instance_nets
save_stage eco_route

# Slack on the extracted wires of the new routes
read_extracted eco_after
report_stage_slack "after the change"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_hold.txt
report_design_area
