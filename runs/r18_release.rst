R18: version 1.2 from synthesis
===============================

Run R18 is ``make signoff THREADS=14`` from a clean clone of commit
032075f with an empty ``build/`` and an empty home folder, started at
10:49. Over release 1.1 (R16) its sources carry three RTL changes
(``rtl_freeze.rst``): the output ``axi_error`` with its flip-flop in the
AXI master, the hit check that drops blocks of an earlier frame still in
the vector pipeline or under check at the frame start, and the fill
budget's surcharge on expensive blocks (run B11). The window cache's
residency assertion is off in test mode (run B12), which leaves the
netlist unchanged. The run did not finish: it was ended with the session
in the global route stage, so it gives no routed figures and no sign-off.

Synthesis to the tree
---------------------

Synthesis gave 128,736 cells with the ABC buffers (3.307 mm2), of which
the floorplan removed 66,633 buffers. Every stage up to the tree stage
ran as in R16, with these figures (slow corner, func_120):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - place
     - +0.34
     -
     - 61%
   * - cts
     - +0.143
     - +0.058 slow, +0.049 fast
     - 68%
   * - grt, before repair
     - +0.167
     - -0.371 slow, -0.555 fast (TNS -21.861 ns)
     - 68%

The global route had no overflow (Metal2 55.9%, Metal3 47.7% used). On
the clock routes at the tree stage the proc tree ran 2.210 to 2.579 ns
(skew 0.368 ns), pix 1.574 to 1.798 ns and fab 1.812 to 2.126 ns at the
slow corner.

Global route stops
------------------

The global route stage stopped twice in its first design repair, each
time on a register that ``flow/global_place.tcl`` places FIRM at a strip
macro's pins:

::

    [ERROR ODB-0359] Attempt to change the origin of FIRM instance u_strip.u_bank_2_hi.pin_data\[63\]$_DFF_P_
    Error: grt.tcl, 24 ODB-0359

repair_design had resized the register, and the legalization inside the
repair then tried to move it. R16's netlist never sent the repair to one
of these registers. With every FIRM cell marked do-not-touch (commit
9838e2c) the repair stopped at once on the next such net:

::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_strip.u_bank_0_hi.pin_addr\[3\]$_DFF_P_/D' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net10121

The stage now releases the registers at the macro pins to PLACED before
its repairs (commit 356d260), so that the legalization can move a resized
register to the nearest free sites; the clock mux cells at the south edge
stay FIRM. The clone was brought to that commit, which changes
``flow/grt.tcl`` alone, and ``make signoff`` went on from the global
route stage at 12:08. That design repair passed the place of the first
stop and ended its first round after about 100 minutes on one core
(R16: 48 minutes):

::

    Design repair at grt, round 1: 95 slew and 76 capacitance misses
        final |     +0.8% |     589 |     866 |           727 |         0
    Design repair at grt leaves 1 misses after 4 rounds

Its largest legalization move was 249.2 um; which cell moved was not
looked at. A backtrace of the session in the first round showed it in
``RepairDesign::makeRepeater``, which routes each buffered net again
(``GlobalRouter::updateDirtyRoutes``). The setup repair that followed
left a miss at its margin (RSZ-0062), and the hold repair started on 783
endpoints at 14:24.

The hold repair's first pass began at the strip macro's write enable:

::

    [INFO RSZ-0046] Found 783 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.505 | -17.748 | u_strip.u_bank_0_lo.u_mem/A_WEN

It was still in that repair an hour later, when the session ended the
run, again in the incremental global route after each buffer
(``RepairHold::makeHoldDelay`` into ``GlobalRouter::updateDirtyRoutes``).
Before the hold repair, the global route stage of R18 had taken 2 h 15
min against about an hour in R16, so a full ``make signoff`` of these
sources needs more than the time that was left.

Not run
-------

The detailed route, the ECO, the views, ``signoff run`` and the own
checks of version 1.2, so none of its layout figures exists; the README's
layout rows stay R16's.
