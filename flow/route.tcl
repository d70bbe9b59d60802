# Detailed routing

source flow/common.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer

# Route with a fixed seed, so that a run repeats at one thread count
file mkdir $build_dir/reports
set start [clock seconds]
set route_args [list -or_seed 1 -verbose 1 -output_drc $build_dir/reports/route_drc.rpt]
detailed_route {*}$route_args
puts "Detailed routing took [expr {[clock seconds] - $start}] s"

# Mend antennas left by the detailed routes, a few rounds at most
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  check_supplies 0
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/route_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

estimate_parasitics -placement
report_design_area

save_stage route
