# Floorplan

source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $netlist
link_design $design
read_constraints $main_constraints

# Drop the buffers that synthesis left between gates
remove_buffers

# Size the core from the synthesized cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]

# Round the core to whole sites and rows
foreach library [[ord::get_db] getLibs] {
  if {[set site_object [$library findSite $site]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]
set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "Cells %.0f um2, macros %.0f um2, core %.1f x %.1f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put tracks on the cell grid
lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Record the area count for the floorplan check
file mkdir $build_dir/reports
set report [open $build_dir/reports/floorplan_area.txt w]
puts $report "cell_area_um2 $cell_area"
puts $report "macro_area_um2 $macro_area"
close $report

save_stage floorplan
