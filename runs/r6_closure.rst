R6: causes read from run R5, trials T7 to T9, and the sign-off run
=================================================================

Causes read from R5
-------------------

Each was read from R5's databases (``/final.odb``, ``grt.odb``) and its
extracted wires (``eco_after_slow.spef``), with the scripts of this
record's trials.

* **Slew and capacitance on the strip data broadcast.** ``place11773``
  (``sg13g2_buf_2``), behind ``u_strip.u_writer.write_data[63]`` at
  (2,833, 786) um, drives the ``pin_data[63]`` registers of three strip
  macros at x = 2,866 um and y = 223, 1,089 and 1,591 um. The net spans
  1,377 um, but its detailed route is 4,914 um long (1,862 um on Metal4,
  2,887 um on Metal5), and it reads 934 fF extracted at the slow corner
  against 240 fF estimated from placement. The strip macros block the
  vertical layers, so the net runs round the west side of the macro
  column and into each channel and out again. Of the 400 nets with the
  most extracted capacitance, 323 have a span over 300 um and read 2.68
  times their placement estimate (median); a random sample of 400 nets
  reads 0.50 times. The global-route repair saw the detours (40 slew and
  45 capacitance misses, 77 buffers), but it ran once: the nets of its own
  buffers, routed incrementally, detour as well and were not repaired
  again. The ECO repaired on extracted wires, then on placement estimates
  of every net, where no detour shows, and its new global route made the
  detours again.
* **Clock slew.** The worst pin, ``u_fetch.u_issue.read_addr[13]/CLK`` at
  181.6 ps, sits on ``clknet_1_0__leaf_u_fetch.u_issue.address_clk_clone2``:
  one ``sg13g2_buf_16`` drives 1,425 um of wire (715 um on Metal4, 688 um
  on Metal5) to four registers at y = 816 and 1,527 um. 30 clock nets that
  reach registers span more than 350 um, the longest
  ``clknet_5_21__leaf_proc_clk_regs`` (1,294 um), a leaf of the strip
  macros' ungated pin registers that set the proc insertion delay.
* **Hold in scan_shift at the fast corner (-2.5 ps).** The scan_shift
  session repairs hold on placement estimates with the 0.05 ns margin of
  the global-route stage, and the ECO's new route moved the wires of
  ``u_axi.u_ar_fifo.rd_gray[0]`` to ``u_rd_gray_sync.stage_1[0]``.
* **Antenna.** The ECO route's antenna rounds went from 16 nets to 3, 1
  and 1; the flow stopped after three rounds and left one net to
  sign-off.
* **fab skew.** After the free-root balance buffer, the spread lies between
  gated branches: the stream FIFO's word gates clock 0.51 ns before the AXI
  read FIFO's.

Changes (commits f096814 and 28b973e)
-------------------------------------

* Global-route stage and the ECO's new global route: repair of slew and
  capacitance on global-route parasitics, repeated (up to four rounds)
  until none is left, then setup with the 0.69 ns margin and hold, then
  slew and capacitance again. The ECO's global route now repairs as the
  global-route stage does, where before it only routed.
* The changed nets of each repair are routed incrementally with
  congestion allowed, and where overflow is left, the whole design is
  routed again with 100 congestion iterations: the incremental route
  stopped on ``GRT-0116`` after 123 repair buffers in trial T7.
* Clock nets whose pins span 300 um or more get a rule of twice the width
  and spacing (0.40 um wide, 0.42 um apart) on Metal3 to Metal5.
* fab tree: each clock gate whose registers come more than 0.40 ns before
  the latest fab sink gets an ``sg13g2_buf_4`` ahead of its clock pin, in
  turn with the free-root balance buffers, until the spread is under
  0.40 ns.
* scan_shift hold repair with the ECO's 0.1 ns margin.
* Up to five antenna rounds after a detailed route, each taken only while a
  violation is left.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Input, threads
     - Result
   * - T7
     - R5's ``place.odb``; tree stage (without the gate balance, which came
       later) and global-route stage of f096814 with the congestion
       fallback of 28b973e; 8 threads
     - 139 clock nets on the wide rule; slack after the tree +0.126 ns
       setup, +0.061 ns hold (slow), as R5. Global route: -0.410 ns setup
       before repair; slew and capacitance misses 80 and 74, then 15 and
       11, 15 and 10, and none (123, 23 and 20 buffers; the incremental
       route left overflow twice and the whole design was routed again);
       221 hold buffers; after repair +0.285 ns setup, +0.086 ns hold at
       the slow corner and -0.051 ns hold (TNS -1.074 ns) at the fast
       corner, which the ECO repairs on extracted wires. R5's global-route
       stage ended at +0.023 ns setup.
   * - T7, gate balance
     - T7's tree, the fab balance of f096814 run alone; 2 threads
     - fab 2.147 to 2.652 ns (0.505 ns) with the free-root buffer; 32
       gates delayed, then a second free-root buffer: 2.268 to 2.652 ns
       (0.384 ns), on placement parasitics at the slow corner.
   * - T8
     - R5's ``eco_scan.odb``; the ECO's new global route of f096814; 4
       threads
     - -0.231 ns setup on the new global route before repair (R5's ECO had
       +0.021 ns on the first route's extracted wires); 20 slew and 4
       capacitance misses, none after 15 buffers; 14 hold buffers; after
       repair +0.271 ns setup, +0.134 ns and +0.052 ns hold (slow, fast).
   * - T9
     - T7's ``grt.odb``; detailed route, then the ECO inside the same
       session (``flow/trials/route_session_eco.tcl``); 6 threads
     - Detailed route of T7's global route: 0 violations after 3,238 s,
       then antenna rounds of 25, 5, 3 and 0 nets. Extracted: +0.128 ns
       setup, +0.128 ns hold at the slow corner and +0.004 ns at the fast
       corner, before any ECO. The ECO's repair on the extracted wires (31
       resized cells, 27 buffers, 574 hold buffers at its 0.1 ns margin)
       left +0.100 ns setup and +0.100 ns hold at the fast corner. The
       wires were taken off only the 5,402 nets whose pins or cells changed
       (of 97,586); a plain ``global_route`` routed those in 45 s, and the
       detailed router, in the same session, started its first pass at
       12,663 violations, where the same route from a saved database
       started at 206,418 to 592,731 (E2, E3) and the whole new route of
       R6 at 29,381. It reached 0 violations after 2,158 s, with the other
       92,184 nets' wires in place. Antenna rounds then found 47, 12, 3
       and 1 nets; the last round and the extraction after the change had
       not finished when this record was written, so T9 has no slack
       after its ECO route.

Sign-off run R6
---------------

``make signoff`` from a clean checkout of commit 28b973e at eight threads,
started with build/ empty. Stage figures at the slow corner in func_120
(hold also at the fast corner), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - tree
     - placement
     - +0.126
     - +0.061, +0.044
     - 139 clock nets on the wide rule; fab 2.275 to 2.660 ns (0.385 ns)
       after 32 gate delays and the free-root buffers
   * - global route, before repair
     - global route
     - -0.484
     - -0.302, -0.237
     -
   * - global route, after repair
     - global route
     - +0.329
     - +0.118, -0.002
     - slew and capacitance misses 55 and 42, then 6 and 16, then none
   * - detailed route
     - extracted
     - +0.250
     - +0.092, +0.016
     - 0 violations after 2,373 s; antenna rounds of 29, 10 and 0 nets
   * - ECO, after repair
     - extracted, then placement
     - +0.250, +0.369
     - +0.272, +0.100 (placement)
     - 25 buffers for slew and capacitance; 556 and 459 hold buffers
   * - ECO, scan_shift
     - placement
     - +3.343
     - +0.272, +0.100
     - scan_clk delayed by 9 buffers to the pix tree and 2 to the fab
       tree; 149 hold buffers (before: -0.501, -0.226)
   * - ECO, new global route
     - global route
     - +0.221
     - +0.283, +0.052
     - slew and capacitance misses 21 and 5, then 1 and 0, then none
   * - ECO, detailed route
     - extracted
     - -0.187
     - +0.268, +0.083
     - 29,381 violations in the first pass, 0 after 2,769 s; antenna
       rounds of 19, 9, 5, 1 and 0 nets

The global-route stage gap of R5 (+0.023 ns at the global route, -0.666 ns
extracted) is gone: +0.329 ns at the global route and +0.250 ns extracted.

After the ECO's whole new route the worst setup path is no longer on the
strip: ``u_fetch.u_fill.free[0]`` to ``u_fetch.u_request.masks[10]``, with
a 0.67 ns ``sg13g2_dlygate4sd3_1`` (``hold37058``) right after the
launching register and ``sg13g2_nor2_1`` and ``sg13g2_inv_1`` gates of
0.6 to 1.06 ns each on long wires. The delay cell comes from the ECO's
hold repair at its 0.1 ns margin, which judged the path's setup on
placement estimates (+0.369 ns). The main route had closed setup with
+0.250 ns; the ECO's hold margin and its new route of every wire took
0.437 ns from it. Trial T9 shows the alternative: the ECO inside the
route's own session, rerouting only the changed nets.

Pictures of R6, drawn by ``make pictures`` from its placed, global-route
and final databases: ``r6_placement.png``, ``r6_clock_trees.png``,
``r6_congestion.png`` and ``r6_route.png``.

The own clock check on R6's routed design (``own_clocks.log`` of the
run): proc 2.555 to 3.135 ns at the slow corner (skew 0.580 ns, insertion
over its 3.0 ns limit), pix 1.943 to 2.037 ns, fab 2.268 to 2.652 ns
(skew 0.385 ns, passing; 0.294 ns at the fast corner).

The sign-off of R6 (its ``make signoff`` was cut off during the own
checks and run again on the kept build) ended ``SIGNOFF FAIL``, 26 checks
passing. Setup -0.183 ns in func_120 (12 endpoints, TNS -1.279 ns),
89 slew and 107 capacitance misses at the slow corner (the strip writer's
data broadcast, ``place11834/X`` at 884.2 fF), two window cache data pins
over the macro's slew limit at the typical and fast corners, the clocks
check on the pending row for clock slew that no longer fails (worst
133.4 ps), and the record check on figures that moved since R5. Hold
passes in every mode (+0.062 ns in scan_shift and +0.084 ns in func_120
at the fast corner), and so do antennas, routing, DRC, LVS and IR drop.
The own checks pass except proc insertion (3.135 ns). On R6's final
database, extracted again, the flow's own count finds 91 slew and 107
capacitance misses, so the repair reads the same limits as sign-off: the
misses came back with the whole new route.
