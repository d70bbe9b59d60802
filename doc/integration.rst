Integration notes
=================

``mcfi`` is handed to the SoC top as one flat hard block with ten SRAM
macros inside. It takes vectors and configuration on a 64-bit stream and
film frames over a 128-bit AXI4 read port, both on fab_clk, and drives the
panel back end with pixel pairs on pix_clk. This page gives what you need
to place, power, clock, time, reset and test the block in the top. What
the block does at its ports is specified in :doc:`interface`, and the
design itself in :doc:`specification`.

Figures name the run that made them. The generated tables below come
from the routed database of run R20 (``runs/r20_release.rst``), the run
of version 1.2 (commit 92fc8a0), which adds the output ``axi_error`` on
the west edge among the AXI pins.

The block is not signed off. The requirements sign it off when one
``make signoff`` run gives SIGNOFF PASS and the project's own scripts
pass. In R20 sign-off's ``slack`` failed on one setup endpoint by 27 ps,
a scan input path in func_120, and the clock mux switch simulation with
the layout delays failed at the slow corner, where every high pulse at
the mux outputs is 10 ps under the half period, as in release 1.1. Both
stand under Open items below with what they mean for the top.

Outline and pins
----------------

The die is a rectangle about 1.6 times as wide as it is tall, with the
core inset by about 10 um on every side. Data flows from west to east.
The stream and AXI pins sit on the west edge, in the gap between the two
window cache macro stacks, and the pixel bus sits on the east edge,
between the two strip buffer stacks. On the south edge the six clock
inputs share a span of 120 um at the middle of the die, where the clock
mux cells are placed. The resets and ``region_sel`` lie west of them and
the test ports east of them. No pin is on the north edge. Pins on the
west and east edges are on Metal3, and pins on the south edge are on
Metal2.

The edges and spans are fixed by the flow (``flow/pin_regions.tcl``), but
the order of the pins inside each span is chosen by the pin placer after
global placement, so it changes with every build. Take pin positions only
from the table of the run that you integrate. The table below is written
by ``scripts/pin_table.tcl`` from the database named in its first line,
and it groups each bus into one row with the span of its bits. No stage
after global placement moves a pin, so the table of a run's clock tree
database holds for its routed database too.

.. include:: integration_pins.inc

Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V. The
macros' array supply is joined to ``VDD`` inside the block. The supply
pins are horizontal TopMetal2 straps that run across the whole die width
and end on the west and east edges, with ``VDD`` and ``VSS`` alternating.
The table below is written by the same script as the pin table.

.. include:: integration_supplies.inc

Inside the block the grid has these layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Extent
   * - TopMetal2
     - horizontal straps, 2.2 um wide, 75.6 um pitch per net, the
       supply pins
     - whole die width
   * - TopMetal1
     - vertical straps, 2.2 um wide, 75.6 um pitch per net, 13.6 um from
       the core edge
     - core
   * - Metal5
     - horizontal straps, 2.0 um wide, 48 um pitch, crossing the macros'
       Metal4 supply pins
     - over each macro
   * - Metal1
     - cell rails, 0.44 um wide
     - standard cell rows

Join the top's grid to the TopMetal2 straps, either by overlapping them
with straps of its own on the same tracks or by continuing them past the
west and east edges. TopMetal2 is the top layer of the kit, so nothing can
cross over the block to reach them from above. The block's static IR-drop
limit of 3% per rail is counted from its TopMetal2 pins. The drop in the
top's grid up to those pins adds to it, so it must come out of the chip's
own allowance.

Blockages
---------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use inside the block
     - Top
   * - Metal1
     - cell rails and cell wiring
     - no routing over the die
   * - Metal2 to Metal5
     - signal and clock routing over the whole core, pins on Metal2 and
       Metal3 at the die edge, Metal5 supply straps over the macros
     - no routing over the die, pins reached from outside the edge
   * - TopMetal1
     - supply straps over the whole core
     - no routing over the die
   * - TopMetal2
     - supply straps and pins over the whole die width
     - supply connection only

Treat Metal1 to Metal5 as fully obstructed over the whole die, the margin
outside the core included, because the wires from the pins cross it. Keep
top signals off the block's area on every layer.

Clocks
------

Every clock is created on its own port. Drive all six in every mode.
The two sources of each region mux must keep running while the other one
is selected, because each source clocks its own half of the mux, and a
switch cannot complete while either source is stopped.

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ns)
     - Setup uncertainty (ns)
     - Path into the block
   * - ``proc_clk_120``
     - 8.333
     - 0.25
     - region mux ``u_clocks.u_proc_mux``, source for ``region_sel`` 0
   * - ``proc_clk_100``
     - 10.0
     - 0.30
     - region mux ``u_clocks.u_proc_mux``, source for ``region_sel`` 1
   * - ``pix_clk_120``
     - 14.064
     - 0.422
     - region mux ``u_clocks.u_pix_mux``, source for ``region_sel`` 0
   * - ``pix_clk_100``
     - 16.877
     - 0.507
     - region mux ``u_clocks.u_pix_mux``, source for ``region_sel`` 1
   * - ``fab_clk``
     - 10.0
     - 0.30
     - test mux ``u_clocks.u_fab_mux``
   * - ``scan_clk``
     - 20.0
     - 0.60
     - test input of all three muxes

Each region mux is a glitch-free mux of its two sources followed by a
test mux that selects ``scan_clk`` while ``scan_mode`` is 1, both built
from NAND2 stages so that the mux keeps the source's duty cycle
(``doc/clock_switch.rst``). The fab tree has the test mux alone. The proc, pix and fab trees are each rooted at the output of their
mux. Hold uncertainty is 0.05 ns on every clock, and the constraints
apply 5% on-chip variation to cells and wires. The three functional
domains are asynchronous to each other, and the two sources of each mux
come from separate PLLs.

Insertion delay is measured from the block's clock pin, mux included, to
every flip-flop and macro clock pin of the tree. Clock gates are not
counted as sinks, because their registers are. The minimum is the
earliest sink and the maximum the latest. Balance each clock of the top
against these measured figures rather than the budgets, which are 3.0 ns
on proc and 2.7 ns on pix and fab at the slow corner. The table is
written by ``scripts/clock_table.py`` from ``scripts/clock_tree_report.tcl``
run in each mode on R20's routed database, with the extracted wires of
each corner that sign-off and the hand-off views read, and its caption
names the files. In scan_shift all three trees carry ``scan_clk``.

.. include:: integration_clocks.inc

The tables come from ``make integration-tables TABLE_DB=path/to/final.odb
TABLE_RUN=R20``, which reads ``eco_after_slow.spef`` and
``eco_after_fast.spef`` from the folder of the database
(``TABLE_SPEF_SLOW`` and ``TABLE_SPEF_FAST`` name other files). On these
wires R20's proc tree runs 2.204 to 2.734 ns at the slow corner, within
its budget of 3.0 ns and its skew limit of 0.6 ns (0.530 ns), and the
pix and fab trees are within both limits. Release 1.1 (run R16) had a
proc skew of 0.558 ns on its extracted wires. Release 1.0 (run R11) had a
proc skew of 0.713 ns on its extracted wires. Tables before R11's were
measured on wires estimated from placement, which gave every tree 0.2 to
0.45 ns more at the slow corner (``runs/r11_clock_trees_extracted.rst``
compares the two).

The mux itself is part of these figures. The table below gives the delay
of each source from its port to the output of its own mux in run R20, on
the routed database with the extracted wires of each corner, and with
the clocks and case analysis of the mode named. Each figure is the late
and the early arrival under the constraints' 5% derates. A rising source
edge gives the rising output, and a falling edge the falling one. The
table is written by ``scripts/mux_delay_table.py`` from
``scripts/mux_delay_report.tcl`` (``make mux-delays TABLE_RUN=R20``,
which ``make integration-tables`` also runs).

.. include:: integration_mux_delays.inc

At the slow corner a functional source takes 0.36 to 0.38 ns through its
region mux and 0.20 to 0.21 ns through the fab test mux. ``scan_clk``
takes 1.08 to 1.11 ns to the pix mux output, because the scan hold stage
puts eight ``sg13g2_buf_2`` buffers (``scan_delay_pix_*``) ahead of that
mux's test input, and three (``scan_delay_fab_*``) ahead of the fab
mux's, so that the three trees reach their mean arrival together in scan
shift. That scan path is also the longest arc from any source into a mux
output when no clocks or case analysis are applied (1.06 ns slow, 0.45 ns
fast on R20), the figure that the switch simulation allows for
(:doc:`clock_switch`).

Port timing
-----------

The constraints of each mode are in ``constraints/``:
``mcfi_func_120.sdc``, ``mcfi_func_100.sdc`` and ``mcfi_scan_shift.sdc``.
Each reads the clocks from ``mcfi_clocks.sdc`` and the mux crossings from
``mcfi_mux_crossings.sdc``, and the functional modes read their
interfaces from ``mcfi_functional.sdc``. The figures below are the delay
outside the block, as maximum and minimum in ns against the clock named.

.. list-table::
   :header-rows: 1

   * - Ports
     - func_120
     - func_100
     - scan_shift
   * - Stream and AXI inputs (``s_valid``, ``s_data``, ``s_last``,
       ``m_axi_arready``, ``m_axi_r*`` except ``rready``)
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, scan_clk
   * - Stream and AXI outputs (``s_ready``, ``m_axi_ar*`` except
       ``arready``, ``m_axi_rready``)
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, scan_clk
   * - Pixel bus (``pix_data``, ``pix_de``, ``pix_hs``, ``pix_vs``)
     - 4.923 / 0.0, pix_clk_120
     - 5.907 / 0.0, pix_clk_100
     - 5.0 / 0.0, scan_clk
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - 5.0 / 0.0, proc_clk_120
     - 5.0 / 0.0, proc_clk_100
     - 5.0 / 0.0, scan_clk
   * - ``scan_in[6:5]``, ``scan_out[6:5]``
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, fab_clk
     - 5.0 / 0.0, scan_clk
   * - ``scan_in[7]``, ``scan_out[7]``
     - 5.0 / 0.0, pix_clk_120
     - 5.0 / 0.0, pix_clk_100
     - 5.0 / 0.0, scan_clk
   * - ``proc_rst_n``, ``pix_rst_n``, ``fab_rst_n``
     - 8.0 ns wire to the first synchronizer, no hold check
     - as func_120
     - 5.0 / 0.0, scan_clk
   * - ``region_sel``
     - 8.0 ns wire to the first synchronizer, no hold check
     - as func_120
     - 5.0 / 0.0, scan_clk, and 12.0 ns to the mux synchronizers on the
       source clocks, no hold check
   * - ``scan_mode``, ``scan_en``
     - constant 0
     - constant 0
     - constant 1

The pixel bus gets 35% of its clock period outside the block. In every
mode each input is driven by an ``sg13g2_buf_4`` and each output carries
20 fF. Every data and valid port goes straight into or out of a register
next to its pin, except ``m_axi_arready``, which also drives the load
enable of the AR register and so has about 3.5 ns inside the block.

Port delays are not counted from the clock pin. They are referenced to
the clock as it arrives at the block's own registers, at the register
nearest the mean arrival of the tree (``at_mean_arrival`` of the sign-off
command). The 5.0 ns outside therefore holds when the top's register at
the other end of the wire is clocked with the same insertion as the
block's mean, which is the reason for balancing against the clock table.

Resets
------

The three resets are active low. Each is asserted asynchronously and
released through a two-stage synchronizer in its own domain. Hold each
one asserted for at least 150 ns, which is eight cycles of the slowest
clock (pix_clk_100) and covers the synchronizers of every domain that
must see it. The clocks must run during the reset. Another domain sees a
reset four of its own cycles after the assertion and leaves it four
cycles after the release. In a fab reset ``s_ready``, ``m_axi_arvalid``
and ``m_axi_rready`` are 0. In a reset of proc_clk alone ``s_ready`` is 0
and the AR register takes no new request, but ``m_axi_rready`` is not
held, so the beats of earlier reads are taken and discarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Shared with
   * - ``proc_rst_n``
     - the proc domain, the registers among it
     -
   * - ``pix_rst_n``
     - the raster, the video output and the pix side of the pixel FIFO
     -
   * - ``fab_rst_n``
     - the stream input, the AXI master and the fab sides of their FIFOs
     - the AXI interconnect that serves the block, and the stream source

``fab_rst_n`` must be the fabric's own reset, asserted and released with
the interconnect behind the AXI port and with the stream source. The
block clears its count of outstanding reads on it, so a read issued
before the reset must not return a beat after it, and the stream must
start again on a packet boundary.

At power-up, assert all three resets together for at least 150 ns with
every clock running, and release them in any order. Then send
configuration packets, with ``V_SYNC_END`` as the last raster register,
and a start-of-frame packet. The raster waits at line 0 with ``pix_de``,
``pix_hs`` and ``pix_vs`` low until it has a complete set of raster
registers. What a reset of one domain alone does to the others is given
in :doc:`interface` (Resets).

A reset of one or two domains leaves the clock muxes alone, so a switch
in progress completes and no clock is cut. The mux flip-flops are reset
only while all three resets are low at once. Hold all three together for
at least 150 ns whenever the muxes must return to the 120 Hz sources,
because a brief overlap may not reach every mux flip-flop (one of 181 ps
did not at the slow corner of trial R4, and overlaps of 181 and 235 ps
did not at the slow corner of R16 and of R20, see :doc:`clock_switch`).

Region switch
-------------

``region_sel`` comes from the SoC clock controller. 0 selects the 120 Hz
sources and 1 the 100 Hz sources, for both the proc and the pix mux. It
is asynchronous and is synchronized in two stages into each source that
reads it. The switch runs as follows:

#. Change ``region_sel`` at any time while the four rate sources run.
#. In each mux the old source's enable falls on that source's falling
   edge, and then the new source's enable rises on its own falling edge.
   A switch takes at most three cycles of each source and is done within
   eight cycles of the slower one after ``region_sel`` changes at the pin.
#. Hold ``region_sel`` for at least 135 ns (eight cycles of pix_clk_100)
   after each change. Hold it as long after the resets end and after
   ``scan_mode`` falls.
#. Data in flight is kept. The scheduler's rate changes at the next frame
   start, and the cadence detector starts its lock again.

A change that reverses a switch still in progress, faster than 135 ns,
can leave both sources enabled for part of a cycle. In the switch
simulation on the RTL (:doc:`clock_switch`) a hold of 60 ns gave low
pulses down to 0.1 ns on the pix mux, where the longest switch took
85.4 ns.

As soon as all three resets are low, the mux flip-flops return both
muxes to the 120 Hz sources without waiting for a source edge. The mux
outputs can show a pulse of a few picoseconds at that moment (11 ps on
the RTL), which only reaches domains that are being reset. No short
pulse follows the end of the resets. If ``region_sel`` is still 1 when
the first reset is released, the muxes switch back to the 100 Hz sources
as in the steps above. ``scan_mode`` holds the mux flip-flops in reset in
the same way, so after scan the trees restart on the 120 Hz sources and
fab_clk, and the muxes then follow ``region_sel``. On R20's routed netlist
with extracted wires (``make clock-switch``), ``scan_mode`` or a reset
reaches the mux outputs up to 4.61 ns later at the slow corner and
1.68 ns at the fast corner (R16: 3.46 and 1.25 ns).
:doc:`clock_switch` gives the rules above as they were checked.

Stream and AXI ports
--------------------

The block is a stream sink and an AXI4 read master. A beat moves on
either port in each cycle in which its valid and ready are both 1 at a
rising edge of fab_clk. Both ports must be driven by logic on the same
fab_clk and reset by the same ``fab_rst_n``.

The stream source must meet these rules:

- Packets have the types and lengths given in :doc:`interface`
  (Packets). Each begins with a header beat and has ``s_last`` on its
  last beat and on no other.
- After a reset of proc_clk, which returns the registers to their reset
  values, the configuration is sent again.
- After any reset a start-of-frame packet comes before the vectors, and
  each start-of-frame packet is followed by ``B * H`` vector packets.
- ``s_ready`` can stay low for up to one frame time, because a
  start-of-frame packet waits in the block for the end of the frame on
  the panel.

At most 24 vector packets are accepted at ``s_data`` ahead of the block
in the hit check, also while it waits for room among the checked blocks.
A malformed packet is dropped up to and including the next beat with
``s_last`` set, which can be the malformed beat itself, and vector packets
are then dropped up to the next start-of-frame packet.

The AXI interconnect must serve reads of this form:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - Burst
     - two beats of 16 bytes (``arlen`` 1, ``arsize`` 4, ``arburst``
       INCR) from a 32-byte aligned address, never across a 4 KB boundary
   * - ``arcache``, ``arprot``
     - 0011, 000
   * - ``arid``
     - 0 to 15, unique among the reads in flight, so up to 16 reads (32
       beats) are outstanding
   * - Ordering
     - Beats of different IDs may return interleaved and in any order.
       The two beats of one ID return in order, with ``rlast`` on the
       second.
   * - ``m_axi_rready``
     - can be low for any number of cycles while the block's read
       buffers are full, and is 0 in a fab reset
   * - ``rresp``
     - SLVERR and DECERR set ``axi_error``, which holds until a fab reset;
       the beat's data is written into the window cache like any other

Only ``fab_rst_n`` clears ``axi_error`` (:doc:`interface`, Resets). The
interconnect and the stream source share that reset, so firmware clears
the flag with a reset of the fabric side, and a second error is seen
only after one.

``m_axi_arvalid`` stays high with a stable payload until
``m_axi_arready``, and each cycle with both high transfers exactly one
read. The block only reads, so it has no write channels. The frame
buffers are addressed by the registers ``FB_BASE``, ``FB_SIZE`` and
``FB_STRIDE``. Fetching co-located windows at the line rate takes about
0.78 GB/s of the port's 1.6 GB/s, and the fill writes into the window
cache cap it at 0.96 GB/s at 120 MHz. The throughput target was measured
with a read latency of 200 ns in the testbench's AXI model, and the
four-block lookahead covers about 1.1 us.

Test
----

``scan_mode`` selects ``scan_clk`` on all three trees, bypasses the reset
synchronizers so that the resets act directly, enables every clock gate
through its test input and holds the clock mux flip-flops in reset.
``scan_en`` selects the shift path of the scan flip-flops. ``scan_out`` is
0 while ``scan_mode`` is 0. The mux flip-flops are not scanned. Every
scan flip-flop is an ``sg13g2_sdfrbp``, and each chain stays on one clock
tree, so no chain needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_mode``
     - test mode, static during a test
   * - ``scan_en``
     - 1 to shift, 0 to capture
   * - ``scan_clk``
     - shift clock, 50 MHz, on all three trees
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ``i`` from ``scan_in[i]`` to ``scan_out[i]``

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock tree
     - Flip-flops each (R5, scan stitching)
   * - 0 to 4
     - proc
     - 2,589
   * - 5 and 6
     - fab
     - 1,067 and 1,068
   * - 7
     - pix
     - 266

Only shift is constrained (mode scan_shift, ``scan_en`` 1). Capture
cycles are timed by none of the three modes, and with ``scan_clk`` on all
three trees a capture also crosses between them. Mask captures at the
crossings (the FIFO pointers, synchronizers and handshakes listed in
``signoff/mcfi.toml``). In scan_shift the resets are timed against
``scan_clk`` like any other input.

The test muxes switch without waiting for a source edge, so a tree can
give a short pulse as ``scan_mode`` rises (down to 2 ps on the RTL). Raise
``scan_mode`` with ``scan_clk`` low, and with the functional sources low
as well if the block must keep its state. While ``scan_mode`` is 1 and
``scan_clk`` stays low, no tree toggles.
Lower ``scan_mode`` only while ``proc_clk_120``, ``pix_clk_120`` and
``fab_clk`` are low where they reach the muxes, because the trees restart
on those sources. A tree whose source is high rises in the instant that
the clock gates lose their test enable, every gate passes that edge
whatever its own enable, and the gated registers (configuration, fetch
and raster state among them) load whatever is at their inputs. The mux
outputs follow ``scan_mode`` up to 4.61 ns later at the slow corner of
R20 (3.46 ns in R16), over half a ``proc_clk_120`` period, so the low phase cannot be hit from
the pin by timing alone. Stop the three sources low across the exit, or
assert all three resets for 150 ns after ``scan_mode`` falls. The
testbench runs the RTL without wire delays, so it simply lowers
``scan_mode`` while the sources are low after its scan pauses
(``runs/b9_scan_pause_restart.rst``).

Known limitations
-----------------

One finding of the design review (:doc:`design_review`) is accepted as a
limitation of this version.

.. list-table::
   :header-rows: 1

   * - Finding
     - Limitation
     - Where
     - What the top must do
   * - RF-5
     - The SRAM BIST inputs are tied to their idle values, so the ten
       macros have no memory test. Scan covers the logic around them,
       not the arrays.
     - In ``rtl/mcfi_sram_2p_512x32.sv`` and ``rtl/mcfi_sram_1p_512x64.sv``
       every BIST input of ``u_mem`` (``A_BIST_*``, and ``B_BIST_*`` on
       the two-port macro) is tied to 0 in the wrapper
     - Plan the chip's memory test without these macros.

Open items
----------

In run R20, the run of version 1.2, sign-off's ``slack`` failed on one
setup endpoint, and the switch simulation with the layout delays failed
at the slow corner, so the block is not signed off. The 30 other checks
of ``signoff`` passed, DRC, LVS, routing, antennas, IR drop and the
gate-level bench among them. The
clock trees met their insertion delay and skew limits on the extracted
wires in every mode. Each open item stands in ``signoff/pending`` under
its item name with its figure and cause.

.. list-table::
   :header-rows: 1

   * - Item
     - Miss in R20
     - What it means for the top
   * - ``slack``
     - setup -0.027 ns in func_120 at the slow corner on the scan input
       path from ``scan_in[4]`` into ``u_strip.u_bank_2_lo.pin_data[63]``
     - The path counts only in scan shift, where it meets its constraint
       (scan_shift setup passes); in the functional modes the scan
       enable is low. Until a layout meets it, give ``scan_in[4]`` 27 ps
       less than its input budget if the top times it in func_120.
   * - ``clock_switch``
     - every high pulse 10 ps under the half period at the slow corner;
       every pulse within it at the fast corner; at the slow corner both
       muxes stayed on the 100 Hz sources after overlaps of all three
       resets of 181 and 235 ps (as on R16; R11: 20 ps, and the 235 ps
       overlap)
     - The high phase of ``proc_clk`` and ``pix_clk`` inside the block is
       up to 10 ps shorter than the source's at the slow corner. The top
       cannot change it. Every switch kept its order and length. Hold all
       three resets together for 150 ns, as the rules above ask.
   * - ``fill_budget``
     - a few blocks of smooth motion are fetched co-located in frames
       that need more tiles than the fill writes carry
     - A property of the design. More AXI bandwidth or a shorter latency
       does not remove it.

Hand-off
--------

The block is flat, so you receive it as one hard macro with the
constraints of its three modes from ``constraints/``. The views that are
built from the routed database are listed in the next section.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
routed database ``build/mcfi/final/6_final.odb``, its GDS and DEF and
the SPEF extracted after the ECO route. The make variables ``VIEWS_DB``,
``VIEWS_GDS``, ``VIEWS_DEF``, ``VIEWS_SPEF_slow``, ``VIEWS_SPEF_typical``
and ``VIEWS_SPEF_fast`` point elsewhere when you need views of another
run. Every timing view has an OpenROAD session of its own on one thread,
so ``make -j3 views`` writes three at a time. The views are committed
under ``views/``, whose README describes each file for the integrator.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners and modes
     - How it is made
   * - Layout
     - ``mcfi.gds.gz``
     - all
     - The routed GDS with its filler cells and no metal fill,
       compressed
   * - Placed and routed design
     - ``mcfi.def.gz``
     - all
     - The DEF that the final stage writes, compressed
   * - Abstract
     - ``mcfi.lef``
     - all
     - ``write_abstract_lef``, with its obstructions replaced by one
       rectangle over the outline on Metal1 to Metal5 and TopMetal1,
       and antenna figures added to each signal pin
   * - Pins by side
     - ``mcfi_pins.txt``
     - all
     - Read from the database's pins
   * - Netlist
     - ``mcfi.v.gz``, ``mcfi_supplies.v.gz``
     - all
     - ``write_verilog``, without and with ``-include_pwr_gnd``
   * - Parasitics
     - ``mcfi_slow.spef.gz``, ``mcfi_typical.spef.gz``,
       ``mcfi_fast.spef.gz``
     - slow, typical, fast
     - The extraction after the ECO route; for slow and fast its
       capacitance is scaled by 1.12 and 0.88 and its resistance is
       as extracted; typical is unscaled
   * - Constraints
     - ``sdc/mcfi_MODE_CORNER.sdc``
     - each mode at slow, typical and fast
     - The mode's SDC read on the routed design at that corner alone, as
       sign-off reads it, and written with ``write_sdc``, so that each
       port delay names the reference register chosen at that corner
   * - Timing models
     - ``lib/mcfi_MODE_CORNER.lib`` (late analysis),
       ``lib/mcfi_MODE_CORNER_min.lib`` (early analysis)
     - each mode at slow, typical and fast
     - ``write_timing_model`` on the flat routed design, with derated
       setup, hold, recovery and removal values; in the ``_min`` model
       the clock-to-output tables come from the flat design's early
       analysis
   * - Scan chains
     - ``mcfi_scan_chains.txt``
     - scan_shift
     - Traced from each ``scan_in`` through the scan flip-flops to its
       ``scan_out``

``flow/views_physical.tcl`` reads the abstract back into the database
and stops unless each pin has exactly the database's shapes on the same
layer, every supply pin shape lies on TopMetal2, every signal pin lies on
the die edge on Metal2 to Metal5, and the obstructions cover the outline
on the six layers. The same script counts the flip-flops of each chain
and stops unless the chains hold every scan flip-flop once, each chain
stays on one clock tree and ends at its own ``scan_out``.

``write_abstract_lef`` gives a pin no antenna figures, so a top routed
to the bare abstract sees no gate behind an input and can break the
antenna rule in its GDS while its own antenna check passes. The script
therefore adds to each signal pin, in the form that the kit's SRAM
abstracts use:

- ``ANTENNAGATEAREA`` (model ``OXIDE1``): the gate area of the cell pins
  on the pin's net inside the block, from the cells' LEF;
- ``ANTENNADIFFAREA``: the diffusion area of the drivers and antenna
  diodes on that net, for every output and for inputs with a diode;
- ``ANTENNAPARTIALMETALAREA`` for each layer: the block's own wiring of
  that net, taken as the drawn segments (their overlaps at bends counted
  twice, vias left out).

The gate and diffusion areas are given on the pin's layer. The input
``m_axi_rresp[0]`` drives nothing inside the block and has no gate area,
because only bit 1 decides an error. A top should still run its antenna repair with these
figures loaded; the block gives its diodes only to its own nets. The
script reads the figures back from the written abstract, stops unless
they agree with the database's nets to 0.1%, every input with a load
has a gate area and every output a diffusion area, and at each run
checks a copy with one gate area removed, which must give exactly one
fault.

Inside the block, sign-off's antenna check passes. The kit's antenna
deck decides once, with every layer joined, whether a gate's net has a
diffusion, and then clears every ratio of that net, so a gate whose
driver is joined only by a higher metal is cleared on the lower layers
too. ``make antenna-strict`` runs a copy of the deck, written at run time
by ``scripts/antenna_strict.py``, that credits a diffusion to a layer's
ratio only where the layers up to that one join it to the gate, and
passes only with no marker. ``make antenna-strict-selftest`` runs it on a
gate under a 100 by 100 um Metal1 plate, where it must fail (7 markers).
On the GDS of R9 and of R11 the copy gave no marker (23 minutes on one
core for R11).

Sign-off reads each mode's SDC in one session for each corner, and the
register that sets a port delay's reference is the one nearest the mean
clock arrival at that corner. On R4's database the fabric ports and the
proc scan ports of func_120 took a different register at each of the
three corners, and yet another when the slow and fast corners were
loaded together. The constraints are therefore written for each corner.

Each timing model is written in a session with only its corner's
Liberty and parasitics loaded, because with several corners loaded the
fast model takes the slow corner's clock-to-output and hides hold misses
at the top. The session reads the written SDC of its mode and corner
without ``set_driving_cell``, port delays and clock uncertainty, since
``write_timing_model`` counts the clock port's driving cell into every
arc and the top adds its own uncertainty. ``write_timing_model`` leaves
the timing derates out of the model. The clock-to-output arcs stay
nominal, because the top's derates reach them as any cell's. The setup
and hold values are replaced with the flat design's derated figures,
because the top's derates never reach a check arc. Read back unchanged,
a model of func_120 at the slow corner of trial run R4 gave input setup
requirements up to 0.211 ns and hold requirements up to 0.204 ns below
the flat design's. The model also lacks the recovery and removal checks
of the resets, which scan shift times through the synchronizer bypass,
so these are added from the flat design. The setup values of the
asynchronous inputs (resets and ``region_sel``) in the functional
modes, which their constraints bound by ``set_max_delay`` alone, are
kept as written and so lack the derates. The typical models use the unscaled extraction, since
no SPEF is extracted at the typical corner.

``write_timing_model`` writes one delay table for each arc, and that
table comes from the late analysis: written again with the early derates
in place of the late ones, the model was the same (trial T20a,
``runs/t19_t20_views_check.rst``). Along the flat design's early
analysis the slews are shorter, so each early delay is less than the
late one times the ratio of the derates, most of all behind a slow edge.
In R11 the last flip-flop of chain 7 drives 268 fF of wire to its
scan-out gate with a slew of 0.86 ns late and 0.71 ns early, and a model
read alone gave the earliest clock-to-output of ``scan_out[7]`` 18.5 ps
late. The same session therefore writes a second model,
``mcfi_MODE_CORNER_min.lib``, for the early analysis. In it, each
clock-to-output table of an output timed against its clock holds the
flat design's earliest arrival at that output with each of the table's
seven loads on the port, divided by the early derate of the mode's SDC
(0.95), so that a top that applies that derate gets the flat figure. The
rest of the second model is the first's. A top reads the first with
``read_liberty -max`` and the second with ``read_liberty -min``.

Readback check
~~~~~~~~~~~~~~

``make check-views`` times every signal port with a port delay in two
sessions for each mode and corner. The first reads the routed database
with its SPEF at that corner and the mode's constraints without port
drivers, port delays and uncertainty. The second reads the abstract and
the two timing models (``read_liberty -max`` and ``-min``) into a wrapper
module that takes each pin of ``mcfi``
to a port of its own, with the mode's clocks, loads and derates. Both set
every port delay to 0 against the port's clock and measure each input's
setup, hold, recovery and removal requirement and each output's latest
and earliest clock-to-output time. A figure passes when the two agree
within 10 ps or 0.5%, whichever is larger. The check fails on any pin
that the abstract and the models do not share, and on a figure that only
one side has, and it lists the ports with no timed path. On R20 these
are 34 in the functional modes (the 25 fixed bits of the AXI read
address, ``m_axi_rresp[0]``, which drives nothing, and the eight scan
outputs, which are held low) and 28 in scan shift (the same AXI bits,
``m_axi_rresp[0]``, ``scan_en`` and ``scan_mode``). Because the input requirements are the flat design's by
construction, the check covers the writing and reading of those values.
For outputs it covers the first model's own arcs, and in the second
model tables measured at the table's loads, which the check reads at
the mode's load of 0.020 pF between the loads of 0.001 and 0.0468 pF.

``make check-views-selftest`` scales the rising and falling
clock-to-output tables of ``pix_de`` by 1.2, first in the func_120 slow
model for the late analysis and then in the one for the early analysis,
and passes only if the check fails on ``pix_de`` each time (on its
latest and on its earliest figure).

On R11's views as its ``make signoff`` built them, with one model for
each mode and corner, every mode and corner passed but scan_shift at the
slow corner, where the earliest clock-to-output of ``scan_out[7]`` was
18.5 ps later from the views (3.4581 ns) than flat (3.4396 ns), against
17.2 ps allowed (R9: largest difference 10.7 ps). With the two models,
built again from R11's database by ``make -j9 views`` at commit a08b847,
``make -j9 -k check-views check-views-selftest`` gave the results below.
Every figure is the views' value less the flat design's.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Figures
     - Largest difference (ns)
     - Result
   * - func_120
     - slow, typical, fast
     - 556 each
     - -0.0120, +0.0043, -0.0036
     - pass
   * - func_100
     - slow, typical, fast
     - 556 each
     - -0.0121, +0.0043, -0.0036
     - pass
   * - scan_shift
     - slow, typical, fast
     - 586 each
     - -0.0120, +0.0043, -0.0036
     - pass

The largest differences are the earliest clock-to-output of
``pix_data[22]`` at the slow corner (2.5105 ns flat and 2.4985 ns from
the views in func_120, 12.55 ps allowed), earlier from the views and so
on the safe side for hold; the check reads the table at 0.020 pF as a
straight line between its loads of 0.001 and 0.0468 pF, and the late
model gives -4.1 ps at the same output. The earliest clock-to-output of
``scan_out[7]`` in scan_shift at the slow corner now reads 3.4416 ns
(+2.0 ps). ``make check-views-selftest`` failed each bad model on
``pix_de``, as it must. The abstract check in ``flow/views_physical.tcl``
failed on a copy of R4's database with ``s_valid`` moved inside the die
and a ``VDD`` shape added on TopMetal1.

On R20's views as its ``make signoff`` built them, ``make -j2 -k
check-views`` passed in every mode and corner: 560 figures in each
functional mode and 590 in scan_shift, with the largest differences
+0.0072 to +0.0073 ns at the slow corner, +0.0043 to +0.0044 ns at the
typical corner and -0.0031 ns at the fast corner. The views of R20 are
committed in ``views/``, and ``signoff/mcfi.toml`` compares them with
the views that each ``make signoff`` builds (``[[rebuilt]]``).
