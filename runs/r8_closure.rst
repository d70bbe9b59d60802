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
   * - after the ECO
     - extracted
     - -0.296 (TNS -2.166)
     - +0.098, +0.021
     - 0 slew and 2 capacitance misses (``_145305_/Y`` 0.33 pF and
       ``u_strip.g_capture[5].captured[14]/Q`` 0.32 pF against the
       cells' 0.30 pF)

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

After the ECO, the worst path (read in the same way on the last saved
``route.odb`` and ``eco_after_slow.spef``) runs from
``u_datapath.u_blend.hold`` to the enables of the aligner's clock gates
``u_datapath.u_align.g_slot[4].g_span[0].u_next_gate`` (-0.296 ns). Its
last three stages are fanout buffers: ``fanout33347`` from the global
route, ``fanout37281`` from ECO round 1 and ``fanout37298``
(``sg13g2_buf_2``) from ECO round 2, which drives 263 fF at 0.835 ns of
slew into eight clock gates and four diodes. The second round repeated
the first round's fault on a net that the first round's antenna repair
had taken over eight loads.

Changes after R8
----------------

Commits 89a5bd9 and after, not yet run in a whole sign-off:

* The ECO's design repair leaves nets that only their antenna diodes
  take over eight loads (``set_dont_touch`` while it runs), unless such
  a net also misses a slew or capacitance limit.
* The ECO may take three rounds, and the last one sizes cells only for
  setup (``repair_timing -skip_buffering -skip_gate_cloning
  -skip_buffer_removal``), so that no buffer timed without wires reaches
  the last extraction.
* After the design repair, the ECO sizes up by one drive strength each
  cell whose output is over its capacitance limit. In a session on R8's
  ``route_before_eco.odb`` with its extracted wires this took the three
  misses there (``_145305_``, ``sg13g2_inv_1`` to ``sg13g2_inv_2``, and
  two ``u_strip.g_capture[5]`` registers, ``sg13g2_sdfrbpq_1`` to
  ``sg13g2_sdfrbpq_2``) to none; it was not timed or routed after.

Sign-off of R8
--------------

``make signoff`` ended with the verdict below (from
``build/signoff/mcfi.log``; notes left out):

.. code-block:: text

   FAIL  electrical   25 of 29 items passed
         fail pending/slew/*: nothing fails under the pending row
              mcfi:electrical:slew/*: remove the row
         fail capacitance/{func_120,func_100,scan_shift}/slow_1p08V_125C:
              2 pins over; worst _145305_/Y 326.8 fF (at most 300),
              u_strip.g_capture[5].captured[14]$_DFF_P_/Q 317.9 fF (at most 300)
   OPEN  slack        62 of 63 items passed
         fail setup/func_120/slow_1p08V_125C: -0.30963 ns (at least 0),
              u_datapath.u_blend.hold$_DFF_PN0_/Q to
              u_datapath.u_align.g_slot[4].g_span[0].u_next_gate.u_cell/GATE;
              8 of 33281 endpoints miss, by 2.248 ns in all
   FAIL  clocks       24 of 27 items passed
         fail slew/{func_120,func_100,scan_shift}/typ_1p20V_25C: 169.95 ps
              (at most 150), u_fetch.u_issue.read_addr[21]$_DFF_P_/CLK;
              2 of 15358 pins over
   SIGNOFF FAIL mcfi (not signed off): 27 passed; failed: clocks,
   electrical; open: slack; not applicable: frozen, rebuilt, levels, faults

Every other check passed: lock, design, size, structure, bench
(155.6 Mpixel/s, 73 s), placement, equiv, crossings, coverage, grid,
antenna, mutants, power (75.9 mW), macros, parasitics, corners, rtl,
gatesim, IR (0.13%), DRC, LVS, constrained, exceptions, sdc, routing,
goals and record. Hold passes in every mode, worst +0.022 ns at the fast
corner; func_100 has +1.307 ns of setup and scan_shift +3.356 ns. The
fanout check passed with ``net37298`` at 12 loads, 4 of them diodes, so
sign-off does not count the diodes that made the ECO's fanout misses.

The project's own checks on R8's routed design: floorplan, scan shift on
all eight chains, the four-state run and the clock mux run pass; the
clock tree check fails on proc insertion only (3.135 ns against 3.0 ns,
skew 0.581 ns; pix 2.037 ns and 0.094 ns, fab 2.652 ns and 0.385 ns).

The slew row of ``signoff/pending`` is removed, since no slew miss is
left, and so is the ``eco_route`` row: R8 ran the ECO that routes only
the changed nets to the end, and its routing, DRC, LVS and antenna checks
pass. The clock slew miss is new in R8 and was not worked on; its leaf
net (``clknet_1_0__leaf_u_fetch.u_issue.address_clk_clone1``) joins four
registers in two pairs about 440 um apart, and carries 12 antenna diodes.

After R8, the switch simulation (``make clock-switch``), the views and
their readback check (``make views check-views``, all three modes at
three corners, largest difference 10.3 ps), the integration tables and
the pictures (``runs/r8_*.png``) were made from its databases.

Trial T13
---------

T13 runs the route stage of commit 89a5bd9 on R8's ``grt.odb`` at six
threads. Its detailed route gave the same extracted figures as R8's
(+0.174 ns setup, +0.014 ns hold at the fast corner, 0 slew and 3
capacitance misses). In its first ECO round the 13 diode-only fanout
nets were left alone, no setup miss was found, 2 hold buffers were
inserted and 25 changed nets were routed again (R8: 17 buffers and 126
nets). Its design repair reported the 3 capacitance misses as repaired
without changing a cell (``EST-0027``), which is why the ECO now sizes
their drivers up itself. T13 had not finished when this record was
written.
