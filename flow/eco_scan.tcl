# Engineering change, scan_shift: hold on the paths that run between the
# three trees when scan_clk drives them all. OpenSTA cannot read this
# mode's port delays over the functional ones, so it has a session of its
# own, on wires estimated from placement.

source flow/common.tcl
load_stage eco
set ::clock_tree_built 1
read_constraints constraints/mcfi_scan_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
file mkdir $build_dir/reports

estimate_parasitics -placement
report_stage_slack "scan_shift before the change"
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_scan_before_hold.txt
set before [placement_signatures]
repair_timing -hold -hold_margin $hold_margin
report_stage_slack "scan_shift after repair"

legalize_changed $before
check_supplies
report_design_area
save_stage eco_scan
