# Congestion picture data

source flow/common.tcl
set grt_db [expr {[info exists ::env(GRT_DB)] ? $::env(GRT_DB) : "$build_dir/grt.odb"}]
set picture_dir [expr {[info exists ::env(PICTURE_DIR)] ? $::env(PICTURE_DIR) : "$build_dir/pictures"}]
read_db $grt_db
file mkdir $picture_dir
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$grt_db holds no global route"
}

proc microns {values} {
  lmap value $values { ord::dbu_to_microns $value }
}

set out [open $picture_dir/congestion.txt w]
puts $out "source $grt_db"
set die [$block getDieArea]
puts $out "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]"
  }
}

# Collect the signal routing layers
set layers {}
set routing [expr {[[[ord::get_db_tech] findLayer $min_signal_layer] getRoutingLevel]}]
for {} {$routing <= [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]} {incr routing} {
  lappend layers [[ord::get_db_tech] findRoutingLayer $routing]
}
puts $out "layers [lmap layer $layers { $layer getName }]"

# Sum usage and capacity of each gcell over those layers
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set full 0
for {set column 0} {$column < [llength $xs] - 1} {incr column} {
  for {set row 0} {$row < [llength $ys] - 1} {incr row} {
    set usage 0.0
    set capacity 0.0
    foreach layer $layers {
      set usage [expr {$usage + [$grid getUsage $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
    if {$usage > $capacity} {
      incr full
    }
    set bounds [list [lindex $xs $column] [lindex $ys $row] [lindex $xs $column+1] [lindex $ys $row+1]]
    puts $out "gcell [microns $bounds] $usage $capacity"
  }
}
close $out
puts "Wrote [expr {([llength $xs] - 1) * ([llength $ys] - 1)}] gcells to $picture_dir/congestion.txt, $full over capacity"
