R2: the frozen RTL routed, and the first whole sign-off
=======================================================

R2 is the layout of the frozen RTL (commit 693682e) from synthesis to
GDS: the tree of CT3 (gates cloned as in CT2), global routing with the
routing layer adjustments of ``flow/settings.tcl``, detailed routing,
antenna repair and fill. ``make signoff`` then ran ``signoff run
signoff/mcfi.toml`` in all three modes at the slow, typical and fast
corners, beside the project's own checks. The ECO stage was tried on this
database and is not part of it (see below).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup +0.24 ns (slow, placement parasitics)
   * - Clock tree (CT3)
     - 381 gates cloned into 1,841; setup -0.009 ns, hold +0.023 ns
   * - Global route
     - 0 overflow after 11 extra iterations; setup -1.89 ns before repair
       (reset recovery paths), +0.050 ns after, hold met
   * - Detailed route, 8 threads
     - 26,047 violations after the first pass, 0 at the end, 2,132 s
   * - Antenna repair
     - 24 nets, then 1, then 0
   * - Area
     - 3,450,180 um2 of cells and macros, 67% of the core

The first global route overflowed by 7 (Metal3 and Metal5 at the west
edge of the strip buffer stacks) and stopped. Routing keeps more of Metal3
(adjustment 0.4 for 0.5) and Metal5 (0.1 for 0.15), set apart from the
placement's adjustments so that the placement is unchanged.

Sign-off
--------

The command's lines (``build/signoff/mcfi.log``):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  bench        15 of 15 items passed, 37 s
            note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
    FAIL  structure    4 of 6 items passed, 46 s
            fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], ...
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": m_axi_rresp[0], m_axi_rresp[1]
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  equiv        6 of 6 items passed, 162 s
    FAIL  crossings    10 of 14 items passed, 170 s
            fail unlisted/func_120: 11149 crossings with no [[crossing]] entry: ...
    PASS  coverage     3 of 3 items passed, 175 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 448 s
    FAIL  electrical   0 of 28 items passed, 450 s
            fail slew/func_120/slow_1p08V_125C: 1366 pins over; worst u_datapath.u_align.u_prev_window_gate.u_cell_clone21/SCE 9.869 ns (at most 2.507)
            fail capacitance/func_120/slow_1p08V_125C: 162 pins over; worst _144737_/Y 577.4 fF (at most 300)
            fail fanout/func_120/slow_1p08V_125C: 4 pins over; worst clkbuf_0_fab_clk_tree_regs/X 32 (at most 8)
    FAIL  slack        50 of 63 items passed, 460 s
            fail setup/func_120/slow_1p08V_125C: -0.81091 ns (at least 0), u_fetch.u_issue.swap[0]$_DFF_P_/Q to u_datapath.u_align.g_slot[4].g_span[4].prev_above[38]$_DFF_P_/D; 75 of 32263 endpoints miss
            fail hold/func_120/fast_1p32V_m40C: -0.091709 ns (at least 0), u_fetch.u_fill.write_data[40]$_DFF_P_/Q to u_wcache.u_next_1.u_mem/A_DIN[8]; 5 of 32125 endpoints miss
            fail hold/scan_shift/slow_1p08V_125C: -0.51674 ns (at least 0), u_pixfifo.rd_gray[2]$_DFF_PN0_/Q to u_pixfifo.u_rd_gray_sync.stage_1[2]$_DFF_PN0_/D; 12 of 32252 endpoints miss
            fail output_hold/scan_shift/slow_1p08V_125C: -0.32207 ns (at least 0), u_video.pix_data[12]$_DFF_PN0_/Q to pix_data[12]; 34 of 77 endpoints miss
    PASS  corners      15 of 15 items passed, 462 s
    PASS  placement    3 of 3 items passed, 530 s
    PASS  macros       11 of 11 items passed, 532 s
    FAIL  clocks       20 of 27 items passed, 783 s
            fail tree/func_120: pix_clk_100, proc_clk_100: drives 2 registers with no tree between
            fail slew/func_120/typ_1p20V_25C: 235.09 ps (at most 150), u_wcache.read_data_next[16]$_DFF_P_/CLK; 1 of 14879 pins over
            fail port_skew/scan_shift/slow_1p08V_125C/scan_clk: 0.8225 ns (at most 0.6), u_video.pix_data[5]$_DFF_PN0_/CLK at 1.383, mean 2.206
    PASS  constrained  26 of 26 items passed, 784 s
    PASS  exceptions   3 of 3 items passed, 784 s
    PASS  sdc          34 of 34 items passed, 785 s
    PASS  power        8 of 8 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 903 s
    PASS  rtl          6 of 6 items passed, 982 s
    PASS  ir           2 of 2 items passed, 995 s
    PASS  routing      6 of 6 items passed, 1029 s
    PASS  gatesim      14 of 14 items passed, 1037 s
    PASS  lvs          11 of 11 items passed, 1251 s

The own checks beside it (``build/signoff/own_checks.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock insertion and skew (``scripts/clock_tree_report.tcl``)
     - FAIL: proc 3.193 ns and 0.609 ns at the slow corner (limits 3.0 and
       0.6); pix 2.253 and 0.092 ns, fab 2.491 and 0.184 ns pass; every
       tree passes at the fast corner. Wires estimated from placement.
   * - Utilization, pin sides, macros and chains (``scripts/check_floorplan.tcl``)
     - FAIL in the run, because the chain trace stopped at the hold delay
       cells on scan inputs. With the trace passing delay cells, the same
       database passes (starting utilization 51.9%, eight chains of 2,493
       to 2,494, 1,067 to 1,068 and 266 flip-flops).
   * - Scan shift through all eight chains
     - PASS
   * - Four-state run on the routed netlist
     - FAIL: the four seeds pass with no unknown control output, but the
       bad input (pix_rst_n never asserted) passes too, so the check is not
       shown to fail on the netlist
   * - Clock mux switch simulation on the routed netlist
     - PASS

Structure and crossings were answered in the configuration afterwards:
the fixed AXI read-address fields and the unchecked read response under
``[[allow]]``, and crossing entries for the FIFO words (named ``g_word``
in the netlist), the Gray pointers' top bits (which synthesis keeps as
the binary count's top bit), the ``raster_waiting`` level and the 120 Hz
mux disable. ``signoff run --only crossings,structure`` then passed, 16 of
16 and 7 of 7. The whole run was not repeated.

The misses left stand in ``signoff/pending``. Most come from the routed
database having no engineering change yet: ``flow/eco.tcl`` repairs them
on extracted wires (setup +0.006 ns and hold +0.100 ns after repair, with
the test enables buffered and the clock fanout mended), but its reroute
of 8,462 nets opened with 552,827 violations after the first pass and
was stopped. The scan_shift hold and port skew come from the three trees
meeting only at scan_clk.

DRC was still running when this record was written, 45 minutes into the
run: the extra-rule parts 1, 2, 3 and 5 had ended with ``Number of DRC
errors for maximum rule set: 0``, and parts 0 and 4 and the main rules
(front, back, wells) had not. So the run has no verdict line yet, and
``signoff/pending`` lists drc as not finished.
