# Trial: global route of the changed nets only, with the other wires kept.
# It ran on the chain of runs R3 to R6, whose ECO stages (eco, eco_scan)
# followed the detailed route; that chain is gone.

source flow/common.tcl
load_stage eco_scan
set ::clock_tree_built 1
read_constraints $main_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
file mkdir $build_dir/reports
set block [ord::get_db_block]

# Find the nets that the repairs made or changed, against the routed
# database that they started from
set routed [odb::dbDatabase_create]
odb::read_db $routed $build_dir/route.odb
set before [net_signatures [[$routed getChip] getBlock]]
set after [net_signatures $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
puts "[llength $changed] of [dict size $after] nets were added or changed by the repairs"

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Find the wires that the detailed router cannot read back. Where it
# reaches an off-grid pin, it writes a turn on one layer followed by a
# point with an extension, and on reading it drops the corner point, sees
# a diagonal and stops (DRT-1010). Those nets are routed again as well.
proc unreadable_wires {block} {
  set decoder [odb::dbWireDecoder]
  set nets {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    set points {}
    while {[set opcode [$decoder next]] != 12} {
      # Path, junction, short and virtual wire start a path
      if {$opcode <= 3} {
        set points [expr {$opcode == 1 ? [list [lrange [$decoder getPoint] 0 1]] : {}}]
      } elseif {$opcode == 4 || $opcode == 5} {
        lappend points [lrange [$decoder getPoint] 0 1]
        if {$opcode == 5 && [llength $points] >= 3} {
          lassign [lindex $points end-2] x0 y0
          lassign [lindex $points end-1] x1 y1
          lassign [lindex $points end] x2 y2
          if {!(($x0 == $x1 && $x1 == $x2) || ($y0 == $y1 && $y1 == $y2))} {
            lappend nets [$net getName]
            break
          }
        }
      } elseif {$opcode == 6 || $opcode == 7} {
        set points [lrange $points end end]
      }
    }
  }
  return $nets
}
set unreadable [unreadable_wires $block]
puts "[llength $unreadable] wires have a corner before an extended point"

# Take the old wires off those nets. The global router routes only the
# nets without wires.
set rerouted [lsort -unique [concat $changed $unreadable]]
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Routing [llength $rerouted] nets again"
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt

# Drop the old guides of the nets that keep their wires. The detailed
# router routes every net that has guides, and with the old wires still
# in place that gave over half a million violations in its first pass.
set kept 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [llength [$net getGuides]]} {
    $net clearGuides
    incr kept
  }
}
puts "Kept the wires of $kept nets"
check_supplies 0

check_placement -verbose
save_stage eco_grt
