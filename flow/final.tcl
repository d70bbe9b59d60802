# Fill and final views

source flow/common.tcl
load_stage route
rename_instance_nets

# Fill with filler cells only, because the kit's decap cells break M1.b
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
check_supplies

# Write the database, DEF and netlist ahead of extraction
set final_dir $build_dir/final
file mkdir $final_dir
write_db $final_dir/6_final.odb
write_def $final_dir/6_final.def
write_verilog $final_dir/6_final.v
puts "Saved $final_dir/6_final.odb and .def"
save_stage final
