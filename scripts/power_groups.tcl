# Clock network of a routed database

source flow/common.tcl
set stage_db $::env(DB)
set output $::env(OUTPUT)
puts "Tracing the clock network of $stage_db"
read_db $stage_db
read_timing_libraries
read_constraints constraints/mcfi_clocks.sdc
set block [ord::get_db_block]

# Sort each master by its Liberty cell. A register has a register clock
# pin, a clock gate a clock pin and no register clock, and a tie cell
# outputs without inputs. A macro's clock pins are its sinks.
set class {}
set detail {}
set clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $class $name]} continue
  set cell [lindex [get_lib_cells -quiet */$name] 0]
  if {[$master isBlock]} {
    dict set class $name macro
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} { dict lappend clock_pins $name [get_name $pin] }
    }
  } elseif {[$master getType] ne "CORE" || $cell eq ""} {
    dict set class $name physical
  } else {
    set inputs 0
    set register_clocks {}
    set clocks {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input"} { incr inputs }
      if {[get_property $pin is_register_clock]} { lappend register_clocks [get_name $pin] }
      if {[get_property $pin is_clock]} { lappend clocks [get_name $pin] }
    }
    if {[llength $register_clocks]} {
      dict set class $name register
      dict set clock_pins $name $register_clocks
    } elseif {[llength $clocks]} {
      dict set class $name gate
      dict set clock_pins $name $clocks
    } elseif {$inputs == 0} {
      dict set class $name physical
    } else {
      dict set class $name logic
    }
  }
  if {[dict get $class $name] eq "logic"} {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set detail $name buffer
    } else {
      dict set detail $name logic
    }
  } else {
    dict set detail $name [dict get $class $name]
  }
}

# Return whether a pin passes the clock through its cell
proc passes_clock {iterm} {
  global class clock_pins
  set name [[[$iterm getInst] getMaster] getName]
  switch [dict get $class $name] {
    logic { return 1 }
    gate { return [expr {[[$iterm getMTerm] getName] in [dict get $clock_pins $name]}] }
    default { return 0 }
  }
}

# Trace forward from each clock port through logic cells, and through
# clock gates from their clock pin only, up to registers and macros
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports [get_name $source]
  }
}
set ports [lsort -unique $ports]
if {![llength $ports]} { error "no clock port in constraints/mcfi_clocks.sdc" }
array set reached_from {}
array set reached_nets {}
foreach port $ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock port $port has no net" }
  set queue [list [$bterm getNet]]
  array unset seen
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[info exists seen($net)]} continue
    set seen($net) 1
    set reached_nets($net) 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![passes_clock $iterm]} continue
      set inst [$iterm getInst]
      lappend reached_from($inst) $port
      foreach driven [$inst getITerms] {
        if {[$driven isOutputSignal] && [$driven getNet] ne "NULL"} { lappend queue [$driven getNet] }
      }
    }
  }
  puts "Traced $port: [array size seen] nets"
}

# Trace back from each register and macro clock pin through the same cells
set sinks 0
set register_pins {}
set unreached {}
array set on_sink_path {}
array unset seen
set queue {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict get $class $name] ni {register macro}} continue
  foreach pin [dict get $clock_pins $name] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    incr sinks
    if {[dict get $class $name] eq "register"} { lappend register_pins $iterm }
    if {![info exists reached_nets([$iterm getNet])]} { lappend unreached [$inst getName]/$pin }
    lappend queue [$iterm getNet]
  }
}
for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[info exists seen($net)]} continue
  set seen($net) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict get $class [[$inst getMaster] getName]] ni {logic gate}} continue
    set on_sink_path($inst) 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [passes_clock $input]} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "Sinks: $sinks register and macro clock pins, [llength $unreached] not reached from a clock port"
foreach pin $unreached { puts "  not reached: $pin" }

# List the cells that a clock reaches off every sink path
set off_path {}
foreach inst [array names reached_from] {
  if {![info exists on_sink_path($inst)]} { lappend off_path $inst }
}
puts "Reached from a clock port off every sink path: [llength $off_path] cells"
foreach inst $off_path { puts "  off the sink paths: [$inst getName] ([[$inst getMaster] getName])" }

# Keep the cells on both traces and name their domain. A cell that
# carries a functional clock belongs to that clock's domain, even where
# scan_clk reaches it through the test mux.
# Name a domain after its port, proc_clk_120 as proc
proc port_domain {port} {
  regexp {^([a-z]+)_clk} $port -> domain
  return $domain
}
array set domain_of {}
foreach inst [array names on_sink_path] {
  if {![info exists reached_from($inst)]} continue
  set domains [lsort -unique [lmap port $reached_from($inst) { port_domain $port }]]
  if {[llength $domains] > 1} { set domains [lsearch -all -inline -not $domains scan] }
  if {[llength $domains] > 1} { error "[$inst getName] carries the clocks of [join $domains { and }]" }
  set domain_of($inst) $domains
}

# Find the domain of a clock net, and whether a clock gate drives it
# through buffers alone
proc net_source {net} {
  global class detail domain_of source_of
  if {[info exists source_of($net)]} { return $source_of($net) }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} {
    set port [lindex [$net getBTerms] 0]
    set source [list [port_domain [$port getName]] free]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[dict get $class $master] eq "gate"} {
      set source [list $domain_of($inst) gated]
    } elseif {[dict get $detail $master] eq "buffer"} {
      set input ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
      }
      set source [net_source [$input getNet]]
    } else {
      set source [list $domain_of($inst) free]
    }
  }
  set source_of($net) $source
  return $source
}

# Write the masters, the clock network and the registers' clocks
set file [open $output w]
puts $file "record\tname\tgroup\tdetail\tgating"
puts $file "design\t[$block getName]\t[llength [$block getInsts]]\t-\t-"
foreach name [lsort [dict keys $class]] {
  puts $file "cell\t$name\t[dict get $class $name]\t[dict get $detail $name]\t-"
}
array set counts {}
foreach inst [array names domain_of] {
  set master [[$inst getMaster] getName]
  set gating free
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [info exists reached_nets([$iterm getNet])]} {
      set gating [lindex [net_source [$iterm getNet]] 1]
      break
    }
  }
  puts $file "clock\t[$inst getName]\t$domain_of($inst)\t[dict get $detail $master]\t$gating"
  incr counts($domain_of($inst))
}
array set registers {}
foreach iterm $register_pins {
  if {[info exists reached_nets([$iterm getNet])]} {
    lassign [net_source [$iterm getNet]] domain gating
  } else {
    lassign {unclocked free} domain gating
  }
  puts $file "register\t[[$iterm getInst] getName]\t$domain\t-\t$gating"
  incr registers($domain,$gating)
}
close $file
foreach domain [lsort [array names counts]] {
  puts "Clock network, $domain: $counts($domain) cells"
}
foreach key [lsort [array names registers]] {
  puts "Registers, [join [split $key ,] { }]: $registers($key)"
}
puts "Wrote $output"
