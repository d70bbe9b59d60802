# Fernbird-MCFI, level mcfi: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 32,000 cells; this is the ceiling of twice that.
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks, each named as its port. Setup uncertainty is 3% of the period.
[[timing.clock]]
name = ["proc_clk_120"]
modes = ["func_120", "func_100", "scan_shift"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["proc_clk_100"]
modes = ["func_120", "func_100", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["pix_clk_120"]
modes = ["func_120", "func_100", "scan_shift"]
period_ns = 14.064
uncertainty_ns = [0.05, 0.422]

[[timing.clock]]
name = ["pix_clk_100"]
modes = ["func_120", "func_100", "scan_shift"]
period_ns = 16.877
uncertainty_ns = [0.05, 0.507]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func_120", "func_100", "scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Stream and AXI read master, against fab_clk
[[timing.port]]
name = ["s_*", "m_axi_*"]
modes = ["func_120", "func_100"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Pixel bus, against pix_clk
[[timing.port]]
name = ["pix_data", "pix_de", "pix_hs", "pix_vs"]
modes = ["func_120", "func_100"]
output_pct = [0.0, 35.0]

# Scan ports outside shift, where a chain end can reach scan_out
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func_120", "func_100"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
optional = true

# Every port in scan shift, against scan_clk
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads of every port, in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained interpolation throughput from the workload run. The one-strip
# buffer needs the line rate, 1366 pixels every 10.55 us (129.5 Mpixel/s).
[[goal]]
figure = "bench_mpix_per_s"
min = 130

# The outline, frozen at RTL freeze: a 1.6:1 core at 52% starting
# utilization of the frozen netlist's synthesized cells and the ten
# macros (core 2873.3 x 1795.5 um inside a 10 um margin, die 5.2608 mm2).
# The die may not grow to ease closure.
[[goal]]
figure = "die_area_um2"
min = 5200000
max = 5270000
