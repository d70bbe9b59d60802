# Trial T25: route a tree-stage database globally as flow/grt.tcl does,
# without its repairs, and write the hold paths at the fast corner.
# BUILD_DIR holds scan_hold.odb; OUT is the folder for the reports.

source flow/common.tcl
load_stage scan_hold
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set out $::env(OUT)
file mkdir $out
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100
estimate_parasitics -global_routing
report_stage_slack "after global route"
report_checks -path_delay min -corner fast -format full_clock_expanded -group_path_count 10 \
  -fields {cap slew fanout} > $out/hold_fast.txt
report_checks -path_delay min -corner fast -group_path_count 800 -endpoint_path_count 1 > $out/hold_fast_all.txt

# Each macro clock pin's driver and the distance between them
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} continue
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] dx dy
    set box [$iterm getBBox]
    puts [format "Macro clock %s/%s: driven by %s, %.0f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$driver getName] \
      [ord::dbu_to_microns [expr {abs($dx - [$box xMin]) + abs($dy - [$box yMin])}]]]
  }
}
