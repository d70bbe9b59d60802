# Clock tree synthesis

source flow/common.tcl
load_stage place
read_constraints $main_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The builder gives clock gates and macros a shallow tree of their own,
# which would clock the SRAMs well before their capture registers. Take
# the macro clock pins off the tree here and join them to the leaf level
# once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_pins $iterm [clock_tree [$iterm getNet]]
    $iterm disconnect
  }
}
puts "Detached [expr {[llength $macro_pins] / 2}] macro clock pins"

# A clock gate drives its registers through a subtree of its own, which
# sits a gate delay and several buffer stages below the free registers.
# Clone each gate so that every copy drives at most eight registers that
# lie together, and the builder balances the copies with the registers.
# With a span limit, a group of eight or fewer whose pins span more is cut at
# its widest gap: in run R8 one copy of the fetch's address gate kept two
# registers 440 um from its other six, and the builder's leaf that joined
# them (with the twelve antenna diodes the route gave its wire) had
# 169.95 ps of slew at the typical corner, against 150 ps.
proc split_sinks {sinks {limit ""}} {
  global gate_fanout
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [ord::dbu_to_microns [expr {$width + $height}]]
  if {[llength $sinks] <= $gate_fanout && ($limit eq "" || $span <= $limit)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  if {[llength $sinks] <= $gate_fanout} {
    # Cut at the widest gap along the longer side
    set cut 1
    set widest -1
    for {set index 1} {$index < [llength $sorted]} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $index
      }
    }
  } else {
    set groups [expr {([llength $sinks] + $gate_fanout - 1) / $gate_fanout}]
    set cut [expr {(($groups + 1) / 2) * $gate_fanout}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_sinks [lrange $sorted $cut end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $gate} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [split_sinks $sinks $gate_span]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]]] / [llength $group])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]]] / [llength $group])}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
      set net [odb::dbNet_create $block [$output getName]_clone$index]
      $net setSigType CLOCK
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
puts "Cloned [llength $gates] clock gates into $clones more"
check_supplies 0
detailed_placement

# Build the trees
set start [clock seconds]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list $tree_buffers \
  -sink_clustering_enable -sink_clustering_size $leaf_cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers $buffer_distance -repair_clock_nets -dont_use_dummy_load
puts "Clock trees built in [expr {[clock seconds] - $start}] s"

# The builder also buffers the source ports ahead of the muxes, and it
# delays the mux flip-flops by up to half a period to balance them with
# the trees behind the mux, which lets the enables change after the next
# source edge and cuts pulses at the mux output. Take those buffers and
# delay buffers out again.
set port_buffers {}
foreach port {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100 fab_clk scan_clk} {
  set nets [list [$block findNet $port]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || !([string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]])} continue
      lappend port_buffers [$inst getName]
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
puts "Removing [llength $port_buffers] buffers from the source ports"
if {[llength $port_buffers]} {
  remove_buffers {*}$port_buffers
}

# The mux is too weak for the wire to the centre of its tree, so give
# each root a strong buffer beside the mux.
foreach {root tree} {u_clocks.u_proc_mux.u_test proc u_clocks.u_pix_mux.u_test pix u_clocks.u_fab_mux.u_test fab} {
  set mux [$block findInst $root]
  set location [lmap value [$mux getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [[[$mux findITerm Y] getNet] getName] \
    -location $location -buffer_name clock_root_$tree -net_name clock_root_$tree
}

# The builder puts no buffer on an H-tree level shorter than the buffer
# distance, so a root can drive more than the Liberty fanout limit. Split
# such loads into groups of eight, each behind a buffer at its centre.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $gate_fanout} continue
  set index 0
  foreach group [split_sinks $sinks] {
    set x [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    set pins [lmap sink $group { set iterm [lindex $sink 0]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name split_[[$driver getInst] getName]_$index -net_name split_[$net getName]_$index
    incr index
  }
  puts "Split [llength $sinks] loads of [$net getName] into $index groups"
}

# Drive each macro clock pin from its own buffer beside the nearest leaf
# buffer of its tree, so that it sees the same number of stages as the
# registers.
set leaves {}
set all_leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {[catch {clock_tree $output} tree]} continue
  lappend all_leaves $tree $inst
  # Leaves of clock gates sit a gate and a subtree early
  set first [[[lindex [$output getITerms] 0] getInst] getMaster]
  if {$first eq [$inst getMaster]} {
    set first [[[lindex [$output getITerms] 1] getInst] getMaster]
  }
  if {![string match sg13g2_*df* [$first getName]]} continue
  lappend leaves $tree $inst
}
# A leaf's input net may take a macro buffer only while it drives fewer
# than eight inputs, the Liberty fanout limit that binds the tree too
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}
set count 0
set direct 0
foreach {iterm tree} $macro_pins {
  set pin_box [$iterm getBBox]
  set x [$pin_box xCenter]
  set y [$pin_box yCenter]

  # Join the pin to the nearest leaf with room within 150 um, which
  # clocks the macro's own input and capture registers at the same time
  set nearest ""
  set best [ord::microns_to_dbu 150]
  foreach {leaf_tree leaf} $leaves {
    if {$leaf_tree ne $tree} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best && [input_loads [[$leaf findITerm X] getNet]] < $gate_fanout} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest ne ""} {
    $iterm connect [[$nearest findITerm X] getNet]
    incr direct
    continue
  }

  # A buffer of its own hangs on a leaf's input net, beside the leaf, so
  # any leaf serves, those of clock gates too: the strip macros' channels
  # hold only leaves of clock gates, and in run R18 the nearest register
  # leaf with room put bank 0's two buffers in bank 1's channel, 440 and
  # 520 um from their pins across a macro, where their nets routed round
  # the column (1,260 and 1,296 um) and fast-corner hold at the global
  # route missed by 0.555 ns at those macros' inputs (trial T25).
  set nearest ""
  set best 0
  set full ""
  set full_best 0
  foreach {leaf_tree leaf} $all_leaves {
    if {$leaf_tree ne $tree} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {[input_loads [[$leaf findITerm A] getNet]] >= $gate_fanout} {
      if {$full eq "" || $distance < $full_best} {
        set full $leaf
        set full_best $distance
      }
      continue
    }
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    if {$full eq ""} {
      error "no leaf buffer on the $tree tree for [[$iterm getInst] getName]"
    }
    # Over the fanout limit, and reported so by the electrical check
    puts "WARNING: no leaf input with room on the $tree tree for [[$iterm getInst] getName]"
    set nearest $full
  }
  set name [[$iterm getInst] getName].[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clock_buffer_$name]
  set net [odb::dbNet_create $block clock_net_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  incr count
}
puts "Joined $direct macro clock pins to leaf buffers and $count to buffers of their own beside a leaf"

# Buffer each source clock ahead of the mux flip-flops, so that no port
# drives registers without a tree cell between
foreach port {proc_clk_120 proc_clk_100 pix_clk_120 pix_clk_100 fab_clk} {
  set flops {}
  foreach iterm [[$block findNet $port] getITerms] {
    if {[string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
      lappend flops [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {![llength $flops]} continue
  set first [$block findInst [lindex [split [lindex $flops 0] /] 0]]
  set location [lmap value [$first getLocation] { ord::dbu_to_microns $value }]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $flops] -location $location \
    -buffer_name source_buffer_$port -net_name source_clock_$port
  puts "Buffered [llength $flops] mux flip-flops on $port"
}
check_supplies 0

# Legalize the new clock cells before timing repair, so that hold is
# repaired against their final places
detailed_placement

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ends of the proc tree (flow/clock_tail.tcl, trial T21): a register
# that a tree net drives beside tree buffers gets a leaf buffer, and a
# branch whose sinks arrive late moves to an earlier ungated net nearby.
# In run R11 the proc tree reached 3.145 ns with a skew of 0.769 ns
# against 3.0 and 0.6 ns.
source flow/clock_tail.tcl

# A macro clock pin on a buffer of its own beside a leaf of clock gates
# arrives before the registers, since the gates' leaves sit a gate and a
# subtree early: in trial T25 (runs/t25_macro_clock_buffers.rst), with
# the buffers beside those leaves, the strip bank 0 low pin came at 1.786
# ns against the proc tree's earliest register at 2.210 ns on the clock
# routes. Delay each such pin by buffers beside its own until it arrives
# no earlier than the earliest register of its tree, at the slow corner
# on placement estimates, which follow its short wire.
set tree_clocks {proc proc_clk_120 fab fab_clk pix pix_clk_120}
set delayed 0
set floors {}
foreach inst [$block getInsts] {
  if {![string match clock_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  set tree [clock_tree $net]
  set clock [dict get $tree_clocks $tree]
  if {![dict exists $floors $tree]} {
    dict set floors $tree [earliest_register $tree $clock]
  }
  set floor [dict get $floors $tree]
  set location [lmap value [$inst getLocation] { ord::dbu_to_microns $value }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set start [slow_arrival $pin $clock]
    set buffers 0
    while {[slow_arrival $pin $clock] < $floor} {
      if {[incr buffers] > 16} { error "macro clock $pin does not reach $floor ns" }
      set name macro_clock_delay_[incr delayed]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $pin] -location $location \
        -buffer_name $name -net_name $name
      [$iterm getNet] setSigType CLOCK
      estimate_parasitics -placement
    }
    puts [format "Macro clock %s on its own buffer: %.3f ns, %d delay buffers, %.3f ns, earliest %s register %.3f ns" \
      $pin $start $buffers [slow_arrival $pin $clock] $tree $floor]
  }
}

puts "Proc tree: [buffer_mixed_registers proc $tail_leaf_buffer] registers given a leaf buffer"
estimate_parasitics -placement
puts "Proc tree: [move_late_branches proc proc_clk_120 $tail_margin $tail_window $tail_reach $gate_fanout] late branches moved"

# The macro read paths that may need their clock pin moved, on the tree
# stage's placement estimates
estimate_parasitics -placement
set read_candidates [macro_read_candidates proc $macro_read_margin]

# Route the clock nets alone and time the trees on their routes (trial
# T24, runs/t24_clock_routes.rst). Placement estimates follow each net's
# Steiner tree and miss the routes round the strip macro column, which
# set the proc tree's latest sinks in run R14. Give the loads of such
# routes a driver on their side, then move the macro clock pins on the
# routed clock wires.
# wires. The router routes again only the nets that change, between
# -start_incremental and -end_incremental; a second full route in the
# session left routes missing (EST-0026).
route_clock_nets
estimate_clock_routes
report_tree_spread "on the clock nets' global routes"
global_route -start_incremental
set moved_drivers [move_detour_drivers $clock_detour_ratio $clock_detour_length]
global_route -end_incremental
estimate_clock_routes
if {$moved_drivers} {
  report_tree_spread "on the clock nets' global routes, $moved_drivers drivers moved to a channel's mouth"
}
global_route -start_incremental
puts "Proc tree: [move_macro_clocks proc proc_clk_120 $macro_clock_early $macro_clock_late $tail_reach $gate_fanout $read_candidates] macro clock pins moved"
global_route -end_incremental
estimate_clock_routes
report_tree_spread "on the clock nets' global routes after the tree ends"
# Legalize outside the incremental route: its end after a legalization
# stopped the trial on a segmentation fault
estimate_placement_again
detailed_placement
estimate_parasitics -placement

# The builder balances the fab registers behind clock gates against the
# free ones before the splits above, which give the gated branch a stage
# more, and in run R5 the free registers came 0.57 ns early. Delay the
# free branch below its root by buffers until the tree's spread is under
# 0.40 ns or the earliest sink is a gated one.
proc tree_sinks {tree} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL" || [catch {clock_tree [$iterm getNet]} found] || $found ne $tree} continue
    lappend pins [list [$inst getName]/CLK [[$iterm getNet] getName]]
  }
  return $pins
}
proc arrival_spread {pins clock} {
  set earliest ""
  set latest ""
  foreach sink $pins {
    lassign $sink pin net
    tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no arrival of $clock at $pin"
    }
    if {$earliest eq "" || $late < [lindex $earliest 0]} { set earliest [list $late $pin $net] }
    if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $pin $net] }
  }
  return [list $earliest $latest]
}
set fab_pins [tree_sinks fab]
set free_root [lindex [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] clkbuf_regs_*_fab_clk] 0]
if {$free_root eq ""} {
  error "no root buffer of the free fab registers"
}
set location [lmap value [[$block findInst $free_root] getLocation] { ord::dbu_to_microns $value }]
set ::fab_balance_buffers 0
proc balance_free_root {} {
  global fab_pins free_root location block
  while {1} {
    lassign [arrival_spread $fab_pins fab_clk] earliest latest
    puts [format "fab tree with %d balance buffers: %.3f ns at %s to %.3f ns at %s" $::fab_balance_buffers \
      [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
    if {[lindex $latest 0] - [lindex $earliest 0] < 0.40 || ![string match *fab_clk_tree_regs [lindex $earliest 2]]} break
    if {$::fab_balance_buffers >= 8} {
      puts "The fab free root has 8 balance buffers, the most it takes"
      break
    }
    set name fab_balance_[incr ::fab_balance_buffers]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $free_root/A] -location $location \
      -buffer_name $name -net_name $name
    [[[$block findInst $free_root] findITerm A] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
}

# The spread left after that lies between gated branches: in trial T5 the
# stream FIFO's word gates clocked 0.51 ns before the AXI read FIFO's. Delay
# each gate whose registers come more than 0.40 ns before the latest fab
# sink by a buffer ahead of its clock pin, and measure again.
proc gate_of_sink {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp* $master]} { return $inst }
    if {![string match sg13g2_buf* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
}
proc balance_gates {} {
  global fab_pins block
  for {set pass 1} {$pass <= 6} {incr pass} {
    set arrivals {}
    foreach sink $fab_pins {
      lassign $sink pin net
      tee -variable text -quiet [list report_arrival -scene slow -digits 4 [get_pins $pin]]
      if {![regexp {\(fab_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of fab_clk at $pin"
      }
      lappend arrivals [list $late $net]
    }
    set latest [tcl::mathfunc::max {*}[lmap item $arrivals { lindex $item 0 }]]
    set early_gates {}
    foreach item $arrivals {
      lassign $item late net
      if {$late >= $latest - 0.40} continue
      set gate [gate_of_sink [$block findNet $net]]
      if {$gate ne ""} { dict set early_gates [$gate getName] $gate }
    }
    puts [format "fab gate balance, pass %d: latest %.3f ns, %d gates more than 0.40 ns earlier" \
      $pass $latest [dict size $early_gates]]
    if {![dict size $early_gates]} break
    dict for {name gate} $early_gates {
      set location [lmap value [$gate getLocation] { ord::dbu_to_microns $value }]
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name fab_gate_delay_[incr ::fab_gate_delays] -net_name fab_gate_delay_$::fab_gate_delays
      [[$gate findITerm CLK] getNet] setSigType CLOCK
    }
    estimate_parasitics -placement
  }
}

# Balance the free root and the gates in turn until the spread is under
# 0.40 ns or neither moves it
for {set round 1} {$round <= 3} {incr round} {
  balance_free_root
  balance_gates
  lassign [arrival_spread $fab_pins fab_clk] earliest latest
  puts [format "fab tree after balance round %d: %.3f ns at %s to %.3f ns at %s" $round \
    [lindex $earliest 0] [lindex $earliest 1] [lindex $latest 0] [lindex $latest 1]]
  if {[lindex $latest 0] - [lindex $earliest 0] < 0.40} break
}

# Split slow leaves. Where the tree is sparse the builder can join
# registers far apart on one leaf net, and the far clock pins then read
# more slew than sign-off's clock check allows (150 ps at the typical
# corner). A leaf whose register or macro clock pins come over
# leaf_slew_limit ns at the slow corner on placement estimates is cut
# into groups that span at most gate_span um, and each group with a pin
# over the limit gets a leaf buffer at its centre. The limit lies above
# the slew of the builder's ordinary leaves, so only such far groups are
# split.
set leaf_slew_limit 0.10
proc split_slow_leaves {limit} {
  global gate_span tail_leaf_buffer
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    set sinks {}
    set over {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {!([[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]])} continue
      set name [$inst getName]/[[$iterm getMTerm] getName]
      lassign [$inst getLocation] x y
      lappend sinks [list $iterm $x $y]
      if {[get_property [get_pins $name] slew_max] > $limit} {
        dict set over $iterm 1
      }
    }
    if {![dict size $over]} continue
    foreach group [split_sinks $sinks $gate_span] {
      set pins {}
      set slow 0
      foreach sink $group {
        set iterm [lindex $sink 0]
        if {[dict exists $over $iterm]} { incr slow }
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
      if {!$slow} continue
      set x [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[::tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set name leaf_split_[incr count]
      insert_buffer -buffer_cell $tail_leaf_buffer -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name
      set first [lindex $group 0 0]
      [[[$first getInst] findITerm [[$first getMTerm] getName]] getNet] setSigType CLOCK
      puts "Leaf buffer $name for [llength $group] sinks of [$net getName], $slow of them over $limit ns"
    }
  }
  return $count
}
estimate_parasitics -placement
puts "Slow leaves: [split_slow_leaves $leaf_slew_limit] leaf buffers added"
estimate_parasitics -placement

# Repair slew, capacitance and fanout, with the scan controls free so
# that the test enables of the cloned clock gates are buffered too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup, then hold at both corners
set start [clock seconds]
repair_timing -setup -repair_tns 100
puts "Setup repair took [expr {[clock seconds] - $start}] s"

# Shift paths run through the same trees, so free scan_en while hold is
# repaired and they get their delay cells too. The scan flops' hold arcs
# depend on the scan enable, so repair again once it is held at 0.
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
puts "Hold repair took [expr {[clock seconds] - $start}] s"

# Legalize
detailed_placement
check_placement -verbose
check_supplies

# Long clock nets get wires of twice the width and spacing. In run R5
# a leaf buffer of the fetch's address gate drove 1,425 um of wire to four
# registers 700 um apart (181.6 ps of slew at the typical corner, against
# 150 ps), and the leaves of the strip macros' ungated pin registers, the
# latest sinks of the proc tree, ran up to 1.3 mm.
create_ndr -name clock_wide \
  -width [join [lmap layer $clock_wide_layers { list $layer 0.40 }]] \
  -spacing [join [lmap layer $clock_wide_layers { list $layer 0.42 }]]
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set box [$net getTermBBox]
  if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $clock_wide_length} continue
  assign_ndr -ndr clock_wide -net [$net getName]
  incr wide
}
puts "Clock nets over $clock_wide_length um on the wide rule: $wide"

# Report slack per corner
estimate_parasitics -placement
report_stage_slack "after the tree"
report_design_area

file mkdir $build_dir/reports
report_checks -path_delay max -format full_clock_expanded -group_path_count 5 > $build_dir/reports/cts_setup.txt
report_checks -path_delay min -format full_clock_expanded -group_path_count 5 > $build_dir/reports/cts_hold.txt

save_stage cts
