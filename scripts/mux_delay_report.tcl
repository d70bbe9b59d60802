# Clock mux delays of one mode

source flow/common.tcl
source scripts/extracted_wires.tcl
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_120"}]
puts "Clock mux delays of $::env(DB) in $mode"
read_db $::env(DB)
read_timing_libraries
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func_120" ? $main_constraints : "constraints/mcfi_$mode.sdc"}]
set_propagated_clock [all_clocks]
set files [read_corner_spef]
puts "Parasitics: extracted, files [join $files {, }]"

# Sources of each mux in this mode
set sources [dict get {
  func_120 {proc proc_clk_120 pix pix_clk_120 fab fab_clk}
  func_100 {proc proc_clk_100 pix pix_clk_100 fab fab_clk}
  scan_shift {proc scan_clk pix scan_clk fab scan_clk}
} $mode]

# Early and late arrival of one clock edge and transition, in ns
proc arrival {pin clock edge transition corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 4 $pin]
  set number {([-0-9.]+):([-0-9.]+)}
  set head "\\($clock [expr {$edge eq "^" ? "\\^" : "v"}]\\) r"
  set pattern [expr {$transition eq "r" ? "$head $number" : "$head \\S+ f $number"}]
  if {![regexp $pattern $text -> early late]} {
    error "no $transition arrival of $clock $edge at [get_full_name $pin] in corner $corner"
  }
  return [list $early $late]
}

# Time each source from its port to its mux output. The mux keeps the
# clock's sense, so the output rises on the source's rising edge and falls
# on its falling edge.
puts [format "%-5s %-5s %-13s %-6s %-5s %11s %11s" "" Mux Clock Corner Edge "Late (ns)" "Early (ns)"]
foreach {mux clock} $sources {
  set output [get_pins u_clocks.u_${mux}_mux.u_test/Y]
  set port [get_ports $clock]
  foreach corner $corners {
    foreach {edge transition name} {^ r rise v f fall} {
      lassign [arrival $port $clock $edge $transition $corner] port_early port_late
      lassign [arrival $output $clock $edge $transition $corner] early late
      puts [format "Delay %-5s %-13s %-6s %-5s %11.3f %11.3f" $mux $clock $corner $name \
        [expr {$late - $port_late}] [expr {$early - $port_early}]]
    }
  }
}
