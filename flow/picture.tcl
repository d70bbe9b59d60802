# Routed layout picture

source flow/common.tcl
read_db $build_dir/final.odb
file mkdir $build_dir/reports

# Show wires and macros, leave fill and pins out
if {![gui::enabled]} {
  error "the picture needs the GUI, run openroad with -gui"
}
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 700 $build_dir/reports/final.png
puts "Saved $build_dir/reports/final.png"
