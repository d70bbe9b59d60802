# Trial: the signal nets with more loads than the fanout limit in a saved
# database, and how many of those loads are antenna diodes. Run from the
# checkout:
#   DB=path/to/route.odb openroad -exit flow/trials/fanout_diodes.tcl

source flow/common.tcl
read_db $::env(DB)
set over 0
set with_diodes 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  lassign [net_loads $net] loads diodes
  if {$loads > $fanout_limit} {
    incr over
    if {$diodes} { incr with_diodes }
    puts "[$net getName]: $loads loads, $diodes diodes"
  }
}
puts "$over nets over $fanout_limit loads, $with_diodes of them with diodes"
