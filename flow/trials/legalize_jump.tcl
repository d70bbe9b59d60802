# Trial T29: where the legalizer puts one cell that it must move out of a
# full row. Run R21's (and R22's identical) global route stage moved the
# parser's _198672_ (sg13g2_nand2_1) from (244.3, 1270.1) um, beside its
# logic south of window cache macro u_prev_1, to (14.4, 1523.3) um, into
# the pin channel between u_prev_1 and u_prev_0; its two nets then routed
# round the macro (about 2 mm each). This puts the cell back at its place
# before the stage, over its neighbours, and legalizes with DISPLACEMENT
# ("default" or "{x y}" in um for -max_displacement).
#   DB=grt.odb DISPLACEMENT="{240 20}" openroad -no_init -no_splash -exit \
#     flow/trials/legalize_jump.tcl
source flow/common.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set inst [$block findInst _198672_]
$inst setLocation [ord::microns_to_dbu 244.32] [ord::microns_to_dbu 1270.08]
set before {}
foreach other [$block getInsts] { dict set before [$other getName] [$other getLocation] }
if {$::env(DISPLACEMENT) eq "default"} {
  detailed_placement
} else {
  detailed_placement -max_displacement $::env(DISPLACEMENT)
}
set moved 0
foreach other [$block getInsts] {
  lassign [dict get $before [$other getName]] x0 y0
  lassign [$other getLocation] x y
  set d [expr {(abs($x - $x0) + abs($y - $y0)) / 1000.0}]
  if {$d > 0} { incr moved }
  if {$d > 30} { puts [format "T29 moved %-30s %8.2f um to (%.2f, %.2f)" [$other getName] $d [expr {$x/1000.0}] [expr {$y/1000.0}]] }
}
lassign [$inst getLocation] x y
puts [format "T29 %s: _198672_ at (%.2f, %.2f) um, %d cells moved" $::env(DISPLACEMENT) [expr {$x/1000.0}] [expr {$y/1000.0}] $moved]
