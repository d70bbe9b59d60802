# Extracted wires of a routed database

# Read SPEF_SLOW, SPEF_FAST (one for each corner) and return the corners
# and files read. Stop on a missing file, on a SPEF that does not match the
# design, and on any driver of a loaded net left without wires, because
# STA would time such a net as if it had none.
proc read_corner_spef {} {
  global corners
  set files {}
  foreach corner $corners {
    set variable SPEF_[string toupper $corner]
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "extracted wires asked for, but $variable names no file"
    }
    set file $::env($variable)
    if {![file readable $file]} {
      error "extracted wires asked for, but $variable file $file cannot be read"
    }
    puts "Reading the $corner corner's extracted wires from $file"
    tee -variable messages -quiet [list read_spef -corner $corner $file]
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\][^\n]*} $messages found]} {
      error "extracted wires $file do not match the design: $found"
    }
    lappend files "$corner $file"
  }

  # Check that every loaded net has its wires
  tee -variable report -quiet {report_parasitic_annotation -report_unannotated}
  set listed 0
  set open 0
  foreach line [split $report \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet [list $name]]
    if {![llength $pin]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet [list $name]]]} {
      set net [get_nets -quiet [list $name]]
    } else {
      error "extracted wires: unannotated driver $name not found"
    }
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "Driver without extracted wires: $name"
      incr open
    }
  }
  if {$open} {
    error "extracted wires: $open drivers of loaded nets have no wires"
  }
  puts "Extracted wires on every loaded net ($listed unloaded drivers without wires)"
  return $files
}
