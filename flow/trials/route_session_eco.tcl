# Trial: the engineering change inside the detailed route's own session.
# Route in detail, repair on the extracted wires, take the wires off only
# the nets that the repair changed, route those globally and in detail
# again, and time the result on newly extracted wires. Saved as
# route_trial.odb and eco_trial.odb in BUILD_DIR.

source flow/common.tcl
load_stage grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

route_in_detail route_trial
rename_instance_nets
save_stage route_trial

source flow/trials/net_signatures.tcl

read_extracted eco_trial_before
report_stage_slack "trial, before the change"
set nets_before [net_signatures $block]
set before [placement_signatures]
repair_all
report_stage_slack "trial, after repair on extracted wires"
legalize_changed $before
check_supplies 0

set changed {}
dict for {name pins} [net_signatures $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Trial: routing [llength $changed] changed nets of [dict size $nets_before] again"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -congestion_iterations 100 -verbose
puts "Trial: global route of the changed nets took [expr {[clock seconds] - $start}] s"
route_in_detail eco_trial
check_placement -verbose
check_supplies
rename_instance_nets
save_stage eco_trial

read_extracted eco_trial_after
report_stage_slack "trial, after the change"
