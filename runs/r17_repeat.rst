R17: release 1.1 rebuilt from a clean checkout
=============================================

R17 is ``make signoff THREADS=14`` from a clean clone of commit 62cfd05
with an empty ``build/`` and an empty home, started at once when the AXI
read error change began. No input of a stage changed since R16, so it
should repeat R16 and rebuild the routed database that the change starts
from. Nothing else ran on R17's build, and no second ``signoff run`` ran
beside its own.

Stages
------

Every stage repeated R16. The logs of floorplan, place, cts, scan_hold,
grt, route and final are line for line R16's once run times, memory and
dates are left out, the final DEF and netlist are byte for byte R16's,
and the extracted wires differ from R16's only in the SPEF's date line.
The views that ``make signoff`` built are byte for byte the committed
ones, which are R16's.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Setup at the global route after repair, slow
     - +0.452 ns
     - +0.452 ns
   * - Setup on the extracted wires before and after the ECO, slow
     - -0.188 and +0.322 ns
     - -0.188 and +0.322 ns
   * - Hold on the extracted wires after the ECO, fast
     - +0.060 ns
     - +0.060 ns
   * - Final DEF, netlist, extracted wires, views
     -
     - equal to R16's

The stages took 3 h 4 min to the GDS (19:46 to 22:50), of which the
global route stage took 1 h 32 min and the route stage 1 h 13 min, at 14
threads while trials of the change ran beside it at 4 to 10 threads.

Sign-off and own checks
-----------------------

``make signoff`` of R17 ran the frozen design's ``signoff run
signoff/mcfi.toml`` beside its own checks, with nothing else started on
its build, and the run ended::

   PASS  rebuilt      37 of 37 items passed, 4 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS mcfi: 31 passed; not applicable: frozen, levels, faults

Its figures are R16's: setup +0.275 ns, hold +0.036 ns, 76.217 mW on the
workload, 127,971 synthesized cells and 5.8066 m of wire.
The committed views and ``runs/signoff.csv`` were R16's and matched.

.. list-table::
   :header-rows: 1

   * - Own check
     - R16
     - R17
   * - Clock trees on the extracted wires, slow: proc, pix, fab
     - 2.280 to 2.838 ns, 1.579 to 1.772 ns, 1.706 to 1.947 ns; pass
     - the same; pass
   * - Floorplan, scan shift, four-state
     - pass
     - pass
   * - Switch simulation with the layout delays
     - fails at the slow corner (every high pulse 10 ps short)
     - the same lines; fails

``make signoff`` therefore ended with exit status 1, on
``own-clock-switch`` alone, as R16 did. R17's final database is the one
that the AXI read error change starts from (``runs/e4_axi_error_eco.rst``);
its trials used R16's, which is byte for byte the same.
