# Trial T21: the late and early ends of the proc tree on a run's database,
# on placement estimates as the own clock check reads them. DB: the
# database; SPLIT: the distance in um from a tree buffer beyond which its
# loads get a buffer of their own halfway (0: none); LEAF: 1 to run
# buffer_mixed_registers; MOVE: 1 to run move_late_branches with MARGIN,
# WINDOW and REACH.
source flow/common.tcl
source flow/clock_tail.tcl
set build_dir [file dirname $::env(DB)]
load_stage [file rootname [file tail $::env(DB)]]
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc um {value} { return [ord::dbu_to_microns $value] }
proc tree_sinks {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { set names {A_CLK B_CLK} } elseif {[string match sg13g2_*df* [$master getName]]} { set names CLK } else continue
    foreach name $names {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      if {[catch {clock_tree [$iterm getNet]} tree] || $tree ne "proc"} continue
      lappend pins [$inst getName]/$name
    }
  }
  return $pins
}
proc summary {label} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set times {}
    foreach pin [tree_sinks] {
      tee -variable text -quiet [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
      regexp {\(proc_clk_120 \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      lappend times [list $late $pin]
    }
    set times [lsort -real -index 0 $times]
    set over [llength [lsearch -all -inline -real -index 0 -exact $times 0]]
    puts [format "T21 %s %s: %d sinks, %.3f (%s) to %.3f (%s), skew %.3f" $label $corner [llength $times] \
      [lindex $times 0 0] [lindex $times 0 1] [lindex $times end 0] [lindex $times end 1] \
      [expr {[lindex $times end 0] - [lindex $times 0 0]}]]
    if {$corner eq "slow"} {
      foreach item [lrange $times end-5 end] { puts "T21 $label latest: $item" }
      foreach item [lrange $times 0 3] { puts "T21 $label earliest: $item" }
    }
  }
}
summary before

# Loads far from the tree buffer that drives them get a buffer halfway
set split 0
if {$::env(SPLIT) > 0} {
  foreach net [tree_buffer_nets proc] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set far {}
    set far_iterms {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} continue
      if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      } else {
        lassign [$inst getLocation] x y
      }
      if {[um [expr {abs($x - $dx) + abs($y - $dy)}]] > $::env(SPLIT)} {
        lappend far [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        lappend far_iterms $iterm
        incr sx $x
        incr sy $y
      }
    }
    if {![llength $far]} continue
    set x [um [expr {($dx + $sx / [llength $far]) / 2}]]
    set y [um [expr {($dy + $sy / [llength $far]) / 2}]]
    incr split
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location [list $x $y] \
      -buffer_name tree_split_$split -net_name tree_split_$split
    [[lindex $far_iterms 0] getNet] setSigType CLOCK
    puts "T21: split [llength $far] far loads of [$driver getName] at ($x, $y)"
  }
}
puts "T21: $split nets split"
if {$::env(LEAF)} {
  puts "T21: [buffer_mixed_registers proc sg13g2_buf_8] registers given a leaf buffer"
}
if {$::env(MOVE)} {
  estimate_parasitics -placement
  puts "T21: [move_late_branches proc proc_clk_120 $::env(MARGIN) $::env(WINDOW) $::env(REACH) 8] late branches moved"
}
summary after
