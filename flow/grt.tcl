# Global routing

source flow/common.tcl
load_stage scan_hold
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

# Repair on the global routes: slew and capacitance, then setup and hold,
# then slew and capacitance again on the nets that the timing repair made
repair_design_on_global_routes grt
repair_timing_on_global_routes grt
repair_design_on_global_routes grt_after_timing

# Repair antennas on the global routes. In trial T12 the reroute of a
# clock net on the wide routing rule stopped with GRT-0183 (heap underflow
# in the maze route) after the diodes were placed. Such a net loses its
# rule, the design is routed globally again, and the repair is repeated.
proc repair_antennas_on_global_routes {{attempts 3}} {
  global build_dir
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {tee -variable text [list repair_antennas -iterations 5 -ratio_margin 30]} message]} return
    if {$attempt >= $attempts || ![regexp {GRT-0183\] Net (\S+):} $text -> name]} {
      error $message
    }
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
    if {$net eq "NULL"} { error "GRT-0183 names net $name, which is not in the design" }
    puts "GRT-0183 on [$net getName]: routing rule taken off, design routed globally again"
    $net setNonDefaultRule NULL
    global_route -congestion_iterations 100 -verbose \
      -congestion_report_file $build_dir/reports/grt_congestion_antennas_$attempt.rpt
  }
}
repair_antennas_on_global_routes
check_placement -verbose
check_supplies
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_slack "after repair"
report_design_area
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_hold.txt

save_stage grt
