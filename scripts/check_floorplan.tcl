# Floorplan and scan check

# Any Tcl error ends the run with a non-zero exit
if {[catch {

source flow/common.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/place.odb"}]
read_db $database
puts "Checking $database"

set block [ord::get_db_block]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Routing layers in the settings
if {$min_signal_layer ne "Metal2" || $max_signal_layer ne "Metal5"} {
  fail "signals route on $min_signal_layer to $max_signal_layer, not Metal2 to Metal5"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fail "pin [$bterm getName] is on $layer"
      }
      if {$supply && $layer ne "TopMetal2"} {
        fail "supply pin [$bterm getName] is on $layer"
      }
    }
  }
}

# Outline and starting utilization
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
if {abs($width / $height - $aspect_ratio) > 0.01} {
  fail [format "core is %.1f x %.1f um, not %.1f:1 wider than tall" $width $height $aspect_ratio]
}
set areas [dict create {*}[read [open $build_dir/reports/floorplan_area.txt]]]
set utilization [expr {([dict get $areas cell_area_um2] + [dict get $areas macro_area_um2]) / ($width * $height)}]
puts [format "Core %.1f x %.1f um, starting utilization %.1f%%" $width $height [expr {100 * $utilization}]]
# The outline is frozen with the RTL at the target utilization of the
# frozen netlist, and the die may not grow after the freeze, so RTL
# changes after it raise the starting utilization in the same outline
# (version 1.2: 52.7%). The netlist is held to 0.5% below and 1.0% above
# the target.
if {$utilization < $start_utilization - 0.005 || $utilization > $start_utilization + 0.010} {
  fail [format "starting utilization is %.1f%%, not %.1f%% to %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * ($start_utilization - 0.005)}] [expr {100 * ($start_utilization + 0.010)}]]
}

# Macros: flush columns, pin edges facing across channels
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 10} {
  fail "found [llength $macros] macros, not 10"
}
proc pin_edge {inst} {
  return [expr {[$inst getOrient] in {R0 MY} ? "bottom" : [$inst getOrient] in {MX R180} ? "top" : "side"}]
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set west [expr {[$box xMin] == [$core xMin]}]
  set east [expr {[$box xMax] == [$core xMax]}]
  if {[string match u_wcache.* $name] && !$west} { fail "$name is not flush with the west core edge" }
  if {[string match u_strip.* $name] && !$east} { fail "$name is not flush with the east core edge" }
  set north [expr {[$box yMin] > [$core yMin] + [$core dy] / 2}]
  if {[string match *u_prev_* $name] && !$north} { fail "$name is not in the north-west" }
  if {[string match *u_next_* $name] && $north} { fail "$name is not in the south-west" }

  # Find the macro across the pin edge
  set edge [pin_edge $inst]
  if {$edge eq "side"} {
    fail "$name has its pins on a side edge ([$inst getOrient])"
    continue
  }
  set facing ""
  set gap ""
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
    set distance [expr {$edge eq "bottom" ? [$box yMin] - [$other_box yMax] : [$other_box yMin] - [$box yMax]}]
    if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
      set facing $other
      set gap $distance
    }
  }
  if {$facing eq ""} {
    fail "$name faces the core edge with its pins"
  } elseif {[pin_edge $facing] eq $edge} {
    fail "$name faces the blank edge of [$facing getName]"
  } elseif {[um $gap] < $pin_channel} {
    fail [format "%s has a %.1f um pin channel, under %.0f um" $name [um $gap] $pin_channel]
  }
}

# Read capture registers within half a channel of their macro's pins
set reach [ord::microns_to_dbu [expr {$pin_channel / 2}]]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[pin_edge $inst] eq "top" ? [$box yMax] : [$box yMin]}]
  set far 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] ne "D"} continue
      incr count
      set register [[$load getInst] getBBox]
      set x [expr {([$register xMin] + [$register xMax]) / 2}]
      set y [expr {([$register yMin] + [$register yMax]) / 2}]
      if {abs($y - $edge) > $reach || $x < [$box xMin] || $x > [$box xMax]} {
        incr far
      }
    }
  }
  if {$far} {
    fail "$far of $count read capture registers of [$inst getName] lie away from its pins"
  }
}

# Keep-outs: no row, and no legally placed cell, within the halo of a macro
if {$macro_halo > 10.0} {
  fail "the halo is $macro_halo um, over 10 um"
}
set halo [ord::microns_to_dbu $macro_halo]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc intrudes {box keepout} {
  return [expr {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] && [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]}]
}
foreach inst $macros {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  set rows 0
  foreach row [$block getRows] {
    if {[intrudes [$row getBBox] $keepout]} { incr rows }
  }
  if {$rows} {
    fail "$rows rows reach into the halo of [$inst getName]"
  }
  set cells 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
    lassign [$cell getLocation] x y
    set on_rows [expr {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}]
    if {$on_rows && [intrudes [$cell getBBox] $keepout]} { incr cells }
  }
  if {$cells} {
    fail "$cells cells lie within the halo of [$inst getName]"
  }
}

# Pin sides
set die [$block getDieArea]
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_span [ord::microns_to_dbu $clock_pin_span]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [side_of $bterm]
  switch -glob $name {
    s_* - m_axi_* - axi_error { set wanted west }
    pix_data* - pix_de - pix_hs - pix_vs { set wanted east }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not $wanted"
  }
  if {[string match *_clk* $name]} {
    set x [[[lindex [$bterm getBPins] 0] getBBox] xCenter]
    if {abs($x - $middle) > $clock_span / 2} {
      fail [format "clock pin %s is %.0f um from the middle of the south edge" $name [um [expr {abs($x - $middle)}]]]
    }
  }
}

# Scan chains, traced back from each output gate through repair buffers
# and hold delay cells
proc upstream {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dly* $master] && ![string match sg13g2_inv* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return $net
}
set in_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [upstream [[[$block findInst u_scan_out.u_gate_$chain] findITerm A] getNet]]
  set members {}
  set trees {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set flop [$driver getInst]
    if {![string match $scan_cells [[$flop getMaster] getName]]} {
      fail "chain $chain passes through [$flop getName], which is no scan flip-flop"
      break
    }
    lappend members $flop
    dict set in_chain [$flop getName] $chain
    dict incr trees [clock_tree [[$flop findITerm CLK] getNet]]
    set net [upstream [[$flop findITerm SCD] getNet]]
    if {$net eq "NULL"} break
  }
  set start [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
  if {$start eq "" || [$start getName] ne "scan_in\[$chain\]"} {
    fail "chain $chain does not start at scan_in\[$chain\]"
  }
  if {[dict size $trees] != 1} {
    fail "chain $chain mixes the trees [dict keys $trees]"
    continue
  }
  set tree [lindex [dict keys $trees] 0]
  set last [lindex $members 0]
  if {$last ne "" && [string match *stage_1* [$last getName]]} {
    fail "chain $chain ends on the first synchronizer stage [$last getName]"
  }
  dict lappend lengths $tree [llength $members]
  puts "Chain $chain: $tree tree, [llength $members] flip-flops"
}
dict for {tree count} $scan_chains {
  set found [expr {[dict exists $lengths $tree] ? [dict get $lengths $tree] : {}}]
  if {[llength $found] != $count} {
    fail "the $tree tree has [llength $found] chains, not $count"
  } elseif {[tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] > 1} {
    fail "the $tree chains are unbalanced ($found)"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set scan [string match $scan_cells [[$inst getMaster] getName]]
  if {$scan && ![dict exists $in_chain $name]} {
    fail "scan flip-flop $name is in no chain"
  }
  if {$scan && [string match u_clocks.u_*_mux.* $name]} {
    fail "clock mux flip-flop $name is scanned"
  }
}

if {$failures} {
  puts "Floorplan check FAILED: $failures problems"
  exit 1
}
puts "Floorplan check passed"

} message]} {
  puts "Floorplan check could not run: $message"
  exit 2
}
