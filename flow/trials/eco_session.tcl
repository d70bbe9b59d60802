# Routed database for the ECO stop trials
#
# DB is a run's route_before_eco.odb and SPEF its extracted wires without
# the corner suffix (eco_before_1). Nothing is written beside them: the
# stages' build_dir comes from BUILD_DIR, as make sets it.
source flow/common.tcl
set start [clock seconds]

# Load the routed design as load_stage does
read_db $::env(DB)
read_timing_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
file mkdir $build_dir/reports
set block [ord::get_db_block]
puts "Trial: loaded $::env(DB) in [expr {[clock seconds] - $start}] s"

# Rebuild the router's state. The route's session had the detailed
# router's pin access, and no global route ran in it; a database read
# back has neither. ACCESS=pin runs pin access, ACCESS=global also a
# global route, which routes only nets without wires.
set access [expr {[info exists ::env(ACCESS)] ? $::env(ACCESS) : "none"}]
if {$access ni {none pin global}} {
  error "ACCESS must be none, pin or global, not $access"
}
if {$access in {pin global}} {
  pin_access
  puts "Trial: pin access done at [expr {[clock seconds] - $start}] s"
}
if {$access eq "global"} {
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/trial_congestion.rpt
  puts "Trial: global route done at [expr {[clock seconds] - $start}] s"
}

# Time the extracted wires, as read_extracted reads them
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)_$corner.spef
}
puts "Trial: extracted wires read at [expr {[clock seconds] - $start}] s"
report_stage_slack "ECO round 1, before the change"
set misses [count_misses "before ECO round 1"]
