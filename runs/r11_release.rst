R11: the release run
====================

R11 is ``make signoff THREADS=14`` from a clean clone of commit 6ca0188
with an empty ``build/`` and an empty home folder, run once without a
stop (20:53 to 22:54, about two hours). Its views are committed in
``views/`` (commit da329e2), and ``signoff/mcfi.toml`` compares them
with each rebuild.

What changed since R9
---------------------

- The clock muxes' gating, OR and test mux are NAND2 stages (commit
  8913991, trial T16, ``t16_clock_mux_distortion.rst``), for the switch
  simulation's low pulses, which R9's AND, OR and mux2 cells shortened
  by 69 to 70 ps at the slow corner.
- The ECO repairs setup by sizing only, after its hold repair (commits
  5742bda and 6ca0188). Run R10 (commit 8913991, the same flow up to the
  detailed route) stopped in its first ECO round with a segmentation
  fault in the setup repair's buffer removal move
  (``GlobalRouter::getPinGridPositions`` from
  ``Resizer::makeBufferedNetGroute``). Trial T18 on R10's routed
  database showed that a sizing-only repair ahead of the hold repair
  stops the same way (``GlobalRouter::addDirtyNet``), and after it took
  the four endpoints from -0.101 to +0.049 ns.
- The views: antenna figures on each pin of the abstract, and zero dates
  in the GDS and SPEF copies, so that a rebuild equals the committed
  views byte for byte. ``make signoff`` builds the views before
  ``signoff``.

Stages
------

R11 repeated R10 exactly up to the detailed route, at the same thread
count: the global route gave -0.785 ns before repair, +0.428 ns after it
and -0.159 ns of hold at the fast corner in both runs, and the detailed
route the same -0.101 ns on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Notes
   * - synthesis to placement
     - 21:00
     -
     -
     - 61,635 logic cells, 15,358 registers (sign-off size check)
   * - tree, scan_hold
     - 21:08
     - +0.065 after the tree
     - -0.001 after the tree
     - own clock check on the tree stage of R10: proc 3.135 ns, skew
       0.762 ns
   * - global route
     - 21:30
     - -0.785 before repair, +0.428 after
     - -0.570 before, -0.159 after
     - 0 overflow; 334 buffers for slew and capacitance, 18 for
       setup, 194 for hold
   * - detailed route
     - 21:52
     - -0.101 extracted (4 strip address endpoints)
     - +0.043 extracted
     - 1,294 s; 0 slew and 2 capacitance misses
   * - ECO round 1
     - 22:20
     - +0.049 after sizing on the extracted wires, +0.040 extracted
       after its route
     - +0.044
     - no hold repair needed; 2 cells sized for setup and 2 inverters
       for capacitance; 19 nets routed again (478 s); antennas: 24
       nets, then 1, then none
   * - final and GDS
     - 22:24
     -
     -
     -
   * - sign-off
     - 22:52
     - +0.051 (func_120), +1.005 (func_100)
     - +0.043 (every mode)
     - record failed; every other check passed

Sign-off
--------

``signoff run signoff/mcfi.toml`` in ``make signoff`` ended ``SIGNOFF
FAIL mcfi (not signed off): 29 passed; failed: record``. The record
failed because the setup slack moved from R9's +0.180 ns to +0.051 ns,
more than 2% of the period. Every check of the design passed:

- setup +0.051 ns in func_120 at the slow corner
  (``u_strip.u_reader.read_index[0]`` to the gate enable of
  ``u_strip.u_bank_1_lo``'s data clock gate), +1.005 ns in func_100;
  hold +0.043 ns at the fast corner in every mode, +0.197 ns at the slow
  corner;
- no slew, capacitance or fanout miss (largest capacitance 599.1 fF
  against 600 fF at the slow corner, 266.4 fF against 300 fF at the
  typical corner); clock slew 83.3 ps against 150 ps; port skew 0.364 ns
  (proc) and 0.379 ns (scan_clk) against 0.5 and 0.6 ns;
- routing, DRC (kit's main rules), LVS, antennas, equivalence, the
  gate-level bench, IR drop (0.124%), grid, crossings, structure;
- power 76.5 mW on the workload run at the typical corner; bench
  155.6 Mpixel/s, 56 s of simulation; 127,889 synthesized cells.

On R11's build, ``signoff run signoff/mcfi.toml --record`` at commit
da329e2 (R11's views committed, ``[[rebuilt]]`` on) ended ``SIGNOFF PASS
mcfi: 30 passed`` (``rebuilt`` 28 of 28) and renewed ``runs/signoff.csv``
(commit 412374b). ``signoff run signoff/mcfi.toml --release`` at 412374b
ended ``SIGNOFF PASS mcfi: 31 passed``, the record among them. The
project's own release bar, that each miss left in ``signoff/pending``
has three attempts behind it, was not met then: ``views_check`` had none.
It was met at commit ff76468 (below).

Own checks
----------

- Clock trees (``scripts/clock_tree_report.tcl``): FAIL. proc 2.376 to
  3.145 ns at the slow corner, skew 0.769 ns (limits 3.0 and 0.6 ns);
  pix 1.847 to 1.982 ns and fab 2.285 to 2.685 ns pass (limit 2.7 ns,
  skews 0.135 and 0.400 ns). R9 had proc 3.143 ns and skew 0.588 ns. The
  NAND2 mux reaches every sink about 0.1 ns earlier; the earliest proc
  sinks came 0.18 ns earlier, while the strip macro clock pins at the
  ends of their leaves stayed at 3.145 ns.
- Floorplan, scan shift (eight chains), four-state run and clock mux run
  on the routed netlist: PASS.
- Switch simulation with the extracted delays (``make clock-switch``):
  fast corner PASS at both muxes; slow corner FAIL, every high pulse
  20 ps short (4.146 ns proc, 7.012 ns pix) and one restart after a
  235 ps overlap of all three resets (``doc/clock_switch.rst``).
- Views check (``make check-views``) on the views that R11's ``make
  signoff`` built: eight of nine modes and corners passed; scan_shift at
  the slow corner failed on the earliest clock-to-output of
  ``scan_out[7]`` (+18.5 ps, 17.2 ps allowed). The last flip-flop of
  chain 7 drives 268 fF of wire to its scan-out gate with a slew of
  0.71 ns (early) to 0.86 ns (late). ``make check-views-selftest`` failed
  the bad model, as it must. With the models for the early analysis
  (below), all nine pass.
- Antennas with the stricter deck (``make antenna-strict``): no marker,
  23 minutes on one core.

Pictures
--------

``r11_placement.png`` (cells by unit), ``r11_clock_trees.png``,
``r11_congestion.png`` (global route) and ``r11_route.png``, drawn by
``make pictures`` from R11's databases.

Views with the models for the early analysis
--------------------------------------------

``write_timing_model`` writes one table for each arc, from the late
analysis, and the early figures of a model read alone ran up to 18.5 ps
late (trials T19 and T20, ``t19_t20_views_check.rst``). From commit
a08b847 ``make views`` writes a second model for each mode and corner,
``mcfi_MODE_CORNER_min.lib``, whose clock-to-output tables come from the
flat design's early analysis. ``make -j9 views`` at a08b847 on R11's
build rebuilt only the eighteen models (the nine earlier ones changed in
their comment line alone), and ``make -j9 -k check-views`` and ``make
check-views-selftest`` then passed: all nine modes and corners within
the allowance (largest -12.1 ps, func_100 slow, earliest ``pix_data[22]``;
``scan_out[7]`` +2.0 ps), and each bad model failed. The models are
committed in ``views/lib/``.

``signoff run signoff/mcfi.toml --release`` on R11's build at commit
ff76468, with these models committed, ended ``SIGNOFF PASS mcfi: 31
passed`` (``rebuilt`` 37 of 37, ``record`` 16 of 16). The three misses
left in ``signoff/pending`` (``clock_insertion``, ``clock_switch`` and
``fill_budget``) each have three attempts behind them, so version 1.0 is
released at ff76468.
