# Engineering change on the routed design

source flow/common.tcl
load_stage route
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
file mkdir $build_dir/reports

# Rename nets that share a name with an instance, which insert_buffer
# gives the tree roots, because SPEF and Verilog readers confuse them
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance name"

# Extract the routed wires, scaled to the corners' RC as sign-off does
define_process_corner -ext_model_index 0 X
proc read_extracted {name} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    exec python3 scripts/scale_spef.py $build_dir/$name.spef $build_dir/${name}_$corner.spef $factor
    read_spef -corner $corner $build_dir/${name}_$corner.spef
  }
}
read_extracted eco_before
report_stage_slack "before the change"

# Record every net's pins, places and orientations, so that changed nets
# can be rerouted
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]@[$inst getOrient]@[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures]
global_route -start_incremental

# Move macro clock buffers off leaf inputs that now drive more than eight
# pins, onto the nearest leaf input of the same tree that has room
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] <= $gate_fanout} continue
  foreach iterm $loads {
    if {[llength [$net getITerms]] - 1 <= $gate_fanout} break
    set buffer [$iterm getInst]
    if {![string match clock_buffer_* [$buffer getName]]} continue
    set tree [clock_tree $net]
    lassign [$buffer getLocation] x y
    set best ""
    foreach leaf [$block getInsts] {
      if {![string match clkbuf_leaf_* [$leaf getName]]} continue
      set input [[$leaf findITerm A] getNet]
      if {$input eq $net || [llength [$input getITerms]] - 1 >= $gate_fanout} continue
      if {[catch {clock_tree $input} leaf_tree] || $leaf_tree ne $tree} continue
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $input] }
    }
    if {$best eq ""} { error "no leaf input with room for [$buffer getName]" }
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved
  }
}
puts "Moved $moved macro clock buffers to leaf inputs with room"

# Buffer each source clock ahead of the mux flip-flops, so that no port
# drives registers without a tree cell between
foreach port {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100} {
  set net [$block findNet $port]
  set flops {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $flops]} continue
  set first [$block findInst [lindex [split [lindex $flops 0] /] 0]]
  set location [lmap value [$first getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $flops] -location $location \
    -buffer_name source_buffer_$port -net_name source_clock_$port
  puts "Buffered [llength $flops] mux flip-flops on $port"
}

# Repair slew, capacitance and fanout, with the scan controls free so
# that the test enables of the cloned clock gates are buffered too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup, then hold with a margin for the macro inputs
repair_timing -setup -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $eco_hold_margin

report_stage_slack "after repair in func_120"

# Legalize, then reroute every net whose pins changed or moved
detailed_placement
check_placement -verbose
check_supplies
set after [net_signatures]
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
# The router cannot resume its own off-grid pin access on macro pins and
# block pins (DRT-1010), so reroute every net that touches one
set pin_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set touches [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set touches 1 }
  }
  if {$touches} {
    odb::dbWire_destroy $wire
    incr pin_nets
  }
}
puts "Rerouting $changed changed nets and $pin_nets more on macro and block pins"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt
set route_args [list -or_seed 1 -verbose 1 -output_drc $build_dir/reports/eco_drc.rpt]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  check_supplies 0
  detailed_route {*}$route_args
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
if {![design_is_routed]} {
  error "design has unrouted nets"
}

# Report on extracted parasitics of the new wires
read_extracted eco_after
report_stage_slack "after the change"
report_design_area

save_stage eco
