Runs
====

One row for each run that decided something. Placement figures are at
the slow corner in mode func_120 with placement parasitics, 5% OCV
derates and 3% setup uncertainty (proc_clk_120 has 8.333 ns). Overflow is
from a global route after detailed placement. DRC is not run before
routing. Area is synthesized cell area without the ABC buffers that the
floorplan removes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - ec3d361
     - Yosys count, LANES = 2
     -
     -
     -
     -
     -
     - 1,222,875
     - ``s1_first_synthesis.rst``
   * - B1
     - 63dc4f9
     - bench, 9 runs
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - P1
     - d845d1d
     - detailed placement
     - -0.82
     -
     - not run
     -
     - not run
     - 1,210,497
     - ``p1_hit_check.rst``
   * - P2
     - bc6fb3d
     - detailed placement, no setup repair
     - -5.39
     - -81,117
     - not run
     - 0
     - not run
     - 1,145,846
     - ``p1_hit_check.rst``
   * - P3
     - 379eef1
     - detailed placement
     - -1.29
     - -15.39
     - not run
     - 0
     - not run
     - 1,165,382
     - ``p1_hit_check.rst``
   * - P4
     - 379eef1 with flow updates of 04d230e
     - detailed placement
     - +0.84
     - 0
     - not run
     - 0
     - not run
     - 1,165,382
     - ``p1_hit_check.rst``
   * - P5
     - 3532f38
     - detailed placement
     - +0.83
     - 0
     - not run
     - 2,530
     - not run
     - 1,165,382
     - ``p5_placement.rst``
   * - B3
     - 3532f38
     - bench, 9 runs
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - M1
     - 3532f38
     - mutants
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - C1
     - 3532f38
     - coverage
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - B4, M2
     - 467224b
     - bench, 10 runs; mutants
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - B5, M3
     - 915d405
     - bench, 12 runs; mutants
     -
     -
     -
     -
     -
     -
     - ``b5_reset_sequencing.rst``
   * - P6
     - 4a1b0ce (RTL of 3532f38)
     - detailed placement
     - +0.08
     - 0
     - not run
     - 0
     - not run
     - 1,165,382
     - ``p6_channel_blockages.rst``
   * - CT1
     - 67a86f8
     - clock tree
     - +0.245
     - 0
     - +0.046 (fast)
     -
     - not run
     -
     - ``ct1_clock_tree.rst``
   * - B6, M4
     - 8ffed5f
     - bench, 12 runs; mutants
     -
     -
     -
     -
     -
     -
     - ``b1_bench_bring_up.rst``
   * - B7, M5
     - aea2a44
     - bench, 11 runs; mutants
     -
     -
     -
     -
     -
     -
     - ``b7_fill_budget.rst``
   * - B8, M6, C2
     - 198437a
     - bench, 7 runs; mutants; coverage
     -
     -
     -
     -
     -
     -
     - ``b8_bench_grouping.rst``
   * - B9
     - e6cf3ff
     - bench, 7 runs; basic_100 with seeds 1 to 100
     -
     -
     -
     -
     -
     -
     - ``b9_scan_pause_restart.rst``
   * - CT2
     - 67a86f8 with flow of 99dd915
     - clock tree only, variants
     -
     -
     -
     -
     - not run
     -
     - ``ct2_gate_cloning.rst``
   * - R1
     - 99dd915 (RTL of 3532f38)
     - detailed route, fill, GDS; trial sign-off
     - -0.038
     -
     - -0.030 (fast)
     - 0
     - not finished
     -
     - ``r1_first_route.rst``
   * - CT3
     - 582ea90 (RTL of 693682e)
     - clock tree
     - -0.009
     - -0.009
     - +0.023 (fast)
     -
     - not run
     -
     - ``r2_signoff.rst``
   * - R2
     - a06b040 (netlist of 693682e)
     - GDS; whole sign-off, three modes
     - -0.811
     -
     - -0.125 (func), -0.517 (scan_shift)
     - 0
     - not finished (4 of 6 extra-rule parts clean)
     -
     - ``r2_signoff.rst``
   * - R3
     - 370f7f3 (RTL of 693682e)
     - GDS with the ECO stages; whole sign-off, three modes: SIGNOFF FAIL
     - -3.547
     - -16.54
     - met (func and scan_shift)
     - 0
     - 2 (M2.b, main rules); routing check 19,306 markers
     -
     - ``r3_signoff.rst``
   * - R4
     - d61e80c, on R3's routed database
     - ECO trial to the ECO route; no sign-off run
     - -2.040
     - -14.894
     - +0.085, +0.004 (fast)
     - 0
     - 0 markers in six ``drt::check_drc`` windows (R3: 392 to 4,033)
     -
     - ``r4_eco_sessions.rst``
   * - B10
     - b198e1e
     - bench, 7 runs (whole_100 with a frame at phase 64)
     -
     -
     -
     -
     -
     -
     - ``b10_fill_budget_phase.rst``
   * - T1
     - a394d74 (strip input registers, before the fill budget change)
     - trial, synthesis to global route, 4 threads
     - -0.121
     -
     - +0.130 (slow), -0.261 (fast, one endpoint)
     - 0
     -
     -
     - ``t1_strip_registers.rst``
   * - T2
     - tree stage of this record, on T1's placement
     - trial, tree stage only, 8 threads
     - +0.114
     - 0
     - +0.088, +0.040 (fast)
     -
     -
     -
     - ``t1_strip_registers.rst``
   * - T3
     - a6916fa, tree stage on T1's placement
     - trial, tree stage only, 8 threads
     - +0.089
     - 0
     - +0.063, +0.038 (fast)
     -
     -
     -
     - ``r5_closure.rst``
   * - T4
     - T3 with far leaves moved (not kept)
     - trial, tree stage only, 3 threads
     - +0.089
     - 0
     - +0.073, +0.038 (fast)
     -
     -
     -
     - ``r5_closure.rst``
   * - E1 to E3
     - ECO route of the changed nets on R4's databases (not kept)
     - trial, ECO global and detailed route, 3 threads; stopped
     -
     -
     -
     -
     - DRT-1010 (E1); 206,418 to 592,731 violations in the first pass (E2, E3)
     -
     - ``r5_closure.rst``
   * - T5
     - tree stage with the fab balance buffer, on R5's placement
     - trial, tree stage only, 4 threads
     - +0.126
     - 0
     - +0.061, +0.044 (fast)
     -
     -
     -
     - ``r5_closure.rst``
   * - T6
     - global-route stage with a 0.69 ns setup margin, on T5's tree
     - trial, global route and repair, 5 threads
     - +0.369
     - 0
     - +0.121, +0.026 (fast)
     - 0
     -
     -
     - ``r5_closure.rst``
   * - R5
     - a6916fa
     - GDS with the ECO stages; whole sign-off, three modes: SIGNOFF FAIL
     - -0.507
     - -2.485
     - -0.003 (scan_shift, fast), met elsewhere
     - 0
     - 0 (main rules); routing check clean
     - 1,198,353
     - ``r5_closure.rst``
   * - T7
     - tree and global-route stages of f096814 and 28b973e, on R5's
       placement
     - trial, tree and global route with repair, 8 threads
     - +0.285
     - 0
     - +0.086, -0.051 (fast)
     - 0
     -
     -
     - ``r6_closure.rst``
   * - T8
     - the ECO's new global route with repair (f096814), on R5's
       ``eco_scan.odb``
     - trial, ECO global route and repair, 4 threads
     - +0.271
     - 0
     - +0.134, +0.052 (fast)
     - 0
     -
     -
     - ``r6_closure.rst``
   * - T9
     - T7's global route; detailed route, then the ECO in the same
       session, rerouting only the changed nets
     - trial, detailed route and ECO, 6 threads
     - +0.128 extracted after the route (+0.100 after the ECO's repair); not measured after the ECO route
     - 0
     - +0.128, +0.004 (fast) after the route
     - 0
     - 0 violations after the ECO's detailed route
     -
     - ``r6_closure.rst``
   * - R6
     - 28b973e
     - make signoff at 8 threads: SIGNOFF FAIL (setup, slew,
       capacitance; clocks on a stale pending row; record); own checks
       pass but proc insertion 3.135 ns
     - +0.250 after the route, -0.187 after the ECO route, -0.183 at
       sign-off
     - -1.291 after the ECO route, -1.279 at sign-off (12 endpoints)
     - +0.268, +0.083 (fast) after the ECO route; sign-off +0.084
       (func_120), +0.062 (scan_shift), fast
     - 0
     - 0 violations after each detailed route; sign-off DRC, routing,
       LVS and antenna clean; 89 slew and 107 capacitance misses
     -
     - ``r6_closure.rst``
   * - R7
     - 60de982
     - make signoff at 8 threads; stopped in the ECO's detailed route
       on DRT-0206 at two tree nets renamed after the main route
     - -0.700 at the global route before repair, +0.259 after,
       +0.255 extracted after the route
     - 0
     - +0.072, +0.027 (fast) extracted after the route
     - 0
     - 0 violations after the main route; 307 slew and 202 capacitance
       misses on its extracted wires
     -
     - ``r7_closure.rst``
   * - T10
     - R7's ``grt.odb``; route stage of 75de04a with no antenna rounds
       and one ECO round
     - trial, detailed route and one ECO round, 8 threads
     - +0.227 extracted after the route, +0.138 after the ECO route
     - 0
     - +0.064, +0.027 (fast) after the ECO route
     - 0
     - 0 violations after the ECO route (6,445 in its first pass);
       63 slew and 118 capacitance misses left
     -
     - ``r7_closure.rst``
   * - T11
     - R7's ``scan_hold.odb``; global-route stage with
       ``repair_design -max_wire_length 600``
     - trial, stopped in the global-route repair after 20 minutes
       (RSZ-0065, critical wire length 1,435 um)
     -
     -
     -
     -
     -
     -
     - ``r7_closure.rst``
   * - T12
     - R7's ``scan_hold.odb``; global-route stage of 552e180 (repair to
       45% slew and capacitance margins)
     - trial, 8 and 6 threads; the repair inserted 275 buffers in 260
       nets and resized 241 cells, then the antenna repair stopped on
       GRT-0183 at a wide-rule clock net, and a new global route in that
       session on GRT-0172
     - -0.700 at the global route before repair
     -
     - -0.061, -0.097 (fast) before repair
     - 0
     -
     -
     - ``r8_closure.rst``
   * - R8
     - 552e180, then 13cf46f from the global route
     - make signoff at 8 threads: SIGNOFF FAIL (clocks: slew;
       electrical: capacitance and a stale pending row; slack open on
       pending); 27 checks pass; own checks pass but proc insertion
       3.135 ns
     - -0.700 at the global route before repair, +0.259 after,
       +0.174 extracted after the route, -0.296 after the ECO,
       -0.310 at sign-off
     - -2.166 after the ECO, -2.248 at sign-off (8 endpoints)
     - sign-off +0.095 slow, +0.022 fast (func_120 and scan_shift)
     - 0
     - sign-off DRC, routing, LVS and antenna clean; 2 capacitance
       misses, 0 slew; 2 clock pins at 169.95 ps (typical)
     - 2,035,263 (placed cells, sign-off)
     - ``r8_closure.rst``
   * - T13
     - R8's ``grt.odb``; route stage of 89a5bd9
     - trial, 6 threads; detailed route as R8; ECO round 1 left the 13
       diode-only fanout nets alone, found no setup miss, added 2 hold
       buffers and routed 25 changed nets again; the session ended in
       the first antenna round after that route
     - +0.174 extracted after the route
     -
     - +0.107, +0.022 (fast) after the ECO repair
     -
     - 0 slew, 3 capacitance misses after the route
     -
     - ``r8_closure.rst``
   * - T14
     - R8's ``place.odb``; tree stage of add50d3 (gate copies within
       200 um)
     - trial, 4 threads, tree stage; fab insertion 2.701 ns and proc
       skew 0.606 ns at this stage
     - +0.057 after the tree
     -
     - +0.086, +0.017 (fast)
     -
     -
     -
     - ``r9_closure.rst``
   * - T15
     - R8's ``place.odb``; tree stage of 3daa51f (within 400 um)
     - trial, 4 threads, tree stage; proc 3.136 / 0.582 ns, fab
       2.540 / 0.369 ns
     - +0.107 after the tree
     -
     - +0.056, +0.041 (fast)
     -
     -
     -
     - ``r9_closure.rst``
   * - T16
     - R9's ``6_final.odb``; flow/trials/clock_mux_distortion.tcl
       (commit 8913991)
     - trial, one session of one thread for each form and corner: the
       clock mux path's low-pulse loss on placement estimates, 73 to 76
       ps (slow) as routed, 59 to 61 ps by sizing, 29 to 34 ps with NAND
       gating, -3.3 to +3.7 ps with every stage a NAND2 (taken into the
       RTL)
     -
     -
     -
     -
     -
     -
     - ``t16_clock_mux_distortion.rst``
   * - R9
     - 3daa51f, then b6fe8d9 from the route stage (14 threads)
     - make signoff at 8 threads: every design check passes; SIGNOFF
       FAIL on three stale pending rows and the record; SIGNOFF PASS
       (29 checks) with ``--record`` after they were removed; own checks
       pass but proc insertion 3.143 ns
     - -0.298 at the global route before repair, +0.282 after,
       +0.176 extracted after the route, +0.175 after the ECO,
       +0.180 at sign-off
     - 0 at sign-off
     - sign-off +0.183 slow, +0.028 fast (every mode)
     - 0
     - sign-off DRC, routing, LVS and antenna clean; 0 slew,
       capacitance and fanout misses; clock slew 103.9 ps (typical)
     - 2,038,100 (placed cells, sign-off)
     - ``r9_closure.rst``
   * - R10
     - 8913991 (NAND2 clock muxes)
     - make signoff at 14 threads from a clean clone; stopped in ECO
       round 1 by a segmentation fault in the setup repair's buffer
       removal move (GlobalRouter::getPinGridPositions from
       Resizer::makeBufferedNetGroute); the ECO now sizes only (5742bda);
       own clock check on its tree stage: proc 3.135 ns, skew 0.762 ns
       (earliest sink of the main branch at 2.436 ns, T15's earliest at
       2.554 ns; latest, a strip macro clock pin, at 3.135 ns as in T15)
     - -0.785 at the global route before repair, +0.428 after,
       -0.101 extracted after the route (4 strip address endpoints)
     - -0.285 extracted
     - +0.219 slow, -0.159 fast at the global route after repair;
       +0.200 slow, +0.043 fast extracted
     - 0
     - 0 slew, 2 capacitance misses extracted
     -
     - this table
   * - T18
     - R10's ``route_before_eco.odb`` and round 1 wires;
       flow/trials/eco_sizing_order.tcl
     - trial, one thread: the ECO's sizing-only setup repair stopped
       with a segmentation fault (GlobalRouter::addDirtyNet) ahead of
       the hold repair, and after it sized two cells; the ECO now sizes
       after its hold repair (6ca0188)
     - -0.101 before, +0.049 after sizing (no route)
     - -0.285 before, 0 after
     - +0.043 fast, unchanged
     -
     - 2 capacitance misses, left to the driver sizing
     -
     - this table
   * - R11
     - 6ca0188
     - make signoff at 14 threads from a clean clone, uninterrupted:
       every design check passes; SIGNOFF FAIL on the record alone
       (setup moved from +0.180 ns); own checks pass but the proc tree
       (3.145 ns, skew 0.769 ns); the same figures as R10 up to the
       detailed route
     - -0.785 at the global route before repair, +0.428 after,
       -0.101 extracted after the route, +0.049 after the ECO's sizing,
       +0.040 extracted after its route, +0.051 at sign-off
     - 0 at sign-off
     - sign-off +0.197 slow, +0.043 fast (every mode)
     - 0
     - sign-off DRC, routing, LVS and antenna clean; 0 slew,
       capacitance and fanout misses; clock slew 83.3 ps (typical)
     - 2,041,200 (placed cells, sign-off)
     - ``r11_release.rst``
   * - T19
     - R11's ``grt.odb``; flow/trials/chain_end_buffer.tcl (commit
       a08b847)
     - trial, 4 threads, global route with and without an
       ``sg13g2_buf_8`` at the last flip-flop of chain 7, then ``make
       check-views`` of scan_shift on global-route parasitics: the
       buffer removed the miss on ``scan_out[7]`` (+25.6 ps to below the
       allowance), while ``scan_out[6]`` (+20.7 ps) and two AXI address
       outputs still missed; not taken into the flow
     -
     -
     -
     -
     -
     -
     - ``t19_t20_views_check.rst``
   * - T20
     - R11's ``6_final.odb`` and extracted wires; flow/views_timing.tcl
       (a: early derates in place of late; b: commit a08b847)
     - trial, one thread for each view: (a) a second model written with
       the early derates equalled the first, and the miss stayed at
       +18.5 ps; (b) a second model whose clock-to-output tables come
       from the flat early analysis: ``make check-views`` passes all
       nine modes and corners (largest -12.1 ps, ``scan_out[7]``
       +2.0 ps); taken into the views
     -
     -
     -
     -
     -
     -
     - ``t19_t20_views_check.rst``
   * - T21
     - R11's ``6_final.odb`` and ``place.odb``;
       flow/trials/proc_tree_tail.tcl and flow/clock_tail.tcl (commit
       b7aa8bb)
     - trial, two threads a session on the final database (placement
       estimates, as the own clock check): halfway buffers on long tree
       nets made the latest sinks later (3.309 ns); leaf buffers for
       three registers on mixed tree nets, moving eleven late branches
       to earlier ungated nets and one buffer into its loads' box gave
       proc 2.438 to 2.973 ns (skew 0.535 ns); the tree stage of b7aa8bb
       on R11's ``place.odb`` at 14 threads gave 2.436 to 2.971 ns
       (0.535 ns), pix and fab unchanged
     - +0.051 after the tree
     -
     - +0.058 slow, +0.043 fast after the tree
     -
     -
     -
     - ``t21_proc_tree_tail.rst``
   * - R12
     - b7aa8bb (T21's tree changes in the flow), resumed from the global
       route at da675f6 and b59c6ce
     - make signoff at 14 threads from a clean clone; stopped three times
       in ECO round 1 (a macro bus pin the miss list could not find; a
       segmentation fault in the hold repair after a design repair
       resize; RSZ-0074 in the design repair after the hold repair); no
       sign-off; own clock check at the tree stage: proc 2.971 ns, skew
       0.535 ns
     - -0.483 at the global route before repair, +0.324 after, -0.194
       extracted after the route
     - -0.385 extracted
     - +0.058 slow, +0.043 fast after the tree; -0.085 fast at the
       global route after repair; -0.000 fast extracted
     - 0
     - 5 slew misses extracted
     -
     - ``r12_proc_tree.rst``
   * - E4
     - R12's ``route_before_eco.odb`` and ``grt.odb``, R11's
       ``grt.odb`` and ``route_before_eco.odb``; flow/trials/eco_stop_*.tcl
       and grt_margins.tcl
     - trial, two to four threads a session: R12's three ECO stops
       reproduced on its saved database (the bus pin lookup and RSZ-0074
       as read back, the addDirtyNet fault with the router's pin access
       loaded); extracted slew and capacitance up to 2.86 times the
       global-route estimate, fast hold lower by up to 0.173 ns
     -
     -
     -
     -
     -
     -
     - ``r12_eco_stops.rst``
   * - R13
     - ae67da2 (strip requests registered, T21's tree ends), continued
       at b35a74f
     - make grt and make signoff at 10 threads from a clean clone,
       stopped in the route stage's ECO; no sign-off; proc tree 2.255 to
       3.096 ns, skew 0.842 ns on extracted wires
     - -0.244 at the global route before repair, -0.090 after, -0.074
       extracted (-0.05 on the strip arbitration), +0.111 after ECO
       repair
     - -0.155 extracted
     - +0.051 fast after the tree; +0.043 fast at the global route
       after repair; -0.003 fast extracted
     - 0
     - 1 slew and 2 capacitance misses extracted
     - 3,540,289 at the global route
     - ``r13_strip_requests.rst``
   * - T22
     - R13's ``place.odb``; tree stage with move_macro_clocks
     - trial, two threads: bank 1's macro clock pins from 3.093 and
       3.132 ns to 2.526 ns and later, ahead of their capture registers;
       proc skew on estimates 0.643 ns
     -
     -
     -
     -
     -
     -
     - ``r13_strip_requests.rst``
   * - T23
     - R13's ``route_before_eco.odb`` and ``place.odb``; commit 245dd75
     - trial: clock wire values for the estimates compared with R13's
       extracted arrivals (1.0e-3 kohm/um and 1.6e-4 pF/um within 0.04
       ns a class); tree stage of 245dd75 at four threads: proc 2.303 to
       2.789 ns, skew 0.486 ns
     - -0.017 after the tree
     -
     - +0.049 fast after the tree
     -
     -
     -
     - ``r13_strip_requests.rst``
   * - R14
     - 245dd75 (calibrated clock wires, macro clock pins, global-route
       margins), continued at b1e3d31 from the global route
     - make signoff at 14 threads from a clean clone; first global route
       stopped on EST-0104 after the antenna repair; detailed route with
       no slew, capacitance or hold miss, so the ECO repaired antennas
       only; sign-off failed only on rebuilt and record (setup +0.507
       ns, hold +0.048 ns); proc tree 2.248 to 2.932 ns, skew 0.684 ns on
       the final database's extracted wires
     - -0.211 at the global route before repair, +0.398 after, +0.509
       extracted, +0.503 after the antenna rounds
     - 0 extracted
     - +0.049 fast after the tree; -0.056 fast at the global route after
       repair; +0.071 fast extracted
     - 0
     - 0 slew and 0 capacitance misses extracted
     - 3,550,662 at the global route
     - ``r14_calibrated_tree.rst``
   * - T24
     - R13's and R14's tree-stage, global-route and routed databases;
       commit 9eeadb0
     - trial: every clock sink timed on placement estimates, on global
       routes of the clock nets alone and of every net, against the
       extracted arrivals; clock wire values fitted to the extracted clock
       nets (0.49 ohm/um, 22.4 ohm a via); no way of timing put the bank
       2 high capture registers within 0.05 ns (0.18 to 0.39 ns early);
       three fixes for the detoured nets screened through the tree stage
       on R14's placement
     - -0.017 after the tree
     -
     - +0.049 fast after the tree
     -
     -
     -
     - ``t24_clock_routes.rst``
   * - R15
     - 9eeadb0
     - make signoff at 14 threads from a clean clone, the repeat of R14:
       the same figures at every stage and the same extracted clock
       arrivals; sign-off failed only on rebuilt and record (setup +0.507
       ns, hold +0.048 ns); proc 2.248 to 2.932 ns, skew 0.684 ns; switch
       simulation with layout delays 10 ps short at the slow corner
     - -0.211 at the global route before repair, +0.398 after, +0.509
       extracted
     - 0 extracted
     - -0.056 fast at the global route after repair; +0.071 fast
       extracted
     - 0
     - 0 slew and 0 capacitance misses extracted
     - 3,550,662 at the global route
     - ``r15_repeat.rst``
   * - R16
     - e800bbd (T24's tree stage), own checks at dcb7c45
     - make signoff at 14 threads from a clean clone; detoured clock
       driver moved to the bank 2 channel's mouth, bank 1 macro clock
       pins in the window; ECO sized one scan input path; proc 2.280 to
       2.838 ns, skew 0.558 ns on the final database's extracted wires;
       own checks passed but the switch simulation with layout delays (10
       ps at the slow corner); make signoff's sign-off run was stopped by
       the memory killer beside the --record run, which passed (setup
       +0.275 ns, hold +0.036 ns); --release at b540f73 SIGNOFF PASS
       (31 passed): release 1.1
     - -0.186 at the global route before repair, +0.452 after, -0.188
       extracted, +0.322 after the ECO
     - -0.188 extracted, 0 after the ECO
     - -0.090 fast at the global route after repair; +0.060 fast
       extracted
     - 0
     - 0 slew and 0 capacitance misses extracted
     - 3,549,183 at the global route
     - ``r16_channel_driver.rst``
   * - R17
     - 62cfd05
     - make signoff at 14 threads from a clean clone, the repeat of R16
       and the start of the AXI read error change: every stage log,
       the final DEF, netlist, extracted wires and views equal to R16's;
       sign-off SIGNOFF PASS (31 passed, rebuilt and record met); own
       checks as R16, the switch simulation with layout delays 10 ps
       short at the slow corner
     - -0.186 at the global route before repair, +0.452 after, -0.188
       extracted, +0.322 after the ECO
     - -0.188 extracted, 0 after the ECO
     - -0.090 fast at the global route after repair; +0.060 fast
       extracted
     - 0
     - 0 slew and 0 capacitance misses extracted
     - 3,549,183 at the global route
     - ``r17_repeat.rst``
   * - E4 to E9
     - eco/axi_error.tcl drafts on R16's database (not kept)
     - trials of the change's route on a database read back: the router
       took the whole design with the old guides (E4), left 5,800
       violations in untouched wires with or without them (E4 to E7),
       shorted two changed nets to wires that crossed the new cells (E6),
       and stopped on DRT-0300 with the other nets held as special wires
       (E8, E9)
     -
     -
     -
     -
     - 5,818 to 5,886 router violations, 3,951 of them signal to rail
     -
     - ``e4_axi_error_eco.rst``
   * - E10
     - 7b7f75c, on R16's database
     - the AXI read error change: 5 cells added, 58 nets routed again
       (11 changed, 47 crossing a new cell), no design rule marker
       around them, no repair needed
     - +0.319 extracted
     - 0
     - +0.061 fast extracted
     -
     - 0 slew and 0 capacitance misses extracted
     -
     - ``e4_axi_error_eco.rst``
   * - E11
     - 92422bb, on R16's database
     - E10 with every untouched net read back from the DEF before the
       route; the 3,937 nets with the wide clock rule came back at the
       default width (proc 2.277 to 2.807 ns); its sign-off run stopped
     - +0.321 extracted
     - 0
     - +0.062 fast extracted
     -
     - no design rule marker around the changed nets
     -
     - ``e4_axi_error_eco.rst``
   * - E12
     - bbbcfd8 (trial script on E11's layout)
     - E11 with the ruled nets read back with their rule: every wire but
       the 58 of the change is R16's, and the clock trees R16's; its
       sign-off failed routing and DRC on the Metal2 patches that the
       extraction ahead of the write dropped (15,931 minimum area
       misses), and rebuilt and record before the release
     - +0.322 extracted
     - 0
     - +0.060 fast extracted
     -
     - 0 slew and 0 capacitance misses extracted
     -
     - ``e4_axi_error_eco.rst``
   * - B11
     - 0434c6f
     - bench, 8 runs (narrow_scattered added); mutants; coverage;
       narrow_scattered at 9 widths, 120 and 100 Hz
     -
     -
     -
     -
     -
     -
     - ``b11_fill_budget_width.rst``
   * - B12
     - 1f605d7 (the case at 853f29f)
     - bench, 8 runs, also at LANES = 3 by hand; make synth of the
       assertion's two forms, netlist unchanged with test_mode in the
       assertion
     -
     -
     -
     -
     -
     -
     - ``b12_scan_capture.rst``
   * - B13
     - 8cc1bde
     - bench, 8 runs (mixed_pan added); mutants; coverage; mixed_pan in
       138 runs of other widths, seeds and latencies (199 to 300 ns), 90
       of them also on the RTL before
     -
     -
     -
     -
     -
     -
     - ``b13_fill_budget_waits.rst``
   * - R18
     - 032075f, brought to 356d260 at the global route stage
     - make signoff at 14 threads from a clean clone, version 1.2 (read
       error flag, late frame and fill budget fixes); stopped twice in
       the global route's design repair (ODB-0359, then RSZ-3006) on the
       registers placed FIRM at the macro pins, went on after the fix,
       and was ended with the session in that stage
     - +0.143 after the tree, +0.167 at the global route before repair
     - 0
     - -0.555 fast at the global route before repair
     - 0
     -
     - 3,526,253 after the scan hold stage
     - ``r18_release.rst``
   * - T25
     - R18's placement; 858ae1b with two tree-stage changes, taken into
       1e005ae
     - trial: the tree stage, scan shift stage and a global route without
       repair at 4 threads; macro clock buffers beside the nearest leaf
       of any kind (bank 0's pins then came 0.4 ns before the earliest
       register, proc skew 0.793 ns), then also delayed by three buffers
       each to the earliest register (proc 2.185 to 2.579 ns)
     - +0.143 after the tree, +0.097 at the global route before repair
     - 0
     - -0.382 fast at the global route before repair (R18: -0.555), 107
       negative endpoints (R18: 194)
     -
     -
     -
     - ``t25_macro_clock_buffers.rst``
   * - R19
     - 858ae1b, brought to 1e005ae in the tree stage; global route stage
       again at 9fcba02 and 4c5ec07 in a second clone from R19's
       scan_hold.odb
     - make signoff at 14 threads from a clean clone, version 1.2 with
       T25's macro clock buffers; the global route stage's repairs ran a
       global route after each step and did not end within the session
       (T26); the stage with its repairs on SPEF over placement
       estimates ran to its end in 59 minutes, with 11 slew misses left
       on the global routes; no detailed route in the session
     - +0.143 after the tree, +0.097 at the global route before repair,
       +0.243 after
     - 0
     - -0.382 fast at the global route before repair, -0.070 after
     - 0
     - 11 slew misses at the global route
     - 3,562,111 at the global route
     - ``r19_release.rst``
   * - R20
     - 92fc8a0; views committed at d728b83, --record there
     - make signoff at 14 threads from a clean clone, version 1.2 with
       B13's fill budget; no clock driver or macro clock pin moved; proc
       2.204 to 2.734 ns, skew 0.530 ns on the final database's
       extracted wires; own clocks in every mode, floorplan, scan shift
       and four-state passed, the switch simulation with layout delays
       failed as on R16 (10 ps at the slow corner); make signoff's
       sign-off run stopped once the views were built; --record at
       d728b83 failed on slack (-0.027 ns, one scan input endpoint in
       func_120), so no --release
     - +0.233 after the tree, +0.111 at the global route before repair,
       +0.508 after, +0.015 extracted, +0.013 after the ECO (sign-off
       -0.027)
     - 0 in the flow; sign-off -0.027
     - -0.447 fast at the global route before repair, -0.117 after;
       -0.082 fast extracted, +0.027 after the ECO
     - 0
     - DRC, LVS and routing clean (sign-off: 30 passed, slack failed)
     - 1,215,071 synthesized; 3,565,803 after the ECO (69%)
     - ``r20_release.rst``
   * - R21
     - 4e670d7
     - make signoff at 14 threads from a clean clone, version 1.2 with
       the frame start event and B14 fill budget mends and the ECO's
       0.05 ns setup margin; detailed route with 0 violations; the route
       stage stopped with signal 11 in its first ECO round (hold repair
       after a resize), no routed database
     - +0.010 after the tree, -1.069 at the global route before repair,
       +0.465 after timing repair, -2.152 after the stage's last route,
       -6.971 extracted (one endpoint, not identified)
     - -6.971
     - -0.335 fast at the global route before repair, +0.030 fast
       extracted
     - not read
     - 0 after detailed routing
     -
     - ``r21_release.rst``
   * - R22
     - 33a11c9 to the first global route stage; 1b50b90 (global route
       stage), 3d86f94 (route stage)
     - make THREADS=14 from a clean clone, version 1.2 with a475acd's
       mends; the first global route stage repeated R21 (-2.152 ns on
       ``u_parser.payload[33]``, trial T28: a gate moved across window
       cache macro ``u_prev_1``); with the cells that a legalization moves
       over 100 um up or down returned, the stage ended at +0.345 ns;
       detailed route with 0 violations; ECO round 1 went through; round
       2 stopped on EST-0104 after the antenna rounds, no routed database
     - -1.069 at the global route before repair, +0.345 after the stage,
       +0.509 extracted, +0.526 before ECO round 2
     - 0
     - -0.335 fast at the global route before repair, -0.078 after;
       +0.042 fast extracted and before ECO round 2
     - 0
     - 0 after detailed routing; 1 slew miss extracted
     - 3,577,702 at the global route (69%)
     - ``r22_release.rst``
   * - R23
     - a7b9ae4, with the route stage of 70a9436
     - make signoff THREADS=14 from a clean clone; repeated R22 to ECO
       round 2 (slack as R22); the tree stage's leaf
       ``clknet_4_9__leaf_pix_clk_regs`` read 0.124 ns of slew on
       placement estimates; stopped during the antenna rounds to give
       R24 the machine
     - +0.345 after the global route stage, +0.509 extracted
     - 0
     - -0.078 fast after the global route stage; +0.042 fast extracted
     - 0
     - 0 after detailed routing; 1 slew miss extracted before round 1,
       none before round 2
     - 3,577,702 at the global route (69%)
     - ``r24_release.rst``
   * - R24
     - b89b87a (R23's stages to placement)
     - make signoff THREADS=14 from the tree stage in a clean clone; one
       slow leaf split; route stage ended with no miss after five antenna rounds; final stage, views and sign-off not run
     - +0.010 after the tree, +0.440 after the global route stage,
       +0.110 extracted, +0.115 after the antenna rounds
     - 0
     - -0.028 fast after the global route stage; +0.031 fast extracted
     - 0
     - 0 after detailed routing and the antenna rounds; 1 slew miss
       extracted before round 1, none before round 2 or after the antenna
       rounds
     - 3,577,105 after the route stage (69%)
     - ``r24_release.rst``
   * - R25
     - 2518e50 to the global route, route stage of cf77377
     - make signoff THREADS=14 from a clean clone; extraction with the
       capacitance alone scaled for slow and fast; one slow leaf split;
       stopped by the session's end during the antenna rounds
     - +0.010 after the tree, +0.440 after the global route stage,
       +0.092 extracted
     - 0
     - -0.028 fast after the global route stage; +0.029 fast extracted
     - 0
     - 0 after detailed routing and the ECO route; 1 slew miss extracted
       before round 1, none before round 2
     - 3,576,735 at the global route (69%)
     - ``r25_release.rst``
