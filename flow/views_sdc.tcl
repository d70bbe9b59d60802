# Constraints of one mode as signed off

source flow/views_common.tcl
set mode $::env(MODE)
set output $::env(OUTPUT)
set source_sdc constraints/mcfi_$mode.sdc
puts "Constraints of mode $mode from $source_sdc on $::env(VIEWS_DB)"

# Read the routed design at the slow and fast corners, so that each port
# delay refers to the register nearest the mean clock arrival at both
read_db $::env(VIEWS_DB)
read_timing_libraries
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

# Read the mode's constraints from the project root, as sign-off does
set ::clock_tree_built 1
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# Write them resolved, with the port delays' reference pins in place of
# the procedures that chose them
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.body
set handle [open $output w]
puts $handle "# Constraints of mcfi in mode $mode"
puts $handle "# Written by flow/views_sdc.tcl from $source_sdc on the routed database"
set body [open $output.body]
puts -nonewline $handle [read $body]
close $body
close $handle
file delete $output.body
puts "Wrote $output"
