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
