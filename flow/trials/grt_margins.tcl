# Global-route repair margins on a grt.odb
#
# Times the stage's own global routes, then repairs slew and capacitance
# to each margin in SLEW_MARGINS (percent, in increasing order) and hold
# to each margin in HOLD_MARGINS (ns), each step on top of the one
# before, as repair_design_on_global_routes and
# repair_timing_on_global_routes run them. After each step it reports the
# cells changed, the slack, the nets in NETS and the fast hold slack of
# the pins in ENDPOINTS. Nothing is written.
#   BUILD_DIR=dir DB=grt.odb SLEW_MARGINS="45 55 65" HOLD_MARGINS="0.05 0.10" \
#     NETS="_027720_ net34297" ENDPOINTS="u_wcache.u_next_0.u_mem/A_ADDR[3]" \
#     openroad -threads 4 -exit flow/trials/grt_margins.tcl
source flow/common.tcl
read_db $::env(DB)
read_timing_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
estimate_parasitics -global_routing
set slow [sta::find_scene slow]

# Report the watched nets and the slack
proc report_step {label} {
  global slow
  report_stage_slack $label
  count_misses $label
  foreach name $::env(NETS) {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      puts "Trial $label: net $name is gone"
      continue
    }
    set slew 0
    foreach pin [get_pins -of_objects $net] {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master [expr {[llength $driver] ? [get_property [get_cells -of_objects $driver] ref_name] : "port"}]
    puts [format "Trial %s: net %s driver %s, %.1f fF of wire, %.1f fF of pins, largest slew %.3f ns" $label $name $master \
      [expr {[sta::Net_wire_capacitance $net $slow max] * 1e15}] [expr {[sta::Net_pin_capacitance $net $slow max] * 1e15}] $slew]
  }
  if {![info exists ::env(ENDPOINTS)]} return
  foreach name $::env(ENDPOINTS) {
    set path [find_timing_paths -path_delay min -scenes fast -to [violator_pin $name]]
    puts [format "Trial %s: fast hold at %s %+.3f ns" $label $name [get_property $path slack]]
  }
}

# Count the cells added, and those resized or moved, since a signature
proc count_changes {before} {
  set added 0
  set changed 0
  dict for {name signature} [placement_signatures] {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $signature} {
      incr changed
    }
  }
  return "$added added, $changed resized or moved"
}

report_step "at the stage's end"
foreach margin $::env(SLEW_MARGINS) {
  set before [placement_signatures]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $margin -cap_margin $margin
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "Trial: design repair to $margin%: [count_changes $before]"
  report_step "design repair to $margin%"
}
foreach margin $::env(HOLD_MARGINS) {
  set before [placement_signatures]
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin
  puts "Trial: hold repair to $margin ns: [count_changes $before]"
  report_step "hold repair to $margin ns"
}
