# Shared steps of the views

source flow/common.tcl

# Liberty of one corner alone, for sessions that time a single corner
proc read_corner_libraries {corner} {
  global platform_dir sram_dir sram_masters
  set views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
  set sram_views {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
  read_liberty $platform_dir/lib/sg13g2_stdcell_[dict get $views $corner].lib
  foreach master $sram_masters {
    read_liberty $sram_dir/lib/${master}_[dict get $sram_views $corner].lib
  }
}

# Split a written SDC into whole commands
proc sdc_commands {file} {
  set commands {}
  set pending ""
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} continue
    if {[string index $line end] eq "\\"} {
      append pending [string range $line 0 end-1] " "
      continue
    }
    lappend commands "$pending$line"
    set pending ""
  }
  close $handle
  return $commands
}

# Clock of each signal port, from the port delays of a written SDC
proc port_clocks {commands} {
  set clocks {}
  foreach command $commands {
    if {![regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{([^\}]+)\}\]\s*$} $command -> direction clock port]} continue
    if {[dict exists $clocks $port] && [dict get $clocks $port] ne $clock} {
      error "port $port has delays against [dict get $clocks $port] and $clock"
    }
    dict set clocks $port $clock
  }
  if {![dict size $clocks]} {
    error "the constraints set no port delay"
  }
  return $clocks
}

# Apply the commands of a written SDC that the given pattern selects
proc apply_sdc {commands pattern} {
  set applied 0
  foreach command $commands {
    if {![regexp "^($pattern) " $command]} continue
    eval $command
    incr applied
  }
  return $applied
}

# Setup, hold, recovery and removal requirements of an input port and
# the clock-to-output times of an output port, in ns, for rising and
# falling data, from whatever the session has loaded. Every port delay
# must be 0 against the port's clock.
proc port_figures {port clock} {
  set figures {}
  set input [expr {[get_property [get_ports $port] direction] eq "input"}]
  foreach side {max min} {
    foreach rise_fall {rise fall} {
      if {$input} {
        set ends [find_timing_paths -${rise_fall}_from [get_ports $port] -path_delay $side \
          -group_path_count 1000 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${rise_fall}_to [get_ports $port] -path_delay $side \
          -group_path_count 1000 -endpoint_path_count 1]
      }
      foreach end $ends {
        if {[$end is_unconstrained] || [sta::get_name [$end target_clk]] ne $clock} continue
        if {$input} {
          set kind [$end check_role]
          if {$kind ni {setup hold recovery removal}} continue
          set edge [[$end target_clk_edge] time]
          if {$kind in {setup recovery} && $edge == 0} {
            set edge [get_property [get_clocks $clock] period]
            set edge [expr {$edge * 1e-9}]
          }
          if {$kind in {setup recovery}} {
            set figure [expr {[$end data_arrival_time] - [$end data_required_time] + $edge}]
          } else {
            set figure [expr {[$end data_required_time] - [$end data_arrival_time] - $edge}]
          }
        } else {
          set kind output_$side
          set figure [$end data_arrival_time]
        }
        set figure [expr {$figure * 1e9}]
        set key [list $kind $rise_fall]
        if {![dict exists $figures $key]} {
          dict set figures $key $figure
        } elseif {$kind eq "output_min"} {
          dict set figures $key [expr {min($figure, [dict get $figures $key])}]
        } else {
          dict set figures $key [expr {max($figure, [dict get $figures $key])}]
        }
      }
    }
  }
  return $figures
}

# Set every signal port's delay to 0 against its clock
proc zero_port_delays {port_clocks} {
  dict for {port clock} $port_clocks {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_input_delay 0 -clock $clock [get_ports $port]
    } else {
      set_output_delay 0 -clock $clock [get_ports $port]
    }
  }
}
