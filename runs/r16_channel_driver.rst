R16: a driver at the channel's mouth and the macro clock window
===============================================================

Run R16 is ``make signoff THREADS=14`` from a clean clone of commit
e800bbd with an empty ``build/`` and an empty home folder, started at
14:49. It builds R14's design with the tree-stage changes of trial T24
(``t24_clock_routes.rst``):

- the clock nets are routed alone after the tree ends are built, and the
  driver of a clock net whose global route is over twice the box of its
  pins and over 1,000 um moves to the mouth of the macro channel that
  holds its loads, where both nets then route within twice their box and
  the sum of the squares of the two routes falls by a fifth;
- a macro clock pin moves only where its read path has less than 0.55
  ns of slack on the tree stage's placement estimates, timed on the
  clock routes with values fitted to extracted clock nets, no earlier
  than the tree's earliest register;
- ``make signoff`` runs the switch simulation with the layout delays
  (``own-clock-switch``).

Before its own checks began, the clone was brought to commit dcb7c45,
which changes the Makefile's default for ``make clock-switch`` (time the
routed netlist from its database) and ``tests/clock_mux/write_sdf.tcl``
only; no stage's inputs changed.

Tree stage
----------

R16's ``place.odb`` is byte for byte R14's. In the tree stage:

- ``clkbuf_6_42__f_proc_clk`` moved from above the bank 1 high macro to
  (2094, 253) um, the mouth of the channel between the bank 2 macros: its
  input net then routed 1,051 um over a 1,000 um box and its own net 835
  um over 765 um, against 1,800 um before, and the sum of the squares
  fell from 3.24 to 1.80 mm2. ``clkbuf_leaf_210_proc_clk`` (the bank 0
  channel) stayed, since the squares fell only from 7.10 to 6.15 mm2.
- Four strip read paths were under the 0.55 ns margin at the tree stage
  (bank 0 low 0.547, bank 1 high 0.465, bank 1 low 0.498, bank 2 high
  0.491, bank 2 low 0.487 ns; bank 0 high 0.550 ns). Of these, only bank
  1's macro clock pins hang on a buffer of their own and arrived more
  than 0.10 ns after their capture registers (2.719 and 2.688 ns against
  2.424 and 2.293 ns on the clock routes). The high one moved on its
  second try to ``delaybuf_56_proc_clk_120`` (2.411 ns), the low one on
  its second try to ``delaybuf_55_proc_clk_120`` (2.278 ns), each first
  try having come 0.15 ns under its prediction and under the earliest
  register (2.256 ns).
- On the clock routes with the fitted values the proc tree ran 2.256 to
  2.728 ns before and after these steps; setup after the tree -0.017 ns,
  fast hold +0.049 ns, as in R14.

Global route
------------

0 overflow (the incremental route after the timing repair left overflow,
and the stage routed the whole design again, as it is written to).
Setup -0.186 ns before repair and +0.452 ns after; fast hold -0.287 ns
before and -0.090 ns after (R14: -0.211, +0.398, -0.316, -0.056). The
design repair inserted 822 buffers and resized 578 cells; 138 diodes.
The three trees on the stage's own global routes with the fitted clock
wire values (``report_tree_spread`` at the end of ``flow/grt.tcl``), at
the slow corner: proc 2.265 to 2.735 ns (skew 0.470 ns), pix 1.535 to
1.738 ns, fab 1.698 to 1.897 ns. The same report on R14's ``grt.odb``
routed again gave proc 2.235 to 2.756 ns (0.521 ns), against 0.684 ns on
R14's extracted wires: this estimate misses the detoured branches, so
it served to stop a run, not to judge one.

Detailed route and ECO
----------------------

On the detailed route's extracted wires setup was -0.188 ns at one
endpoint and fast hold +0.060 ns, with no slew or capacitance miss. The
miss is the scan input path ``scan_in[4]`` to
``u_strip.u_bank_2_lo.pin_data[63]/SCD``: two hold delay cells from the
scan_shift hold repair, one driving 172 fF (1.538 ns), into a register
whose clock now arrives at 2.314 ns, where the detoured branch had
brought it later. The ECO sized for setup (+0.155 ns on the extracted
wires before its route) and routed the 4 changed nets again.
After that route, setup was +0.322 ns and fast hold +0.060 ns on the
extracted wires, with no slew or capacitance miss, and three antenna
rounds (27, 4 and 1 violations) followed.

Trees on the extracted wires
----------------------------

Earliest and latest sink and skew in ns, at the slow corner unless
named, from ``flow/trials/clock_sink_arrivals.tcl`` on
``route_before_eco.odb`` with ``eco_before_1_*.spef`` (detailed route)
and on ``final.odb`` with ``eco_after_*.spef`` (final), against R14's
final database:

.. list-table::
   :header-rows: 1

   * - Tree
     - R16 detailed route
     - R16 final
     - R16 final, fast
     - R14 final
     - Limits
   * - proc
     - 2.280 to 2.842 (0.562)
     - 2.280 to 2.838 (0.558)
     - 0.993 to 1.293 (0.299)
     - 2.248 to 2.932 (0.684)
     - 3.0, 0.6
   * - pix
     - 1.580 to 1.773 (0.193)
     - 1.579 to 1.772 (0.193)
     - 0.698 to 0.778 (0.080)
     - 1.579 to 1.768 (0.188)
     - 2.7, 0.5
   * - fab
     - 1.706 to 1.947 (0.241)
     - 1.706 to 1.947 (0.241)
     - 0.743 to 0.854 (0.111)
     - 1.706 to 1.972 (0.265)
     - 2.7, 0.5

On the final database:

- The 64 capture registers of ``u_strip.g_capture[5]`` (bank 2 high)
  arrive at up to 2.748 ns, against 2.922 to 2.928 ns in R14: the branch
  below ``clkbuf_6_42__f_proc_clk`` no longer runs round the column.
- ``u_strip.u_bank_1_hi.u_mem/A_CLK`` arrives at 2.462 ns and
  ``u_strip.u_bank_1_lo.u_mem/A_CLK`` at 2.303 ns, inside the window;
  the earliest sink is the register
  ``u_fetch.u_vector.scaled_3[6]`` at 2.280 ns.
- The latest sinks are now the capture registers of
  ``u_strip.g_capture[1]`` (2.838 ns), below ``clkbuf_leaf_210_proc_clk``,
  the detoured net whose driver stayed (T24).
- On the clock routes with the fitted values the tree stage had put the
  proc tree at 2.256 to 2.728 ns: the earliest sink 0.035 ns early, the
  bank 1 high pin 0.052 ns early, the bank 2 high capture registers
  0.162 ns early and the latest sink 0.118 ns early.

Macro read paths
----------------

Slow-corner setup slack of each strip macro's read path, in ns: on the
tree stage's placement estimates before the macro clock rule (its log),
at the global route (``grt.odb`` routed again in full, the platform's
values) and on the extracted wires of the detailed route and of the
final database.

.. list-table::
   :header-rows: 1

   * - Macro
     - Tree stage
     - Global route
     - Detailed route
     - Final
   * - bank 0 high
     - 0.550
     - 0.490
     - 0.496
     - 0.493
   * - bank 0 low
     - 0.547
     - 0.509
     - 0.508
     - 0.505
   * - bank 1 high
     - 0.465
     - 0.795
     - 0.841
     - 0.841
   * - bank 1 low
     - 0.498
     - 0.832
     - 0.950
     - 0.946
   * - bank 2 high
     - 0.491
     - 0.430
     - 0.500
     - 0.495
   * - bank 2 low
     - 0.487
     - 0.427
     - 0.495
     - 0.491

The tree stage's figures are those before bank 1's pins moved. Bank 2's
capture registers came earlier with the moved driver, and its read
paths kept 0.49 ns on the final database (R14: 0.50 to 0.51 ns).

Sign-off
--------

``make signoff`` built the views (``rebuilt`` then failed on 36 of 37
files against R11's committed views, as it must) and ran the own checks:
the clock trees (above), the floorplan, scan shift and the four-state
run passed, and the switch simulation with the layout delays
(``own-clock-switch``) failed at the slow corner: every high pulse of
both muxes 10 ps under the half period (4.156 ns proc, 7.022 ns pix),
and at seeds 3 and 8 both muxes restarted on the 100 Hz sources after
overlaps of all three resets of 181 and 235 ps. The fast corner passed,
and the RTL runs and the bad netlist behaved as they must
(``doc/clock_switch.rst``, written by ``make clock-switch-report
RUN=R16`` from a second ``make clock-switch`` on the same netlist, which
gave the same figures).

Its ``signoff run``, beside those checks, had passed lock, design, size,
structure, bench, equiv, crossings, coverage, grid, placement,
parasitics, electrical, slack, corners, mutants, macros and antenna
when the kernel's memory killer stopped it (17.6 GB resident) at 18:18:
``signoff run --record`` on the same build had been started beside it at
18:15, after R16's views were committed (commit 8b3f670), and the two
runs did not fit in 47 GB. ``make signoff`` then ended with ``own-clock-switch
FAIL`` and no verdict of its own. The ``--record`` run went on alone and
is R16's sign-off of the design. It ended ``SIGNOFF PASS mcfi: 30
passed; not applicable: frozen, levels, faults, record`` (``rebuilt`` 37
of 37 against the views of 8b3f670) and wrote ``runs/signoff.csv``:

- setup +0.275 ns (func_120, slow) and +1.081 ns (func_100), hold
  +0.036 ns (scan_shift, fast) and +0.061 ns in the functional modes,
  104,760 timed endpoints;
- clock slew 50.2 ps, port skew 0.261 ns at most (scan_clk), IR drop
  0.121%, no antenna, routing, DRC or LVS violation;
- 155.6 Mpixel/s, 127,971 synthesized cells, 76.2 mW.

``make -j3 -k check-views`` on R16's views passed in all nine modes and
corners (largest difference +7.2 ps at the slow corner).

Release
-------

Release 1.1 followed release 1.0's order:

1. ``make signoff`` (above): ``rebuilt`` failed against R11's views, and
   the own check ``own-clock-switch`` failed as ``signoff/pending``
   (``clock_switch``) gives; its own sign-off run was stopped by the
   memory killer.
2. ``make -j3 -k check-views`` (all nine pass), ``make clock-switch`` and
   ``make clock-switch-report RUN=R16``, ``make integration-tables
   TABLE_RUN=R16`` and ``make pictures PICTURE_RUN=r16`` on R16's build.
   Commit 8b3f670 holds R16's views with ``signoff/pending``, the README,
   the integration notes and the switch report.
3. ``signoff run signoff/mcfi.toml --record`` at 8b3f670 on R16's build:
   ``SIGNOFF PASS mcfi: 30 passed``; ``runs/signoff.csv`` committed at
   71e3504, the README's targets at b540f73. ``signoff run
   signoff/mcfi.toml --release`` at b540f73 on R16's build ended
   ``SIGNOFF PASS mcfi: 31 passed; not applicable: frozen, levels,
   faults``, with ``rebuilt`` 37 of 37 and ``record`` 16 of 16.

Both runs read R16's ``build/`` from a clone at those commits whose
``build`` is a link to R16's. The block is not signed off: the switch
simulation with the layout delays fails at the slow corner.
