# Clock path of single sinks, stage by stage

source flow/common.tcl
set stage_db $::env(DB)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func_120"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
puts "Clock paths on $stage_db in $mode at the $corner corner"
read_db $stage_db
read_timing_libraries
set ::clock_tree_built 1
read_constraints [expr {$mode eq "func_120" ? $main_constraints : "constraints/mcfi_$mode.sdc"}]
set_propagated_clock [all_clocks]

# Read the extracted wires of each corner
source scripts/extracted_wires.tcl
read_corner_spef

# Late arrival of one clock edge and transition at a pin, in ns
proc arrival {pin clock transition} {
  global corner
  tee -variable text -quiet [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+|---):(\[-0-9.\]+|---) f (\[-0-9.\]+|---):(\[-0-9.\]+|---)" $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set late [expr {$transition eq "r" ? $rise_late : $fall_late}]
  return [expr {$late eq "---" ? "" : $late}]
}

# Walk back from a sink to its clock port through the net drivers. An
# inverting cell (inverter, NAND) flips the transition; of a cell's inputs
# the one that carries the clock edge is followed.
proc walk {sink clock} {
  set block [ord::get_db_block]
  set slash [string last / $sink]
  set inst [$block findInst [string range $sink 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "no instance for sink $sink" }
  set iterm [$inst findITerm [string range $sink [expr {$slash + 1}] end]]
  set transition r
  set stages {}
  while {1} {
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set time [arrival [get_pins $name] $clock $transition]
    if {$time eq ""} { error "no $transition arrival of $clock at $name" }
    set stages [linsert $stages 0 [list $name [[$inst getMaster] getName] $transition $time wire]]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      set time [arrival [get_ports [$port getName]] $clock $transition]
      set stages [linsert $stages 0 [list [$port getName] port $transition $time port]]
      return $stages
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]/[[$driver getMTerm] getName]
    set time [arrival [get_pins $name] $clock $transition]
    set stages [linsert $stages 0 [list $name $master $transition $time cell]]
    if {[regexp {^sg13g2_(inv|nand)} $master]} {
      set transition [expr {$transition eq "r" ? "f" : "r"}]
    }

    # Follow the clock input of a gate or buffer, and of a mux cell the
    # input with the latest arrival of the clock edge, because a gate's
    # enable also carries arrivals of the clock's own registers
    if {[string match sg13g2_slgcp* $master]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    if {[regexp {^sg13g2_(buf|inv)} $master]} {
      set iterm [$inst findITerm A]
      continue
    }
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      set time [arrival [get_pins [$inst getName]/[[$input getMTerm] getName]] $clock $transition]
      if {$time ne "" && ($next eq "" || $time > [lindex $next 1])} {
        set next [list $input $time]
      }
    }
    if {$next eq ""} { error "no input of [$inst getName] carries $clock" }
    set iterm [lindex $next 0]
  }
}

# Part of the tree that a cell belongs to. The trunk runs from the root
# buffer to the tree centre (clkbuf_0), the levels from there to the leaf
# buffers, and everything behind a clock gate is its gated subtree.
proc part_of {inst master state} {
  if {[string match u_clocks.* $inst]} { return mux }
  if {[string match clock_root_* $inst]} { return root }
  if {[string match sg13g2_slgcp* $master]} { return gate }
  if {$state in {gate gated}} { return gated }
  if {[string match delaybuf_* $inst] || [string match scan_delay_* $inst]} { return delay }
  if {[string match clkbuf_leaf_* $inst]} { return leaf }
  if {$state in {started mux root trunk delay} && ![regexp {^clkbuf_[1-9]} $inst]} { return trunk }
  return levels
}

# Report each sink named in SINKS (pin:clock pairs), stage by stage and
# by part. Each wire counts with the cell that it drives into.
set part_names {
  port {port to mux input}
  mux {mux cells}
  root {root buffer}
  trunk {trunk to the tree centre}
  delay {delay buffers}
  levels {tree levels}
  leaf {leaf buffer}
  gate {clock gate}
  gated {gated subtree}
}
foreach item [split [string trim $::env(SINKS)]] {
  set colon [string last : $item]
  set sink [string range $item 0 [expr {$colon - 1}]]
  set clock [string range $item [expr {$colon + 1}] end]
  puts "\nSink $sink, clock $clock"
  puts [format "%-70s %-22s %s %9s %9s  %s" Pin Cell Edge "At (ns)" "Step (ns)" Part]
  set previous 0.0
  set state ""
  set parts {}
  foreach stage [walk $sink $clock] {
    lassign $stage pin master transition time kind
    set step [expr {$time - $previous}]
    set previous $time

    # Give the wire from the port to the first cell a part of its own
    if {$kind eq "port"} {
      set part ""
    } elseif {$state eq ""} {
      set part port
      set state started
    } else {
      if {$pin ne $sink} {
        set state [part_of [string range $pin 0 [expr {[string last / $pin] - 1}]] $master $state]
      }
      set part $state
    }
    if {$part ne ""} {
      lassign [expr {[dict exists $parts $part] ? [dict get $parts $part] : {0 0 0}}] cells wire cell
      if {$kind eq "wire"} {
        set wire [expr {$wire + $step}]
      } else {
        set cell [expr {$cell + $step}]
        incr cells
      }
      dict set parts $part [list $cells $wire $cell]
    }
    puts [format "%-70s %-22s %s %9.4f %9.4f  %s" $pin $master $transition $time $step $part]
  }

  # Sum the parts
  puts "\nParts of $sink, clock $clock, $corner corner"
  puts [format "%-26s %5s %9s %9s %9s" Part Cells "Wire (ns)" "Cell (ns)" "Sum (ns)"]
  set total 0.0
  dict for {key name} $part_names {
    if {![dict exists $parts $key]} continue
    lassign [dict get $parts $key] cells wire cell
    set total [expr {$total + $wire + $cell}]
    puts [format "%-26s %5d %9.3f %9.3f %9.3f" $name $cells $wire $cell [expr {$wire + $cell}]]
  }
  puts [format "%-26s %5s %9s %9s %9.3f" "arrival at the sink" "" "" "" $total]
  if {abs($total - $time) > 0.0005} {
    error "parts of $sink add up to $total ns, not its arrival $time ns"
  }
}
