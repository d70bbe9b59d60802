# Interfaces of mcfi in the functional modes

source /opt/signoff/sdc.tcl

# Stream and AXI read master, fab_clk
set outside [at_mean_arrival fab_clk]
set fabric_inputs [get_ports -filter "direction == input" {s_* m_axi_*}]
set fabric_outputs [get_ports -filter "direction == output" {s_* m_axi_*}]
set_input_delay {*}$outside -max 5.0 $fabric_inputs
set_input_delay {*}$outside -min 0.0 $fabric_inputs
set_output_delay {*}$outside -max 5.0 $fabric_outputs
set_output_delay {*}$outside -min 0.0 $fabric_outputs

# AXI read error flag, budgeted as the other AXI outputs against fab_clk.
# In scan shift the mode's all_outputs times it against scan_clk.
set_output_delay {*}$outside -max 5.0 [get_ports axi_error]
set_output_delay {*}$outside -min 0.0 [get_ports axi_error]

# Pixel bus, 35% of the pixel period
set outside [at_mean_arrival $pix_clock]
set pixel_outputs [get_ports {pix_data[*] pix_de pix_hs pix_vs}]
set_output_delay {*}$outside -max $pixel_output_delay $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# Scan ports, each against the tree of its chain. Chains 0 to 4 run on
# the proc tree, 5 and 6 on fab and 7 on pix.
set outside [at_mean_arrival $proc_clock]
set proc_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set proc_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$outside -max 5.0 $proc_scan_in
set_input_delay {*}$outside -min 0.0 $proc_scan_in
set_output_delay {*}$outside -max 5.0 $proc_scan_out
set_output_delay {*}$outside -min 0.0 $proc_scan_out

set outside [at_mean_arrival fab_clk]
set fab_scan_in [get_ports {scan_in[5] scan_in[6]}]
set fab_scan_out [get_ports {scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5.0 $fab_scan_in
set_input_delay {*}$outside -min 0.0 $fab_scan_in
set_output_delay {*}$outside -max 5.0 $fab_scan_out
set_output_delay {*}$outside -min 0.0 $fab_scan_out

set outside [at_mean_arrival $pix_clock]
set_input_delay {*}$outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Resets and region select are asynchronous inputs. Each first meets a
# two-stage synchronizer, so bound the wire to it and leave hold out.
set asynchronous_inputs [get_ports {proc_rst_n pix_rst_n fab_rst_n region_sel}]
set_max_delay -ignore_clock_latency 8.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Crossings between proc and fab (stream FIFO, AXI FIFOs, reset status)
# pass through Gray pointers or synchronizers. Bound them to less than
# the shortest functional period, so a pointer change lands in one cycle.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks $proc_clock] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks fab_clk] -to [get_clocks $proc_clock]
set_false_path -hold -from [get_clocks $proc_clock] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks $proc_clock]

# Crossings between proc and pix (pixel FIFO, frame start event, raster
# handshake), bounded the same way.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks $proc_clock] -to [get_clocks $pix_clock]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks $pix_clock] -to [get_clocks $proc_clock]
set_false_path -hold -from [get_clocks $proc_clock] -to [get_clocks $pix_clock]
set_false_path -hold -from [get_clocks $pix_clock] -to [get_clocks $proc_clock]

source constraints/mcfi_mux_crossings.sdc
