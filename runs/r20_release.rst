R20: version 1.2 laid out
=========================

Run R20 is ``make signoff THREADS=14`` of version 1.2 with the fill
budget of run B13 (``b13_fill_budget_waits.rst``). It was started at
00:56 from a clean clone of commit 92fc8a0 with an empty ``build/`` and
an empty home folder, on a machine laid anew.

Earlier attempts
----------------

The first attempt, on the sources of commit 8cc1bde, stopped in its tree
stage with a segmentation fault inside ``global_route -end_incremental``:
the stage had moved the driver ``clkbuf_6_42__f_proc_clk`` of a clock
net that detours round the strip macro column to the mouth of its
channel, a spot off the rows' sites, and the router legalized the driver
itself (``GlobalRouter::updateDirtyRoutes`` into
``Opendp::detailedPlacement``, then ``dbInst::setLocation`` calling back
into ``GlobalRouter::addDirtyNet``). Since commit 6e7b281 the tree stage
puts a moved clock driver, and a macro clock buffer moved to its pin, on
the nearest free site of a row in the row's orientation (within 80 um)
before the incremental route ends (``free_site`` and
``move_to_free_site`` in ``flow/clock_tail.tcl``).

The CI rehearsal CI4 on 6e7b281 then failed at the floorplan check: the
netlist fills 52.7% of the frozen outline, against 52% and 0.5% either
side. Version 1.2's fill budget history adds 128 flip-flops and the
entry decode (about 10,600 um2 of cells); R19's netlist stood at 52.5%.
Since 92fc8a0 the check allows 0.5% below and 1.0% above.

A second attempt, a clean clone of 92fc8a0, reached the detailed route
before its machine was shut down; its logs went with the machine. Its
figures up to the global route stage, as read during that attempt, are
the ones below, so this run repeated it there.

Synthesis to the scan shift stage
---------------------------------

Synthesis gave 132,073 cells with the ABC buffers (R16: 127,971) and
1,215,071 um2 of cells without them: 52.7% of the core at the
floorplan. After the tree: setup +0.233 ns, hold +0.068 ns slow and
+0.045 ns fast.

The tree stage screened the three proc clock nets that run round the
strip macro column (``clknet_6_42``, ``clknet_6_40`` and
``clknet_leaf_228``, global routes of 2,110, 1,562 and 1,850 um over
pins' boxes of 726 to 819 um) and undid each move of the driver to the
channel's mouth, since the detour stayed: the sum of squares of the two
nets' lengths rose (5.27 against 4.56 mm2 for ``clknet_6_42``). No macro
clock pin was moved. On the clock nets' global routes at the slow
corner, after the tree: proc 2.139 to 2.607 ns (skew 0.468 ns, earliest
``u_strip.u_bank_1_lo.u_mem/A_CLK``), pix 1.527 to 1.701 ns, fab 1.732
to 1.937 ns. The scan shift stage repaired hold in scan_shift from
-0.421 ns slow and -0.206 ns fast to +0.116 and +0.100 ns.

Global route
------------

No overflow. Before repair: setup +0.111 ns, hold -0.186 ns slow and
-0.447 ns fast (TNS -4.154 ns). The design repair on the SPEF over
placement estimates made 483, 78, 16 and 8 buffers in four rounds and
left 15 slew misses on the new global route; setup and hold repair
(254 hold buffers) then gave setup +0.507 ns, hold +0.147 ns slow and
+0.039 ns fast.
The design repair after timing left 9 slew misses after four rounds
(17, 20, 9 and 6 before each). After the antenna repair (five
iterations, none left), at the end of the stage at 02:26: setup +0.508
ns slow, hold +0.024 ns slow and -0.117 ns fast (TNS -0.458 ns), 69%
utilization (3,565,146 um2), no overflow. These figures equal the
second attempt's.

Detailed route and engineering change
-------------------------------------

The detailed route took 2,801 s and ended with no violation. On its
extracted wires (ECO round 1, before the change): setup +0.015 ns slow,
hold +0.005 ns slow and -0.082 ns fast (TNS -0.632 ns), 2 slew misses,
both at window cache data inputs (``u_wcache.u_prev_0.u_mem/A_DIN[6]``
and ``u_wcache.u_next_0.u_mem/A_DIN[10]``). The worst setup path in
func_120 is the scan input ``scan_in[4]`` into the scan input of
``u_strip.u_bank_2_lo.pin_data[63]``: its input delay of 5.0 ns, two
hold delay cells, and the second of them driving 0.180 pF with a 1.141
ns slew, which the flow's electrical check does not count as a miss. The next setup endpoints have 0.48 ns
and more (``report_checks`` on ``route_before_eco.odb`` with the round's
SPEF, read outside the flow).

The ECO round inserted 20 hold buffers and sized up the two drivers of
the slew misses (``wire37687`` from ``sg13g2_buf_8`` to
``sg13g2_buf_16``, ``wire37536`` from ``sg13g2_buf_4`` to
``sg13g2_buf_8``), then routed the 290 changed nets again (1,207 s, no
violation). Four antenna rounds (26, 9, 4 and 2 violations before each)
left none. The second round's extraction found no miss, so the loop
ended there at 05:19: setup +0.013 ns slow, hold +0.151 ns slow and
+0.027 ns fast, 69% utilization (3,565,803 um2). The route stage took
2 hours 53 minutes (02:26 to 05:19), of which the four antenna rounds
took about an hour and a half, each a detailed route of its own. The final stage, the GDS and the views followed by 05:30.

Own checks
----------

``make signoff`` built the views and started its ``signoff run`` beside
the own checks. That run was stopped once the views were built, because
it compares them with the views committed before, release 1.1's of R16,
which lack ``axi_error``, and two sign-off runs do not fit in memory
(R16's record). R20's views were committed at d728b83, and ``signoff
run signoff/mcfi.toml --record`` on R20's build at that commit (below)
is R20's sign-off.

``own-clocks`` passed in func_120, func_100 and scan_shift on the
extracted wires. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - Sinks
     - 120 Hz source (ns)
     - 100 Hz source (ns)
     - scan_clk (ns)
     - Skew, limit (ns)
   * - proc
     - 13,161
     - 2.204 to 2.734
     - 2.203 to 2.733
     - 2.054 to 2.584
     - 0.530, 0.6
   * - pix
     - 266
     - 1.516 to 1.705
     - 1.516 to 1.705
     - 2.222 to 2.410
     - 0.189, 0.5
   * - fab
     - 2,136
     - 1.689 to 1.953 (fab_clk)
     - the same
     - 2.008 to 2.273
     - 0.264, 0.5

R16 had 2.280 to 2.838 ns on the proc tree (skew 0.558 ns). At the fast
corner the proc tree runs 0.952 to 1.253 ns. ``own-floorplan`` passed
(core 2873.3 x 1795.5 um, 52.7% at the floorplan, pins on their sides),
``own-scan-shift`` passed on eight chains, and ``own-four-state`` passed,
its bad input failing as it must.

``own-clock-switch`` failed at the slow corner, as on R16: every high
pulse of both muxes 10 ps under the half period (4.156 ns proc, 7.022 ns
pix), and at seeds 3 and 8 both muxes restarted on the 100 Hz sources
after overlaps of all three resets of 181 and 235 ps. The fast corner
passed, the RTL runs and the bad netlist behaved as they must, and every
switch was done within 5.41 cycles (``doc/clock_switch.rst``, written by
``make clock-switch-report RUN=R20
SWITCH_BUILD=build/mcfi/own_clock_switch`` from this run's logs).

``make -j2 -k check-views`` on R20's views passed in all nine modes and
corners (largest difference +7.3 ps at the slow corner), with 34 ports
without a timed path in the functional modes and 28 in scan_shift.
``make integration-tables TABLE_RUN=R20`` and ``make pictures
PICTURE_RUN=r20`` ran on R20's build; ``runs/r20_route.png`` and the
other three pictures are committed.

Sign-off
--------

``signoff run signoff/mcfi.toml --record`` at d728b83 on R20's build, in
a clone beside the project whose ``build`` is a link to R20's, ended
``FAIL slack`` (setup -0.027 ns in func_120 at the slow corner, one
endpoint of 33,730) and passed lock, rebuilt (37 of 37 against R20's
committed views), design, size, structure, bench, equiv, coverage,
crossings, antenna, grid, parasitics, electrical, corners, mutants,
placement, drc, rtl, power, lvs, macros, constrained, clocks,
exceptions, sdc, ir, routing, gatesim, goals and faults, in about 67
minutes: ``SIGNOFF FAIL mcfi (not signed off): 30 passed; failed: slack;
not applicable: frozen, levels, record``. It wrote R20's figures into
``runs/signoff.csv`` (committed): 157.3 Mpixel/s, 132,063 synthesized
cells, 64,064 logic cells and 15,561 registers, setup -0.027 ns, hold
+0.0105 ns, 75.1 mW, 106,085 timed endpoints. Clock slew 44.5 ps at
most, port skew 0.299 ns at most.

From the run's timing reports: hold +0.0105
ns at the fast corner in every mode (``u_fetch.u_fill.write_data[16]``
into a window cache macro's data input), +0.133 ns at the slow corner;
setup +1.427 ns in func_100 and +3.354 ns in scan_shift at the slow
corner; static IR drop 0.14% on VDD and 0.11% on VSS.

The failing endpoint (``timing/func_120/slow_1p08V_125C/setup.rpt``):
``scan_in[4]`` has an input delay of 5.0 ns after the proc tree's mean
arrival (2.338 ns, at the register clock pin that the constraints take
for it), then ``hold37865``
(``sg13g2_dlygate4sd3_1``, 0.587 ns), the input buffer ``input31391``
(0.350 ns, 108 fF) and ``hold37866`` (``sg13g2_dlygate4sd3_1``, 1.569
ns into 181 fF, slew 1.145 ns) into the scan input of
``u_strip.u_bank_2_lo.pin_data[63]``, whose clock arrives at 2.393 ns
(10.726 ns in the next cycle). The route stage's extraction gave the
same path +0.013 ns with the capture clock at 2.438 ns: sign-off's wires
put the capture clock 45 ps earlier. The route stage's ECO repairs only
negative slack, so it left the path alone. The functional constraints time the scan inputs too, with 5.0 ns of
the period after the tree's mean arrival
(``constraints/mcfi_functional.sdc``); in scan_shift, where the path is
used, setup passed. Not attempted in
this run: a setup margin in the route stage's repair, or a driver beside
the register (the delay cell sits at (2200.8, 230.6) um).

No ``--release`` run was made, since the record run did not pass.
