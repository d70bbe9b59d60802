# AXI read error ECO on the routed database

source flow/common.tcl
source $::env(PATCH_CONE)
set layout_dir $::env(LAYOUT_DIR)
file mkdir $layout_dir $build_dir/reports
read_db $::env(START_DB)
read_timing_libraries
read_wire_rc
set block [ord::get_db_block]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
set start_cells [llength [$block getInsts]]
set start_nets [net_signatures $block]
# Detailed route passes of the changed nets (route_eco_nets)
set eco_route_passes 3
puts "ECO: loaded $::env(START_DB), $start_cells cells"

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "ECO: no cell $name in the libraries" }
  return $master
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
  return $inst
}

proc net_on {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$pin is not connected" }
  return $net
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return NULL }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf* [[$inst getMaster] getName]]} { return NULL }
  return $inst
}

# Pins and ports that a net reaches through buffers
proc through_buffers {net} {
  set reached {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach bterm [$net getBTerms] { lappend reached $bterm }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend frontier [net_on $load X]
      } else {
        lappend reached $iterm
      }
    }
  }
  return $reached
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return $loads
}

# A net with room for one more load under the fanout limit: the given one,
# or the copy of it nearest to a cell among the nets of its buffer tree
proc net_with_room {net near} {
  global fanout_limit
  if {[load_count $net] < $fanout_limit} { return $net }
  set root $net
  while {1} {
    set driver [$root getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} break
    set root [net_on [$driver getInst] A]
  }
  lassign [$near getLocation] x y
  set best NULL
  set frontier [list $root]
  while {[llength $frontier]} {
    set candidate [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set distance ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]]} {
        lappend frontier [net_on $load X]
      }
      lassign [$load getLocation] load_x load_y
      set span [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance eq "" || $span < $distance} { set distance $span }
    }
    if {[load_count $candidate] < $fanout_limit && $distance ne "" && ($best eq "NULL" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "ECO: no copy of [$net getName] has room for another load" }
  puts "ECO: [$net getName] has [load_count $net] loads, so its copy [$best getName] takes the new one"
  return $best
}

# Port buffers copy the cells of the buffered AXI ports
foreach bterm [$block getBTerms] {
  if {![string match m_axi_* [$bterm getName]] || [set buffer [port_buffer $bterm]] eq "NULL"} continue
  set port_buffer_master([$bterm getIoType]) [[$buffer getMaster] getName]
}
puts "ECO: port buffers $port_buffer_master(INPUT) (inputs) and $port_buffer_master(OUTPUT) (outputs)"

# The net that an input port's buffer drives. A port that nothing read
# until now gets its buffer here, placed at its pin.
set new_cells {}
proc buffered_input {port} {
  global block port_buffer_master new_cells
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} { error "ECO: no input port $port" }
  set buffer [port_buffer $bterm]
  if {$buffer ne "NULL"} { return [net_on $buffer X] }
  if {[llength [[$bterm getNet] getITerms]]} { error "ECO: input port $port drives cells without a buffer" }
  set name input_[string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [find_master $port_buffer_master(INPUT)] $name]
  [$buffer findITerm A] connect [$bterm getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm X] connect $net
  lappend new_cells [list $buffer port $port]
  puts "ECO: added $name on port $port"
  return $net
}

# Net of each pin description of the patch
proc patch_net {description} {
  global block patch_nets
  lassign $description kind name pin
  switch $kind {
    port { return [buffered_input $name] }
    register - like { return [net_on [find_inst $name] $pin] }
    net {
      if {![info exists patch_nets($name)]} {
        if {[$block findNet $name] ne "NULL"} { error "ECO: net $name exists already" }
        set patch_nets($name) [odb::dbNet_create $block $name]
      }
      return $patch_nets($name)
    }
  }
  error "ECO: unknown pin description $description"
}

# Add the patch's registers as scan flip-flops and its gates as they are
set registers {}
foreach entry $patch_cells {
  lassign $entry name master register pins
  if {[$block findInst $name] ne "NULL"} { error "ECO: cell $name exists already" }
  if {$register} {
    regsub {^sg13g2_} $master sg13g2_s master
  }
  set inst [odb::dbInst_create $block [find_master $master] $name]
  foreach {pin description} $pins {
    set net [patch_net $description]
    if {[lindex $description 0] in {register like} && $pin ne "CLK"} {
      set net [net_with_room $net [find_inst [lindex $description 1]]]
    }
    [$inst findITerm $pin] connect $net
  }
  if {$register} {
    lappend registers [list $inst [find_inst [lindex [dict get $pins CLK] 1]]]
    lappend new_cells [list $inst register [lindex [dict get $pins CLK] 1]]
  } else {
    lappend new_cells [list $inst gate [lindex $registers end 0]]
  }
  puts "ECO: added $name ($master)"
}

# Read the frozen design's scan chains
set chain_report $::env(CHAIN_REPORT)
set handle [open $chain_report]
set chains [split [string trim [read $handle]] \n]
close $handle

# Stitch each new register into its partner's chain, right after the
# partner, which shares its clock leaf. The leaf must stay under the
# fanout limit, and the chain on one tree.
foreach pair $registers {
  lassign $pair inst partner
  set leaf [net_on $inst CLK]
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { incr sinks }
  }
  if {$sinks > $fanout_limit} { error "ECO: clock leaf [$leaf getName] drives $sinks sinks" }
  set tree [clock_tree $leaf]

  # Follow the partner's output through buffers to the next scan input
  set next {}
  foreach reached [through_buffers [net_on $partner Q]] {
    if {[string match *ITerm* $reached] && [[$reached getMTerm] getName] eq "SCD"} { lappend next [$reached getInst] }
  }
  if {[llength $next] != 1} { error "ECO: [llength $next] scan inputs follow [$partner getName]" }
  set next [lindex $next 0]
  if {[clock_tree [net_on $next CLK]] ne $tree} { error "ECO: [$next getName] is not on the $tree tree" }
  set shift_net [net_on $next SCD]
  [$inst findITerm SCE] connect [net_with_room [net_on $partner SCE] $partner]
  [$inst findITerm SCD] connect $shift_net
  [$next findITerm SCD] connect [net_on $inst Q]
  puts "ECO: [$inst getName] on $tree leaf [$leaf getName] ($sinks sinks), in the chain between [$partner getName] and [$next getName]"

  # Insert it into the chain report
  set escaped [string map {[ \\[ ] \\]} [$inst getName]]
  set partner_name [string map {[ \\[ ] \\]} [$partner getName]]
  set found 0
  set updated {}
  foreach line $chains {
    set words [regexp -all -inline {\S+} $line]
    set members [lrange $words 4 end]
    set index [lsearch -exact $members $partner_name]
    if {$index >= 0} {
      if {[lindex $words 2] ne $tree} { error "ECO: chain [lindex $words 1] is on [lindex $words 2], not $tree" }
      set members [linsert $members [expr {$index + 1}] $escaped]
      set line [join [concat [lrange $words 0 1] [list $tree [llength $members]] $members] " "]
      incr found
    }
    lappend updated $line
  }
  if {$found != 1} { error "ECO: [$partner getName] is in $found chains of $chain_report" }
  set chains $updated
}
set handle [open $build_dir/reports/scan_chains.txt w]
puts $handle [join $chains \n]
close $handle
puts "ECO: wrote $build_dir/reports/scan_chains.txt"

# Add each new output port with its buffer, in the free slot of the pin
# grid nearest to the port of the register's partner, on its layer and size
foreach entry $patch_outputs {
  lassign $entry port description
  set source [patch_net $description]
  set net [odb::dbNet_create $block $port]
  set bterm [odb::dbBTerm_create $net $port]
  $bterm setIoType OUTPUT
  $bterm setSigType SIGNAL
  set buffer [odb::dbInst_create $block [find_master $port_buffer_master(OUTPUT)] output_$port]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  lappend new_cells [list $buffer port $port]

  # Find the partner's port: the output that its register drives through a buffer
  set partner [lindex $registers 0 1]
  set neighbour {}
  foreach reached [through_buffers [net_on $partner Q]] {
    if {[string match *BTerm* $reached]} { lappend neighbour $reached }
  }
  if {[llength $neighbour] != 1} { error "ECO: [$partner getName] drives [llength $neighbour] ports" }
  set neighbour [lindex $neighbour 0]
  set neighbour_box [lindex [[lindex [$neighbour getBPins] 0] getBoxes] 0]
  set layer [[$neighbour_box getTechLayer] getName]
  set die [$block getDieArea]
  if {[$neighbour_box xMin] != [$die xMin]} { error "ECO: [$neighbour getName] is not on the west edge" }

  # Gather the pins on that edge and layer, and their pitch
  set taken {}
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] == [$die xMin] && [[$box getTechLayer] getName] eq $layer} {
          lappend taken [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set taken [lsort -integer -unique $taken]
  set pitch [expr {[lindex $taken end] - [lindex $taken 0]}]
  foreach lower [lrange $taken 0 end-1] upper [lrange $taken 1 end] {
    set pitch [expr {min($pitch, $upper - $lower)}]
  }
  set centre [expr {([$neighbour_box yMin] + [$neighbour_box yMax]) / 2}]
  set slot ""
  for {set step 1} {$slot eq "" && $step < 100} {incr step} {
    foreach y [list [expr {$centre - $step * $pitch}] [expr {$centre + $step * $pitch}]] {
      set free 1
      foreach other $taken {
        if {abs($other - $y) < $pitch} { set free 0; break }
      }
      if {$free} { set slot $y; break }
    }
  }
  if {$slot eq ""} { error "ECO: no free pin slot near [$neighbour getName]" }
  set height [expr {[$neighbour_box yMax] - [$neighbour_box yMin]}]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [$neighbour_box xMin] [expr {$slot - $height / 2}] \
    [$neighbour_box xMax] [expr {$slot + $height / 2}]
  $bpin setPlacementStatus PLACED
  puts [format "ECO: port %s on %s at y %.2f um, pitch %.2f um, next to %s at %.2f um" $port $layer \
    [ord::dbu_to_microns $slot] [ord::dbu_to_microns $pitch] [$neighbour getName] [ord::dbu_to_microns $centre]]
}

# Place the new cells beside their partners, port buffers at their pins,
# with every start cell locked and only the fill taken out
remove_fillers
set statuses {}
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
foreach entry $new_cells {
  lassign $entry inst kind target
  switch $kind {
    register { set location [[find_inst $target] getLocation] }
    gate { set location [$target getLocation] }
    port {
      set box [[lindex [[$block findBTerm $target] getBPins] 0] getBBox]
      set location [list [expr {[$box xMax] + [ord::microns_to_dbu 10]}] [$box yMin]]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  dict unset statuses [$inst getName]
}
dict for {name status} $statuses {
  if {$status in {PLACED FIRM}} { [$block findInst $name] setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose
check_supplies 0
foreach entry $new_cells {
  set inst [lindex $entry 0]
  lassign [$inst getLocation] x y
  puts [format "ECO: placed %s (%s) at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Route the given nets in detail and their antennas, with a capped number
# of passes. On a database read back the router counts violations in the
# untouched wires of release 1.1 that neither its session nor sign-off
# found (5,840 after the first pass on R16, 3,948 of them Metal1 spacing),
# and cannot mend them, since those nets have no guides: the count stayed
# at 5,825 and 5,855 in the next pass (trials E4 and E5, runs/e1_axi_error.rst).
# Every violation left must lie on untouched nets, and every untouched
# net must keep its wires.
proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { dict set signatures [$net getName] "[$wire length] [$wire count]" }
  }
  return $signatures
}

proc route_eco_nets {name nets} {
  global build_dir eco_route_passes block
  set before [wire_signatures $block]
  write_def $build_dir/${name}_before.def
  set report $build_dir/reports/${name}_drc.rpt
  set start [clock seconds]
  detailed_route -or_seed 1 -verbose 1 -droute_end_iter $eco_route_passes -output_drc $report
  puts "ECO: detailed routing took [expr {[clock seconds] - $start}] s"
  set handle [open $report]
  set text [read $handle]
  close $handle
  set violations [regexp -all {violation type:} $text]
  set moved {}
  dict for {net signature} [wire_signatures $block] {
    if {$net ni $nets && [dict exists $before $net] && [dict get $before $net] ne $signature} { lappend moved $net }
  }
  puts "ECO: the router left $violations violations in $report, and gave [llength $moved] untouched nets new wires"

  # Give every untouched net its wires back, as the DEF before the route
  # holds them. The router rewires untouched nets around its own false
  # markers and drops their Metal2 patches for the minimum area: sign-off's
  # routing check of trial E10 found 15,931 Metal2 minimum area misses and
  # its DRC 4 Metal2 spacing markers far from the change, and counted
  # 67,946 nets routed again.
  set untouched {}
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getName] ni $nets && [dict exists $before [$net getName]]} {
      lappend untouched [$net getName]
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open $build_dir/${name}_untouched.txt w]
  puts $handle [join $untouched \n]
  close $handle
  exec python3 eco/def_nets.py --def $build_dir/${name}_before.def --nets $build_dir/${name}_untouched.txt \
    --output $build_dir/${name}_restore.def
  read_def -floorplan_initialize $build_dir/${name}_restore.def
  set restored 0
  dict for {net signature} $before {
    if {[[$block findNet $net] getWire] ne "NULL"} { incr restored }
  }
  puts "ECO: [llength $moved] untouched nets were rewired; all [llength $untouched] read back from the DEF before the route, $restored with wires"
  if {$restored != [dict size $before]} { error "ECO: [expr {[dict size $before] - $restored}] untouched nets have no wire after the read back" }

  # Check the design rules around the changed nets as a fresh session
  # reads them, with no guides
  set xs {}
  set ys {}
  foreach net_name $nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire eq "NULL"} continue
    foreach box [wire_boxes $wire] {
      lassign $box x1 y1 x2 y2
      lappend xs $x1 $x2
      lappend ys $y1 $y2
    }
  }
  set margin [ord::microns_to_dbu 10]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set area [list [expr {[lindex $xs 0] - $margin}] [expr {[lindex $ys 0] - $margin}] \
    [expr {[lindex $xs end] + $margin}] [expr {[lindex $ys end] + $margin}]]
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  set markers $build_dir/reports/${name}_markers.rpt
  drt::check_drc -box $area -output_file $markers -marker_name $name
  set count [[$block findMarkerCategory $name] getMarkerCount]
  puts [format "ECO: %d design rule markers in the %.0f x %.0f um around the changed nets" $count \
    [ord::dbu_to_microns [expr {[lindex $area 2] - [lindex $area 0]}]] [ord::dbu_to_microns [expr {[lindex $area 3] - [lindex $area 1]}]]]
  if {$count} { error "ECO: the changed nets break design rules, markers in $markers" }
  if {![design_is_routed]} { error "ECO: design has unrouted nets" }
  if {[check_antennas -report_file $build_dir/reports/${name}_antennas.rpt]} {
    error "ECO: antenna violations after the route, in $build_dir/reports/${name}_antennas.rpt"
  }
}

# Time the patched design in the functional mode
set ::clock_tree_built 1
read_constraints $main_constraints
read_constraints $::env(ECO_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Take the wires off every net whose pins changed, and off every net
# whose wire runs over a new cell, since such a wire can block the cell's
# pins: in trial E6 the router shorted the new register's D net to a
# wire that crossed the register, and could not move that wire, which
# had no guide.
proc wire_boxes {wire} {
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $boxes
}

proc shapes_cross {wire boxes} {
  foreach shape [wire_boxes $wire] {
    lassign $shape left bottom right top
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$right > $x1 && $left < $x2 && $top > $y1 && $bottom < $y2} { return 1 }
    }
  }
  return 0
}
set cell_boxes {}
set reach [ord::microns_to_dbu 0.5]
foreach entry $new_cells {
  set box [[lindex $entry 0] getBBox]
  lappend cell_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set crossing {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {[shapes_cross $wire $cell_boxes]} { lappend crossing [$net getName] }
}
set changed_nets {}
dict for {name pins} [net_signatures $block] {
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins && $name ni $crossing} continue
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts "ECO: routing $name again[expr {$name in $crossing ? ", its wire crosses a new cell" : ""}]"
  lappend changed_nets $name
}
puts "ECO: [llength $changed_nets] nets changed"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Keep guides only for the nets to route. With the old guides of every net
# in place the detailed router takes the whole design again, and on R16's
# database its first pass ended at 5,840 violations and the second at
# 5,825. A database read back gives the global router no routes, so it
# routes only the nets without wires (trial E1, runs/r5_closure.rst).
foreach net [$block getNets] {
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
}
global_route -congestion_iterations 100 -verbose -congestion_report_file $build_dir/reports/eco_congestion.rpt
route_eco_nets eco $changed_nets
check_placement -verbose

# Time the extracted wires and repair what the change missed. Each round
# fills and writes the layout ahead of its extraction, because the
# extraction rewrites every wire in path order and drops the Metal2
# patches that give pin stubs their minimum area: trials E10 and E12,
# written after it, lost 15,931 of them (runs/e4_axi_error_eco.rst).
for {set round 1} {1} {incr round} {
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  check_supplies
  write_db $layout_dir/mcfi.odb
  write_def $layout_dir/mcfi.def
  write_verilog $layout_dir/mcfi.v
  read_extracted eco_$round
  report_stage_slack "ECO round $round"
  set misses [count_misses "ECO round $round"]
  if {$misses == 0} break
  if {$round > $eco_rounds} { error "ECO: $misses misses left after $eco_rounds rounds" }
  set nets_before [net_signatures $block]
  remove_fillers
  repair_all
  dict for {name status} $statuses {
    if {$status in {PLACED FIRM}} { [$block findInst $name] setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
  }
  check_supplies 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  }
  global_route -congestion_iterations 100 -verbose -congestion_report_file $build_dir/reports/eco_congestion_$round.rpt
  set repaired {}
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend repaired $name }
  }
  route_eco_nets eco_repair_$round $repaired
}
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_hold.txt
report_checks -through [get_ports axi_error] -path_delay min_max -format full_clock_expanded > $build_dir/reports/eco_axi_error.txt

# Keep the extracted wires of the layout written last
puts "ECO: [expr {[llength [$block getInsts]] - $start_cells}] cells more than the start, fill included"
foreach suffix {"" _slow _fast} {
  file copy -force $build_dir/eco_$round$suffix.spef $layout_dir/mcfi$suffix.spef
}
puts "ECO: wrote $layout_dir/mcfi.odb, .def, .v and the extracted wires"
