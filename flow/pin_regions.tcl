# Pin regions by edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_middle [expr {($die_left + $die_right) / 2.0}]

# Find the channel that each macro column leaves open on its die edge
proc open_span {side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set edges {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    switch $side {
      left   { if {[$box xMin] != [$core xMin]} continue; lappend edges [list [$box yMin] [$box yMax]] }
      right  { if {[$box xMax] != [$core xMax]} continue; lappend edges [list [$box yMin] [$box yMax]] }
      bottom { if {[$box yMin] != [$core yMin]} continue; lappend edges [list [$box xMin] [$box xMax]] }
    }
  }
  set best {0 0}
  set edges [lsort -integer -index 0 $edges]
  foreach lower [lrange $edges 0 end-1] upper [lrange $edges 1 end] {
    set gap [list [lindex $lower 1] [lindex $upper 0]]
    if {[lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} { set best $gap }
  }
  return [lmap value $best { ord::dbu_to_microns $value }]
}

lassign [open_span left] west_low west_high
lassign [open_span right] east_low east_high
lassign [open_span bottom] south_low south_high
set keepout $pin_corner_keepout

# Stream and AXI on the west edge, between the cache stacks
set west_pins [get_ports {s_* m_axi_* axi_error}]
set_io_pin_constraint -region left:[expr {$west_low + $keepout}]-[expr {$west_high - $keepout}] -pin_names $west_pins

# Pixel bus on the east edge, between the strip buffer stacks
set east_pins [get_ports {pix_data[*] pix_de pix_hs pix_vs}]
set_io_pin_constraint -region right:[expr {$east_low + $keepout}]-[expr {$east_high - $keepout}] -pin_names $east_pins

# Clock sources at the middle of the south edge
set clock_low [expr {$die_middle - $clock_pin_span / 2}]
set clock_high [expr {$die_middle + $clock_pin_span / 2}]
set clock_pins [get_ports {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100 fab_clk scan_clk}]
set_io_pin_constraint -region bottom:$clock_low-$clock_high -pin_names $clock_pins

# Resets and region select west of the clocks, test ports east of them
set control_pins [get_ports {proc_rst_n pix_rst_n fab_rst_n region_sel}]
set_io_pin_constraint -region bottom:[expr {$south_low + $keepout}]-[expr {$clock_low - $keepout}] -pin_names $control_pins
set test_pins [get_ports {scan_mode scan_en scan_in[*] scan_out[*]}]
set_io_pin_constraint -region bottom:[expr {$clock_high + $keepout}]-[expr {$south_high - $keepout}] -pin_names $test_pins
