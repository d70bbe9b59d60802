# Placement reports

source flow/common.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
load_stage $stage
read_constraints $main_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
file mkdir $build_dir/reports

# Timing with placement parasitics
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/reports/${stage}_endpoints.txt
report_checks -path_delay max -fields {slew cap fanout} > $build_dir/reports/${stage}_worst_path.txt
report_design_area

# Congestion from a global route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -allow_congestion -skip_large_fanout_nets 200 -congestion_iterations 20 -congestion_report_file $build_dir/reports/${stage}_congestion.rpt

# Placement picture
if {[gui::enabled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
  save_image -area $area -width 1400 $build_dir/reports/${stage}.png
}
