# Engineering change: a new global route for the whole design.
# Rerouting only the changed nets stops where the router cannot resume its
# own off-grid pin access on macro and block pins (DRT-1010), and left
# 552,827 violations after its first pass in the run that tried it.

source flow/common.tcl
load_stage eco_scan
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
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
estimate_parasitics -global_routing
report_stage_slack "after the new global route"

# The new global route moves wires, so repair again on its parasitics as
# the global-route stage does: in run R5 the ECO's +0.021 ns on the
# extracted wires of the first route read -0.507 ns on the second
repair_design_on_global_routes eco_grt
repair_timing_on_global_routes eco_grt
repair_design_on_global_routes eco_grt_after_timing
estimate_parasitics -global_routing
report_stage_slack "after repair on the new global route"
repair_antennas -iterations 5 -ratio_margin 30
check_supplies 0

check_placement -verbose
save_stage eco_grt
