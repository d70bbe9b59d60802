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

# Global routes of the clock nets alone (trial T24): every other net is
# made special while the router runs, so that it leaves them out. Takes
# about 25 s at 15,000 sinks.
proc route_clock_nets {} {
  global min_signal_layer max_signal_layer clock_min_layer route_layer_adjustments
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set hidden {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
    $net setSpecial
    lappend hidden $net
  }
  puts "Routing the clock nets alone, [llength $hidden] other nets left out"
  global_route -congestion_iterations 100
  foreach net $hidden {
    $net clearSpecial
  }
}

# Clock wires from the global routes, with the values per um and per via
# fitted to extracted clock nets. Only the clock nets' timing is meant:
# data nets routed or not are not judged on these values.
proc estimate_clock_routes {} {
  global clock_route_layer_rc clock_route_via_resistance
  foreach {layer resistance capacitance} $clock_route_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance $clock_route_via_resistance
  }
  estimate_parasitics -global_routing
}

# The platform's layer values and placement estimates again
proc estimate_placement_again {} {
  read_wire_rc
  estimate_parasitics -placement
}

# A legal place for inst near (x, y): the nearest site of a row, in the
# row's orientation, that no other placed instance covers. A moved cell
# must stand legally before the end of an incremental global route: there
# the router legalizes an illegal one itself, and in run R20's first
# attempt that legalization stopped the tree stage on a segmentation fault
# (dbInst::setLocation calling back into GlobalRouter::addDirtyNet).
proc free_site {inst x y reach_um} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set boxes {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x - $reach - $width || [$box xMin] >= $x + $reach + $width
        || [$box yMax] <= $y - $reach - $height || [$box yMin] >= $y + $reach + $height} continue
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $reach} continue
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set low [expr {max([$row_box xMin], $x - $reach)}]
    set high [expr {min([$row_box xMax] - $width, $x + $reach)}]
    if {$low > $high} continue
    set first [expr {$origin + (($low - $origin + $site - 1) / $site) * $site}]
    for {set cx $first} {$cx <= $high} {incr cx $site} {
      set distance [expr {abs($cx - $x) + abs($row_y - $y)}]
      if {$best ne "" && $distance >= [lindex $best 0]} continue
      set free 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cx < $x1 && $cx + $width > $x0 && $row_y < $y1 && $row_y + $height > $y0} {
          set free 0
          break
        }
      }
      if {$free} { set best [list $distance $cx $row_y [$row getOrient]] }
    }
  }
  if {$best eq ""} {
    error [format "no free site for %s within %.0f um of (%.1f, %.1f) um" [$inst getName] $reach_um \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  return [lrange $best 1 3]
}

# Move inst to the nearest free site of (x, y), in that row's orientation
proc move_to_free_site {inst x y reach_um} {
  lassign [free_site $inst $x $y $reach_um] fx fy orient
  $inst setOrient $orient
  $inst setLocation $fx $fy
}

# Length of a net's global route, in um
proc global_route_length {net} {
  tee -variable text -quiet [list report_wire_length -net [$net getName] -global_route]
  if {![regexp {global route wire length: ([0-9.]+)um} $text -> length]} {
    error "no global route length for [$net getName]: $text"
  }
  return $length
}

# Clock nets whose global route is longer than ratio times the box of
# their pins and longer than length um, as a list of net, route and box.
# A route round a macro joins pins above and below it, 191 um apart or
# more for the strip macros, so nets whose pins span less are not measured
# (the router reports the length of at most 1,000 nets in a session).
proc detour_nets {ratio length} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set box [$net getTermBBox]
    set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
    if {$span < 190} continue
    set route [global_route_length $net]
    if {$route < $length || $route < $ratio * $span} continue
    lappend found [list $net $route $span]
  }
  return $found
}

# A clock net whose global route runs round the strip macro column is far
# longer than the box of its pins, and its detailed route longer still,
# with many vias: in run R14 clknet_6_42__leaf_proc_clk ran from its
# driver above the bank 1 high macro to the channel between the bank 2
# macros, which opens only at the column's west edge. Its pins' box was
# 759 um, its global route 1,843 um and its detailed route 2,025 um with
# 48 vias, whose wire took 0.31 ns on the extracted wires against 0.13 to
# 0.16 ns on any estimate, and its 146 sinks were the latest of the tree.
# Give such loads a driver on their own side: where the loads lie in a
# channel between two macros, move the net's driver to the channel's
# mouth, level with the loads, so that its input wire runs round the
# column's corner without a detour and its output runs along the channel.
# Both nets must then route within ratio times their box, and the sum of
# the squares of their routes must fall by a fifth, or the move is
# undone. Nets that a macro's own clock buffer drives are left to
# move_macro_clocks. Runs between global_route -start_incremental and
# -end_incremental.
proc move_detour_drivers {ratio length} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set count 0
  foreach entry [detour_nets $ratio $length] {
    lassign $entry net route span
    set driver [[$net getFirstOutput] getInst]
    puts [format "Clock net %s: global route %.0f um, pins' box %.0f um, driven by %s" [$net getName] $route $span [$driver getName]]
    if {[string match clock_buffer_* [$driver getName]]} {
      puts "  left to the macro clock rule"
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      lappend xs $lx
      lappend ys $ly
    }
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # The macros above and below the loads' centre, across its x
    set above ""
    set below ""
    foreach box $macros {
      if {$cx < [$box xMin] || $cx > [$box xMax]} continue
      if {[$box yMin] >= $cy && ($above eq "" || [$box yMin] < [$above yMin])} { set above $box }
      if {[$box yMax] <= $cy && ($below eq "" || [$box yMax] > [$below yMax])} { set below $box }
    }
    if {$above eq "" || $below eq ""} {
      puts "  its loads lie in no channel between two macros"
      continue
    }
    # The channel opens on the side away from the core's edge
    set west [expr {max([$above xMin], [$below xMin])}]
    set east [expr {min([$above xMax], [$below xMax])}]
    if {$west - [$core xMin] > [$core xMax] - $east} {
      set mouth [expr {min([$above xMin], [$below xMin]) - [ord::microns_to_dbu 5]}]
    } else {
      set mouth [expr {max([$above xMax], [$below xMax]) + [ord::microns_to_dbu 5]}]
    }
    set old_location [$driver getLocation]
    set input_net [[$driver findITerm A] getNet]
    set input_route [global_route_length $input_net]
    set old_orient [$driver getOrient]
    move_to_free_site $driver $mouth $cy 80
    global_route -end_incremental
    set good 1
    set report {}
    set squares 0.0
    foreach changed [list $input_net $net] {
      set box [$changed getTermBBox]
      set changed_span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
      set changed_route [global_route_length $changed]
      set squares [expr {$squares + $changed_route * $changed_route}]
      lappend report [format "%s %.0f um over a %.0f um box" [$changed getName] $changed_route $changed_span]
      if {$changed_route >= $length && $changed_route > $ratio * $changed_span} { set good 0 }
    }
    # A wire's delay grows with the square of its length: the move must
    # take a fifth off the sum of the squares of the two routes
    set before [expr {$input_route * $input_route + $route * $route}]
    if {$squares > 0.8 * $before} { set good 0 }
    lappend report [format "sum of squares %.2f against %.2f mm2 before" [expr {$squares / 1e6}] [expr {$before / 1e6}]]
    global_route -start_incremental
    if {$good} {
      lassign [$driver getLocation] placed_x placed_y
      puts [format "  %s moved to the channel's mouth at (%.0f, %.0f) um: %s" [$driver getName] \
        [ord::dbu_to_microns $placed_x] [ord::dbu_to_microns $placed_y] [join $report {, }]]
      incr count
    } else {
      puts "  [$driver getName] at the channel's mouth: [join $report {, }]; a detour stays or the squares fall by less than a fifth, undone"
      $driver setOrient $old_orient
      $driver setLocation {*}$old_location
    }
  }
  return $count
}

# Slow-corner setup slack of the read path of a macro port, from its clock
# pin through its data outputs, or "" where no timed path runs through them
proc read_slack {inst port} {
  set outputs [get_pins -quiet [$inst getName]/${port}_DOUT*]
  if {![llength $outputs]} { return "" }
  tee -variable text -quiet [list report_checks -path_delay max -scene slow -through $outputs -format end -digits 4]
  if {[string match "*No paths found*" $text]} { return "" }
  if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    error "no read path slack for [$inst getName] port $port: $text"
  }
  return $slack
}

# Macro ports of a tree whose read path has less than margin ns of setup
# slack on the present estimates, as a list of instance, port and slack
proc macro_read_candidates {tree margin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
      set pin [$inst findITerm ${port}_CLK]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      if {[catch {clock_tree [$pin getNet]} found_tree] || $found_tree ne $tree} continue
      set slack [read_slack $inst $port]
      if {$slack eq ""} continue
      puts [format "Macro read path %s %s: %.3f ns of slack at the tree stage%s" [$inst getName] $port $slack \
        [expr {$slack < $margin ? ", under the $margin ns margin" : ""}]]
      if {$slack < $margin} {
        lappend found [list $inst $port $slack]
      }
    }
  }
  return $found
}

# Earliest late arrival of a register clock pin of a tree, slow corner
proc earliest_register {tree clock} {
  set earliest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [catch {clock_tree [$iterm getNet]} found] || $found ne $tree} continue
    set time [slow_arrival [$inst getName]/CLK $clock]
    if {$earliest eq "" || $time < $earliest} { set earliest $time }
  }
  return $earliest
}

# Earliest and latest sink of each tree at both corners, registers and
# macro clock pins, printed with a label
proc report_tree_spread {label} {
  set clocks {proc proc_clk_120 pix pix_clk_120 fab fab_clk}
  set pins {}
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
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [catch {clock_tree [$iterm getNet]} tree]} continue
      dict lappend pins $tree [$inst getName]/$name
    }
  }
  foreach {tree clock} $clocks {
    foreach corner {slow fast} {
      set earliest ""
      set latest ""
      foreach pin [dict get $pins $tree] {
        tee -variable text -quiet [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
          error "no arrival of $clock at $pin in corner $corner"
        }
        if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $pin] }
        if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin] }
      }
      puts [format "Clock tree %s, %s: %s %s %.3f to %.3f ns, skew %.3f ns (earliest %s, latest %s)" \
        $label $tree $clock $corner [lindex $earliest 0] [lindex $latest 0] \
        [expr {[lindex $latest 0] - [lindex $earliest 0]}] [lindex $earliest 1] [lindex $latest 1]]
    }
  }
}

# A macro's clock pin that arrives after the registers capturing its read
# data takes its read path's slack with it: in run R13 the strip bank 1
# macros hung on a buffer beside a register leaf at 3.09 to 3.13 ns, and
# at the global route their read path into u_strip.g_capture[2] missed by
# 0.090 ns with the macro clocked 1.0 ns after its capture registers. For
# each macro port among the candidates (macro_read_candidates: a read
# path under the margin on the tree stage's estimates) whose clock pin a
# buffer of its own drives, and that arrives more than late ns after the
# earliest register on its data outputs, move that buffer's input to the
# ungated tree net within reach whose driver's output brings the pin
# nearest that register's arrival, from early ns before it to late ns
# after it, and no earlier than the tree's earliest register, and place
# the buffer at the pin. It is timed on the clock nets' global routes
# (estimate_clock_routes), where trial T24 put the bank 1 macro clock pins
# within 0.05 ns of their extracted arrivals in runs R13 and R14, and runs
# between global_route -start_incremental and -end_incremental. In run
# R14 the rule, timed on placement estimates and without the window,
# moved bank 1's pins to 0.30 ns before their capture registers and 0.04
# ns before every other sink on the extracted wires, where their read
# paths then had 0.87 to 1.01 ns of slack.
proc move_macro_clocks {tree clock early late reach fanout candidates} {
  set block [ord::get_db_block]
  set drivers {}
  foreach net [tree_buffer_nets $tree] {
    set inst [[$net getFirstOutput] getInst]
    if {[string match clkbuf_leaf_* [$inst getName]] || [gated_net $net]} continue
    lappend drivers [list [slow_arrival [$inst getName]/X $clock] $inst $net]
  }
  set floor [earliest_register $tree $clock]
  puts [format "Tree %s: earliest register at %.3f ns" $tree $floor]
  set moved 0
  foreach entry $candidates {
    lassign $entry inst port slack
    set pin [$inst findITerm ${port}_CLK]
    set buffer [[[$pin getNet] getFirstOutput] getInst]
    if {![string match clock_buffer_* [$buffer getName]]} {
      puts "Macro clock [$inst getName]/${port}_CLK: driven by [$buffer getName], not a buffer of its own"
      continue
    }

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
    if {$capture eq "" || $arrival <= $capture + $late} {
      puts [format "Macro clock %s (%.3f ns, capture at %s ns) stays" $name $arrival $capture]
      continue
    }

    # Tree net whose output brings the pin nearest the capture time, no
    # earlier than the tree's earliest register and than early ns before
    # the capture. The buffer then stands at the pin, so its own wires
    # change too: measure the pin on the new routes, and where it falls
    # outside that window, correct the prediction by the error and try
    # again, at most three times, before the pin is left where it was.
    set input [slow_arrival [$buffer getName]/A $clock]
    set low [expr {max($floor, $capture - $early)}]
    set high [expr {$capture + $late}]
    set box [$pin getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set buffer_input [$buffer findITerm A]
    set old_net [$buffer_input getNet]
    set old_location [$buffer getLocation]
    set old_orient [$buffer getOrient]
    set correction 0.0
    set placed 0
    for {set try 1} {$try <= 3 && !$placed} {incr try} {
      set best ""
      foreach candidate $drivers {
        lassign $candidate output driver net
        set predicted [expr {$arrival - ($input - $output) + $correction}]
        if {$predicted < $low || $predicted > $high || $net eq $old_net} continue
        if {[input_loads $net] >= $fanout} continue
        lassign [$driver getLocation] cx cy
        set distance [ord::dbu_to_microns [expr {abs($cx - $x) + abs($cy - $y)}]]
        if {$distance > $reach} continue
        if {$best eq "" || abs($predicted - $capture) < abs([lindex $best 0] - $capture)} {
          set best [list $predicted $driver $net $distance $output]
        }
      }
      if {$best eq ""} {
        puts [format "Macro clock %s (%.3f ns, capture at %.3f ns): no tree net within %.0f um brings it to %.3f to %.3f ns" \
          $name $arrival $capture $reach $low $high]
        break
      }
      lassign $best predicted driver net distance output
      $buffer_input disconnect
      $buffer_input connect $net
      move_to_free_site $buffer $x $y 80
      global_route -end_incremental
      estimate_clock_routes
      set measured [slow_arrival $name $clock]
      global_route -start_incremental
      puts [format "Macro clock %s (%.3f ns, capture at %.3f ns) on %s (output at %.3f ns, %.0f um away): %.3f ns, predicted %.3f ns" \
        $name $arrival $capture [$driver getName] $output $distance $measured $predicted]
      if {$measured >= $low && $measured <= $high} {
        set placed 1
        incr moved
        continue
      }
      set correction [expr {$correction + $measured - $predicted}]
      $buffer_input disconnect
      $buffer_input connect $old_net
      $buffer setOrient $old_orient
      $buffer setLocation {*}$old_location
    }
    if {!$placed} {
      puts "Macro clock $name left on [[[$old_net getFirstOutput] getInst] getName]"
    }
  }
  return $moved
}
