# Fill and final views

source flow/common.tcl
load_stage route
set block [ord::get_db_block]

# Rename nets that share a name with an instance, which insert_buffer
# gives the tree roots, because Verilog and SPEF readers refuse them
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance name"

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
