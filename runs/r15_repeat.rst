R15: the repeat of R14
======================

Run R15 is ``make signoff THREADS=14`` from a clean clone of commit
9eeadb0 with an empty ``build/`` and an empty home folder, started at
13:40 and ended at 16:11. The flow at 9eeadb0 is that of b1e3d31, at
which R14 went on after its first global route stopped, so R15 repeats
R14 without the stop.

Stages
------

R15's ``place.odb``, ``cts.odb`` and ``scan_hold.odb`` are byte for byte
R14's. Its ``grt.odb`` differs in its bytes, and every figure of the
global-route stage's log is R14's: 0 overflow, setup -0.211 ns before
repair and +0.398 ns after, fast hold -0.316 ns before and -0.056 ns
after, 155 diodes, 3,550,662 um2. The detailed route gave +0.509 ns of
setup and +0.071 ns of fast hold on its extracted wires, with no slew or
capacitance miss, so the ECO repaired antennas only, as in R14. The
final database's extracted arrivals of all 15,362 clock sinks equal
R14's at both corners (``flow/trials/clock_sink_arrivals.tcl`` on both
``final.odb`` files).

Sign-off
--------

``signoff run signoff/mcfi.toml`` in ``make signoff`` ended ``SIGNOFF
FAIL mcfi (not signed off): 29 passed; failed: rebuilt, record; not
applicable: frozen, levels, faults``. ``rebuilt`` failed because the
committed views are R11's, and ``record`` because setup moved from R11's
+0.051 ns to +0.507 ns. Every check of the design passed: setup +0.507
ns and hold +0.048 ns over 104,760 timed endpoints, 155.6 Mpixel/s,
127,970 synthesized cells, 76.2 mW.

Own checks of ``make signoff`` at 9eeadb0: floorplan, scan shift and the
four-state run passed; the clock trees failed on the proc skew:

.. list-table::
   :header-rows: 1

   * - Tree
     - Slow corner (ns)
     - Skew
     - Fast corner (ns)
     - Skew
     - Limits
   * - proc
     - 2.248 to 2.932
     - 0.684
     - 0.973 to 1.335
     - 0.362
     - 3.0, 0.6
   * - pix
     - 1.579 to 1.768
     - 0.188
     - 0.695 to 0.772
     - 0.076
     - 2.7, 0.5
   * - fab
     - 1.706 to 1.972
     - 0.265
     - 0.745 to 0.870
     - 0.124
     - 2.7, 0.5

The make signoff of 9eeadb0 ran the clock mux testbench on the routed
netlist without delays (``own-clock-mux``, passed), which judges no
pulse. The switch simulation with the layout delays is ``make
clock-switch``; it stopped on R15's netlist at first, since its default
timed the netlist without the kit's LEF (``ORD-2010``), and was run again
with ``SWITCH_DB=build/mcfi/final.odb`` (commit dcb7c45 makes that the
default). At the slow corner every high pulse of both muxes is 10 ps
under the half period (4,156 against 4,166 ps on proc, 7,022 against
7,032 ps on pix, 4,177 and 7,042 ps low), and at seed 8 both muxes
restarted on the 100 Hz sources after an overlap of all three resets of
only 235 ps, as on R11's netlist; all eight seeds failed there on the
pulses. At the fast corner every seed passed. The RTL runs, the RTL run
with a 60 ns hold and the bad netlist (a pix pulse of 120 ps) behaved as
they must. R11's netlist gave 20 ps at the slow corner.

Macro read paths
----------------

Slow-corner setup slack of each strip macro's read path on the final
database's extracted wires, with its clock pin's arrival, in ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Slack
     - Clock pin
   * - bank 0 high
     - 0.542
     - 2.618
   * - bank 0 low
     - 0.539
     - 2.619
   * - bank 1 high
     - 1.012
     - 2.248
   * - bank 1 low
     - 0.889
     - 2.311
   * - bank 2 high
     - 0.514
     - 2.625
   * - bank 2 low
     - 0.503
     - 2.627

At the global route and on the detailed route's extracted wires before
the antenna rounds the figures are R14's, given in
``t24_clock_routes.rst``.
