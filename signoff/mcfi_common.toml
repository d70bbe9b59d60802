# Settings of mcfi shared by the frozen design and its engineering change

# A 5.2 mm2 die: every tool gets three times its time-out
patience = 3

# The kit's main DRC rules; the extra rules are left out, as at a release
# of over 10,000 cells (each extra-rule part runs on one core for over an
# hour on this die)
[decks]
extra_rules = false

# SRAM macros, every view from the kit
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Scan is replaced and stitched in the layout. The chains start at
# scan_in and end at the scan_out gates; the functional netlist is
# compared with scan_en held low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before the power grid and stitched by location after global placement"

# Raw resets in scan shift reach the registers through the bypass muxes,
# timed against scan_clk, so no synchronizer rule applies there.
[[crossing]]
scheme = "other"
from = ["proc_rst_n", "pix_rst_n", "fab_rst_n"]
modes = ["scan_shift"]
reason = "scan_mode bypasses every reset synchronizer and the tester drives the resets on scan_clk"

# Reset status levels, each a two-stage copy of a raw reset in another domain
[[crossing]]
scheme = "synchroniser"
from = ["proc_rst_n", "pix_rst_n", "fab_rst_n"]
to = ["u_clocks.u_proc_status*", "u_clocks.u_fab_status*", "u_clocks.u_pix_status*"]
reason = "another domain's reset is read as a level through a two-stage synchronizer"

# Clock mux flip-flops, reset only while all three resets are asserted
[[crossing]]
scheme = "other"
from = ["proc_rst_n", "pix_rst_n", "fab_rst_n"]
to = ["u_clocks.u_proc_mux*", "u_clocks.u_pix_mux*"]
modes = ["func_120", "func_100"]
reason = "the mux flip-flops hold their reset values while region_sel selects the 120 Hz sources, so the reset release changes no flip-flop"

# Domain resets, asserted at once and released through two stages
[[crossing]]
scheme = "reset"
from = ["proc_rst_n", "pix_rst_n", "fab_rst_n"]
modes = ["func_120", "func_100"]
reason = "each domain reset is released through its own two-stage reset synchronizer"

# Region select from the SoC clock controller
[[crossing]]
scheme = "synchroniser"
from = ["region_sel"]
gated_by = ["u_clocks.u_proc_mux.enable_b", "u_clocks.u_proc_mux.disable_a", "u_clocks.u_pix_mux.enable_b", "u_clocks.u_pix_mux.disable_a"]
reason = "an outside pin, synchronized in two stages into each clock that reads it"

# Clock mux enables passed between the two sources of each mux. Only the
# 120 Hz side's disable reaches the other source as a crossing; the
# constraints time the reverse direction with set_max_delay.
[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_proc_mux.disable_a", "u_clocks.u_pix_mux.disable_a"]
gated_by = ["region_sel"]
reason = "each source's enable reaches the other source through a two-stage synchronizer, combined only with the mux select"


# Asynchronous FIFOs (stream, AXI requests, AXI read data, pixels)
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray pointers, one bit changing at a time, each into a two-stage synchronizer"

# Synthesis merges each pointer's top Gray bit with the binary count's
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.u_ar_fifo.rd_binary[2]", "u_axi.u_ar_fifo.wr_binary[2]", "u_axi.u_r_fifo.rd_binary[3]", "u_axi.u_r_fifo.wr_binary[3]", "u_pixfifo.rd_binary[3]", "u_pixfifo.wr_binary[3]", "u_stream.u_fifo.rd_binary[3]", "u_stream.u_fifo.wr_binary[3]"]
reason = "the top bit of a Gray pointer, which equals the binary count's top bit and is kept as one flip-flop, into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.g_word*"]
reason = "FIFO words, written before the Gray write pointer that makes them readable"

# Pulse and handshake synchronizers (frame start event, raster registers)
[[crossing]]
scheme = "synchroniser"
from = ["*.src_toggle", "*.request", "*.request_seen"]
reason = "toggles and handshake requests, each into a two-stage synchronizer"

# Raster state read by the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_video.raster_waiting"]
reason = "a level of the video output, read in proc_clk through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*.hold"]
reason = "raster registers held stable while their request is in flight and loaded after the synchronized request"

# Fixed fields of the AXI read address channel: every read is two beats of
# 16 bytes at a 32-byte boundary, cacheable and unprivileged
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "each tile row is read as one INCR burst of two 16-byte beats from a 32-byte aligned address, with fixed cache and protection attributes"
