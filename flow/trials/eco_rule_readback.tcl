# Nets with a non-default rule read back again, on an ECO layout
#
# DB is the layout of an ECO run whose read back of the untouched nets
# dropped their rules (trial E11), RUN its folder with eco_before.def and
# eco_untouched.txt. The wires come back from the DEF before the route
# with the rule, the wires are extracted again, and the layout is written
# to LAYOUT_DIR as make eco writes it.
source flow/common.tcl
read_db $::env(DB)
read_timing_libraries
read_wire_rc
set block [ord::get_db_block]
set run $::env(RUN)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir

# Take the wires off the untouched nets that have a rule
set handle [open $run/eco_untouched.txt]
set untouched [split [string trim [read $handle]] \n]
close $handle
set ruled {}
foreach name $untouched {
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  lappend ruled $name
}
set handle [open $build_dir/ruled.txt w]
puts $handle [join $ruled \n]
close $handle
puts "Trial: [llength $ruled] of [llength $untouched] untouched nets have a rule"

# Read them back with their rule
exec python3 eco/def_nets.py --def $run/eco_before.def --nets $build_dir/ruled.txt --output $build_dir/ruled.def
read_def -floorplan_initialize $build_dir/ruled.def
set missing 0
foreach name $ruled {
  if {[[$block findNet $name] getWire] eq "NULL"} { incr missing }
}
if {$missing} { error "$missing nets have no wire after the read back" }

# Time the extracted wires in func_120 and write the layout
set ::clock_tree_built 1
read_constraints $main_constraints
read_constraints $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_extracted eco_rules
report_stage_slack "ECO with the rules read back"
count_misses "ECO with the rules read back"
check_placement -verbose
check_supplies
write_db $layout_dir/mcfi.odb
write_def $layout_dir/mcfi.def
write_verilog $layout_dir/mcfi.v
foreach suffix {"" _slow _fast} {
  file copy -force $build_dir/eco_rules$suffix.spef $layout_dir/mcfi$suffix.spef
}
puts "Trial: wrote $layout_dir"
