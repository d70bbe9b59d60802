R8: the global-route repair to margins, and trial T12
=====================================================

Cause read from T10
-------------------

Trial T10 left 63 slew and 118 capacitance misses after its ECO, most of
them on the strip data broadcast, although the global route had shown
none after its repair. ``flow/trials/wire_capacitance.tcl`` read each
net's wire capacitance at the slow corner twice: on R7's ``grt.odb``,
routed globally again in that session, as the global-route repair reads
it, and on the extracted wires of T10's detailed route
(``eco_before_1_slow.spef``, scaled by 1.12 as sign-off scales the slow
corner). ``flow/trials/compare_wire_capacitance.py`` compared them. Of
the 875 nets over 100 fF in both:

.. list-table::
   :header-rows: 1

   * - Global-route wire capacitance (fF)
     - Nets
     - Median ratio, extracted to estimate
   * - 100 to 200
     - 488
     - 1.12
   * - 200 to 300
     - 255
     - 1.44
   * - 300 to 400
     - 53
     - 1.37
   * - 400 to 600
     - 79
     - 1.51

The 74 nets whose extracted capacitance passes 600 fF had 1.15 to 1.82
times their estimate (median 1.54). ``net11836``, one of the broadcast
nets, had 548 fF in the estimate and 978 fF extracted. So the repair at
the global route judged these nets within their limits, and the ECO on
the extracted wires could not buffer them (its ``repair_design`` plans on
wire load models there, ``EST-0027``). The short nets' ratio of 1.12 is
the slow corner's scaling, which the estimate does not carry; the longer
nets add the detours and coupling of the detailed route.

Changes
-------

* Commit 552e180: the design repair on the global routes works to a
  slew and a capacitance margin of 45%, so that a net whose extracted
  capacitance is 1.82 times its estimate stays within 600 fF. The first
  round repairs to the margins even where no limit is missed.
* Commit 13cf46f: the antenna repair on the global routes runs with the
  wide routing rule taken off all nets and put back after it (trial T12
  below).

Trial T12
---------

T12 ran the global-route stage of 552e180 on R7's ``scan_hold.odb``,
first at eight threads and then, with a handler that took the rule off
the failing net and routed again, at six.

* The repair to the margins inserted 275 buffers in 260 nets and resized
  241 cells in its first round, where R7's repair inserted 93 buffers in
  four rounds.
* The antenna repair then stopped in both attempts with ``GRT-0183``
  (heap underflow in the maze route) on
  ``clknet_0_u_strip.g_capture[5].capture_clk``, a clock net on the wide
  rule, once 168 diodes had been placed. In the second attempt the new
  global route in the same session stopped with ``GRT-0172`` (invalid
  index), so the router's state after the error cannot be used.
* Commit 13cf46f therefore takes the rule off every net while the antenna
  repair reroutes, and puts it back before the stage is saved.
