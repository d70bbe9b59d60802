# ECO stop on a macro bus pin
#
# Run R12 stopped in ECO round 1 at commit b7aa8bb, in the miss list of
# diode_fanout_nets, with "electrical misses: pin
# u_wcache.u_prev_0.u_mem/A_DIN[2] not found". Run from the checkout:
#   BUILD_DIR=dir DB=route_before_eco.odb SPEF=dir/eco_before_1 \
#     openroad -threads 4 -exit flow/trials/eco_stop_pin_lookup.tcl
source flow/trials/eco_session.tcl

# Look up a violator pin as commit b7aa8bb did, with every bracket escaped
proc old_violator_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "electrical misses: pin $name not found"
  }
  return $pin
}

# Compare both lookups on each violator line
tee -variable text -quiet {report_check_types -max_slew -max_capacitance -violators}
set old_failures 0
set new_failures 0
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
  if {[catch {old_violator_pin $name} old]} {
    incr old_failures
    set old "stops: $old"
  } else {
    set old "finds [get_full_name $old]"
  }
  if {[catch {violator_pin $name} new]} {
    incr new_failures
    set new "stops: $new"
  } else {
    set new "finds [get_full_name $new] on net [get_full_name [get_nets -of_objects $new]]"
  }
  puts "Violator $name"
  puts "  lookup of b7aa8bb $old"
  puts "  violator_pin $new"
}
puts "Trial: the lookup of b7aa8bb stopped on $old_failures violator pins, violator_pin on $new_failures"

# Run the ECO's first step as b7aa8bb did, then as the flow does now
rename violator_pin current_violator_pin
rename old_violator_pin violator_pin
if {[catch {diode_fanout_nets} result]} {
  puts "Trial: diode_fanout_nets with the lookup of b7aa8bb stopped: $result"
} else {
  puts "Trial: diode_fanout_nets with the lookup of b7aa8bb went through ([llength $result] nets)"
}
rename violator_pin {}
rename current_violator_pin violator_pin
set diode_nets [diode_fanout_nets]
puts "Trial: diode_fanout_nets with violator_pin went through, [llength $diode_nets] nets over the fanout limit only by their diodes"
if {!$old_failures || $new_failures} {
  error "the stop of run R12 did not reproduce as expected ($old_failures old, $new_failures new failures)"
}
