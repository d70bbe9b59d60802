# Shared steps of the mcfi stages

source flow/settings.tcl

proc read_physical_libraries {} {
  global platform_dir sram_dir sram_masters
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc read_timing_libraries {} {
  global platform_dir sram_dir sram_masters corners
  define_corners {*}$corners
  set views {slow slow_1p08V_125C fast fast_1p32V_m40C}
  set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
  foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $views $corner].lib
    foreach master $sram_masters {
      read_liberty -corner $corner $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
    }
  }
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
  read_timing_libraries
  read_wire_rc
}

# Wire resistance and capacitance for placement estimates. The platform's
# clock wire is that of a narrow lower layer, while the long clock nets
# route on the wide rule on Metal3 to Metal5, so estimates put the long
# branches late: on run R13's routed tree the platform's values gave proc
# sinks from 2.608 to 3.169 ns, and the extracted wires 2.255 to 3.096 ns.
# The clock values below put each class of proc sink (gated, free, macro)
# within 0.04 ns of the extracted figures at its minimum, tenth
# percentile, median and largest, except one free branch 0.16 ns early,
# and the tree builder balances its branches with them.
proc read_wire_rc {} {
  global clock_wire_resistance clock_wire_capacitance
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}

# Stop on any warning while the SDC is read, so that a name that matches
# nothing ends the run.
proc read_constraints {file} {
  tee -variable ::sdc_messages -quiet [list read_sdc $file]
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $::sdc_messages found]} {
    error "constraints $file: $found"
  }
  puts "Read $file cleanly"
}

# Stop on any unconstrained endpoint, port or register clock. An endpoint
# without a clocked check passes only if a set_max_delay bounds it.
proc check_constrained {mode} {
  set flags {
    input_delay {1 0 0 0 0 0 0}
    output_delay {0 1 0 0 0 0 0}
    clock {0 0 0 1 0 0 0}
    endpoints {0 0 0 0 1 0 0}
    loops {0 0 0 0 0 1 0}
  }
  set failures 0
  dict for {kind setting} $flags {
    foreach finding [sta::check_timing_cmd {*}$setting] {
      foreach name [lrange $finding 1 end] {
        if {$kind eq "input_delay" && [llength [find_timing_paths -from [get_ports $name] -path_delay max]]} continue
        if {$kind eq "endpoints" && [llength [find_timing_paths -to [get_pins $name] -path_delay max]]} continue
        puts "Unconstrained in $mode ($kind): $name"
        incr failures
      }
    }
  }
  if {$failures} {
    error "$failures unconstrained items in $mode"
  }
  puts "Mode $mode: every endpoint and port is constrained"
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  puts "Saved $build_dir/$stage.odb"
}

proc macro_instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# Name the tree of a clock net by walking back through gates and buffers
proc clock_tree {net} {
  global tree_of_net
  set roots {
    u_clocks.u_proc_mux.u_test proc
    u_clocks.u_fab_mux.u_test fab
    u_clocks.u_pix_mux.u_test pix
  }
  set start $net
  while {![info exists tree_of_net($net)]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "clock net [$start getName] has no driving cell" }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $roots $name]} {
      set tree_of_net($net) [dict get $roots $name]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$start getName] reaches $name ($master), which roots no tree"
    }
  }
  set tree_of_net($start) $tree_of_net($net)
  return $tree_of_net($net)
}

# Join new cells to the supplies and stop on any supply pin left open.
# The grid is traced only once the cells sit on rows.
proc check_supplies {{trace_grid 1}} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
  if {$trace_grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net
    }
  }
}

# Report setup and hold slack at each corner
proc report_stage_slack {label} {
  global corners
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
      puts [format "Slack %s: corner %-4s %-5s WNS %7.3f ns TNS %9.3f ns" $label $corner $check $worst $total]
    }
  }
}

# Rename nets that share a name with an instance, which insert_buffer
# gives the tree roots, because Verilog and SPEF readers refuse them
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "Renamed $renamed nets that shared an instance name"
}

# Extract the routed wires and read them at each corner, scaled to the
# corner's RC as sign-off scales them
proc read_extracted {name} {
  global build_dir platform_dir
  if {![info exists ::process_corner_defined]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner_defined 1
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py $build_dir/$name.spef $build_dir/${name}_$corner.spef $factor
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}

# Each instance's master and place, so that an engineering change can
# tell the cells that it added, resized or moved from those it left
proc placement_signatures {} {
  set signatures {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set signatures [$inst getName] "[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
  }
  return $signatures
}

# Each net's pins with their cells' masters and places, so that an
# engineering change can tell the nets that it changed
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Misses on the present parasitics: slew and capacitance pins, and each
# corner and check with slack below its margin: the ECO's setup margin
# for setup, zero for hold
proc count_misses {label} {
  global corners eco_setup_margin
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts [format "Misses %s: %d slew and %d capacitance" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {side margin} [list max [expr {$eco_setup_margin * 1e-9}] min 0] {
      if {[sta::worst_slack_scene $scene $side] < $margin} {
        puts "Misses $label: $side slack below [expr {$margin * 1e9}] ns at the $corner corner"
        incr misses
      }
    }
  }
  return $misses
}

# Legalize after an engineering change. Locking the unchanged cells left
# upsized flip-flops overlapping locked neighbours (DPL-0033), so every
# cell may move, and the new route covers the moved ones.
proc legalize_changed {before} {
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne "[[$inst getMaster] getName]@[$inst getLocation]@[$inst getOrient]"} {
      incr changed
    }
  }
  puts "Legalizing after $changed cells were added, resized or moved"
  detailed_placement
  check_placement -verbose
}

# The pin of a violator line's name. Brackets in an instance name are
# escaped; a bus bit of a macro pin, such as A_DIN[2], keeps its index
# (run R12 stopped on u_wcache.u_prev_0.u_mem/A_DIN[2] when every bracket
# was escaped).
proc violator_pin {name} {
  set slash [string last / $name]
  set instance [string range $name 0 [expr {$slash - 1}]]
  set terminal [string range $name [expr {$slash + 1}] end]
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$terminal]
  if {[llength $pin] != 1} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $pin] != 1} {
    error "electrical misses: pin $name not found"
  }
  return $pin
}

# The nets of the pins over a slew or capacitance limit, as a dictionary
# of names. Stops on a violator line that it cannot read.
proc electrical_miss_nets {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set nets {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "electrical misses: cannot read '$line'"
    }
    set pin [violator_pin $name]
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  return $nets
}

# Size up, one drive strength, the driver of each pin over its slew or
# capacitance limit. On extracted wires the design repair plans on wire
# load models (EST-0027): it left R8's two capacitance misses unchanged
# through two rounds, in trial T13 it counted three such nets as repaired
# without changing a cell, and before R9's first ECO round it left a slew
# miss of 2.54 ns at the far end of a strip data broadcast net
# (place11776, sg13g2_buf_4, 1.02 pF of wire).
proc size_up_overloaded_drivers {} {
  global dont_use_cells
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set sized {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [violator_pin $name]
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $pin] != 1} {
        puts "Electrical miss on $name: no single driver cell"
        continue
      }
    }
    set inst [get_cells -of_objects $pin]
    set inst_name [get_full_name $inst]
    if {[dict exists $sized $inst_name]} continue
    set master [get_property $inst ref_name]
    if {![regexp {^(.*)_([0-9]+)$} $master -> family drive]} continue
    set stronger {}
    foreach cell [get_lib_cells -quiet */${family}_*] {
      set cell_name [get_name $cell]
      if {[regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $cell_name -> size] && $size > $drive
          && $cell_name ni $dont_use_cells} {
        lappend stronger [list $size $cell_name]
      }
    }
    if {![llength $stronger]} {
      puts "Electrical miss on $name: no stronger cell than $master"
      continue
    }
    set next [lindex [lsort -integer -index 0 -unique $stronger] 0 1]
    replace_cell $inst_name $next
    dict set sized $inst_name "$master $next"
    puts "Electrical miss on $name: $inst_name from $master to $next"
  }
  return [dict size $sized]
}

# A net's load pins, and how many of them are antenna diodes
proc net_loads {net} {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      incr diodes
    }
  }
  return [list $loads $diodes]
}

# Nets over the fanout limit only because antenna diodes are among their
# loads. In run R8 every net over eight loads after a detailed route had
# diodes among its loads (13 nets after the main route, 9 after ECO round
# 1). The ECO buffered them, and a buffer that it timed without wires
# carried the worst setup path after the next route (-0.338 ns).
# A net that also misses a slew or capacitance limit stays in the repair:
# in trial T13 the three capacitance misses after the main route were on
# such nets.
proc diode_fanout_nets {} {
  global fanout_limit
  set missing [electrical_miss_nets]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    lassign [net_loads $net] loads diodes
    if {$loads <= $fanout_limit || $loads - $diodes > $fanout_limit} continue

    # Look up each name alone, because get_nets given a list of names
    # drops those with brackets (u_fetch.u_issue.address[9] in run R9)
    set found [get_nets -quiet [$net getName]]
    if {[llength $found] != 1} {
      error "diode fanout nets: [$net getName] is not in the timing graph"
    }
    if {[dict exists $missing [get_full_name $found]]} continue
    lappend nets $found
  }
  return $nets
}

# Engineering change on extracted wires. Repair slew, capacitance and
# fanout with the scan controls free, so that the test enables of the
# clock gates are buffered too, leaving the nets that only their diodes
# take over the fanout limit. Then repair hold with a margin for the wires
# that the reroute changes, and setup. The scan flops' hold arcs depend
# on the scan enable, so hold is repaired with it free and then held.
# Setup is repaired by sizing only, in every round, and after the hold
# repair. A buffer that the repair inserts is timed with no wire
# (EST-0027), and in run R10 its buffer removal move stopped the session
# with a segmentation fault in the global router
# (GlobalRouter::getPinGridPositions, called from
# Resizer::makeBufferedNetGroute) on four strip address endpoints at
# -0.101 ns. On R10's routed database and extracted wires (trial T18) the
# sizing-only repair ahead of the hold repair stopped the same way in
# GlobalRouter::addDirtyNet, and after it took the four endpoints to
# +0.049 ns by sizing two cells, as the sizing of R9's ECO went through
# after its hold repair.
proc repair_all {} {
  global eco_hold_margin eco_setup_margin
  set diode_nets [diode_fanout_nets]
  puts "ECO repair: [llength $diode_nets] nets over the fanout limit only by their diodes left untouched"
  if {[llength $diode_nets]} { set_dont_touch $diode_nets }
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  if {[llength $diode_nets]} { unset_dont_touch $diode_nets }
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $eco_hold_margin
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

  # Size last. In R9 a hold repair after replace_cell stopped the session
  # with a segmentation fault in the router's pin access update, as it did
  # in a session on R9's routed database, where sizing after the hold
  # repair went on through legalization and the global route.
  size_up_overloaded_drivers
}

# Route in detail with a fixed seed, so that a run repeats at one thread
# count
proc route_in_detail {name} {
  global build_dir
  file mkdir $build_dir/reports
  set start [clock seconds]
  detailed_route -or_seed 1 -verbose 1 -output_drc $build_dir/reports/${name}_drc.rpt
  puts "Detailed routing took [expr {[clock seconds] - $start}] s"
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
}

# Mend the antennas left by the detailed routes, a few rounds at most
proc repair_routed_antennas {name} {
  global build_dir
  for {set round 1} {$round <= $::antenna_rounds && [check_antennas]} {incr round} {
    puts "Antenna round $round after the $name route"
    repair_antennas -ratio_margin 30
    check_supplies 0
    detailed_route -or_seed 1 -verbose 1 -output_drc $build_dir/reports/${name}_antenna_${round}_drc.rpt
  }
  check_antennas -report_file $build_dir/reports/${name}_antennas.rpt
  if {![design_is_routed]} {
    error "design has unrouted nets"
  }
}
