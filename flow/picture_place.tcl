# Placement picture data

source flow/common.tcl
set place_db [expr {[info exists ::env(PLACE_DB)] ? $::env(PLACE_DB) : "$build_dir/place.odb"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
read_db $place_db
file mkdir $picture_dir
set block [ord::get_db_block]

proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}

# Write the die and macros
set out [open $picture_dir/place.txt w]
puts $out "source $place_db"
puts $out "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$inst getName] [microns [$inst getBBox]]"
  }
}

# Number the signal nets that a cell's unit can be read from. Clock, scan
# enable and reset nets reach every unit, so nets of more than 40 pins are
# left out.
set net_number {}
foreach net [$block getNets] {
  set pins [llength [$net getITerms]]
  if {[$net getSigType] eq "SIGNAL" && $pins >= 2 && $pins <= 40} {
    dict set net_number [$net getName] [dict size $net_number]
  }
}
puts "Numbered [dict size $net_number] nets for unit tracing"

# Write each standard cell with its nets
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $net_number [$net getName]]} {
      lappend nets [dict get $net_number [$net getName]]
    }
  }
  puts $out "cell [$inst getName] [$master getName] [microns [$inst getBBox]] [lsort -unique -integer $nets]"
  incr cells
}
close $out
puts "Wrote $cells cells to $picture_dir/place.txt"
