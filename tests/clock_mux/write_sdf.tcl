# Layout delays for the clock mux simulation

source flow/common.tcl

# Read the routed design
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  puts "write_sdf: database $::env(DB)"
  read_db $::env(DB)
  read_timing_libraries
} else {
  puts "write_sdf: netlist $::env(SIM_NETLIST)"
  read_timing_libraries
  read_verilog $::env(SIM_NETLIST)
  link_design mcfi
}

# Set the port environment of the constraints
# No clocks or case analysis are read, so that every arc of both muxes is
# timed, the enables included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Read each corner's parasitics and write its SDF
foreach corner $corners {
  set spef $::env(SPEF_[string toupper $corner])
  set sdf $::env(SDF_[string toupper $corner])
  puts "write_sdf: corner $corner, parasitics $spef"
  tee -variable messages -quiet [list read_spef -corner $corner $spef]
  set warnings [regexp -all {\[WARNING} $messages]
  puts "write_sdf: $warnings warnings while reading $spef"
  if {$warnings > 0} {
    puts [string range $messages 0 2000]
    error "parasitics $spef do not match the design"
  }
  write_sdf -scene [sta::find_scene $corner] -divider . -digits 4 -include_typ -no_timestamp $sdf
  puts "write_sdf: wrote $sdf"
}
