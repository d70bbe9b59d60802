# Global routing

source flow/common.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Route on Metal2 to Metal5, leaving room on the lower layers for pin access
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_slack "after global route"

# Repair slew and capacitance on routed parasitics, with the scan
# controls free as after the tree
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt

# Repair setup, then hold with scan_en free and held, as after the tree
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $grt_setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_timing.rpt

# Repair antennas on the global routes
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_supplies
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_slack "after repair"
report_design_area
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_hold.txt

save_stage grt
