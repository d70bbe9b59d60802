# Scan shift on the built trees, ahead of the global route: balance the
# three trees on scan_clk and repair hold on the paths that run between
# them when scan_clk drives them all. OpenSTA cannot read this mode's port
# delays over the functional ones, so it has a session of its own, on wires
# estimated from placement. The global and detailed routes then route the
# new cells with the rest, so no second route is needed for this mode.

source flow/common.tcl
load_stage cts
set ::clock_tree_built 1
read_constraints constraints/mcfi_scan_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
file mkdir $build_dir/reports

estimate_parasitics -placement
report_stage_slack "scan_shift before the change"
set before [placement_signatures]

# Late rising arrival of scan_clk at a pin, slow corner, in ns
proc scan_arrival {pin} {
  tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins $pin]]
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no arrival of scan_clk at $pin"
  }
  return $late
}

# Sample every tenth register of each tree
set block [ord::get_db_block]
set samples {}
set count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  if {[incr count] % 10} continue
  set iterm [$inst findITerm CLK]
  if {[catch {clock_tree [$iterm getNet]} tree]} continue
  dict lappend samples $tree [$inst getName]/CLK
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [scan_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The three trees differ in depth, and in shift they run from one clock.
# Delay scan_clk ahead of the earlier trees' muxes by buffers, so that the
# trees meet in the mean: cross-tree shift paths then need no hold delay
# and the port registers arrive together. The buffers sit on the scan
# branch alone, which the functional modes never select.
set means {}
foreach tree {proc pix fab} {
  dict set means $tree [mean_arrival [dict get $samples $tree]]
}
set target [tcl::mathfunc::max {*}[dict values $means]]
foreach tree {proc pix fab} {
  set mux u_clocks.u_${tree}_mux.u_test_s
  set needed [expr {$target - [dict get $means $tree]}]
  set start [scan_arrival $mux/A]
  set location [lmap value [[$block findInst $mux] getLocation] { ord::dbu_to_microns $value }]
  set buffers 0
  while {[scan_arrival $mux/A] - $start < $needed - 0.05} {
    incr buffers
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $mux/A] -location $location \
      -buffer_name scan_delay_${tree}_$buffers -net_name scan_delay_${tree}_$buffers
    [[[$block findInst $mux] findITerm A] getNet] setSigType CLOCK
    if {$buffers > 40} { error "scan_clk delay for the $tree tree does not converge" }
  }
  set mean [mean_arrival [dict get $samples $tree]]
  puts [format "Scan clock to the %s tree: %d buffers, mean arrival %.3f ns for %.3f, target %.3f" \
    $tree $buffers $mean [dict get $means $tree] $target]
}
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/scan_hold_before.txt
# The margin covers the wires that the routes give these estimates: with a
# margin of 0.05 ns one shift path missed hold by 3 ps at the fast corner
# in run R5
repair_timing -hold -hold_margin $scan_hold_margin
report_stage_slack "scan_shift after repair"

legalize_changed $before
check_supplies
report_design_area
save_stage scan_hold
