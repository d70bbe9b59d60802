# Flow settings of mcfi

# Design and kit
set design mcfi
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/mcfi"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/1_2_yosys.v"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners {slow fast}
set main_constraints constraints/mcfi_func_120.sdc

# Floorplan
set start_utilization 0.52
set aspect_ratio 1.6
# The outline, frozen with the RTL: 52% starting utilization of the netlist
# of run R3 at 1.6:1, rounded to whole sites and rows, inside a margin of
# one row and about 10 um. The die does not grow after RTL freeze.
set core_width 2873.28
set core_height 1795.50
set margin_x 10.08
set margin_y 11.34
set site CoreSite
set track_pitch {0.48 0.42}

# Macros. The strip pairs take 282 signals each through one channel mouth,
# against 170 for a cache pair, so their channel is wider.
set pin_channel 80.0
set strip_pin_channel 100.0
set macro_halo 10.0
set blank_edge_gap 20.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_corner_keepout 20.0
set clock_pin_span 120.0

# Power grid
set rail_width 0.44
set core_strap_width 2.2
set core_strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_spacing 8.0
set macro_strap_pitch 48.0
set macro_strap_offset 10.0

# Scan
set scan_cells sg13g2_sdfrbp*
set scan_chains {proc 5 fab 2 pix 1}
set scan_band_height 60.0

# Placement
set place_density 0.60

# Routing
set min_signal_layer Metal2
set clock_min_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Routing keeps more of Metal3 and Metal5, whose horizontals overflowed by
# one track at the west edge of the strip buffer stacks with the placement
# figures above
set route_layer_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.1}

# Clock tree
set gate_fanout 8
# The registers of one clock gate copy lie within this span (width plus
# height of their box, in um), the builder's buffer distance
set gate_span 400
# Leaf clusters of seven leave each leaf room for one macro clock pin
# beside the registers that it clocks, within the fanout limit of eight
set leaf_cluster_size 7
set tree_buffers {sg13g2_buf_8 sg13g2_buf_16}
set cluster_diameter 100
set buffer_distance 400
# Clock nets whose pins span this length or more, in um, route on a rule of
# twice the width and spacing on these layers
set clock_wide_length 300
# Ends of the proc tree: branches whose sinks come more than tail_margin
# ns after the median sink move to an ungated tree net within tail_reach
# um whose output arrives at most tail_window ns before the time that
# would bring them to the median plus the margin
set tail_leaf_buffer sg13g2_buf_8
set tail_margin 0.22
set tail_window 0.25
set tail_reach 400
# A macro clock pin moves when it arrives over macro_clock_late ns after
# its capture registers, and then comes from macro_clock_early ns before
# them to macro_clock_late ns after them
set macro_clock_early 0.03
set macro_clock_late 0.10
# A macro clock pin moves only where its read path's setup slack at the
# tree stage is under this margin, in ns: from the tree stage to the global
# route the strip read paths lost up to 0.533 ns in run R13 and 0.139 ns
# in run R14 (runs/t24_clock_routes.rst)
set macro_read_margin 0.55
# Clock nets whose global route is longer than clock_detour_ratio times
# the box of their pins and longer than clock_detour_length um run round
# the strip macro column; their driver moves to the mouth of the channel
# that holds their loads (move_detour_drivers in flow/clock_tail.tcl)
set clock_detour_ratio 2.0
set clock_detour_length 1000
# Clock wire values for estimates from global routes, per um and per via,
# fitted to the extracted clock nets of runs R13 and R14: 0.49 ohm/um on
# every layer and width, 22.4 ohm a via, and the capacitance per layer
# (runs/t24_clock_routes.rst)
set clock_route_layer_rc {Metal2 4.9e-4 1.25e-4 Metal3 4.9e-4 1.6e-4 Metal4 4.9e-4 1.45e-4 Metal5 4.9e-4 1.5e-4}
set clock_route_via_resistance 2.24e-2
set clock_wide_layers {Metal3 Metal4 Metal5}

# Clock wire resistance in kohm/um and capacitance in pF/um for placement
# estimates (read_wire_rc in flow/common.tcl)
set clock_wire_resistance 1.0e-3
set clock_wire_capacitance 1.6e-4

# Repair. The weakest buffer is kept out, because repair on placement
# estimates gave it wires that routed far longer.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_buf_1}
set hold_margin 0.05
# Setup margin of the global-route repair: the gap between the global-route
# estimate after repair (+0.023 ns) and the extracted slack after detailed
# routing (-0.666 ns) in run R5
set grt_setup_margin 0.69
# Hold margin of the scan_shift repair on placement estimates, ahead of
# the routes: 0.05 ns left one shift path 3 ps short at the fast corner in
# run R5
set scan_hold_margin 0.1
# Slew and capacitance margins, in percent, of the design repair on
# global-route parasitics. On the nets of trial T10 (R7's global route),
# the extracted wire capacitance of the detailed route was 1.12 times the
# global-route estimate on nets of 100 to 200 fF and 1.15 to 1.82 times
# (median 1.54) on the 74 nets over 600 fF, the strip data broadcast
# among them. On the missed nets of runs R11 and R12 the extracted slew
# and capacitance reached 2.86 times the estimate (runs/r12_eco_stops.rst),
# and a 65% margin keeps a net at 2.86 times within its limit.
set grt_slew_margin 65
set grt_cap_margin 65
# Hold margin of the global-route repair. From the global-route estimate
# to the extracted wires, fast-corner hold fell by up to 0.093 ns at the
# 1% point of the endpoints within 0.3 ns in R11 and R12, and R12's four
# window cache macro pins fell from +0.083 ns to -0.000 ns.
set grt_hold_margin 0.10
# Hold margin of the ECO, judged on the extracted wires of the detailed
# route in its own session, where only the changed nets are routed again.
# In run R6 a 0.1 ns margin on placement estimates added 1,015 hold
# buffers to a design whose hold already passed (+0.016 ns at the fast
# corner), and one of them, 0.67 ns, sat on the worst setup path after the
# new route.
set eco_hold_margin 0.02
# Setup margin of the ECO. Sign-off timed run R20's worst setup path
# (scan_in[4] to u_strip.u_bank_2_lo.pin_data[63]) at -0.027 ns, 0.040 ns
# below the flow's extraction (+0.013 ns), its capture clock 45 ps
# earlier. A round starts while the setup slack lies below the margin, and
# its sizing repairs to it: on R20's routed database (trial T27) the
# sizing made that path's last hold gate sg13g2_dlygate4sd2_1, setup
# +0.356 ns at the slow corner and hold +0.52 ns at the fast corner on it.
set eco_setup_margin 0.05
# Rounds of the ECO in the detailed route's session, each taken only while
# a miss remains on the extracted wires; each sizes cells only for setup.
# In run R8 the second round's buffers, timed without wires, left -0.296 ns
# after its route.
set eco_rounds 3
# Liberty's max_fanout of the kit's cells
set fanout_limit 8
# Rounds of antenna repair after a detailed route, each taken only while a
# violation remains: in run R5 the ECO route's three rounds went from 16
# nets to 3, 1 and 1, and left one net to sign-off
set antenna_rounds 5
