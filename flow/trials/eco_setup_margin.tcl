# Trial T27: the ECO's sizing-only setup repair with a setup margin, on
# R20's routed database timed on its last extracted wires (no route after
# it). Sign-off timed R20's scan_in[4] path 0.040 ns below the flow's
# extraction (-0.027 against +0.013 ns), so the trial asks whether a
# 0.05 ns margin lets sizing alone take that path and the other paths
# within the margin above it. BUFFERING=1 lets the repair buffer too.
source flow/common.tcl
# DB: route.odb of a run; SPEF_SLOW, SPEF_FAST: its eco_after wires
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
set margin $::env(MARGIN)
report_stage_slack "T27 before"
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -through [get_ports {scan_in[4]}]
# The ECO's hold repair first, as in repair_all: ahead of it the sizing
# stops in GlobalRouter::addDirtyNet in a session read back (T18, T27)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set options {-repair_tns 100 -skip_gate_cloning -skip_buffer_removal}
if {!$::env(BUFFERING)} { lappend options -skip_buffering }
repair_timing -setup -setup_margin $margin {*}$options
report_stage_slack "T27 after"
report_checks -path_delay min -corner fast -format full_clock_expanded -through [get_ports {scan_in[4]}]
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout} -through [get_ports {scan_in[4]}]
