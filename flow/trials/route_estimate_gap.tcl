# Global-route estimate against extracted wires
#
# Writes each signal net's wire and pin capacitance and its largest pin
# slew at the slow corner, the pins over a slew or capacitance limit, and
# each endpoint's setup slack at the slow corner and hold slack at the
# fast corner. KIND=guides times the global routes that a grt.odb keeps as
# the detailed router's guides, which repeats the stage's own figures;
# KIND=grt routes its design again as flow/grt.tcl did; KIND=extracted
# times a route_before_eco.odb on its extracted wires (SPEF=dir/eco_before_1).
# Compare two outputs with flow/trials/compare_route_estimate.py.
#   BUILD_DIR=dir DB=grt.odb KIND=guides OUT=guides.txt \
#     openroad -threads 4 -exit flow/trials/route_estimate_gap.tcl
source flow/common.tcl
set start [clock seconds]
read_db $::env(DB)
read_timing_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
file mkdir $build_dir/reports
puts "Trial: loaded $::env(DB) in [expr {[clock seconds] - $start}] s"

switch $::env(KIND) {
  grt {
    # Route the stage's design again, as flow/grt.tcl routed it, because
    # the global routes are not saved with it
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_iterations 100 -verbose \
      -congestion_report_file $build_dir/reports/gap_congestion.rpt
    estimate_parasitics -global_routing
  }
  guides {
    # Time the stage's own global routes, which the database keeps as the
    # detailed router's guides
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF)_$corner.spef
    }
  }
  default {
    error "KIND must be grt, guides or extracted, not $::env(KIND)"
  }
}
puts "Trial: parasitics ready at [expr {[clock seconds] - $start}] s"
report_stage_slack "$::env(KIND)"
count_misses "$::env(KIND)"

# Write the pins over a slew or capacitance limit with their nets
set out [open $::env(OUT) w]
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
puts $text
set kind slew
foreach line [split $text \n] {
  if {[string match "max capacitance*" $line]} { set kind capacitance }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} continue
  set pin [violator_pin $name]
  puts $out "miss $kind [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]] $limit $value"
}

# Write the nets
set slow [sta::find_scene slow]
set count 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  if {![llength $pins]} continue
  set wire [sta::Net_wire_capacitance $net $slow max]
  set load [sta::Net_pin_capacitance $net $slow max]
  set slew 0
  foreach pin $pins {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  puts $out [format "net %s %.2f %.2f %.4f" [get_full_name $net] [expr {$wire * 1e15}] [expr {$load * 1e15}] $slew]
  incr count
}
puts "Trial: wrote $count nets at [expr {[clock seconds] - $start}] s"

# Write the endpoints' slacks
foreach {check side scene} {setup max slow hold min fast} {
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $out [format "%s %s %.4f" $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
close $out
puts "Trial: done at [expr {[clock seconds] - $start}] s"
