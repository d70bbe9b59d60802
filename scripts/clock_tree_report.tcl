# Clock tree insertion delay and skew

source flow/common.tcl
set stage_db [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/cts.odb"}]
puts "Checking the clock trees of $stage_db"
read_db $stage_db
read_timing_libraries
read_wire_rc
set ::clock_tree_built 1

# Read one mode, the main one unless MODE names another
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_120"}]
read_constraints [expr {$mode eq "func_120" ? $main_constraints : "constraints/mcfi_$mode.sdc"}]
set_propagated_clock [all_clocks]

# Choose the wires. PARASITICS=extracted reads the SPEF of each corner
# (SPEF_SLOW, SPEF_FAST), as sign-off times a routed database, and
# placement estimates them, as before the route. A routed database must
# name its choice, so that placement estimates never stand in unannounced.
source scripts/extracted_wires.tcl
set root_net [[[[ord::get_db_block] findInst u_clocks.u_proc_mux.u_test] findITerm Y] getNet]
set routed [expr {[$root_net getWire] ne "NULL"}]
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
} elseif {$routed} {
  error "$stage_db is routed: set PARASITICS=extracted with SPEF_SLOW and SPEF_FAST, or PARASITICS=placement"
} else {
  set parasitics placement
}
if {$parasitics eq "extracted"} {
  set source "extracted, files [join [read_corner_spef] {, }]"
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
  set source "placement estimates"
} else {
  error "PARASITICS must be placement or extracted, not $parasitics"
}

# Limits in ns: tree, clock, insertion delay, skew. CLOCK_SKEW_LIMIT or
# CLOCK_INSERTION_LIMIT in the environment replaces the limit of every
# tree, so that CLOCK_SKEW_LIMIT=0.01 shows that the check can fail.
# In scan_shift every tree carries scan_clk, held to that tree's limits,
# since the macro pins, both rate paths and the scan path share each tree.
set tree_clocks [dict get {
  func_120 {proc_clk_120 pix_clk_120 fab_clk}
  func_100 {proc_clk_100 pix_clk_100 fab_clk}
  scan_shift {scan_clk scan_clk scan_clk}
} $mode]
set trees [list \
  proc [lindex $tree_clocks 0] 3.0 0.6 \
  pix [lindex $tree_clocks 1] 2.7 0.5 \
  fab [lindex $tree_clocks 2] 2.7 0.5]

# Collect the sinks of each tree. A clock gate is a cell of the tree, not a
# sink: its enable is timed by the gating check, and its registers count.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set names {A_CLK B_CLK}
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set names {CLK}
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    # The mux flip-flops run on the source clocks, ahead of the trees
    if {[catch {clock_tree [$iterm getNet]} tree]} continue
    dict lappend sinks $tree [$inst getName]/$name
  }
}

# Late rising arrival of a pin at one corner, in ns
proc arrival {pin clock corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin in corner $corner"
  }
  return $late
}

# Measure each tree at both corners
set failures 0
puts "Parasitics: $source"
puts [format "%-5s %-13s %-6s %6s %10s %10s %8s %10s %8s %s" \
  Tree Clock Corner Sinks "Min (ns)" "Max (ns)" Limit "Skew (ns)" Limit Result]
foreach {tree clock insertion_limit skew_limit} $trees {
  if {[info exists ::env(CLOCK_INSERTION_LIMIT)]} { set insertion_limit $::env(CLOCK_INSERTION_LIMIT) }
  if {[info exists ::env(CLOCK_SKEW_LIMIT)]} { set skew_limit $::env(CLOCK_SKEW_LIMIT) }
  if {![dict exists $sinks $tree]} {
    error "no sinks found on the $tree tree"
  }
  set pins [dict get $sinks $tree]
  foreach corner $corners {
    set latest ""
    set earliest ""
    foreach pin $pins {
      set time [arrival $pin $clock $corner]
      if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
      if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $pin] }
    }
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    set result PASS
    if {[lindex $latest 0] > $insertion_limit || $skew > $skew_limit} {
      set result FAIL
      incr failures
    }
    puts [format "%-5s %-13s %-6s %6d %10.3f %10.3f %8.2f %10.3f %8.2f %s" \
      $tree $clock $corner [llength $pins] [lindex $earliest 0] [lindex $latest 0] \
      $insertion_limit $skew $skew_limit $result]
    puts "      earliest [lindex $earliest 1], latest [lindex $latest 1]"
  }
}

if {$failures} {
  puts "FAIL: $failures tree and corner checks over their limits"
  exit 1
}
puts "PASS: every tree of $mode within its insertion delay and skew limits"
