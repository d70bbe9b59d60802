# Timing model of mcfi at one corner in one mode

source flow/views_common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
puts "Timing model of mode $mode at the $corner corner from $::env(VIEWS_DB) and $::env(SPEF)"

# Read the routed design with this corner's Liberty and wires only,
# because with several corners loaded the fast model takes the slow
# clock-to-output
read_db $::env(VIEWS_DB)
read_corner_libraries $corner
read_spef $::env(SPEF)

# Read the mode as signed off without port drivers, port delays and
# clock uncertainty. write_timing_model counts the clock port's driving
# cell into every arc, and the top adds its own uncertainty.
set commands [sdc_commands $::env(MODE_SDC)]
set port_clocks [port_clocks $commands]
set applied [apply_sdc $commands {create_clock|create_generated_clock|set_propagated_clock|set_case_analysis|set_timing_derate|set_load|set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_disable_timing}]
puts "Applied $applied commands of $::env(MODE_SDC)"

# Write the model
file mkdir [file dirname $output]
write_timing_model -library_name mcfi_${mode}_$corner -cell_name mcfi $output.written
set handle [open $output.written]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $output.written

# Measure each input's requirements on the flat design
zero_port_delays $port_clocks
set requirements {}
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    dict set requirements $port [port_figures $port $clock]
  }
}

# List the checks that the model holds for each pin
set pin ""
set related ""
set present {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  if {[regexp {^\s*timing_type\s*:\s*(\w+)_(rising|falling);} $line -> kind]} {
    dict set present [list $pin $related $kind] 1
  }
}

# Replace each setup and hold value with the derated figure of the flat
# design. write_timing_model leaves the timing derates out, and the top's
# derates reach the model's delay arcs but never its checks.
set voltage ""
set pin ""
set related ""
set kind ""
set replaced 0
set added 0
set kept {}
set edited {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)_(rising|falling);} $line -> kind

  # Add the recovery and removal checks of a reset that the model left
  # out, which scan shift times through the synchronizer bypass
  if {[regexp {^\s*capacitance\s*:} $line] && [dict exists $requirements $pin]} {
    lappend edited $line
    set clock [dict get $port_clocks $pin]
    foreach check {recovery removal} {
      if {[dict exists $present [list $pin $clock $check]]} continue
      set group {}
      foreach rise_fall {rise fall} {
        if {![dict exists $requirements $pin [list $check $rise_fall]]} continue
        set figure [format %.5f [dict get $requirements $pin [list $check $rise_fall]]]
        lappend group "        ${rise_fall}_constraint(scalar) \{" "          values(\"$figure\");" "        \}"
      }
      if {![llength $group]} continue
      lappend edited "      timing() \{" "        related_pin : \"$clock\";" "        timing_type : ${check}_rising;" {*}$group "      \}"
      incr added
    }
    continue
  }

  if {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rise_fall]} {
    lappend edited $line
    incr index
    set line [lindex $lines $index]
    set key [list $kind $rise_fall]
    if {[dict exists $port_clocks $pin] && [dict get $port_clocks $pin] eq $related
        && [dict exists $requirements $pin $key]} {
      set figure [format %.5f [dict get $requirements $pin $key]]
      regsub {values\("[^"]*"\)} $line "values(\"$figure\")" line
      incr replaced
    } else {
      dict set kept "$pin $related $kind" 1
    }
  }
  lappend edited $line
}
puts "Replaced $replaced setup and hold values with derated figures, added $added recovery and removal checks"
foreach item [lsort -dictionary [dict keys $kept]] {
  puts "Kept as written: $item"
}

# Make the supply pins, which the model writes as plain inputs, supply
# pins at the corner's voltage
set text [join $edited \n]\n
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  append voltage_maps "  voltage_map ($name, $level);\n"
  set plain "pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $pg_type;\n    }"
  if {[string first $plain $text] < 0} {
    error "the model has no plain pin $name to make a supply pin"
  }
  set text [string map [list $plain $supply] $text]
}
regsub {\n(\s*nom_voltage[^\n]*\n)} $text "\n\\1$voltage_maps" text
regsub {comment\s*:\s*"";} $text "comment : \"Written by flow/views_timing.tcl from the routed database in mode $mode\";" text
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "Wrote $output"
