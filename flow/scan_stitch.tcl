# Scan stitching

source flow/common.tcl
load_stage global_place

set block [ord::get_db_block]

# Sort the scan flip-flops by tree
set flops {proc {} fab {} pix {}}
foreach inst [$block getInsts] {
  if {![string match $scan_cells [[$inst getMaster] getName]]} continue
  dict lappend flops [clock_tree [[$inst findITerm CLK] getNet]] $inst
}
dict for {tree members} $flops {
  puts "Tree $tree has [llength $members] scan flip-flops"
}

# A first synchronizer stage must not end a chain, because its output
# would then feed the scan output gate as well as the second stage.
proc first_stage {inst} {
  if {[string match *stage_1* [$inst getName]]} { return 1 }
  set net [[$inst findITerm D] getNet]
  return [expr {$net ne "NULL" && [$net getFirstOutput] eq "NULL"}]
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Order each chain in bands from south to north, alternating direction
proc serpentine {members band_height} {
  set keyed {}
  foreach inst $members {
    lassign [location $inst] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -real -index 1 $keyed]
  return [lmap entry [lsort -integer -index 0 $ordered] { lindex $entry 2 }]
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Split each tree into vertical strips of equal count, one chain each
set chain 0
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_chains.txt w]
dict for {tree count} $scan_chains {
  set members [lsort -real -index 0 [lmap inst [dict get $flops $tree] { list [lindex [location $inst] 0] $inst }]]
  set members [lmap entry $members { lindex $entry 1 }]
  set total [llength $members]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set order [serpentine [lrange $members $first $last] $scan_band_height]

    # Move a plain flip-flop to the end if a first stage landed there
    if {[first_stage [lindex $order end]]} {
      for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $order $index]]} break
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Connect scan_in, the flip-flops and the output gate
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [net_of $scan_in scan_in_$chain]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set previous [net_of [$inst findITerm Q] [$inst getName]_scan]
    }
    set gate_input [[$block findInst u_scan_out.u_gate_$chain] findITerm A]
    $gate_input disconnect
    $gate_input connect $previous

    puts "Chain $chain on the $tree tree: [llength $order] flip-flops"
    puts $report "chain $chain $tree [llength $order] [join [lmap inst $order { $inst getName }]]"
    incr chain
  }
}
close $report

save_stage scan_stitch
