R5: trials of the tree and the ECO route, and the sign-off run
===============================================================

Tree trials T3 and T4
---------------------

Both start from T1's placed database (``place.odb`` of commit a394d74) and
run the tree stage alone at three or eight threads, with the tree report
(``scripts/clock_tree_report.tcl``) on placement parasitics at the slow
corner. T2 is the same stage before either change.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Macro clock pins joined to a leaf
     - proc insertion (ns)
     - proc skew (ns)
     - Setup, hold after the tree (ns)
   * - T2
     - leaf clusters of eight
     - 4 of 14
     - 2.516 to 3.451
     - 0.935
     - +0.114, +0.088
   * - T3
     - leaf clusters of seven
     - 12 of 14
     - 2.598 to 3.405
     - 0.806
     - +0.089, +0.063
   * - T4
     - T3, and leaves over 300 um from their driver moved to the nearest
       last-level buffer with room
     - 12 of 14
     - 2.598 to 3.405
     - 0.806
     - +0.089, +0.073

In T3 the latest sinks are the two ungated pin registers of each strip
macro (``pin_enable`` and ``pin_write``) and the macro clock pins on the
same leaf, at 3.34 to 3.40 ns. The H-tree of the ungated registers has no
last-level buffer near the strip macros' channels, so the builder hangs
those leaves on a buffer 1.3 mm away (``clkbuf_5_29__f_proc_clk_regs`` at
(1560, 654) um for a leaf at (2492, 287) um), and the wire costs 0.45 ns.
T4 moved 14 leaves, but none of these, because no last-level buffer of
the same tree lies within half the distance. The rest of the tree did not
improve (99th percentile 3.031 ns against 3.027 ns), so the change of T4
was not kept. Leaf clusters of seven were kept.

Tree trial T5
-------------

R5's tree stage (a6916fa) measured fab at 2.083 to 2.652 ns, a skew of
0.569 ns against 0.5, where T2 and T3 had 0.32 ns on T1's placement. The
builder balances the fab registers behind clock gates against the free
ones before the tree stage splits the roots that drive more than eight
loads. In R5 the gated root ``clknet_0_fab_clk_tree`` drives ten, and its
split adds a stage to every gated branch. T5 runs the tree stage on R5's
placed database at four threads:

* Each over-loaded root driven by copies of itself instead of a buffer
  stage: fab 2.030 to 2.720 ns (skew 0.689 ns, insertion over 2.7 ns),
  because the copies load the net above them. Not kept.
* The free fab registers delayed below their root
  (``clkbuf_regs_*_fab_clk``) by ``sg13g2_buf_16`` until the spread is
  under 0.40 ns or the earliest sink is gated: one buffer, fab 2.147 to
  2.652 ns, skew 0.505 ns. The earliest sink is then the stream FIFO's
  gated words, so the rest of the spread lies between gated branches.
  Kept. proc and pix are unchanged (proc 2.554 to 3.136 ns, pix 1.943 to
  2.037 ns), and so is slack after the tree (+0.126 ns setup, +0.061 ns
  hold at the slow corner).

ECO route trials E1 and E2
--------------------------

Both take R4's databases (``route.odb`` and ``eco_scan.odb`` of commit
d61e80c) and run ``eco_grt`` and ``eco_route`` at three threads with the
ECO global route rewritten to reroute only the nets that the repairs
changed. The changed nets are found by comparing each net's pins, with
their cells' masters and places, in ``eco_scan.odb`` against
``route.odb``: 4,863 of 96,583 nets.

* The global router reads no route from the database. After
  ``global_route -start_incremental`` and a reconnection of one pin of
  each changed net, ``-end_incremental`` routed 0 nets. A plain
  ``global_route`` routes only the nets without wires: 4,861 in E1, in
  under a minute.
* In E1 the detailed router then stopped on reading the database with 75
  ``DRT-1010`` errors ("Unsupported non-orthogonal wire") on nets that the
  repairs had not touched, such as ``s_ready`` and ``m_axi_araddr[8]`` at
  the west pins and ``net15476`` at (2834, 1516) um. Decoding those wires
  with ``odb::dbWireDecoder`` shows only orthogonal segments. Each ends
  with a turn on one layer followed by a point with an extension, where
  the router reached an off-grid pin. The error names a segment from the
  extended point to the point before the corner, so the router's reader
  drops the corner point. This is the cause of the ``DRT-1010`` stop that
  R3's ECO trial met.
* E2 also takes the wires off every net with a corner before an extended
  point: 2,175 nets, a superset of the 75. 6,871 nets were routed again.
  The router then read the database without an error, but its first pass
  reported 206,418 violations at 30% of the die and 400,771 at 60%, and
  the trial was stopped.
* E3 also drops the old guides of the 89,710 nets that keep their wires,
  so that only the 6,869 rerouted nets have guides. The first pass
  reported the same 206,418 violations at 30%, 400,771 at 60% and 592,731
  at 80%, and the trial was stopped. The guides are not the cause.

Within the session that routed the design, a later detailed route is
incremental: the antenna rounds of R5's main route started their first
pass at 1,855 violations or fewer. From wires read back from the database
the router starts near 600,000, so an ECO that reroutes only the changed
nets would have to run inside the route's own session. That was not
tried. The ECO stages of the flow still take every wire off and route the
whole design again, and the trial script is kept as
``flow/trials/eco_grt_changed_nets.tcl``. The violation types of the
first pass were not read.

Global-route margin, trial T6
-----------------------------

In R5 the global-route repair ended at +0.023 ns of setup at the slow
corner on global-route parasitics, and the same design read -0.666 ns on
the extracted wires of the detailed route (the ECO's "before the change"
figure), a gap of 0.689 ns. The worst extracted path runs from
``u_strip.u_writer.write_index[1]`` to the enable of
``u_strip.u_bank_2_hi.u_data_gate``, where an ``sg13g2_nor3_1`` and three
``sg13g2_buf_2`` drive long wires (1.58, 1.21 and 0.93 ns).

T6 runs the global-route stage on T5's tree with a setup margin of 0.69 ns
in the repair (``grt_setup_margin``), at five threads. Setup after repair
is +0.369 ns at the slow corner (R5: +0.023 ns), hold +0.121 ns and
+0.026 ns at the fast corner, for 17 more buffers and 14 resized cells.
283 endpoints stay inside the margin, the worst the strip capture
register ``u_strip.g_capture[4].captured[34]``, whose path starts at the
macro's 6.8 ns read. The margin was kept; no detailed route has run on it.

Sign-off run R5
---------------

R5 is ``make signoff THREADS=8`` from a clean clone of commit a6916fa
with an empty build folder and an empty HOME. It started at 15:33 and
ended at 19:58. The tree stage, global-route margin and fab balance of
T5 and T6 came after it and are not in it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, slow and fast (ns)
     - Other
   * - ``place``
     - +0.84
     -
     - 60% utilization after placement
   * - ``cts``
     - +0.126
     - +0.061, +0.044
     - proc 2.554 to 3.136 ns; 13 of 14 macro clock pins joined to a
       leaf
   * - ``grt``, before and after repair
     - -0.488, +0.023
     - +0.121, +0.031 after repair
     - overflow 0
   * - ``route``
     -
     -
     - 2,351 s, then three antenna rounds (31, 10, 2 violations)
   * - ``eco``, extracted before the change
     - -0.666 (TNS -8.809)
     - +0.120, +0.025
     - 1,052 cells added, resized or moved
   * - ``eco``, after repair (extracted, then placement estimates)
     - +0.021, +0.031
     - +0.130, +0.100
     -
   * - ``eco_scan``
     - scan_shift +3.333
     - +0.130, +0.051
     -
   * - ``eco_route``, extracted
     - -0.506 (TNS -2.480)
     - +0.150, +0.055
     - whole new route, 2,330 s, then three antenna rounds (16, 3, 1)
   * - sign-off
     - -0.507 in func_120 (8 endpoints), func_100 met
     - -0.003 in scan_shift at the fast corner (1 endpoint)
     - ``SIGNOFF FAIL``

The sign-off command's checks (``build/signoff/mcfi/report.json``):

* Pass: lock, design, size, bench (155.6 Mpixel/s), structure,
  placement, equiv, crossings, coverage, grid, parasitics, corners,
  macros, mutants (27 of 30, one more proved equivalent), gatesim, rtl,
  power (76.0 mW), exceptions, constrained, sdc, lvs, ir (0.13%), goals,
  routing (0 violations, 0 shorts, 0 opens) and drc (no marker).
* Fail: slack (setup func_120 slow, hold scan_shift fast), electrical
  (slew 153 and capacitance 133 pins at the slow corner, one slew pin at
  the typical and fast corners), antenna (one net, ratio 296.6 on
  Metal3 into ``u_strip.u_bank_0_lo.pin_data[29]``) and record (figures
  moved since R3; renewed with ``--record`` from this run's database).
* Open: clocks (10 register clock pins at up to 181.6 ps against 150 ps
  at the typical corner).
* The pending rows of routing, DRC and fanout were reported as passing
  and have been removed.

The own checks of ``make signoff``: own-clocks FAIL (proc 2.555 to
3.143 ns, skew 0.588 ns; pix 1.943 to 2.037 ns; fab 2.084 to 2.652 ns,
skew 0.569 ns), own-floorplan, own-scan-shift (8 chains), own-four-state
and own-clock-mux PASS.

After the run, from its databases: ``make clock-switch`` fails on the
netlist at both corners on low pulses alone (``doc/clock_switch.rst``),
``make views check-views`` passes in every mode and corner (largest
difference 15.4 ps, ``doc/integration.rst``), and ``make pictures``
drew ``runs/r5_*.png``.

The worst setup path after the ECO route runs from
``u_strip.u_reader.row[2]`` to the enable of
``u_strip.u_bank_1_hi.u_data_gate.u_cell_clone1``, through the strip
arbitration and four ``sg13g2_buf_2`` fanout buffers of 0.43 to 0.64 ns
each. Before the ECO's new route the same cone was repaired to +0.021 ns.

``signoff run signoff/mcfi.toml --record`` ran once more on R5's build
folder and wrote ``runs/signoff.csv`` (setup -0.507 ns, hold -0.003 ns,
155.6 Mpixel/s, 76.0 mW). Its verdict items were the same as the first
run's, with the routing and DRC checks failing only on the pending rows
that this record removes.
