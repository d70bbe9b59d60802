# Macro placement

source flow/common.tcl
load_stage floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Signal pins are on each macro's bottom edge in R0. MX turns them to
# the top, so a pair placed R0 over MX faces across one channel.
proc place_sram {pattern x y orientation} {
  set inst [macro_instance $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Placed %-32s %s at %.2f %.2f" [$inst getName] $orientation $x $y]
  return $inst
}

proc macro_height {pattern} {
  return [ord::dbu_to_microns [[[macro_instance $pattern] getMaster] getHeight]]
}

proc macro_width {pattern} {
  return [ord::dbu_to_microns [[[macro_instance $pattern] getMaster] getWidth]]
}

# Window cache, west column: previous frame north, next frame south
set cache_height [macro_height *u_wcache*u_prev_0*]
place_sram *u_wcache*u_prev_0* $core_left [expr {$core_top - $cache_height}] R0
place_sram *u_wcache*u_prev_1* $core_left [expr {$core_top - 2 * $cache_height - $pin_channel}] MX
place_sram *u_wcache*u_next_0* $core_left [expr {$core_bottom + $cache_height + $pin_channel}] R0
place_sram *u_wcache*u_next_1* $core_left $core_bottom MX

# Strip buffer, east column. Banks 0 and 2 pair within their stacks, and
# the two halves of bank 1 face each other across the east channel.
set strip_height [macro_height *u_strip*u_bank_0_lo*]
set strip_x [expr {$core_right - [macro_width *u_strip*u_bank_0_lo*]}]
place_sram *u_strip*u_bank_0_lo* $strip_x [expr {$core_top - $strip_height}] R0
place_sram *u_strip*u_bank_0_hi* $strip_x [expr {$core_top - 2 * $strip_height - $strip_pin_channel}] MX
place_sram *u_strip*u_bank_1_lo* $strip_x [expr {$core_top - 3 * $strip_height - $strip_pin_channel - $blank_edge_gap}] R0
place_sram *u_strip*u_bank_1_hi* $strip_x [expr {$core_bottom + 2 * $strip_height + $strip_pin_channel + $blank_edge_gap}] MX
place_sram *u_strip*u_bank_2_hi* $strip_x [expr {$core_bottom + $strip_height + $strip_pin_channel}] R0
place_sram *u_strip*u_bank_2_lo* $strip_x $core_bottom MX

# Stop on a macro outside the core, off the grid or overlapping another
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
        && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}
puts "[llength $macros] macros inside the core, on the grid, apart"

# Keep rows out of the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage macros
