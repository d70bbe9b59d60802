# Trial T19: a buffer at the last flip-flop of each scan chain that drives
# its scan-out gate directly, on the global-routed database of a run,
# timed on global-route parasitics. With BUFFER=0 the same steps run
# without the buffers, as the baseline. The database and the wires are
# written for make check-views.
source flow/common.tcl
# BUILD_DIR: the run's build; OUT: this trial's folder; BUFFER: 0 or 1
set chain_end_buffer sg13g2_buf_8

# Drive each scan-out gate from a buffer placed at the last flip-flop of
# its chain, so that the flip-flop sees a short wire and the long wire to
# the gate has the buffer's sharp edge. In run R11 the last flip-flop of
# chain 7 drove 268 fF of wire to its gate with a slew of 0.71 ns (early)
# to 0.86 ns (late), and the gate's delay from such a slow edge differs
# between the flat early analysis and a timing model built from the late
# one. Only a gate that a flip-flop drives directly gets a buffer.
proc buffer_chain_ends {buffer_cell} {
  set block [ord::get_db_block]
  set buffered 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_scan_out\.u_gate_(\d+)$} [$inst getName] -> chain]} continue
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan-out gate [$inst getName] has no driver"
    }
    set flop [$driver getInst]
    if {[[$flop getMaster] getName] ni [lmap cell [get_lib_cells $::scan_cells] { get_name $cell }]} {
      puts "Chain $chain: gate driven by [$flop getName] ([[$flop getMaster] getName]), not a scan flip-flop; no buffer"
      continue
    }
    lassign [$flop getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$inst getName]/A] \
      -location $location -buffer_name chain_end_buffer_$chain -net_name chain_end_net_$chain
    puts "Chain $chain: buffer $buffer_cell at [$flop getName] ($location) drives [$inst getName]"
    incr buffered
  }
  return $buffered
}

load_stage grt
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
if {$::env(BUFFER)} {
  set before [placement_signatures]
  puts "T19: [buffer_chain_ends $chain_end_buffer] chain ends buffered"
  legalize_changed $before
}
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100
estimate_parasitics -global_routing -spef_file $::env(OUT)/trial.spef
report_stage_slack "T19 buffer $::env(BUFFER)"
write_db $::env(OUT)/trial.odb
