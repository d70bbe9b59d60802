# Scan netlist for simulation

source flow/common.tcl

set design_file $::env(DESIGN)
set netlist_file $::env(SCAN_NETLIST)
set broken_chain [expr {[info exists ::env(BREAK_CHAIN)] ? $::env(BREAK_CHAIN) : ""}]

# Read the database or a netlist
if {[file extension $design_file] eq ".odb"} {
  read_db $design_file
} else {
  read_physical_libraries
  read_verilog $design_file
  link_design $design
}
set block [ord::get_db_block]

# Count the scan flip-flops
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match $scan_cells [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "Design has $scan_flops scan flip-flops"

# Find the scan flip-flop that a net reaches through buffers
proc next_flop {net} {
  global scan_cells
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match $scan_cells $master]} {
        return $inst
      }
      if {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return ""
}

# Follow a chain from scan_in
proc chain_members {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {[set flop [next_flop $net]] ne "" && ![info exists visited($flop)]} {
    set visited($flop) 1
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $members
}

# Tie the SCD pin of the chain's middle flip-flop low
if {$broken_chain ne ""} {
  set members [chain_members $broken_chain]
  if {[llength $members] < 2} {
    error "chain $broken_chain has [llength $members] scan flip-flops, too few to break"
  }
  set middle [lindex $members [expr {[llength $members] / 2}]]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_break_tie]
  set tie_net [odb::dbNet_create $block scan_break_low]
  [$tie findITerm L_LO] connect $tie_net
  set scan_data [$middle findITerm SCD]
  $scan_data disconnect
  $scan_data connect $tie_net
  puts "Broke chain $broken_chain: SCD of [$middle getName] tied low, flip-flop [expr {[llength $members] / 2 + 1}] of [llength $members]"
}

# Write the netlist
write_verilog $netlist_file
puts "Wrote $netlist_file"
