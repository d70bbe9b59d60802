# Layout delays for the clock mux simulation

source flow/common.tcl

# Read the routed design
if {[info exists ::env(DB)] && $::env(DB) ne ""} {
  puts "write_sdf: database $::env(DB)"
  read_db $::env(DB)
  read_timing_libraries
} else {
  puts "write_sdf: netlist $::env(SIM_NETLIST)"
  read_physical_libraries
  read_timing_libraries
  read_verilog $::env(SIM_NETLIST)
  link_design mcfi
}

# Set the port environment of the constraints
# No clocks or case analysis are read, so that every arc of both muxes is
# timed, the enables included.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Time the reset-to-Q arcs of the mux flip-flops, which STA leaves out by default.
# Without them the SDF gives those arcs zero delay and no reset path reaches a mux output.
set sta_preset_clear_arcs_enabled 1
set_load 0.020 [all_outputs]

# Bound the paths into both mux outputs, so that their delays can be read.
# STA warns that the outputs are no endpoints but reports the paths to them.
set mux_outputs [get_pins {u_clocks.u_proc_mux.u_test/Y u_clocks.u_pix_mux.u_test/Y}]
set sources [get_ports {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100 scan_clk}]
set controls [get_ports {scan_mode proc_rst_n pix_rst_n fab_rst_n}]
set_max_delay 100 -from [concat $sources $controls] -to $mux_outputs

# Longest delay from a set of ports to a mux output, in ps
proc longest_delay {from corner {through {}}} {
  set longest 0
  foreach output {u_clocks.u_proc_mux.u_test/Y u_clocks.u_pix_mux.u_test/Y} {
    set options [list -from $from -to [get_pins $output] -path_delay max -corner $corner]
    if {$through ne ""} {
      lappend options -through $through
    }
    foreach path_end [find_timing_paths {*}$options] {
      set delay [expr {round([sta::time_sta_ui [[$path_end path] arrival]] * 1000)}]
      if {$delay > $longest} {
        set longest $delay
      }
    }
  }
  if {$longest == 0} {
    error "no path into the mux outputs at corner $corner"
  }
  return $longest
}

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

  # Write the latencies that the simulation allows for
  set source_latency [longest_delay $sources $corner]
  set control_latency [longest_delay $controls $corner]
  set scan_latency [longest_delay [get_ports scan_mode] $corner [get_pins {u_clocks.u_proc_mux.u_test_f/A_N u_clocks.u_proc_mux.u_test_s/B u_clocks.u_pix_mux.u_test_f/A_N u_clocks.u_pix_mux.u_test_s/B}]]
  set reset_latency [longest_delay [get_ports {proc_rst_n pix_rst_n fab_rst_n}] $corner]
  set file [open $sdf.latency w]
  puts $file "source_latency_ps=$source_latency control_latency_ps=$control_latency scan_latency_ps=$scan_latency reset_latency_ps=$reset_latency"
  close $file
  puts "write_sdf: corner $corner, longest delay to a mux output $source_latency ps from a source clock, $control_latency ps from scan_mode or a reset"
  puts "write_sdf: corner $corner, $scan_latency ps from scan_mode to the test mux select, $reset_latency ps from a reset"
}
