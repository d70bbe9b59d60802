# Engineering change: reroute the whole design from a new global route.
# Rerouting only the changed nets stops where the router cannot resume its
# own off-grid pin access on macro and block pins (DRT-1010), and left
# 552,827 violations after its first pass in the run that tried it.

source flow/common.tcl
load_stage eco_scan
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
file mkdir $build_dir/reports

set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "Destroyed the wires of $destroyed nets"

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt
repair_antennas -iterations 5 -ratio_margin 30
check_supplies 0

set start [clock seconds]
set route_args [list -or_seed 1 -verbose 1 -output_drc $build_dir/reports/eco_drc.rpt]
detailed_route {*}$route_args
puts "Detailed routing took [expr {[clock seconds] - $start}] s"
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  check_supplies 0
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}
check_placement -verbose
check_supplies

# Slack on the extracted wires of the new routes
rename_instance_nets
read_extracted eco_after
report_stage_slack "after the change"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_hold.txt
report_design_area
save_stage eco_route
