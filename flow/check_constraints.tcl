# Constraint check of one mode

source flow/common.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
load_stage $stage
read_constraints constraints/mcfi_$mode.sdc

check_constrained $mode
