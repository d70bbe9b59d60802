# Port timing of mcfi, flat or from its views

source flow/views_common.tcl
set side $::env(SIDE)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set commands [sdc_commands $::env(VIEW_SDC)]
set port_clocks [port_clocks $commands]
puts "Timing [dict size $port_clocks] ports of $mode at the $corner corner ($side)"

if {$side eq "flat"} {
  # Read the routed design at this corner alone
  read_db $::env(VIEWS_DB)
  read_corner_libraries $corner
  read_spef $::env(SPEF)
  apply_sdc $commands {create_clock|create_generated_clock|set_propagated_clock|set_case_analysis|set_timing_derate|set_load|set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing}
} else {
  # Read the abstract and the timing model
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $::env(LEF)
  # The late model times the late analysis and the early model the early
  read_liberty -max $::env(LIBERTY)
  read_liberty -min $::env(LIBERTY_MIN)
  set master [[ord::get_db] findMaster mcfi]
  if {$master eq "NULL"} {
    error "$::env(LEF) holds no macro mcfi"
  }

  # Hold the abstract's pins to each model's
  set model_pins {}
  foreach model [list $::env(LIBERTY) $::env(LIBERTY_MIN)] {
    set handle [open $model]
    set text [read $handle]
    close $handle
    set pins [lsort [lmap {entry kind name} [regexp -all -inline {\m(pin|pg_pin)\("([^"]+)"\)} $text] { list $kind $name }]]
    if {[llength $model_pins] && $pins ne $model_pins} {
      error "$::env(LIBERTY) and $model have different pins"
    }
    set model_pins $pins
  }
  set abstract_pins [lsort [lmap mterm [$master getMTerms] {
    list [expr {[$mterm getSigType] in {POWER GROUND} ? "pg_pin" : "pin"}] [$mterm getName]
  }]]
  foreach pin $abstract_pins {
    if {$pin ni $model_pins} { puts "MISS $pin is in the abstract, not in the timing model" }
  }
  foreach pin $model_pins {
    if {$pin ni $abstract_pins} { puts "MISS $pin is in the timing model, not in the abstract" }
  }
  if {$abstract_pins ne $model_pins} {
    error "the abstract and the timing model have different pins"
  }

  # Write a wrapper that takes every signal pin to a port of its own
  set widths {}
  set directions {}
  foreach pin $abstract_pins {
    lassign $pin kind name
    if {$kind ne "pin"} continue
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    dict set directions $base [string tolower [[$master findMTerm $name] getIoType]]
    if {$bit ne ""} { dict lappend widths $base $bit } else { dict set widths $base {} }
  }
  set wrapper [file rootname $output]_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module mcfi_wrapper ([join [dict keys $widths] {, }]);"
  dict for {base bits} $widths {
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $handle "  [dict get $directions $base] $range$base;"
  }
  puts $handle "  mcfi u_mcfi ([join [lmap base [dict keys $widths] { string cat . $base ( $base ) }] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design mcfi_wrapper

  # Take the mode's clocks, loads and derates, as a top would
  apply_sdc $commands {create_clock|set_propagated_clock|set_load|set_timing_derate}
}

# Measure every signal port against its clock
zero_port_delays $port_clocks
set measured {}
dict for {port clock} $port_clocks {
  dict for {key figure} [port_figures $port $clock] {
    lassign $key kind rise_fall
    set key [list $port $clock $kind]
    if {![dict exists $measured $key]} {
      dict set measured $key $figure
    } elseif {$kind eq "output_min"} {
      dict set measured $key [expr {min($figure, [dict get $measured $key])}]
    } else {
      dict set measured $key [expr {max($figure, [dict get $measured $key])}]
    }
  }
}
set handle [open $output w]
foreach key [lsort -dictionary [dict keys $measured]] {
  puts $handle [format "%s %.4f" $key [dict get $measured $key]]
}
close $handle
puts "Wrote [dict size $measured] figures to $output"
set timed {}
foreach key [dict keys $measured] {
  dict set timed [lindex $key 0] 1
}
set untimed [lmap port [dict keys $port_clocks] { if {[dict exists $timed $port]} continue; set port }]
puts "Ports with no timed path: [llength $untimed] ([join [lsort -dictionary $untimed] { }])"
if {![dict size $measured]} {
  error "no port of $mode is timed"
}
if {$side eq "flat"} {
  exit
}

# Compare with the flat figures, within 10 ps or 0.5%. The wrapper
# reads an output's delay from the model's table over load, where the
# flat design times the extracted wire itself.
set tolerance_ns 0.010
set tolerance_share 0.005
set flat {}
set handle [open $::env(FLAT)]
foreach line [split [read -nonewline $handle] \n] {
  lassign $line port clock kind figure
  dict set flat [list $port $clock $kind] $figure
}
close $handle
if {![dict size $flat]} {
  error "$::env(FLAT) holds no figures"
}
set misses 0
set worst 0.0
foreach key [lsort -dictionary [dict keys $flat]] {
  set expected [dict get $flat $key]
  if {![dict exists $measured $key]} {
    puts "MISS $key: [format %.4f $expected] ns flat, none from the views"
    incr misses
    continue
  }
  set found [dict get $measured $key]
  set difference [expr {$found - $expected}]
  set allowed [expr {max($tolerance_ns, $tolerance_share * abs($expected))}]
  set worst [expr {abs($difference) > abs($worst) ? $difference : $worst}]
  if {abs($difference) > $allowed} {
    puts [format "MISS %s: %.4f ns flat, %.4f ns from the views (%+.4f, %.4f allowed)" $key $expected $found $difference $allowed]
    incr misses
  }
}
foreach key [lsort -dictionary [dict keys $measured]] {
  if {![dict exists $flat $key]} {
    puts "MISS $key: [format %.4f [dict get $measured $key]] ns from the views, none flat"
    incr misses
  }
}
puts [format "Compared %d figures of %s at the %s corner, largest difference %+.4f ns" [dict size $flat] $mode $corner $worst]
if {$misses} {
  error "$misses port figures of the views differ from the flat design"
}
puts "PASS: the views of $mode at the $corner corner time every port as the flat design does"
