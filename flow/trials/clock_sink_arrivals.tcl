# Trial T24: the arrival of every sink of the three trees at both corners,
# on one kind of wires, written one sink a line so that two kinds can be
# compared sink by sink (flow/trials/compare_sink_arrivals.py).
#
# DB: the database. OUT: the file to write. WIRES:
#   placement     placement estimates with the calibrated clock wires
#   clock_routes  global routes of the clock nets alone, the other nets
#                 left out of the route (made special while it runs)
#   all_routes    a global route of every net, as the global-route stage
#                 routes them
#   extracted     SPEF_SLOW and SPEF_FAST of a routed database
# With clock_routes and all_routes, R_SCALE and C_SCALE (default 1) scale the platform's
# layer resistance and capacitance of Metal2 to Metal5 for the estimate
# from the routes.
source flow/common.tcl
source scripts/extracted_wires.tcl
read_db $::env(DB)
read_timing_libraries
read_wire_rc
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set wires $::env(WIRES)

# Global routes of the clock nets alone: route_clock_nets of the tree
# stage (flow/clock_tail.tcl), which makes every other net special while
# the router runs
source flow/clock_tail.tcl

# R_SCALE and C_SCALE (default 1) scale the platform's layer resistance and
# capacitance of Metal2 to Metal5 for an estimate from global routes
proc scale_layer_rc {} {
  if {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) eq "extraction"} {
    # Per unit length and per via, as fitted to a routed run's extracted
    # clock nets (flow/trials/fit_clock_rc.py)
    foreach {layer resistance capacitance} $::env(LAYER_VALUES) {
      set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
    foreach via {Via1 Via2 Via3 Via4} {
      set_layer_rc -via $via -resistance $::env(VIA_RESISTANCE)
    }
    puts "Layer values $::env(LAYER_VALUES), via $::env(VIA_RESISTANCE)"
    return
  }
  set r_scale [expr {[info exists ::env(R_SCALE)] ? $::env(R_SCALE) : 1.0}]
  set c_scale [expr {[info exists ::env(C_SCALE)] ? $::env(C_SCALE) : 1.0}]
  foreach {layer resistance capacitance} {
    Metal2 2.53519E-03 1.69121E-04 Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04 Metal5 6.84051E-04 8.57431E-05
  } {
    set_layer_rc -layer $layer -resistance [expr {$resistance * $r_scale}] -capacitance [expr {$capacitance * $c_scale}]
  }
  puts "Layer resistance scaled by $r_scale and capacitance by $c_scale"
}

set start [clock seconds]
switch $wires {
  placement {
    estimate_parasitics -placement
  }
  clock_routes {
    route_clock_nets
    scale_layer_rc
    estimate_parasitics -global_routing
  }
  all_routes {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
    foreach {layer adjustment} $route_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    scale_layer_rc
    estimate_parasitics -global_routing
  }
  extracted {
    read_corner_spef
  }
  default {
    error "WIRES must be placement, clock_routes, all_routes or extracted, not $wires"
  }
}
puts "Wires ($wires) ready in [expr {[clock seconds] - $start}] s"

set tree_clocks {proc proc_clk_120 pix pix_clk_120 fab fab_clk}

# READ_SLACK=1: the setup slack at the slow corner of each macro port's
# read path, from its clock pin through its data outputs, and the arrival
# of the clock pin
if {[info exists ::env(READ_SLACK)] && $::env(READ_SLACK)} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {A B} {
      set clock_pin [$inst findITerm ${port}_CLK]
      if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
      set outputs [get_pins -quiet [$inst getName]/${port}_DOUT*]
      if {![llength $outputs]} continue
      tee -variable text -quiet [list report_checks -path_delay max -scene slow -through $outputs -format end -digits 3]
      if {[string match "*No paths found*" $text]} {
        puts [format "READ %-40s %s no timed read path" [$inst getName] $port]
        continue
      }
      if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "no read path slack for [$inst getName] port $port: $text"
      }
      tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins [$inst getName]/${port}_CLK]]
      regexp {\(proc_clk_120 \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
      puts [format "READ %-40s %s slack %7.3f ns clock pin at %s ns" [$inst getName] $port $slack $late]
    }
  }
}

# CHAIN names a proc sink pin: print the late arrival at the slow corner at
# each pin of its clock path, with each net's driver, loads and rule
if {[info exists ::env(CHAIN)]} {
  lassign [split $::env(CHAIN) /] name terminal
  set iterm [[$block findInst $name] findITerm $terminal]
  set stages {}
  while {$iterm ne "NULL" && [llength $stages] < 40} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set box [$net getTermBBox]
    set rule [$net getNonDefaultRule]
    lappend stages [list [$inst getName]/[[$driver getMTerm] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
      [$net getName] [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] [expr {$rule eq "NULL" ? "-" : [$rule getName]}]]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    if {$iterm eq "NULL"} { set iterm [$inst findITerm B] }
  }
  foreach stage [lreverse $stages] {
    lassign $stage from to net span rule
    set times {}
    foreach pin [list $from $to] {
      tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins $pin]]
      if {![regexp {\(proc_clk_120 \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { set late ? }
      lappend times $late
    }
    puts [format "CHAIN %-58s %8s -> %8s  net %s (%.0f um box, rule %s)" $from [lindex $times 0] [lindex $times 1] $net $span $rule]
  }
}
set out [open $::env(OUT) w]
puts $out "# tree pin slow_ns fast_ns driver wires=$wires db=[file tail $::env(DB)]"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set names {A_CLK B_CLK}
  } elseif {[string match sg13g2_*df* [$master getName]]} {
    set names {CLK}
  } else {
    continue
  }
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[catch {clock_tree [$iterm getNet]} tree]} continue
    set clock [dict get $tree_clocks $tree]
    set pin [$inst getName]/$name
    set times {}
    foreach corner {slow fast} {
      tee -variable text -quiet [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no arrival of $clock at $pin in corner $corner"
      }
      lappend times $late
    }
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    puts $out "$tree $pin [join $times { }] [$driver getName]"
    incr count
  }
}
close $out
puts "Wrote $count sinks to $::env(OUT)"
