# Clocks of mcfi

# Source clocks, named as their ports
create_clock -name proc_clk_120 -period 8.333 [get_ports proc_clk_120]
create_clock -name proc_clk_100 -period 10.0 [get_ports proc_clk_100]
create_clock -name pix_clk_120 -period 14.064 [get_ports pix_clk_120]
create_clock -name pix_clk_100 -period 16.877 [get_ports pix_clk_100]
create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
create_clock -name scan_clk -period 20.0 [get_ports scan_clk]

# Setup uncertainty, 3% of each period
set_clock_uncertainty -setup 0.25 [get_clocks proc_clk_120]
set_clock_uncertainty -setup 0.30 [get_clocks proc_clk_100]
set_clock_uncertainty -setup 0.422 [get_clocks pix_clk_120]
set_clock_uncertainty -setup 0.507 [get_clocks pix_clk_100]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -setup 0.60 [get_clocks scan_clk]

# Hold uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
