# Constraints of one mode as signed off

source flow/views_common.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
set source_sdc constraints/mcfi_$mode.sdc
puts "Constraints of mode $mode at the $corner corner from $source_sdc on $::env(VIEWS_DB)"

# Read the routed design at this corner alone, as sign-off times each
# corner, because each port delay then refers to the register nearest
# the mean clock arrival at this corner
read_db $::env(VIEWS_DB)
read_corner_libraries $corner
read_spef $::env(SPEF)

# Read the mode's constraints from the project root, as sign-off does
set ::clock_tree_built 1
read_constraints $source_sdc
set_propagated_clock [all_clocks]

# Write them resolved, with the port delays' reference pins in place of
# the procedures that chose them
file mkdir [file dirname $output]
write_sdc -no_timestamp $output.body
set handle [open $output w]
puts $handle "# Constraints of mcfi in mode $mode at the $corner corner"
puts $handle "# Written by flow/views_sdc.tcl from $source_sdc on the routed database"
set body [open $output.body]
puts -nonewline $handle [read $body]
close $body
close $handle
file delete $output.body
puts "Wrote $output"
