# Global placement

source flow/common.tcl
load_stage pdn
read_constraints $main_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Hold each macro's read capture registers in a band along its pin edge,
# just outside the halo. The read data leaves the macro about 6.9 ns into
# the 8.3 ns cycle at the slow corner, so the wire to them must stay short.
# The band leaves the middle of each channel to the tie cells of the
# macro's idle pins, which the placer keeps out of every region.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
set band [ord::microns_to_dbu $capture_band]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach macro $macros {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} continue

  set box [$macro getBBox]
  if {[$macro getOrient] in {MX R180}} {
    set low [expr {[$box yMax] + $halo}]
    set high [expr {$low + $band}]
  } else {
    set high [expr {[$box yMin] - $halo}]
    set low [expr {$high - $band}]
  }
  set region [odb::dbRegion_create $block capture_[$macro getName]]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region capture_[$macro getName]]
  foreach register $registers { $group addInst $register }
  puts "Holding [llength $registers] capture registers of [$macro getName] beside its pins"
}

# Place the cells, then the pins next to them, then the cells again
global_placement -skip_io -density $place_density
source flow/pin_regions.tcl
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Put each clock mux in a row of its own just north of its source pins,
# so that every tree starts at the block edge.
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set row_index 1
foreach {group sources} {
  u_clocks.u_proc_mux {proc_clk_120 proc_clk_100}
  u_clocks.u_pix_mux {pix_clk_120 pix_clk_100}
  u_clocks.u_fab_mux {fab_clk}
} {
  set x 0
  foreach source $sources {
    set x [expr {$x + [[[$block findBTerm $source] getBBox] xCenter] / [llength $sources]}]
  }
  set cells [lmap name {u_gate_a u_gate_b u_or u_test} { $block findInst $group.$name }]
  set cells [lsearch -all -inline -not $cells NULL]
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }

  # Take the rows that span the group, counted from the south edge
  set spanning {}
  foreach entry $rows {
    set box [[lindex $entry 1] getBBox]
    if {[$box xMin] <= $x - $width && [$box xMax] >= $x + $width} {
      lappend spanning [lindex $entry 1]
    }
  }
  set row [lindex $spanning $row_index]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set left [expr {[$row_box xMin] + ($x - $width / 2 - [$row_box xMin]) / $site * $site}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $left [$row_box yMin]
    $cell setPlacementStatus FIRM
    incr left [[$cell getMaster] getWidth]
  }
  puts "Placed $group at [format %.1f [ord::dbu_to_microns $x]] um on the south edge"
  incr row_index
}

global_placement -density $place_density -timing_driven -routability_driven

check_supplies 0

save_stage global_place
