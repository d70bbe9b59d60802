# Global placement

source flow/common.tcl
load_stage pdn
read_constraints $main_constraints

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# Place each macro's read capture registers under their data pins, in the
# two rows just outside the halo, and its input registers in the three
# rows beyond, and fix them there. The read data leaves the macro about 6.9 ns
# into the 8.3 ns cycle at the slow corner, so the wire to the capture
# register must stay short. The input registers take the long wires from
# the arbiter, so that only a short wire and the hold delay of the macro
# inputs lie between them and the pins.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach macro $macros {
  set box [$macro getBBox]
  set captures {}
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[set net [$iterm getNet]] eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
      set name [[$other getMTerm] getName]
      if {[$iterm getIoType] eq "OUTPUT" && $name eq "D"} {
        lappend captures [list $pin_x $inst]
      } elseif {[$iterm getIoType] eq "INPUT" && $name eq "Q" && [llength [$net getITerms]] == 2 && ![info exists input_placed($inst)]} {
        set input_placed($inst) 1
        lappend inputs [list $pin_x $inst]
      }
    }
  }
  if {![llength $captures] && ![llength $inputs]} continue

  # Take the five rows nearest the pin edge beyond the halo
  set pins_on_top [expr {[$macro getOrient] in {MX R180}}]
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} continue
    if {$pins_on_top && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend candidates [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    } elseif {!$pins_on_top && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend candidates [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    }
  }
  set near_rows [lmap entry [lrange [lsort -integer -index 0 $candidates] 0 4] { lindex $entry 1 }]

  # Fill the rows of each kind in turn, each register as near its pin as it fits
  foreach {registers rows} [list $captures [lrange $near_rows 0 1] $inputs [lrange $near_rows 2 4]] {
    set index 0
    foreach row $rows { set cursor($row) [$box xMin] }
    foreach entry [lsort -integer -index 0 $registers] {
      lassign $entry pin_x register
      set row [lindex $rows [expr {$index % [llength $rows]}]]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set width [[$register getMaster] getWidth]
      set x [expr {max($pin_x - $width / 2, $cursor($row))}]
      set x [expr {[$row_box xMin] + ($x - [$row_box xMin] + $site - 1) / $site * $site}]
      if {$x + $width > [$box xMax]} {
        set x [expr {[$row_box xMin] + ([$box xMax] - $width - [$row_box xMin]) / $site * $site}]
      }
      if {$x < $cursor($row)} {
        error "no room for [$register getName] under the pins of [$macro getName]"
      }
      $register setOrient [$row getOrient]
      $register setLocation $x [$row_box yMin]
      $register setPlacementStatus FIRM
      set cursor($row) [expr {$x + $width}]
      incr index
    }
  }
  puts "Placed [llength $captures] capture and [llength $inputs] input registers at the pins of [$macro getName]"
}

# Keep logic out of the middle of each pin channel. The channel's nets can
# only leave through its mouth, since no vertical layer crosses a macro,
# and logic placed deep inside it overflowed the global route there.
set channel_keep [expr {$halo + 3 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach upper $macros {
  if {[$upper getOrient] ne "R0"} continue
  set upper_box [$upper getBBox]
  foreach lower $macros {
    set lower_box [$lower getBBox]
    if {[$lower getOrient] ne "MX" || [$lower_box xMin] != [$upper_box xMin]} continue
    set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
    if {$gap <= 0 || $gap > [ord::microns_to_dbu 150]} continue
    set bottom [expr {[$lower_box yMax] + $channel_keep}]
    set top [expr {[$upper_box yMin] - $channel_keep}]
    if {$top <= $bottom} continue
    set blockage [odb::dbBlockage_create $block [$upper_box xMin] $bottom [$upper_box xMax] $top]
    $blockage setSoft
    puts "Soft blockage between [$lower getName] and [$upper getName]"
  }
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
  set cells [lmap name {u_gate_a u_gate_b u_or u_test_f u_test_s u_test} { $block findInst $group.$name }]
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
