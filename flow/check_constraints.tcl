# Constraint check of one mode

source flow/common.tcl
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "scan_stitch"}]
load_stage $stage
read_constraints constraints/mcfi_$mode.sdc

# An endpoint without a clocked check passes only if a set_max_delay bounds it
set flags {
  input_delay {1 0 0 0 0 0 0}
  output_delay {0 1 0 0 0 0 0}
  clock {0 0 0 1 0 0 0}
  endpoints {0 0 0 0 1 0 0}
  loops {0 0 0 0 0 1 0}
}
set failures 0
dict for {kind setting} $flags {
  foreach finding [sta::check_timing_cmd {*}$setting] {
    foreach name [lrange $finding 1 end] {
      if {$kind in {input_delay endpoints}} {
        set objects [expr {$kind eq "input_delay" ? [get_ports $name] : [get_pins $name]}]
        set option [expr {$kind eq "input_delay" ? "-from" : "-to"}]
        set paths [find_timing_paths $option $objects -path_delay max]
        if {[llength $paths]} continue
      }
      puts "Unconstrained in $mode ($kind): $name"
      incr failures
    }
  }
}
if {$failures} {
  error "$failures unconstrained items in $mode"
}
puts "Mode $mode: every endpoint and port is constrained"
