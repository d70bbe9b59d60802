# Global routing

source flow/common.tcl
load_stage scan_hold
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Release the registers placed FIRM at the macro pins to PLACED, so that
# the repairs may size them. In run R18 repair_design resized
# u_strip.u_bank_2_hi.pin_data[63], and its legalization stopped on
# ODB-0359 when it tried to move the FIRM register; with the registers
# marked do-not-touch instead, it stopped on RSZ-3006 at a buffer before
# one of their inputs. Legalization moves a resized cell only to the
# nearest free sites, and no later stage places cells again. The clock
# mux cells at the south edge stay FIRM.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]
      && ![string match u_clocks.* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Route on Metal2 to Metal5, leaving room on the lower layers for pin access
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build_dir/reports
# The repairs read SPEF, whose reader takes a net that shares an
# instance's name for that instance (start_repair_session)
rename_instance_nets
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_slack "after global route"

# The repairs time on the global routes' parasitics, written to SPEF and
# read over placement estimates, so that a net that a repair changes gets
# a placement estimate in place of a new route. On parasitics from the
# global routes themselves every repair step routes its nets again, and
# each such route scans the whole routing grid: in the first attempt at
# run R19 the first design repair took 57 minutes for 869 buffers, and
# the hold repair after it had not ended after 30 minutes (742
# endpoints). In trial T26 the hold repair on the SPEF over placement
# estimates took 64 s for 144 buffers, and on the new global route after
# it fast hold was +0.003 ns, from -0.382 ns (runs/r19_release.rst).
# Each repair ends with the whole design routed again.
proc start_repair_session {name} {
  global build_dir corners
  estimate_parasitics -global_routing -spef_file $build_dir/reports/$name.spef
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $corners {
    set file $build_dir/reports/${name}_$corner.spef
    if {![file exists $file]} {
      error "no global-route parasitics $file"
    }
    # A net whose name is also an instance's is read as that instance's
    # pins (STA-1652), and its parasitics would be lost: stop on any warning
    tee -variable text -quiet [list read_spef -corner $corner $file]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $text found]} {
      error "global-route parasitics $file: $found"
    }
  }
}
# The legalizer's search counts a row like a site, so a row, 3.78 um,
# costs no more than a site, 0.48 um. In the full rows of the stream and
# AXI logic west of the window cache macros it moved cells across a
# macro, about 250 um up or down, at every legalization of this stage. In
# run R21, and again in R22's first global route stage, it moved the
# parser's _198672_ (sg13g2_nand2_1) from (244.3, 1270.1) um into the pin
# channel between u_wcache.u_prev_1 and u_prev_0, at (14.4, 1523.3) um;
# its two nets then routed round the macro, about 2 mm each, with 2.8 and
# 2.2 ns slews, and setup missed by 2.152 ns at the end of the stage (and
# by 6.971 ns on R21's extracted wires; trial T28,
# flow/trials/worst_endpoint.tcl). A bound on the legalizer's move, 240 um
# across and 100 um up or down, left a clock gate clone without a place
# (DPL-0036, R22's second global route stage). So the legalizer runs
# unbounded, and every cell that it moved more than jump_limit um up or
# down goes back to the nearest free site within jump_limit um of its
# place before, or failing that within jump_reach um. A macro with its
# halos stands over 180 um tall, so neither crosses one. A cell with no
# free site in reach keeps the legalizer's place and is listed.
source flow/clock_tail.tcl
set jump_limit 100
set jump_reach 150
proc return_jumps {before} {
  global jump_limit jump_reach
  set limit [ord::microns_to_dbu $jump_limit]
  set returned 0
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [[$inst getMaster] isBlock]} continue
    lassign [dict get $before $name] x0 y0
    if {abs([lindex [$inst getLocation] 1] - $y0) <= $limit} continue
    if {[catch {move_to_free_site $inst $x0 $y0 $jump_limit}]
        && [catch {move_to_free_site $inst $x0 $y0 $jump_reach}]} {
      lappend kept $name
      continue
    }
    incr returned
  }
  puts "Legalization: $returned cells moved over $jump_limit um up or down returned near their places, [llength $kept] kept: $kept"
}
proc end_repair_session {report} {
  global build_dir
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  return_jumps $before
  global_route -end_incremental -allow_congestion
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/$report.rpt
  estimate_parasitics -global_routing
}

# Repair slew and capacitance to the margins, with the scan controls free
# so that the test enables are repaired too, and repeat while misses
# remain on the new global routes. The margins cover the gap between the
# global-route estimate and the extracted wires of the detailed route.
proc repair_design_rounds {stage {rounds 4}} {
  global grt_slew_margin grt_cap_margin
  for {set round 1} {1} {incr round} {
    set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    puts [format "Design repair at %s, round %d: %d slew and %d capacitance misses" \
      $stage $round {*}$misses]
    # The first round repairs to the margins even where no limit is missed
    if {$round > 1 && [tcl::mathop::+ {*}$misses] == 0} return
    if {$round > $rounds} {
      puts "Design repair at $stage leaves [tcl::mathop::+ {*}$misses] misses after $rounds rounds"
      return
    }
    start_repair_session ${stage}_design_$round
    set before [placement_signatures]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set changed [expr {$before ne [placement_signatures]}]
    end_repair_session ${stage}_congestion_repair_$round
    if {!$changed} {
      puts "Design repair at $stage, round $round changed no cell"
      return
    }
  }
}

# Repair setup with the calibrated margin, then hold with scan_en free and
# held, and again while the new global route leaves a hold miss
proc repair_timing_rounds {stage {rounds 2}} {
  global grt_setup_margin grt_hold_margin corners
  for {set round 1} {$round <= $rounds} {incr round} {
    start_repair_session ${stage}_timing_$round
    if {$round == 1} {
      repair_timing -setup -repair_tns 100 -setup_margin $grt_setup_margin
    }
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $grt_hold_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -hold -hold_margin $grt_hold_margin
    end_repair_session ${stage}_congestion_timing_$round
    report_stage_slack "$stage after timing round $round"
    set missed 0
    foreach corner $corners {
      if {[sta::worst_slack_scene [sta::find_scene $corner] min] < 0} { set missed 1 }
    }
    if {!$missed} return
  }
}

# Repair on the global routes: slew and capacitance, then setup and hold,
# then slew and capacitance again on the nets that the timing repair made
repair_design_rounds grt
repair_timing_rounds grt
repair_design_rounds grt_after_timing

# Repair antennas on the global routes. In trial T12 the reroute of the
# clock net clknet_0_u_strip.g_capture[5].capture_clk on the wide routing
# rule stopped with GRT-0183 (heap underflow in its maze route) after the
# diodes were placed, and a new global route in that session then stopped
# on GRT-0172. The rule is therefore taken off every net while the antenna
# repair reroutes, and put back for the detailed route, which routes the
# clock nets at the rule's width along their guides.
proc repair_antennas_on_global_routes {} {
  set rules {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rules $net $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Antenna repair with the routing rule of [expr {[llength $rules] / 2}] nets taken off"
  repair_antennas -iterations 5 -ratio_margin 30
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
}
# The antenna repair routes its diodes with the settings that the
# incremental route after a repair left in runs up to R18, before this
# stage routed the whole design after each repair
grt::set_congestion_iterations 50
grt::set_allow_congestion 1
repair_antennas_on_global_routes
# No repair follows the diodes: in run R14 a design repair here, after a
# new estimate, stopped on EST-0104 (inconsistent parasitics state)
check_placement -verbose
check_supplies
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage_slack "after repair"
report_design_area
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $build_dir/reports/grt_hold.txt

save_stage grt

# The three trees on the global routes, with the clock wire values fitted
# to extracted clock nets (flow/clock_tail.tcl), after the database is saved
estimate_clock_routes
report_tree_spread "at the global route"
