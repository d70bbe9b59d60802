# Trial: duty-cycle distortion of the clock mux path for other cells
#
# Reads a routed database at one corner (CORNER = slow or fast), rebuilds
# the gating, OR and test mux cells of u_clocks.u_proc_mux and
# u_clocks.u_pix_mux in the form VARIANT names, and reports for each
# source port the rising and falling arrival at the mux output and their
# difference. A low pulse at the output is short by that difference
# (falling arrival less rising arrival), a high pulse long by it.
# Wires are estimated from the placement for every variant, the routed
# one included, so that the variants compare on equal terms; new cells
# sit on the cell that they replace. The database is not written.
#
# VARIANT: routed                  the cells as routed (and2_1, or2_1, mux2_2)
#          sized:G:O:T             the same structure with the gating cells,
#                                  OR and test mux of the masters G, O, T
#          nand:G:O:T              the gating cells and the OR as NAND2 (G, O),
#                                  the test mux of the master T
#          nand4:G:O:B:N           the whole path as NAND2: gating G, OR O,
#                                  the test mux as a NAND2B (B) for the
#                                  functional clock, a NAND2 for scan_clk and
#                                  an output NAND2 (N)
#
# Usage: DB=... CORNER=slow VARIANTS="routed sized:..." \
#          openroad -no_init -no_splash -threads 1 -exit flow/trials/clock_mux_distortion.tcl

source flow/views_common.tcl
read_db $::env(DB)
read_corner_libraries $::env(CORNER)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "no cell $name" }
  return $found
}

# Replace an instance by a new one of another master, joining the nets
# of the old pins to the new pins as the map says (old pin -> new pin)
proc rebuild {name new_master pin_map} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  set nets {}
  dict for {old new} $pin_map {
    set net [[$inst findITerm $old] getNet]
    if {$net eq "NULL"} { error "$name/$old has no net" }
    dict set nets $new $net
  }
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  return [add_cell $name $new_master $location $nets]
}

# A new placed cell with its pins joined to the given nets (pin -> net)
proc add_cell {name new_master location pins} {
  set made [odb::dbInst_create $::block [master $new_master] $name]
  $made setLocation {*}$location
  $made setPlacementStatus PLACED
  dict for {pin net} $pins {
    [$made findITerm $pin] connect $net
  }
  return $made
}

proc build_variant {mux variant} {
  set fields [split $variant :]
  set kind [lindex $fields 0]
  switch $kind {
    routed {}
    sized {
      lassign [lrange $fields 1 end] gate or test
      foreach side {a b} {
        rebuild $mux.u_gate_$side sg13g2_$gate {A A B B X X}
      }
      rebuild $mux.u_or sg13g2_$or {A A B B X X}
      rebuild $mux.u_test sg13g2_$test {A0 A0 A1 A1 S S X X}
    }
    nand - nand4 {
      lassign [lrange $fields 1 end] gate or test_b test_n
      foreach side {a b} {
        rebuild $mux.u_gate_$side sg13g2_$gate {A A B B X Y}
      }
      rebuild $mux.u_or sg13g2_$or {A A B B X Y}
      if {$kind eq "nand"} {
        rebuild $mux.u_test sg13g2_$test_b {A0 A0 A1 A1 S S X X}
      } else {
        set test [$::block findInst $mux.u_test]
        set location [$test getLocation]
        set functional [[$test findITerm A0] getNet]
        set scan_clk [[$test findITerm A1] getNet]
        set scan_mode [[$test findITerm S] getNet]
        set out [[$test findITerm X] getNet]
        odb::dbInst_destroy $test
        set held [odb::dbNet_create $::block $mux.trial_functional_held]
        set scan [odb::dbNet_create $::block $mux.trial_scan_clk_held]
        add_cell $mux.trial_test_f sg13g2_$test_b $location [list A_N $scan_mode B $functional Y $held]
        add_cell $mux.trial_test_s sg13g2_nand2_1 $location [list A $scan_clk B $scan_mode Y $scan]
        add_cell $mux.trial_test_out sg13g2_$test_n $location [list A $held B $scan Y $out]
      }
    }
    default { error "unknown variant $variant" }
  }
}

# The mux output pin of a variant
proc output_pin {mux variant} {
  if {[string match nand4:* $variant]} { return $mux.trial_test_out/Y }
  return $mux.u_test/X
}

proc arrival {port pin edge} {
  set paths [find_timing_paths -unconstrained -from [get_ports $port] -${edge}_through [get_pins $pin] -sort_by_slack]
  if {![llength $paths]} { error "no path from $port through $pin ($edge)" }
  foreach point [get_property [lindex $paths 0] points] {
    if {[get_full_name [get_property $point pin]] eq $pin} {
      return [get_property $point arrival]
    }
  }
  error "path from $port misses $pin"
}

set variant_list [split $::env(VARIANTS)]
if {[llength $variant_list] != 1} {
  error "give one variant a session, since the database is changed in place"
}
set variant [lindex $variant_list 0]
set muxes {u_clocks.u_proc_mux {proc_clk_120 proc_clk_100} u_clocks.u_pix_mux {pix_clk_120 pix_clk_100}}
dict for {mux ports} $muxes {
  build_variant $mux $variant
}
estimate_parasitics -placement
dict for {mux ports} $muxes {
  set pin [output_pin $mux $variant]
  foreach port $ports {
    set rise [arrival $port $pin rise]
    set fall [arrival $port $pin fall]
    puts [format "DISTORTION %s %s %s %s rise %.1f fall %.1f low_short_ps %.1f" \
      $::env(CORNER) $variant $mux $port [expr {$rise * 1e3}] [expr {$fall * 1e3}] [expr {($fall - $rise) * 1e3}]]
  }
}
