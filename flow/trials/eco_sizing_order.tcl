# Trial T18: the ECO's sizing-only setup repair after its hold repair, on
# R10's routed database timed on its extracted wires of ECO round 1 (no
# route after it). Ahead of the hold repair the same sizing stopped with a
# segmentation fault in GlobalRouter::addDirtyNet.
source flow/common.tcl
# DB: route_before_eco.odb of a run; SPEF_SLOW, SPEF_FAST: its eco_before_1 wires
read_db $::env(DB)
read_timing_libraries
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}
report_stage_slack "T18 before"
count_misses "T18 before"
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
puts "T18 hold repair done"
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
report_stage_slack "T18 after sizing-only repair"
count_misses "T18 after"
