# Detailed routing and the engineering change
#
# The ECO repairs on the extracted wires of the detailed route, takes the
# wires off only the nets that the repair changed, and routes those again
# with the other wires in place. It runs in this session because the
# router cannot resume its own off-grid pin access on macro and block pins
# from a saved database (DRT-1010, or 206,418 to 592,731 violations once
# that stop is avoided, trials E2 and E3); in this session trial T9 routed
# the 5,402 changed nets from 12,663 violations to none.

source flow/common.tcl

# Sizing rounds after the antenna repair, each taken only while a slew or
# capacitance miss remains, since the diodes that the repair adds load the
# nets that they protect; and the buffer that such a round adds where no
# stronger driver is allowed
set antenna_sizing_rounds 2
set sizing_buffer sg13g2_buf_16

# The pins over a slew or capacitance limit, by name. Stops on a violator
# line that it cannot read.
proc electrical_miss_pins {} {
  tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      error "electrical misses: cannot read '$line'"
    }
    if {$name ni $pins} { lappend pins $name }
  }
  return $pins
}

# Mend each slew or capacitance miss after the antenna repair: size up
# the driver of the missed pin's net by one drive strength
# (size_up_overloaded_drivers). Where no stronger cell is allowed, a
# sizing_buffer goes beside the missed load pin when the driver is itself
# a buffer, so that it splits the wire, and beside the driver on the whole
# net otherwise. Returns the number of cells changed or added.
proc mend_electrical_misses {} {
  global sizing_buffer
  set block [ord::get_db_block]
  set misses {}
  foreach name [electrical_miss_pins] {
    set pin [violator_pin $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "electrical miss on $name: no single driver"
    }
    set driver_cell [get_full_name [get_cells -of_objects $driver]]
    lappend misses [list $name $driver_cell [[$block findInst $driver_cell] getMaster]]
  }
  set sized [size_up_overloaded_drivers]
  set buffered {}
  foreach miss $misses {
    lassign $miss name driver_cell master
    set inst [$block findInst $driver_cell]
    if {[$inst getMaster] ne $master || [dict exists $buffered $driver_cell]} continue
    set pin [violator_pin $name]
    set buffer_name sizing_buffer_[incr ::sizing_buffers]
    if {[string match sg13g2_buf* [$master getName]] && [get_property $pin direction] eq "input"} {
      set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      set box [[$load findITerm [get_property $pin lib_pin_name]] getBBox]
      insert_buffer -buffer_cell $sizing_buffer -load_pins $pin \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name $buffer_name -net_name $buffer_name
      puts "Electrical miss on $name: $driver_cell ([$master getName]) has no stronger cell, $buffer_name beside the pin"
    } else {
      set box [$inst getBBox]
      insert_buffer -buffer_cell $sizing_buffer -net [get_full_name [get_nets -of_objects $pin]] \
        -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
        -buffer_name $buffer_name -net_name $buffer_name
      puts "Electrical miss on $name: $driver_cell ([$master getName]) has no stronger cell, $buffer_name beside it drives the net"
    }
    dict set buffered $driver_cell 1
  }
  return [expr {$sized + [dict size $buffered]}]
}

# Take the wires off every net whose pins changed since the signatures
# were taken, and return how many nets changed
proc unroute_changed_nets {block nets_before} {
  set changed 0
  dict for {name pins} [net_signatures $block] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  return $changed
}

# Route globally with the route stage's layer adjustments, writing the
# congestion report NAME.rpt
proc route_globally {name} {
  global route_layer_adjustments build_dir
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/reports/$name.rpt
}

load_stage grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use $dont_use_cells
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Rename before the router reads the design: a net renamed later keeps its
# old name inside the router, and the ECO route of run R7 stopped on
# DRT-0206 at the two renamed tree nets that its repair had moved
rename_instance_nets
route_in_detail route
# The routed design before any change, for trials
write_db $build_dir/route_before_eco.odb

# Give the global router this session's design before any repair. After
# the detailed route the session holds the detailed router's pin access
# and a global router that has not routed. A repair that resizes a cell
# then renews that cell's access points, which calls back into the idle
# global router, and the next parasitics update stops with signal 11 in
# GlobalRouter::addDirtyNet: run R12's first ECO round, and run R21's,
# where repair_design resized one instance and the hold repair's update
# stopped. On R12's routed database, with pin access run, a global route
# ahead of the same repairs (it routes only nets without wires, here
# none) let them go through (runs/r12_eco_stops.rst, stop (b)).
route_globally route_grt_state

# Each round saves the database ahead of its extraction, so the last save
# is the routed design that the last extraction timed. Antennas are
# repaired once, after the last ECO route, because each round of them is
# a detailed route of its own (four rounds took 52 minutes in R7), and
# because no design or timing repair may follow the antenna repair in
# this session: in run R22 the second round's repair_design, after the
# first round's antenna rounds, stopped on EST-0104 (inconsistent
# parasitics state), as a design repair after the antenna repair did in
# R14's global route stage.
#
# The diodes load the nets that they protect. Slew or capacitance misses
# found after the antenna repair are mended by sizing rounds: their
# drivers are sized up one drive strength (or, where none is stronger, a
# buffer goes beside the missed pin), only the changed nets are routed
# again, and the antennas are checked and repaired again. The sizing
# round starts with a global route, as the first ECO round does, so that
# the global router holds this session's design before any cell changes.
set antennas_repaired 0
set sizing_round 0
for {set round 1} {1} {incr round} {
  save_stage route
  read_extracted eco_before_$round
  report_stage_slack "ECO round $round, before the change"
  report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_before_${round}_setup.txt
  report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_before_${round}_hold.txt
  set misses [count_misses "before ECO round $round"]
  if {$antennas_repaired} {
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$electrical == 0 || $sizing_round >= $antenna_sizing_rounds} {
      puts "ECO round $round: after the antenna repair and $sizing_round sizing rounds, $misses misses left"
      break
    }
    incr sizing_round
    puts "ECO round $round: sizing round $sizing_round after the antenna repair, for $electrical slew and capacitance misses"
    route_globally sizing_${sizing_round}_grt_state
    set nets_before [net_signatures $block]
    set before [placement_signatures]
    set mended [mend_electrical_misses]
    if {$mended == 0} {
      puts "ECO round $round: no driver to size and no pin to buffer"
      break
    }
    legalize_changed $before
    check_supplies 0
    rename_instance_nets
    set changed [unroute_changed_nets $block $nets_before]
    puts "ECO round $round: routing $changed changed nets of [dict size $nets_before] again after sizing"
    route_globally sizing_${sizing_round}_congestion
    route_in_detail sizing_$sizing_round
    check_placement -verbose
    check_supplies
    repair_routed_antennas sizing_$sizing_round
    continue
  }
  if {$misses == 0 || $round > $eco_rounds} {
    puts "ECO round $round: antennas only, with $misses misses"
    repair_routed_antennas eco_$round
    set antennas_repaired 1
    continue
  }
  set nets_before [net_signatures $block]
  set before [placement_signatures]
  repair_all
  report_stage_slack "ECO round $round, after repair on extracted wires"
  legalize_changed $before
  check_supplies 0
  rename_instance_nets

  # Take the wires off the nets that the repair made or changed, and route
  # only those, globally and in detail
  set changed [unroute_changed_nets $block $nets_before]
  if {$changed == 0} {
    # Nothing to route again: the next extraction repeats this one, so go
    # on to the antenna repair
    puts "ECO round $round: the repair changed no net"
    set round $eco_rounds
    continue
  }
  puts "ECO round $round: routing $changed changed nets of [dict size $nets_before] again"
  route_globally eco_${round}_congestion
  route_in_detail eco_$round
  check_placement -verbose
  check_supplies
}

# The last round's extracted wires are those of the routed design, read
# by the views and the switch simulation as eco_after
foreach suffix {"" _slow _fast} {
  file copy -force $build_dir/eco_before_$round$suffix.spef $build_dir/eco_after$suffix.spef
}
report_stage_slack "after the change"
report_checks -path_delay max -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 3 > $build_dir/reports/eco_after_hold.txt
report_design_area
