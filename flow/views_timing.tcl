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

# Write the model for the late analysis. write_timing_model leaves the
# derates out of its tables, and a second model written with the early
# derates in place of the late ones came out the same (trial T20a), so the
# model holds one delay table for each arc, from the late analysis. Along
# the flat design's early analysis the slews are shorter, and with one model
# a top read the early clock-to-output of scan_out[7] 18.5 ps late (run R11,
# scan_shift at the slow corner). The model for the early analysis, which a
# top reads with read_liberty -min, therefore takes the clock-to-output
# tables of each output from the flat design's early analysis at each load
# of the table, over the early derate that the top applies to them.
file mkdir [file dirname $output]
write_timing_model -library_name mcfi_${mode}_$corner -cell_name mcfi $output.written
set handle [open $output.written]
set lines [split [read -nonewline $handle] \n]
close $handle
file delete $output.written
set output_min [file rootname $output]_min.lib
set lines_min [lmap line $lines {
  regsub {^library \(mcfi_\S+\)} $line "library (mcfi_${mode}_${corner}_min)"
}]
set models [list $output $lines $output_min $lines_min]

# Measure each input's requirements on the flat design
zero_port_delays $port_clocks
set requirements {}
dict for {port clock} $port_clocks {
  if {[get_property [get_ports $port] direction] eq "input"} {
    dict set requirements $port [port_figures $port $clock]
  }
}

# The early derate, one value for cells and nets
set early_derates [lsort -unique [lmap command $commands {
  if {![regexp {^set_timing_derate .*-early\s+([0-9.]+)} $command -> value]} continue
  set value
}]]
if {[llength $early_derates] != 1} {
  error "$::env(MODE_SDC) sets early derates '$early_derates', not one value"
}
set early_derate [lindex $early_derates 0]

# The loads of each output's clock-to-output tables in the model
set loads {}
set pin ""
set related ""
set edge ""
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} { set edge "" }
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(rising|falling)_edge;} $line -> edge
  if {$edge ne "" && [dict exists $port_clocks $pin] && [dict get $port_clocks $pin] eq $related
      && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
    set index [lmap value [split $values ,] { string trim $value }]
    if {[dict exists $loads $pin] && [dict get $loads $pin] ne $index} {
      error "the model's tables of $pin have different loads"
    }
    dict set loads $pin $index
  }
}

# Earliest arrival of a clock's paths at an output port, in ns
proc early_arrival {port clock rise_fall} {
  set earliest ""
  foreach end [find_timing_paths -${rise_fall}_to [get_ports $port] -path_delay min \
                 -group_path_count 1000 -endpoint_path_count 1] {
    if {[$end is_unconstrained] || [sta::get_name [$end target_clk]] ne $clock} continue
    set figure [expr {[$end data_arrival_time] * 1e9}]
    if {$earliest eq "" || $figure < $earliest} { set earliest $figure }
  }
  return $earliest
}
set early_tables {}
dict for {port index} $loads {
  set clock [dict get $port_clocks $port]
  foreach load $index {
    set_load $load [get_ports $port]
    foreach rise_fall {rise fall} {
      set figure [early_arrival $port $clock $rise_fall]
      if {$figure eq ""} {
        error "no early path of $clock to $port ($rise_fall) at $load pF"
      }
      dict lappend early_tables [list $port $rise_fall] [format %.5f [expr {$figure / $early_derate}]]
    }
  }
}
apply_sdc $commands {set_load}
puts "Measured the early clock-to-output of [dict size $loads] outputs at [llength [lindex [dict values $loads] 0]] loads, over the early derate $early_derate"

foreach {model lines} $models {
  set analysis [expr {$model eq $output ? "late" : "early"}]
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
  set measured 0
  set used {}
  set edge ""
  set kept {}
  set edited {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*nom_voltage\s*:\s*([0-9.]+);} $line -> voltage
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)_(rising|falling);} $line -> kind
    if {[regexp {^\s*timing\(\)} $line]} { set edge "" }
    regexp {^\s*timing_type\s*:\s*(rising|falling)_edge;} $line -> edge

    # The early model's clock-to-output tables, from the early analysis
    if {$analysis eq "early" && $edge ne "" && [regexp {^\s*cell_(rise|fall)\(} $line -> rise_fall]
        && [dict exists $early_tables [list $pin $rise_fall]] && [dict get $port_clocks $pin] eq $related} {
      set index_line [lindex $lines [expr {$index + 1}]]
      set values_line [lindex $lines [expr {$index + 2}]]
      if {![regexp {^\s*index_1\(} $index_line] || ![regexp {^\s*values\(} $values_line]} {
        error "unexpected table of $pin in the model: $line"
      }
      regsub {values\("[^"]*"\)} $values_line "values(\"[join [dict get $early_tables [list $pin $rise_fall]] ,]\")" values_line
      lappend edited $line $index_line $values_line
      incr index 2
      incr measured
      dict set used [list $pin $rise_fall] 1
      continue
    }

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
  if {$analysis eq "early"} {
    foreach key [dict keys $early_tables] {
      if {![dict exists $used $key]} {
        error "the model has no clock-to-output table for the early figures of $key"
      }
    }
    puts "Replaced $measured clock-to-output tables with the early analysis"
  }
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
  regsub {comment\s*:\s*"";} $text "comment : \"Written by flow/views_timing.tcl from the routed database in mode $mode, for the $analysis analysis\";" text
  set handle [open $model w]
  puts -nonewline $handle $text
  close $handle
  puts "Wrote $model"
}
