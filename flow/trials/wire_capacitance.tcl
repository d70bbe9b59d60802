# Trial: each net's wire and pin capacitance at the slow corner, on the
# global routes of a saved stage (KIND=grt, as the global-route repair
# reads them) or on extracted wires (KIND=extracted, SPEF=file). Nets
# under 100 fF of wire are left out. Compare two outputs with
# flow/trials/compare_wire_capacitance.py. Run from the checkout:
#   BUILD_DIR=dir DB=dir/grt.odb KIND=grt OUT=grt.txt openroad -exit flow/trials/wire_capacitance.tcl

source flow/common.tcl
read_db $::env(DB)
read_timing_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
switch $::env(KIND) {
  grt {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    # The stage's routes are not saved with it: route the design again
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef -corner slow $::env(SPEF)
  }
  default {
    error "KIND must be grt or extracted, not $::env(KIND)"
  }
}
set scene [sta::find_scene slow]
set out [open $::env(OUT) w]
foreach net [get_nets *] {
  set wire [sta::Net_wire_capacitance $net $scene max]
  if {$wire > 100e-15} {
    set pins [sta::Net_pin_capacitance $net $scene max]
    puts $out [format "%s %.1f %.1f" [get_full_name $net] [expr {$wire * 1e15}] [expr {$pins * 1e15}]]
  }
}
close $out
puts "Slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
