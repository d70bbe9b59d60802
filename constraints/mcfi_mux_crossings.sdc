# Clock mux handshakes of mcfi

# Each region mux passes its enables between its two sources through
# two-stage synchronizers. The sources come from separate PLLs, so bound
# these crossings and leave hold out.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks proc_clk_120] -to [get_clocks proc_clk_100]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks proc_clk_100] -to [get_clocks proc_clk_120]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pix_clk_120] -to [get_clocks pix_clk_100]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pix_clk_100] -to [get_clocks pix_clk_120]
set_false_path -hold -from [get_clocks proc_clk_120] -to [get_clocks proc_clk_100]
set_false_path -hold -from [get_clocks proc_clk_100] -to [get_clocks proc_clk_120]
set_false_path -hold -from [get_clocks pix_clk_120] -to [get_clocks pix_clk_100]
set_false_path -hold -from [get_clocks pix_clk_100] -to [get_clocks pix_clk_120]
