R11: clock trees on extracted wires
===================================

Up to run R11 the own clock check (``scripts/clock_tree_report.tcl``)
estimated every wire from placement, also on a routed database, so its
figures for R11's final database were not those of the routed trees. From
commit afb4d23 the check reads the extracted wires of each corner on a
routed database, as sign-off times it, and keeps placement estimates for
the tree stage. This record measures R11's final database both ways and
breaks the latest and earliest clock paths of the proc and fab trees into
their parts.

Every figure below is from R11's ``final.odb`` and the extracted wires of
its route stage, ``eco_after_slow.spef`` and ``eco_after_fast.spef``, the
files that R11's views and switch simulation read. Arrivals are late
arrivals of the rising clock edge with the constraints' 5% derates, at
the slow corner (1.08 V, 125 C) unless the fast corner is named.

Commands
--------

The build folder ``build/mcfi`` held R11's final database and SPEF
files. Since it held nothing else, make was told not to rebuild the final
database (``-o``). Each session used one thread.

.. code-block:: sh

   # placement estimates, one session for each mode
   PARASITICS=placement DB=build/mcfi/final.odb MODE=func_120 \
     openroad -no_init -no_splash -threads 1 -exit scripts/clock_tree_report.tcl

   # extracted wires, all three modes, and the integration tables
   make -o build/mcfi/final.odb integration-tables TABLE_RUN=R11 THREADS=1
   make -o build/mcfi/final.odb own-clocks THREADS=1

   # clock paths by part
   SINKS='u_strip.g_capture\[5\].captured\[52\]$_DFF_P_/CLK:proc_clk_120 ...' \
     DB=build/mcfi/final.odb SPEF_SLOW=build/mcfi/eco_after_slow.spef \
     SPEF_FAST=build/mcfi/eco_after_fast.spef \
     openroad -no_init -no_splash -threads 1 -exit scripts/clock_path_report.tcl

The spread of the proc and fab sinks (quantiles, and the buffers that
drive the latest and earliest sinks) came from one more session on the
same database and wires, which read ``report_arrival`` of every sink as
the clock check does.

Placement estimates against extracted wires
-------------------------------------------

Each cell gives the earliest and latest sink and, in parentheses, the
skew, all in ns. The limits are 3.0 ns and 0.6 ns on proc, 2.7 ns and
0.5 ns on pix and fab, at the slow corner. In scan_shift every tree
carries ``scan_clk`` and the check only measures.

.. list-table:: func_120
   :header-rows: 1

   * - Tree
     - Corner
     - Placement estimates
     - Extracted wires
   * - proc
     - slow
     - 2.376 to 3.145 (0.769)
     - 2.161 to 2.874 (0.713)
   * - proc
     - fast
     - 1.213 to 1.744 (0.530)
     - 0.933 to 1.343 (0.410)
   * - pix
     - slow
     - 1.847 to 1.982 (0.135)
     - 1.535 to 1.720 (0.185)
   * - pix
     - fast
     - 0.989 to 1.161 (0.172)
     - 0.666 to 0.747 (0.080)
   * - fab
     - slow
     - 2.285 to 2.685 (0.400)
     - 1.861 to 2.282 (0.421)
   * - fab
     - fast
     - 1.232 to 1.469 (0.237)
     - 0.807 to 0.996 (0.190)

.. list-table:: func_100 and scan_shift, slow corner
   :header-rows: 1

   * - Mode
     - Tree
     - Placement estimates
     - Extracted wires
   * - func_100
     - proc
     - 2.373 to 3.142 (0.769)
     - 2.161 to 2.874 (0.713)
   * - func_100
     - pix
     - 1.849 to 1.984 (0.135)
     - 1.536 to 1.722 (0.185)
   * - func_100
     - fab
     - 2.285 to 2.685 (0.400)
     - 1.861 to 2.282 (0.421)
   * - scan_shift
     - proc
     - 2.232 to 3.002 (0.769)
     - 2.007 to 2.720 (0.713)
   * - scan_shift
     - pix
     - 2.597 to 2.732 (0.135)
     - 2.264 to 2.450 (0.185)
   * - scan_shift
     - fab
     - 2.401 to 2.801 (0.400)
     - 1.975 to 2.395 (0.421)

The placement figures repeat those of R11's own check exactly. On the
extracted wires every tree arrives 0.2 to 0.45 ns earlier at the slow
corner and 0.28 to 0.47 ns earlier at the fast corner. The proc tree then
meets its insertion target (2.874 ns) and still misses its skew target
(0.713 ns against 0.6 ns, ``FAIL`` in the check). The pix and fab trees
meet both targets in both functional modes, the fab tree with 0.079 ns
of skew to spare. The fast-corner figures of func_100 and scan_shift are
in the generated clock table of the integration notes.

The latest proc sink also changes. On placement estimates it was the
strip bank 0 macro clock pin (3.145 ns). On the extracted wires that pin
arrives at 2.743 ns, and the latest sinks are registers of the strip
capture and bank 2 data clock gates (2.874 ns).

Where the proc tree's time goes
-------------------------------

``scripts/clock_path_report.tcl`` walks back from a sink through the net
drivers to the clock port and sums the stages by part. Each wire counts
with the cell that it drives. The trunk runs from the root buffer to the
tree centre (``clkbuf_0_*``), and the levels from there to the leaf
buffer.

.. list-table:: proc tree, func_120, slow corner, extracted wires (ns)
   :header-rows: 1

   * - Part
     - Latest sink, ``u_strip.g_capture[5].captured[52]``
     - Earliest sink, ``u_regs.g_raster[0].value[3]``
     - Strip bank 0 macro, ``u_strip.u_bank_0_lo.u_mem/A_CLK``
   * - Port to mux input
     - 0.024
     - 0.024
     - 0.024
   * - Mux cells, four NAND2 stages of ``u_clocks.u_proc_mux``
     - 0.352
     - 0.352
     - 0.352
   * - Root buffer ``clock_root_proc33257``
     - 0.158
     - 0.158
     - 0.158
   * - Trunk to the tree centre
     - 0.256 (``clkbuf_0_proc_clk``)
     - 0.256 (``clkbuf_0_proc_clk``)
     - 0.238 (``clkbuf_regs_1_proc_clk_120``, ``clkbuf_0_proc_clk_regs``)
   * - Delay buffers
     -
     -
     - 0.717 (six, ``delaybuf_165`` to ``delaybuf_170``)
   * - Tree levels, five buffers
     - 0.757
     - 0.762
     - 0.827 (four levels and ``wire33254``)
   * - Leaf buffer
     - 0.815 (``clkbuf_leaf_290_proc_clk``, 0.466 of it wire)
     - 0.124 (``clkbuf_leaf_157_proc_clk``)
     - 0.426 (``clkbuf_leaf_130_proc_clk_regs``, 0.186 of it wire)
   * - Clock gate
     - 0.236
     - 0.207
     -
   * - Gated subtree, two buffers
     - 0.277
     - 0.278
     -
   * - Arrival
     - 2.874
     - 2.161
     - 2.743

Every proc sink shares the first 0.534 ns (port, mux and root buffer) and
the 0.26 ns trunk. The five tree levels take about 0.14 ns each, 0.76 ns
together, on both the latest and the earliest path. The clock gate and
its subtree add about 0.5 ns to every gated register.

Nearly all of the skew is one leaf. Of the 0.713 ns between the latest
and earliest sink, 0.691 ns lies in the leaf stage.
``clkbuf_6_42__f_proc_clk`` at (2742, 733) um drives four leaf buffers
(``clkbuf_leaf_290`` to ``clkbuf_leaf_293_proc_clk``) 450 to 510 um south
of it, at y = 223 to 280 um, and a delay buffer beside itself. The wire
to leaf 290 takes 0.466 ns and the leaf's own stage 0.349 ns, against
0.011 and 0.113 ns for the earliest sink's leaf, which sits beside its
level-6 driver. The four far leaves drive the clock gate copies of
``u_strip.g_capture[4]``, ``u_strip.g_capture[5]`` and the bank 2 data
gates.

The spread shows how few sinks set the skew. Of the 12,959 proc sinks,
the median arrives at 2.422 ns and the 99th percentile at 2.758 ns.
Exactly 128 sinks arrive after 2.8 ns, the 32 behind each of the four
far leaves. No sink arrives between 2.761 and 2.8 ns, and ten arrive
between 2.7 and 2.761 ns: the strip bank 0 macro pins and their two pin
registers on ``clkbuf_leaf_130_proc_clk_regs`` (2.743 ns) and six
registers on ``clkbuf_leaf_246_proc_clk``. With the earliest sink at
2.161 ns, the skew limit of 0.6 ns needs the latest at 2.761 ns or
earlier, so bringing those 128 sinks forward by 0.113 ns would meet it.

The fast corner shows the same shape. There the latest sink arrives at
1.343 ns and ``u_regs.g_raster[0].value[3]`` at 0.935 ns (the earliest
sink, ``u_fetch.u_tags.tag_valid[64]``, at 0.933 ns). Leaf 290's stage
takes 0.462 ns, 0.307 ns of it wire, against 0.056 ns for the earliest
sink's leaf, which is 0.406 of the 0.410 ns of skew.

Time can therefore come from these places, largest first:

- The four far leaves of ``clkbuf_6_42__f_proc_clk``: a level-6 buffer
  placed among them, or a driver nearer to them, can remove much of the
  0.47 ns of wire and part of the leaf's own 0.35 ns, where 0.113 ns
  meets the skew limit with the earliest sink where it is. The wire then
  moves ahead of that buffer, so the gain must be measured, not assumed.
- The macro pins' branch: the six delay buffers (0.72 ns) hold the strip
  macros level with the gated registers, which carry about 0.5 ns of gate
  and subtree. Fewer buffers move those pins earlier, and with the late
  leaves mended the macro pins (2.743 ns) would be among the latest
  sinks.
- The shared part before the tree centre (0.79 ns) moves every sink
  alike, so it changes insertion but not skew. The mux cells are sized
  for equal rise and fall delays, which the switch simulation needs.

Where the fab tree's time goes
------------------------------

.. list-table:: fab tree, func_120, slow corner, extracted wires (ns)
   :header-rows: 1

   * - Part
     - Latest sink, ``u_axi.u_r_fifo.g_word[2].word[116]``
     - Earliest sink, ``u_axi.u_r_fifo.g_word[4].word[132]``
   * - Port to mux input
     - 0.009
     - 0.009
   * - Mux cells, two NAND2 stages of ``u_clocks.u_fab_mux``
     - 0.203
     - 0.203
   * - Root buffer ``clock_root_fab33259``
     - 0.152
     - 0.152
   * - Trunk to the tree centre (``wire33256``, ``clkbuf_0_fab_clk_tree``,
       its split copy)
     - 0.648
     - 0.648
   * - Delay buffers
     - 0.425 (``delaybuf_13_fab_clk``, ``delaybuf_12_fab_clk``)
     -
   * - Tree level
     - 0.165
     - 0.197
   * - Leaf buffer
     - 0.150
     - 0.137
   * - Clock gate
     - 0.234
     - 0.229
   * - Gated subtree, two buffers
     - 0.296
     - 0.286
   * - Arrival
     - 2.282
     - 1.861

The fab skew of 0.421 ns is almost exactly the two delay buffers on the
latest path (0.425 ns), which the tree builder put after the split trunk
buffer. ``delaybuf_13_fab_clk`` drives four level-4 buffers and
``delaybuf_12_fab_clk``, which drives three more. The median fab sink arrives at 2.001 ns, and a quarter
of the sinks after 2.113 ns. The trunk takes 0.65 ns, of which 0.13 ns
is wire. Since fab meets both targets, its tree needs no work.

Clock mux delays
----------------

``make -o build/mcfi/final.odb mux-delays TABLE_RUN=R11 THREADS=1`` timed
each source from its port to its own mux output with the clocks and case
analysis of each mode, on the same wires. The table is in the integration
notes (Clocks). At the slow corner a region mux takes 0.351 to 0.376 ns
and the fab test mux 0.204 to 0.212 ns, late, and at the fast corner
0.149 to 0.157 ns and 0.088 to 0.089 ns. At the slow corner ``scan_clk`` takes
0.222 to 0.227 ns to the proc mux output, 0.326 to 0.333 ns to the fab
mux output and 1.096 to 1.126 ns to the pix mux output, through the eight ``scan_delay_pix_*`` buffers that the
scan hold stage puts ahead of that mux to balance the trees in shift.

The switch simulation's figure of 1.072 ns at the slow corner and
0.450 ns at the fast corner, the longest arc from any source into either
mux output with no clocks or case analysis, is that scan path. A session
with the settings of ``tests/clock_mux/write_sdf.tcl`` found it as the
only path of that length, from ``scan_clk`` through 21 pins to
``u_clocks.u_pix_mux.u_test/Y``. The functional sources took 0.334 to
0.358 ns there.

Checks of the check
-------------------

Each bad input made the check fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``CLOCK_SKEW_LIMIT=0.01`` on the extracted wires
     - ``FAIL: 6 tree and corner checks over their limits``, exit 1
   * - ``SPEF_FAST`` naming a file that does not exist
     - ``extracted wires asked for, but SPEF_FAST file
       build/mcfi/no_such_fast.spef cannot be read``, exit 1
   * - the routed database with no ``PARASITICS``
     - ``build/mcfi/final.odb is routed: set PARASITICS=extracted with
       SPEF_SLOW and SPEF_FAST, or PARASITICS=placement``, exit 1
   * - a copy of the slow SPEF without the net of
       ``u_clocks.u_proc_mux.u_test/Y``
     - ``Driver without extracted wires: u_clocks.u_proc_mux.u_test/Y``,
       then ``1 drivers of loaded nets have no wires``, exit 1
   * - ``scripts/clock_table.py`` on R11's own check log, which names no
       wires
     - ``no 'Parasitics:' line names the wires that the trees were timed
       on``, exit 1

On R11's files the 130 drivers that have no extracted wires are unloaded:
the unused ``A_DOUT`` outputs of the four window cache macros and the two
``m_axi_rresp`` inputs.

Not done
--------

The clock paths were broken down in func_120 only, at both corners.
The tree stage of a new build is still checked on placement estimates
(``make check-clocks`` on ``cts.odb``), as before the route.
