# Global routing

source flow/common.tcl
load_stage scan_hold
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Release the registers placed FIRM at the macro pins to PLACED, so that
# the repairs may size them. In run R18 repair_design resized
# u_strip.u_bank_2_hi.pin_data[63], and its legalization stopped on
# ODB-0359 when it tried to move the FIRM register; with the registers
# marked do-not-touch instead, it stopped on RSZ-3006 at a buffer before
# one of their inputs. Legalization moves a resized cell only to the
# nearest free sites, and no later stage places cells again. The clock
# mux cells at the south edge stay FIRM.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && ![string match u_clocks.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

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

# An incremental route can leave a little overflow that it does not
# report, and every later repair step then routes again with congestion
# iterations: in the first attempt at run R19 the first design repair
# took 57 minutes, and the hold repair after it sat in FastRouteCore's
# overflow passes after each buffer for over 30 minutes. On the first
# route, with no overflow, the same hold repair made 160 buffers in 4
# minutes and then slowed the same way (trial T26). Each repair here
# therefore ends with the whole design routed again, and the routes that
# a repair makes step by step get only a few congestion iterations, with
# the overflow left to that new route. The router keeps the last setting
# that global_route gave it.
set repair_congestion_iterations 3
proc repair_routing_settings {} {
  grt::set_congestion_iterations $::repair_congestion_iterations
  grt::set_allow_congestion 1
}
proc route_changed_nets {report} {
  global build_dir
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/$report.rpt
  repair_routing_settings
}

# Repair slew and capacitance to the margins first on placement
# estimates, which takes seconds, and route the new buffers. In trial T26
# this made 819 buffers where the first repair on the global routes made
# 869, and left 16 slew and 15 capacitance misses on the global routes,
# which the repair on them then takes.
# The router follows the new cells only between -start_incremental and
# -end_incremental: legalizing buffers made before the start stopped trial
# T26 in GlobalRouter::addDirtyNet.
global_route -start_incremental
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/grt_congestion_placement_repair.rpt
repair_routing_settings
estimate_parasitics -global_routing
report_stage_slack "after the design repair on placement estimates"

# Repair on the global routes: slew and capacitance, then setup and hold,
# then slew and capacitance again on the nets that the timing repair made
repair_design_on_global_routes grt
repair_timing_on_global_routes grt
repair_design_on_global_routes grt_after_timing

# Repair antennas on the global routes. In trial T12 the reroute of the
# clock net clknet_0_u_strip.g_capture[5].capture_clk on the wide routing
# rule stopped with GRT-0183 (heap underflow in its maze route) after the
# diodes were placed, and a new global route in that session then stopped
# on GRT-0172. The rule is therefore taken off every net while the antenna
# repair reroutes, and put back for the detailed route, which routes the
# clock nets at the rule's width along their guides.
proc repair_antennas_on_global_routes {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Antenna repair with the routing rule of [expr {[llength $rules] / 2}] nets taken off"
  repair_antennas -iterations 5 -ratio_margin 30
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
# The antenna repair routes its diodes with the settings that the
# incremental route after a repair left before this stage routed the
# whole design after each repair (runs up to R18)
grt::set_congestion_iterations 50
grt::set_allow_congestion 1
repair_antennas_on_global_routes
# No repair follows the diodes: in run R14 a design repair here, after a
# new estimate, stopped on EST-0104 (inconsistent parasitics state)
check_placement -verbose
check_supplies
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_slack "after repair"
report_design_area
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_hold.txt

save_stage grt

# The three trees on the global routes, with the clock wire values fitted
# to extracted clock nets (flow/clock_tail.tcl), after the database is saved
source flow/clock_tail.tcl
estimate_clock_routes
report_tree_spread "at the global route"
