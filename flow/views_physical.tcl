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
set handle [open $views_dir/mcfi.lef w]
puts $handle "# Abstract of mcfi, written by flow/views_physical.tcl from the routed database"
puts -nonewline $handle [string range $text 0 [expr {$start - 1}]]$obstruction[string range $text $end end]
close $handle
file delete $views_dir/mcfi_abstract.lef
puts "Wrote $views_dir/mcfi.lef, obstructions on [join $obstructed {, }] over $outline"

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
