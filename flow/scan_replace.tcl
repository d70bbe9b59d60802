# Scan replacement

source flow/common.tcl
load_stage pins

# Keep the clock mux flip-flops out of scan
set flip_flops {}
set mux_registers {}
foreach register [all_registers -cells] {
  if {[[sta::sta_to_db_inst $register] isBlock]} continue
  lappend flip_flops $register
  if {[string match u_clocks.u_*_mux.* [get_full_name $register]]} {
    lappend mux_registers $register
  }
}
puts "Keeping [llength $mux_registers] clock mux flip-flops"
set_dont_touch $mux_registers

# The kit's scan replacement fails once the power grid exists, so it
# runs here, ahead of the grid.
scan_replace
unset_dont_touch $mux_registers

# Tie every scan enable to scan_en; the chains are stitched after placement
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0
foreach inst [$block getInsts] {
  if {![string match $scan_cells [[$inst getMaster] getName]]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Replaced $replaced flip-flops with scan flip-flops"

# Check that only the mux flip-flops stayed plain
set plain [expr {[llength $flip_flops] - $replaced - [llength $mux_registers]}]
if {$plain != 0} {
  error "$plain flip-flops have no scan equivalent"
}

save_stage scan_replace
