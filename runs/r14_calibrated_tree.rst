R14: calibrated clock wires and global-route margins
====================================================

Run R14 is ``make signoff THREADS=14`` from a clean clone of commit
245dd75 with an empty ``build/`` and an empty home folder. It builds the
registered strip requests of R13 (commit ae67da2) with three flow changes
over R13:

- Placement estimates give the clock wires 1.0e-3 kohm/um and 1.6e-4
  pF/um, the values that matched R13's extracted arrivals (trial T23,
  ``r13_strip_requests.rst``), so that the tree builder, the tree ends
  and the own check at the tree stage balance on routed delays.
- A macro clock pin that arrives more than 0.1 ns after its capture
  registers moves to an earlier tree net (trial T22).
- The global-route repair works to 65% slew and capacitance margins and
  0.10 ns of hold (``r12_eco_stops.rst``).

Its first global route stopped on ``EST-0104`` (inconsistent parasitics
state) in a design repair after the antenna repair, after 60 minutes.
That repair was taken out (commit b1e3d31, which changes only
``flow/grt.tcl``), and the same clone went on with ``make signoff
THREADS=14`` from the global-route stage, the earlier stages being up to
date. The second global route repeated the first up to the antenna
repair.

Stages
------

Slacks in ns from the flow's own reports (functional mode with the scan
enable free), setup at the slow corner and hold at the fast corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup
     - Hold (fast)
     - Notes
   * - synthesis to placement
     - 09:38
     - +0.84 at placement
     -
     - the same placement as R13 (ten threads)
   * - tree, scan_hold
     - 09:45
     - -0.017 after the tree
     - +0.049
     - 393 clock gates and 1,523 copies; five late branches and both
       bank 1 macro clock pins moved
   * - global route, first
     - 10:45
     -
     -
     - stopped on ``EST-0104`` after the antenna repair
   * - global route
     - 11:48
     - -0.211 before repair, +0.398 after
     - -0.316 before, -0.056 after
     - 0 overflow; 851 buffers and 584 resized cells for slew and
       capacitance (R13: 318), 160 diodes; the first round of the design
       repair took 48 minutes, mostly on one core
   * - detailed route
     - 12:12
     - +0.509 extracted
     - +0.071 extracted
     - 1,399 s; no slew or capacitance miss, so the ECO round made no
       repair and ran the antenna rounds only

Trees
-----

The own clock check on R14's tree stage used placement estimates with
the calibrated clock wires, and on ``route_before_eco.odb`` the extracted
wires of the detailed route (``eco_before_1_slow.spef``,
``eco_before_1_fast.spef``). The ECO round only repaired antennas after
that. Earliest and latest sink and skew, in ns:

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Tree stage, calibrated estimates
     - Routed, extracted wires
     - Limits
   * - proc
     - slow
     - 2.303 to 2.789 (0.486)
     - 2.248 to 2.928 (0.679)
     - 3.0, 0.6
   * - proc
     - fast
     - 1.081 to 1.315 (0.234)
     - 0.973 to 1.333 (0.360)
     - 3.0, 0.6
   * - pix
     - slow
     - 1.573 to 1.761 (0.188)
     - 1.579 to 1.768 (0.188)
     - 2.7, 0.5
   * - pix
     - fast
     - 0.770 to 0.827 (0.056)
     - 0.695 to 0.772 (0.076)
     - 2.7, 0.5
   * - fab
     - slow
     - 1.785 to 2.038 (0.253)
     - 1.706 to 1.972 (0.265)
     - 2.7, 0.5
   * - fab
     - fast
     - 0.862 to 1.013 (0.150)
     - 0.745 to 0.870 (0.124)
     - 2.7, 0.5

After the antenna rounds, the own check of ``make signoff`` on
``final.odb`` with ``eco_after_slow.spef`` and ``eco_after_fast.spef``
gave proc 2.248 to 2.932 ns (skew 0.684 ns) at the slow corner and 0.973
to 1.335 ns at the fast corner, with pix and fab as above. The proc tree
meets its insertion delay on the extracted wires and misses its skew by
0.084 ns. Proc sinks by class at the slow corner, on
the extracted wires (min, median, 90th percentile, max, in ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Sinks
     - Extracted
   * - gated, main trunk
     - 11,706
     - 2.289, 2.481, 2.558, 2.928
   * - free, delay trunk
     - 1,233
     - 2.376, 2.432, 2.554, 2.761
   * - macro, delay trunk
     - 12
     - 2.552, 2.694, 2.738, 2.756
   * - macro, main trunk (bank 1, moved)
     - 2
     - 2.248, 2.311
   * - gated, delay trunk
     - 8
     - 2.662 to 2.666

The free registers' trunk now has three delay buffers where R13's had
nine, and the spread of the 11,706 gated sinks up to their 90th
percentile is 0.27 ns. Two branches set the skew:

- The latest sinks are the 64 capture registers of
  ``u_strip.u_bank_2_hi`` (``u_strip.g_capture[5]``, 2.922 to 2.928
  ns). Their leaf hangs below ``delaybuf_68_proc_clk_120``, which
  ``clkbuf_6_42__f_proc_clk`` drives from 470 um away over a 759 um net,
  and which itself drives a 345 um net. Both nets are on the wide rule,
  and their wires take 0.31 and 0.33 ns on the extracted wires, against
  a median of 0.01 ns for a tree stage. The estimates, which follow the
  pins' Steiner tree, do not see the route round the strip macro column
  at the east edge. Capture registers of the other strip macros arrive
  at 2.5 to 2.6 ns (``u_strip.g_capture[3]`` at 2.545 ns).
- The earliest sink is ``u_strip.u_bank_1_hi.u_mem/A_CLK`` at 2.248 ns,
  0.30 ns before its capture registers. The macro clock rule moved its
  buffer to the macro pin, driven from ``delaybuf_72_proc_clk_120`` over
  a 395 um wide-rule net, to bring it within 0.03 ns before to 0.10 ns
  after its capture registers on the estimates; the routed wire is
  faster. Without it the earliest sink is at 2.289 ns, and the skew
  would be 0.639 ns.

Both branches were placed on wire estimates that the routed trees did
not keep. The next attempt would time the tree ends on global routes of
the clock nets, which follow the macro column, and move a macro clock
pin only where its read path needs it.

Sign-off
--------

``signoff run signoff/mcfi.toml`` in ``make signoff`` ended ``SIGNOFF
FAIL mcfi (not signed off): 29 passed; failed: rebuilt, record``. The
committed views are R11's, so ``rebuilt`` failed on 36 of its 37 files,
and the record failed because setup moved from R11's +0.051 ns to
+0.507 ns. Every check of the design passed, among them:

- setup +0.507 ns and hold +0.048 ns (``slack``, 63 items, every mode and
  corner), with 104,760 endpoints timed;
- slew, capacitance and fanout (``electrical``), clocks, port timing and
  constraints, antennas, routing, DRC, LVS, equivalence with the RTL and
  the netlist, the gate-level bench, IR drop and the grid;
- 155.6 Mpixel/s in the workload run, 127,970 synthesized cells, 76.2 mW.

The own checks of ``make signoff``: floorplan, scan shift, four-state
run and the clock mux switch simulation on the routed netlist passed;
the clock trees failed on the proc skew (above). The views were built by
the run and not committed, and ``--record`` and ``--release`` were not
run, since the proc skew keeps the run from a release.

Pictures
--------

``r14_placement.png`` (cells by unit), ``r14_clock_trees.png``,
``r14_congestion.png`` (global route) and ``r14_route.png``, drawn by
``make pictures PICTURE_RUN=r14`` from R14's databases.
