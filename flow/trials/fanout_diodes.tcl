# Trial: the signal nets with more than eight loads in a saved database,
# and how many of those loads are antenna diodes. Run from the checkout:
#   DB=path/to/route.odb openroad -exit flow/trials/fanout_diodes.tcl

read_db $::env(DB)
set over 0
set with_diodes 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    }
  }
  if {$loads > 8} {
    incr over
    if {$diodes} { incr with_diodes }
    puts "[$net getName]: $loads loads, $diodes diodes"
  }
}
puts "$over nets over 8 loads, $with_diodes of them with diodes"
