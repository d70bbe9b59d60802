R19: version 1.2 with the macro clock buffers in their channels
================================================================

Run R19 is ``make signoff THREADS=14`` of version 1.2 (the sources of
R18) with the tree stage of trial T25 (``t25_macro_clock_buffers.rst``).
It was started at 15:57 from a clean clone of commit 858ae1b with an empty
``build/`` and an empty home folder, brought to commit 1e005ae (the tree
stage of T25) at 16:41 in the tree stage, and ran the tree stage again
from there. Its global route stage was slower than the session allowed,
and trial T26 below found why. The global route stage was then run again
in a second clone at the commits that the table gives, with the first
clone's ``build/`` up to ``scan_hold.odb`` copied in (the stages' inputs
there are the same as at 1e005ae). The run did not reach the detailed
route within the session, so it gives no routed figures, views or
sign-off.

Synthesis to the scan shift stage
---------------------------------

Synthesis, floorplan and placement repeat R18 byte for byte
(``place.odb`` of both runs compared with ``cmp``). In the tree stage the
three macro clock pins on a buffer of their own (strip bank 0 low and
high, bank 1 high) hang beside a leaf in their own channel and three
``sg13g2_buf_4`` each bring them to 2.283 to 2.293 ns against the tree's
earliest register at 2.221 ns. On the clock routes the proc tree runs
2.185 to 2.579 ns (skew 0.394 ns), pix 1.574 to 1.798 ns and fab 1.812
to 2.126 ns at the slow corner. After the tree: setup +0.143 ns, hold
+0.058 ns slow and +0.051 ns fast, 68% utilization. The scan shift stage
left hold at +0.104 ns slow and +0.100 ns fast in scan_shift. The
figures equal T25's second step, run at 4 threads.

Global route: first attempt
---------------------------

The global route had no overflow. Before repair: setup +0.097 ns, hold
-0.280 ns slow and -0.382 ns fast (TNS -10.199 ns; R18: -0.555 ns and
-21.861 ns). The first design repair on the global routes made 869
buffers and resized 576 cells in 57 minutes, its next three rounds 79
buffers in 14 minutes, the setup repair 13 buffers, and the hold repair
found 742 endpoints under its 0.10 ns margin at 18:19. It was stopped at
18:49 without a result line. Backtraces of the session (``gdb -batch``)
showed it, each time, in the router's incremental update after a hold
buffer (``RepairHold::makeHoldDelay`` to
``GlobalRouter::updateDirtyRoutes``), in ``FastRouteCore::run`` at
``getOverflow2Dmaze`` or ``Graph2D::updateCongestionHistory``, which
scan the whole routing grid.

T26: repair without a route for each step
-----------------------------------------

Each step below starts from R19's ``scan_hold.odb`` and routes globally
as ``flow/grt.tcl`` does.

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
     - Result
   * - a (4 threads)
     - design repair to the 65% margins on placement estimates, then the
       new cells routed between ``-start_incremental`` and
       ``-end_incremental``, then the repair on the global routes
     - 819 buffers in 34 s, routed in 126 s; 16 slew and 15 capacitance
       misses left on the global routes; the repair on the global routes
       that followed had not ended after 30 minutes. A first try, with
       the incremental route started after the repair, stopped in
       ``GlobalRouter::addDirtyNet`` when the new cells were legalized.
   * - b (4 threads)
     - hold repair on the first global route, no design repair
     - 611 endpoints; 159 buffers in about 4 minutes (fast hold from
       -0.382 to +0.047 ns), then no progress line for 7 minutes, in
       ``getOverflow2Dmaze`` and ``check2DEdgesUsage``; stopped
   * - c (14 threads, second clone at 9fcba02)
     - step a's repair, the whole design routed again after each repair,
       and the router's congestion iterations set to 3 during a repair
     - whole route after the first repair without overflow (1:59);
       setup +0.287 ns and fast hold -0.370 ns after it; the repair on
       the global routes made 372 buffers in 36 minutes; the hold repair
       (711 endpoints) had not ended after 35 minutes; stopped
   * - d (4 threads, margins 0 on the global routes)
     - step c with the repair on the global routes held to the limits
     - four rounds of 39, 18, 5 and 5 buffers in 12 minutes, 3
       capacitance misses left; its hold repair (651 endpoints) had not
       ended after 26 minutes; stopped
   * - e (4 threads)
     - the global routes' parasitics written to SPEF for each corner
       (``estimate_parasitics -global_routing -spef_file``) and read
       over placement estimates inside an incremental route, then the
       hold repair, then the whole design routed again
     - the SPEF over placement estimates gave -0.379 ns fast hold (TNS
       -10.769 ns) against -0.382 ns (-10.199 ns) on the routes; the
       hold repair made 144 buffers in 64 s to +0.100 ns; on the new
       global route fast hold was +0.003 ns and slow setup +0.186 ns;
       222 s in all. 900 warnings (STA-1652) named nets that share an
       instance's name, such as ``macro_clock_delay_9``, whose SPEF
       pins the reader took for that instance's

Step e is in ``flow/grt.tcl`` from commit 4c5ec07: every repair of the
stage (slew and capacitance to the margins in rounds, setup and hold,
and slew and capacitance again) runs on the SPEF over placement
estimates and ends with the whole design routed again; the stage renames
nets that share an instance's name before its first route, as the route
stage does, and stops on any warning of the SPEF reader.

Global route: second attempt
----------------------------

The second clone at 4c5ec07 ran the global route stage from 20:16 to
21:15 (59 minutes; R16's took about an hour, R18's was over three hours
when it was ended). ``flow/grt.tcl`` renamed 27 nets that shared an
instance's name, and the SPEF reader then gave no warning. The global
route and its slack before repair equal the first attempt's.

.. list-table::
   :header-rows: 1

   * - Repair
     - On the SPEF over placement estimates
     - Then, on the new global route
   * - design, round 1 (70 slew and 70 capacitance misses)
     - 580 buffers, 549 cells resized
     - 17 slew misses
   * - design, rounds 2 to 4
     - 100, 30 and 21 buffers, on 255 to 308 nets a round
     - 20, 15 and 25 slew misses
   * - setup, then hold, round 1
     - 5 buffers for setup; 707 hold endpoints, 134 buffers
     - setup +0.222 ns, fast hold -0.048 ns
   * - hold, round 2
     - 148 endpoints, 11 buffers
     - setup +0.282 ns, fast hold -0.024 ns (TNS -0.055 ns)
   * - design after timing, rounds 1 to 4
     - 19, 14, 12 and 10 buffers
     - 28, 16, 8 and 11 slew misses

After the antenna repair, at the end of the stage: setup +0.243 ns
slow, hold +0.052 ns slow and -0.070 ns fast (TNS -0.124 ns), 69%
utilization (3,562,111 um2), 0 overflow on every route of the stage.
The trees on the stage's global routes with the fitted clock wire
values, at the slow corner: proc 2.176 to 2.624 ns (skew 0.448 ns), pix
1.576 to 1.794 ns, fab 1.793 to 2.140 ns. R16 at the same point: setup
+0.452 ns, fast hold -0.090 ns, proc 2.265 to 2.735 ns.

The design repair no longer converges: 11 slew misses stayed on the
global routes, where the stage on the routes themselves ended with none
in R16 and R19's first attempt. A repair on the SPEF over placement
estimates gives a net that it changes, a resized driver's net too, a
placement estimate, which misses the net's detour, so it counts such a
net as mended. ``grt.odb`` routed again in a session of its own (4
threads, same settings) gave 12 slew misses, all at window cache macro
inputs against their 0.38 ns limit (``u_wcache.u_next_0.u_mem/A_DIN[13]``
0.62 ns the worst; ``A_DIN``, ``B_ADDR[8]``, ``B_MEN`` and ``B_REN``),
on nets of 240 to 390 um driven by the repair's ``wire*`` buffers, and
fast hold -0.138 ns (TNS -0.338 ns), since that route differs from the
stage's. Not run: how many remain on the extracted wires. Trial T26 f (4 threads, 20:47) repairs round 1 on the
SPEF over placement estimates and later rounds on the routes themselves;
its round 2 had not ended after 20 minutes when the session ended.

Not run in the session
----------------------

The detailed route, the ECO, the views, ``signoff run`` and the own
checks of version 1.2: the second clone's ``make signoff`` went on into
the route stage at 21:15 and ended with the session. The README's layout
rows stay R16's.
