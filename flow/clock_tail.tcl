# The ends of a built clock tree: registers that a tree net drives beside
# tree buffers, and branches whose sinks arrive late. Sourced by the tree
# stage and by trial T21 (flow/trials/proc_tree_tail.tcl).

# Late rising arrival of a pin at the slow corner, in ns
proc slow_arrival {pin clock} {
  tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at $pin"
  }
  return $late
}

# Nets of a tree that a buffer drives, the source ports' buffers and the
# roots left out
proc tree_buffer_nets {tree} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    if {[string match clock_root_* [$inst getName]] || [string match source_buffer_* [$inst getName]]} continue
    if {[catch {clock_tree $net} found] || $found ne $tree} continue
    lappend nets $net
  }
  return $nets
}

# Whether a clock gate lies between a tree net and its root
proc gated_net {net} {
  for {set step 0} {$step < 60} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} { return 1 }
    if {![string match sg13g2_buf* $master]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  error "tree net [$net getName] is deeper than 60 cells"
}

# A register on a tree net that also drives tree buffers is clocked a
# buffer stage before the registers below those buffers: in run R11 the
# level-5 buffer clkbuf_5_5__f_proc_clk_regs clocked the fetch's
# tag_valid[64] at 2.376 ns, 0.06 ns before every other proc sink. Give
# each such register a leaf buffer of its own beside it.
proc buffer_mixed_registers {tree buffer_cell} {
  set count 0
  foreach net [tree_buffer_nets $tree] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $master]} { incr buffers }
      if {[string match sg13g2_*df* $master]} { lappend registers [$iterm getInst] }
    }
    if {!$buffers} continue
    foreach inst $registers {
      set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
      incr count
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/CLK] -location $location \
        -buffer_name ${tree}_leaf_$count -net_name ${tree}_leaf_$count
      [[$inst findITerm CLK] getNet] setSigType CLOCK
      puts "Leaf buffer for [$inst getName], which [[[$net getFirstOutput] getInst] getName] drove beside tree buffers"
    }
  }
  return $count
}

# Sinks below a tree cell's output, with their late arrivals at the slow
# corner, through buffers and clock gates
proc sinks_below {inst clock} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} { set output [$inst findITerm GCLK] }
  set found {}
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [string match sg13g2_*df* [$master getName]]} {
      lappend found [slow_arrival [$load getName]/[[$iterm getMTerm] getName] $clock]
    } elseif {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_slgcp* [$master getName]]} {
      if {[[$iterm getMTerm] getName] ni {A CLK}} continue
      lappend found {*}[sinks_below $load $clock]
    }
  }
  return $found
}

# A branch whose sinks arrive well after the tree's other sinks hangs at
# the end of a long path: in run R11 the leaf of the strip bank 0 pair's
# clock pins and pin registers (clkbuf_leaf_130_proc_clk_regs) took its
# input 1,358 um from the long-wire buffer that drove it, and its sinks
# were the tree's latest at 3.145 ns, against a median sink at 2.68 ns.
# The heads of branches are the leaf buffers and the clock gates. For each
# head whose latest sink is later than the median sink by more than margin
# ns, latest first and the lower head first, move its clock input to the
# tree net within reach whose driver's output arrives as late as it may
# to bring that sink to the median plus the margin, and not more than
# window ns earlier, and that drives fewer than fanout inputs. A head
# above a moved head is left alone.
proc move_late_branches {tree clock margin window reach fanout} {
  set block [ord::get_db_block]
  set nets [tree_buffer_nets $tree]
  set drivers {}
  set heads {}
  foreach net $nets {
    set inst [[$net getFirstOutput] getInst]
    # A branch moves only onto a net that no clock gate drives
    if {![string match clkbuf_leaf_* [$inst getName]] && ![gated_net $net]} {
      lappend drivers [list [slow_arrival [$inst getName]/X $clock] $inst $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf_leaf_* [$load getName]] || [string match sg13g2_slgcp* [[$load getMaster] getName]]} {
        # A head below a clock gate stays behind its gate
        if {[[$iterm getMTerm] getName] ni {A CLK} || [gated_net $net]} continue
        dict set heads [$load getName] [list $load $iterm]
      }
    }
  }
  set entries {}
  set all {}
  dict for {name head} $heads {
    lassign $head inst pin
    set below [sinks_below $inst $clock]
    if {![llength $below]} continue
    if {[string match clkbuf_leaf_* $name]} { lappend all {*}$below }
    set depth 0
    set net [$pin getNet]
    while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $depth < 40} {
      set driver [[$net getFirstOutput] getInst]
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
      incr depth
    }
    lappend entries [list [tcl::mathfunc::max {*}$below] $depth $inst $pin]
  }
  set all [lsort -real $all]
  set median [lindex $all [expr {[llength $all] / 2}]]
  set goal [expr {$median + $margin}]
  puts [format "Tree %s: %d branch heads, median sink %.3f ns, latest %.3f ns, goal %.3f ns" \
    $tree [llength $entries] $median [lindex $all end] $goal]
  # Latest first, and of equal latest sinks the deeper head first
  set entries [lsort -integer -decreasing -index 1 $entries]
  set entries [lsort -real -decreasing -index 0 $entries]
  set moved {}
  set unplaced {}
  foreach entry $entries {
    lassign $entry latest depth inst pin
    if {$latest <= $goal} break
    # Skip a head above one that moved
    set above 0
    foreach done $moved {
      set net [[$done findITerm [expr {[$done findITerm A] ne "NULL" ? "A" : "CLK"}]] getNet]
      for {set step 0} {$step < 40 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr step} {
        set driver [[$net getFirstOutput] getInst]
        if {$driver eq $inst} { set above 1; break }
        set input [$driver findITerm A]
        if {$input eq "NULL"} { set input [$driver findITerm CLK] }
        if {$input eq "NULL"} break
        set net [$input getNet]
      }
      if {$above} break
    }
    if {$above} continue
    set input [slow_arrival [$inst getName]/[[$pin getMTerm] getName] $clock]
    set wanted [expr {$input - ($latest - $goal)}]
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $drivers {
      lassign $candidate output driver net
      if {$output > $wanted || $output < $wanted - $window || $net eq [$pin getNet]} continue
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
      }
      if {$loads >= $fanout} continue
      lassign [$driver getLocation] cx cy
      set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
      if {$distance > $reach} continue
      if {$best eq "" || $output > [lindex $best 0]} {
        set best [list $output $driver $net $distance]
      }
    }
    if {$best eq ""} {
      puts [format "Late branch %s (sinks at %.3f ns, input at %.3f ns): no tree net at %.3f to %.3f ns within %.0f um" \
        [$inst getName] $latest $input [expr {$wanted - $window}] $wanted $reach]
      lappend unplaced $pin
      continue
    }
    lassign $best output driver net distance
    $pin disconnect
    $pin connect $net
    lappend moved $inst
    puts [format "Late branch %s (sinks at %.3f ns, input at %.3f ns) moved to %s (output at %.3f ns, %.0f um away)" \
      [$inst getName] $latest $input [$driver getName] $output $distance]
  }

  # A late branch with no earlier net in reach hangs on a buffer that may
  # stand away from its loads: in run R11 clkbuf_5_0__f_proc_clk_regs
  # stood 450 um east of the seven leaves at the west edge that it drove,
  # over 927 um of wire. Move such a buffer to the point of its loads' box
  # nearest its own driver, where that shortens the path from its driver
  # to its farthest load by more than 50 um.
  set relocated {}
  foreach pin $unplaced {
    set net [$pin getNet]
    set parent [[$net getFirstOutput] getInst]
    if {[lsearch -exact $relocated $parent] >= 0} continue
    if {![string match sg13g2_buf* [[$parent getMaster] getName]]} continue
    set grand_net [[$parent findITerm A] getNet]
    if {$grand_net eq "NULL" || [$grand_net getFirstOutput] eq "NULL"} continue
    lassign [[[$grand_net getFirstOutput] getInst] getLocation] gx gy
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set nx [expr {min(max($gx, $x0), $x1)}]
    set ny [expr {min(max($gy, $y0), $y1)}]
    lassign [$parent getLocation] px py
    set before [path_length $gx $gy $px $py $xs $ys]
    set after [path_length $gx $gy $nx $ny $xs $ys]
    if {$after > $before - [ord::microns_to_dbu 50]} continue
    $parent setLocation $nx $ny
    lappend relocated $parent
    puts [format "Tree buffer %s moved from (%.0f, %.0f) to (%.0f, %.0f) um, driver to farthest load %.0f um, was %.0f um" \
      [$parent getName] [ord::dbu_to_microns $px] [ord::dbu_to_microns $py] [ord::dbu_to_microns $nx] [ord::dbu_to_microns $ny] \
      [ord::dbu_to_microns $after] [ord::dbu_to_microns $before]]
  }
  return [expr {[llength $moved] + [llength $relocated]}]
}

# Manhattan length from a driver at (gx, gy) through a buffer at (x, y) to
# the farthest of the loads at xs, ys
proc path_length {gx gy x y xs ys} {
  set farthest 0
  foreach lx $xs ly $ys {
    set farthest [expr {max($farthest, abs($lx - $x) + abs($ly - $y))}]
  }
  return [expr {abs($gx - $x) + abs($gy - $y) + $farthest}]
}

# A macro's clock pin that arrives after the registers capturing its read
# data takes its read path's slack with it: in run R13 the strip bank 1
# macros hung on a buffer beside a register leaf at 3.09 to 3.13 ns, and
# at the global route their read path into u_strip.g_capture[2] missed by
# 0.090 ns with the macro clocked 1.0 ns after its capture registers. For
# each macro clock pin that a buffer of its own drives, and that arrives
# more than late ns after the earliest register on its data outputs, move
# that buffer's input to the ungated tree net within reach whose driver's
# output brings the pin nearest that register's arrival, from early ns
# before it to late ns after it, and place the buffer at the pin. A pin
# much earlier than the registers would widen the skew.
proc move_macro_clocks {tree clock early late reach fanout} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [tree_buffer_nets $tree] {
    set inst [[$net getFirstOutput] getInst]
    if {[string match clkbuf_leaf_* [$inst getName]] || [gated_net $net]} continue
    lappend drivers [list [slow_arrival [$inst getName]/X $clock] $inst $net]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
      set pin [$inst findITerm ${port}_CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      if {[catch {clock_tree [$pin getNet]} found] || $found ne $tree} continue
      set buffer [[[$pin getNet] getFirstOutput] getInst]
      if {![string match clock_buffer_* [$buffer getName]]} continue

      # Earliest register on the port's data outputs
      set capture ""
      foreach output [$inst getITerms] {
        if {![string match ${port}_DOUT* [[$output getMTerm] getName]] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal] || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]]} continue
          set time [slow_arrival [[$load getInst] getName]/CLK $clock]
          if {$capture eq "" || $time < $capture} { set capture $time }
        }
      }
      set name [$inst getName]/${port}_CLK
      set arrival [slow_arrival $name $clock]
      if {$capture eq "" || $arrival <= $capture + $late} continue

      # Tree net whose output brings the pin nearest the capture time
      set input [slow_arrival [$buffer getName]/A $clock]
      set wanted [expr {$input - ($arrival - $capture)}]
      set box [$pin getBBox]
      set x [$box xCenter]
      set y [$box yCenter]
      set best ""
      foreach candidate $drivers {
        lassign $candidate output driver net
        if {$output > $wanted + $late || $output < $wanted - $early} continue
        set loads 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads >= $fanout} continue
        lassign [$driver getLocation] cx cy
        set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
        if {$distance > $reach} continue
        if {$best eq "" || abs($output - $wanted) < abs([lindex $best 0] - $wanted)} {
          set best [list $output $driver $net $distance]
        }
      }
      if {$best eq ""} {
        puts [format "Macro clock %s (%.3f ns, capture at %.3f ns): no tree net at %.3f to %.3f ns within %.0f um" \
          $name $arrival $capture [expr {$wanted - $early}] [expr {$wanted + $late}] $reach]
        continue
      }
      lassign $best output driver net distance
      set buffer_input [$buffer findITerm A]
      $buffer_input disconnect
      $buffer_input connect $net
      $buffer setLocation $x $y
      incr moved
      puts [format "Macro clock %s (%.3f ns, capture at %.3f ns) moved to %s (output at %.3f ns, %.0f um away)" \
        $name $arrival $capture [$driver getName] $output $distance]
    }
  }
  return $moved
}
