# Physical views of mcfi

source flow/views_common.tcl
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "Views of $database into $views_dir"

# Netlists with and without supply pins
write_verilog $views_dir/mcfi.v
write_verilog -include_pwr_gnd $views_dir/mcfi_supplies.v
puts "Wrote $views_dir/mcfi.v and mcfi_supplies.v"

# Write the abstract, then put in its place one obstruction over the
# whole outline on each routing layer and TopMetal1. The outline is
# covered, not only the core, because pin wires cross the margin between
# core and die edge. TopMetal2 is left open apart from the supply pins.
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]]
set obstructed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
write_abstract_lef $views_dir/mcfi_abstract.lef
set handle [open $views_dir/mcfi_abstract.lef]
set text [read $handle]
close $handle
set start [string first "\n  OBS\n" $text]
set end [string first "\nEND mcfi\n" $text]
if {$start < 0 || $end < $start} {
  error "write_abstract_lef wrote no obstruction section"
}
set obstruction "\n  OBS\n"
foreach layer $obstructed {
  append obstruction "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstruction "  END"
set text [string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $end end]

# Antenna figures of each signal pin. write_abstract_lef gives none, so a
# top that routes to the abstract would see no gate behind an input and
# could break the antenna rule in the GDS while its own check passes.
# Each pin gets the gate and diffusion areas of the cell pins on its net,
# from the cells' LEF, and the block's own wiring of that net by layer
# (segments as drawn, vias left out).
# A dictionary's value, or a default where the key is absent
proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} { return [dict get $dictionary $key] }
  return $default
}

proc lef_antenna_areas {files} {
  set areas {}
  foreach file $files {
    set handle [open $file]
    set macro ""
    set pin ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
      if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
      if {$pin eq ""} continue
      if {[regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
        set key [list $macro $pin]
        set kind [string tolower $kind]
        dict set areas $key $kind [expr {[dict_value [dict_value $areas $key {}] $kind 0.0] + $value}]
      }
    }
    close $handle
  }
  return $areas
}

proc net_antenna_figures {net cell_areas} {
  set figures [dict create gate 0.0 diff 0.0 metal {}]
  foreach iterm [$net getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    if {![dict exists $cell_areas $key]} continue
    foreach kind {gate diff} {
      dict set figures $kind [expr {[dict get $figures $kind] + [dict_value [dict get $cell_areas $key] $kind 0.0]}]
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set metal {}
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} continue
        dict incr metal [[$shape getTechLayer] getName] [expr {[$shape getDX] * [$shape getDY]}]
      }
    }
    dict set figures metal $metal
  }
  return $figures
}

proc antenna_lines {figures pin_layer dbu} {
  set lines {}
  foreach layer [lsort [dict keys [dict get $figures metal]]] {
    lappend lines [format "    ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [expr {[dict get $figures metal $layer] / double($dbu * $dbu)}] $layer]
  }
  if {[dict get $figures diff] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $figures diff] $pin_layer]
  }
  if {[dict get $figures gate] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;"
    lappend lines [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $figures gate] $pin_layer]
  }
  return $lines
}

set cell_files [list $platform_dir/lef/sg13g2_stdcell.lef]
foreach master $sram_masters {
  lappend cell_files $sram_dir/lef/$master.lef
}
set cell_areas [lef_antenna_areas $cell_files]
set dbu [$tech getDbUnitsPerMicron]
set pin_antennas {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set pin_antennas [$bterm getName] [net_antenna_figures [$bterm getNet] $cell_areas]
  set lines [antenna_lines [dict get $pin_antennas [$bterm getName]] $layer $dbu]
  set marker "\n  PIN [$bterm getName]\n"
  set at [string first $marker $text]
  set use [string first "    USE SIGNAL ;\n" $text $at]
  if {$at < 0 || $use < 0} {
    error "no signal pin [$bterm getName] in the abstract"
  }
  set after [expr {$use + [string length "    USE SIGNAL ;\n"]}]
  if {[llength $lines]} {
    set text [string range $text 0 [expr {$after - 1}]][join $lines \n]\n[string range $text $after end]
  }
}

set handle [open $views_dir/mcfi.lef w]
puts $handle "# Abstract of mcfi, written by flow/views_physical.tcl from the routed database"
puts -nonewline $handle $text
close $handle
file delete $views_dir/mcfi_abstract.lef
puts "Wrote $views_dir/mcfi.lef, obstructions on [join $obstructed {, }] over $outline, antenna figures on [dict size $pin_antennas] signal pins"

# Read the abstract back and hold it to the database's pins
set library [odb::read_lef [ord::get_db] $views_dir/mcfi.lef]
set master [$library findMaster mcfi]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fail "abstract is [$master getWidth] x [$master getHeight], the die [$die dx] x [$die dy]"
}

proc side {box die} {
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set pins_on {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    fail "pin $name is missing from the abstract"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType]} {
    fail "pin $name is [$mterm getIoType] in the abstract, [$bterm getIoType] in the database"
  }
  set wanted {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend wanted [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set found {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach shape $wanted {
    if {$shape ni $found} { fail "pin $name lacks its shape $shape in the abstract" }
  }
  foreach shape $found {
    set layer [lindex $shape 0]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply && $layer ne "TopMetal2"} { fail "supply pin $name has a shape on $layer" }
    if {!$supply && $layer ni {Metal2 Metal3 Metal4 Metal5}} { fail "pin $name has a shape on $layer" }
  }
  if {[$bterm getSigType] ni {POWER GROUND}} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    dict lappend pins_on "[side $box $die] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]" $name
  }
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    fail "abstract pin [$mterm getName] is not a pin of the database"
  }
}

# Check the antenna figures that the abstract gives against the database:
# every input with gates behind it carries their area, every output its
# driver's diffusion, and each figure agrees with the net to 0.1%
proc antenna_faults {lef_file pin_antennas dbu} {
  set written [lef_antenna_areas [list $lef_file]]
  set partial {}
  set handle [open $lef_file]
  set pin ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAPARTIALMETALAREA\s+([0-9.]+)\s+LAYER\s+(\S+)} $line -> value layer]} {
      dict set partial $pin $layer $value
    }
  }
  close $handle
  set faults {}
  dict for {name figures} $pin_antennas {
    set found [dict_value $written [list mcfi $name] {}]
    foreach kind {gate diff} {
      set wanted [dict get $figures $kind]
      set given [dict_value $found $kind 0.0]
      if {abs($given - $wanted) > 0.001 * $wanted + 0.0001} {
        lappend faults "pin $name gives $kind area $given, its net has $wanted"
      }
    }
    dict for {layer area} [dict get $figures metal] {
      set wanted [expr {$area / double($dbu * $dbu)}]
      set given [dict_value [dict_value $partial $name {}] $layer 0.0]
      if {abs($given - $wanted) > 0.001 * $wanted + 0.0001} {
        lappend faults "pin $name gives $given um2 of $layer, its net has $wanted"
      }
    }
  }
  return $faults
}

foreach fault [antenna_faults $views_dir/mcfi.lef $pin_antennas $dbu] {
  fail $fault
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  set figures [dict get $pin_antennas $name]
  if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] && (![$mterm hasDefaultAntennaModel] || [dict get $figures gate] <= 0)} {
    fail "input $name has no gate area in the abstract"
  }
  if {[$bterm getIoType] eq "OUTPUT" && [dict get $figures diff] <= 0} {
    fail "output $name has no diffusion area in the abstract"
  }
}

# The antenna check must fail on an abstract that lost one gate area
set handle [open $views_dir/mcfi.lef]
set good [read $handle]
close $handle
set at [string first "ANTENNAGATEAREA" $good]
set bad_file $views_dir/antenna_selftest.lef
set handle [open $bad_file w]
puts -nonewline $handle [string range $good 0 [expr {$at - 1}]][string range $good [expr {[string first \n $good $at] + 1}] end]
close $handle
set bad_faults [antenna_faults $bad_file $pin_antennas $dbu]
file delete $bad_file
if {[llength $bad_faults] != 1} {
  fail "the antenna check found [llength $bad_faults] faults in an abstract with one gate area removed, not 1"
} else {
  puts "Antenna check self test: [lindex $bad_faults 0]"
}

# Check the obstructions, one outline on each layer
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] != [$die xMin] || [$box yMin] != [$die yMin] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} {
    fail "obstruction on $layer is not the outline"
  }
  lappend covered $layer
}
if {[lsort $covered] ne [lsort $obstructed]} {
  fail "obstructions cover [lsort $covered], not [lsort $obstructed]"
}

# Pins by side and layer
set pin_report [open $views_dir/mcfi_pins.txt w]
puts $pin_report "# Signal pins of mcfi by side and layer, written by flow/views_physical.tcl from the routed database"
puts $pin_report "# side layer count pins"
foreach key [lsort [dict keys $pins_on]] {
  set names [lsort -dictionary [dict get $pins_on $key]]
  puts [format "Pins %-18s %4d" $key [llength $names]]
  puts $pin_report "$key [llength $names] [join $names]"
  if {[lindex $key 0] eq "inside"} { fail "pins off the die edge: [join $names]" }
}
close $pin_report
if {$failures} {
  error "$failures faults in the abstract $views_dir/mcfi.lef"
}
puts "Abstract matches the database: [llength [$block getBTerms]] pins, obstructions on [llength $covered] layers"

# Buffers and hold delay cells on chain and port nets
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# Find the scan flip-flop that a net reaches through buffers, or the
# output gate of the chain
proc next_stage {net} {
  global scan_cells
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match $scan_cells $master]} { return $inst }
      if {[string match u_scan_out.u_gate_* [$inst getName]]} { return $inst }
      if {$pin eq "A" && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Find the port that a net drives through buffers
proc driven_port {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { return [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Trace each chain from its scan input to its scan output
set functional_clocks {proc {proc_clk_120 proc_clk_100} fab {fab_clk} pix {pix_clk_120 pix_clk_100}}
set chain_report [open $views_dir/mcfi_scan_chains.txt w]
puts $chain_report "# Scan chains of mcfi, traced by flow/views_physical.tcl in the routed database"
puts $chain_report "# Every chain shifts on scan_clk with scan_mode and scan_en at 1."
puts $chain_report "# chain scan_in scan_out flip-flops tree functional_clocks"
set chained 0
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$scan_in getNet]
  set flops {}
  set trees {}
  while {[set stage [next_stage $net]] ne "" && ![string match u_scan_out.* [$stage getName]]} {
    if {[info exists seen($stage)]} { error "chain $chain meets [$stage getName] twice" }
    set seen($stage) 1
    lappend flops $stage
    dict set trees [clock_tree [[$stage findITerm CLK] getNet]] 1
    set net [[$stage findITerm Q] getNet]
  }
  if {$stage eq "" || [$stage getName] ne "u_scan_out.u_gate_$chain"} {
    error "chain $chain ends at [expr {$stage eq {} ? {no gate} : [$stage getName]}], not u_scan_out.u_gate_$chain"
  }
  set scan_out [driven_port [[$stage findITerm X] getNet]]
  if {$scan_out ne "scan_out\[$chain\]"} {
    error "chain $chain reaches port '$scan_out', not scan_out\[$chain\]"
  }
  if {[dict size $trees] != 1} {
    error "chain $chain crosses the trees [dict keys $trees]"
  }
  set tree [lindex [dict keys $trees] 0]
  set clocks [dict get $functional_clocks $tree]
  puts $chain_report "$chain scan_in\[$chain\] $scan_out [llength $flops] $tree [join $clocks ,]"
  puts "Chain $chain: scan_in\[$chain\] to $scan_out, [llength $flops] flip-flops on the $tree tree ([join $clocks {, }] in function)"
  incr chained [llength $flops]
  incr chain
}
close $chain_report

# Every scan flip-flop sits on one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_cells [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} {
  error "the chains hold $chained flip-flops of $scan_flops"
}
puts "Wrote $views_dir/mcfi_scan_chains.txt: $chain chains, $chained of $scan_flops scan flip-flops"
