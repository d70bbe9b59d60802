# ECO stop in the hold repair after a resize
#
# Run R12 stopped in ECO round 1 at commit da675f6 with a segmentation
# fault in GlobalRouter::addDirtyNet, in the hold repair after the design
# repair had resized one cell for slew. The steps are those of repair_all
# at that commit. ACCESS=pin runs pin access first, ACCESS=global
# also a global route.
#   BUILD_DIR=dir DB=route_before_eco.odb SPEF=dir/eco_before_1 [ACCESS=pin|global] \
#     openroad -threads 4 -exit flow/trials/eco_stop_hold_after_resize.tcl
source flow/trials/eco_session.tcl

# Repair slew and capacitance, diode-only fanout nets untouched
set diode_nets [diode_fanout_nets]
puts "ECO repair: [llength $diode_nets] nets over the fanout limit only by their diodes left untouched"
set before [placement_signatures]
if {[llength $diode_nets]} { set_dont_touch $diode_nets }
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
if {[llength $diode_nets]} { unset_dont_touch $diode_nets }
dict for {name signature} [placement_signatures] {
  if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
    puts "Trial: the design repair changed $name to $signature"
  }
}
puts "Trial: design repair done at [expr {[clock seconds] - $start}] s"

# Repair hold with scan_en free, then held
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
puts "Trial: hold repair done at [expr {[clock seconds] - $start}] s"

# Size for setup, then the drivers still over a limit
repair_timing -setup -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal
size_up_overloaded_drivers
report_stage_slack "ECO round 1, after repair on extracted wires"
count_misses "after ECO round 1 repair"
puts "Trial: the ECO's repairs went through without a stop"
