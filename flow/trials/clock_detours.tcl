# Trial T24: clock nets whose global route runs far longer than the box of
# their pins. Routes the clock nets alone on DB (a tree-stage database) and
# prints, for each clock net whose pins span 250 um or more, the ratio of
# its global route to its box, the route, the box and the delay buffers
# that it drives, largest ratio first with sort -k2 -rn.
source flow/common.tcl
source flow/clock_tail.tcl
read_db $::env(DB)
set block [ord::get_db_block]
route_clock_nets
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  set hp [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
  if {$hp < 250} continue
  set len [global_route_length $net]
  set delays 0
  foreach it [$net getITerms] { if {[$it isInputSignal] && [string match delaybuf* [[$it getInst] getName]]} {incr delays} }
  puts [format "DETOUR %6.2f len %7.1f box %7.1f delaybufs %d %s" [expr {$len/$hp}] $len $hp $delays [$net getName]]
}
