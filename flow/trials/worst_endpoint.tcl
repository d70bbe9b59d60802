# Trial T28: the worst setup endpoints of a stage database, with every
# check type. Run R21's stage reports listed three paths of each path
# group and none of them was the endpoint of its worst slack (-2.152 ns
# at the end of the global route stage, -6.971 ns on the extracted wires
# of the detailed route), so this lists endpoints over all groups, sorted
# by slack, and every violated check type.
#   BUILD_DIR=dir DB=grt.odb KIND=guides OUT=dir/worst.txt \
#     openroad -no_init -no_splash -threads 4 -exit flow/trials/worst_endpoint.tcl
# KIND=guides times the global routes kept as guides; KIND=extracted reads
# SPEF_SLOW and SPEF_FAST.
source flow/common.tcl
read_db $::env(DB)
read_timing_libraries
read_wire_rc
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
switch $::env(KIND) {
  guides { estimate_parasitics -global_routing }
  extracted {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(SPEF_[string toupper $corner])
    }
  }
  default { error "KIND must be guides or extracted, not $::env(KIND)" }
}
report_stage_slack "T28 $::env(KIND)"
set out $::env(OUT)
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format end > $out.ends.txt
report_checks -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 > $out.worst.txt
report_check_types -violators > $out.types.txt
set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
puts "T28: [llength $paths] setup paths below zero"
foreach path [lrange $paths 0 9] {
  puts [format "T28 endpoint %-60s slack %8.3f ns" [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
if {![llength $paths]} {
  puts "T28: no setup path below zero"
} else {
  report_checks -path_delay max -to [get_property [lindex $paths 0] endpoint] \
    -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3 >> $out.worst.txt
}
