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

Run R8
------

``make signoff`` at eight threads from a clean clone of commit 552e180,
started with build/ empty. Its global-route stage would have stopped as
T12 did, so it was stopped there, the clone was brought to commit
13cf46f, which changes only ``flow/grt.tcl``, and ``make signoff`` went
on from the global-route stage with the earlier stages' databases, whose
inputs are the same in both commits. Stage figures at the slow corner in
func_120 (hold also at the fast corner), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - tree
     - placement
     - +0.126
     - +0.061, +0.044
     - as R7
   * - scan_hold
     - placement
     - +3.339 (scan_shift)
     - +0.111 (scan_shift)
     - 967 hold buffers, as R7
   * - global route, before repair
     - global route
     - -0.700
     - -0.061, -0.097
     - as R7
   * - global route, after repair
     - global route
     - +0.259
     - +0.162, +0.039
     - 275 buffers and 241 cells resized by the repair to the margins;
       antennas: 119 jumpers and 175 diodes with the wide rule of 3,940
       nets taken off; design area 3,537,549 um2, 69% utilization
   * - detailed route
     - extracted
     - +0.174
     - +0.107, +0.014
     - 29,899 violations in the first pass, 0 after 2,322 s;
       0 slew and 3 capacitance misses (R7: 307 and 202)
   * - ECO round 1, after repair
     - extracted
     - +0.133
     - +0.107, +0.022
     - 17 buffers in 16 nets (13 of them fanout misses), 2 hold
       buffers; 126 changed nets routed again in 955 s, then four
       antenna rounds (29, 8, 6 and 4 nets)
   * - ECO round 2, before repair
     - extracted
     - -0.338 (TNS -1.748, 8 endpoints)
     - +0.098, +0.021
     - 0 slew and 2 capacitance misses
   * - ECO round 2, after repair
     - extracted
     - +0.067
     - +0.098, +0.021
     - 13 buffers in 11 nets (9 fanout misses), 2 cells resized; 95
       changed nets routed again in 1,117 s, then antenna rounds

The repair to the margins removed the class that R7 and T10 left: the
detailed route's extracted wires had 0 slew and 3 capacitance misses,
where R7's had 307 and 202.

The setup miss at the start of ECO round 2 was read with
``report_checks`` on the round's saved ``route.odb`` and its slow SPEF.
Its worst path runs from ``u_strip.u_writer.write_index[1]`` through the
strip arbitration to the enables of bank 1's data clock gates
(``u_strip.u_bank_1_hi.u_data_gate.u_cell_clone1/GATE``, -0.338 ns), and
its last stage is ``fanout37279`` (``sg13g2_buf_2``), a buffer that
ECO round 1 inserted for a fanout miss. Its net was timed with no wire
when it was inserted (the repair on extracted wires warns ``EST-0027``
and uses wire load models for new nets), and routed it carries 211 fF
at 0.673 ns of slew. The fanout misses themselves are antenna diodes:
``flow/trials/fanout_diodes.tcl`` finds 13 nets over eight loads on the
detailed route's database, and each of them has 1 to 6 diodes among its
loads; on round 2's database the 9 such nets all have diodes too. So the
antenna repair of the global route and of each ECO route makes fanout
misses, the next ECO buffers them blind, and the antenna rounds after
that ECO route add diodes again.
