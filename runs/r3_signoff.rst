R3: the engineering change in the chain, and a whole sign-off verdict
====================================================================

R3 is the frozen RTL (commit 693682e) built by ``make signoff`` at commit
370f7f3 with eight threads, from synthesis to GDS, with the engineering
change as part of the chain. It is the first run whose sign-off reached a
verdict in every check: ``SIGNOFF FAIL``, with DRC on the kit's main
rules only (``extra_rules = false``, as a release of over 10,000 cells
runs it).

Changes from R2
---------------

* The tree stage buffers the source clocks ahead of the mux flip-flops,
  joins each macro clock buffer only to a leaf input under the fanout
  limit of 8, and repairs slew and fanout with ``scan_en`` and
  ``scan_mode`` free, so that the test enables of the 1,841 clock gates
  are buffered (69 slew and 136 fanout misses, 515 buffers).
* ``eco`` repairs the routed design on its extracted wires in func_120.
* ``eco_scan`` reads the scan_shift constraints in a session of its own.
  It delays scan_clk ahead of the pix and fab muxes by buffers until the
  mean clock arrival of each tree equals that of the proc tree, and then
  repairs hold.
* ``eco_route`` destroys every wire and routes the whole design again,
  because rerouting the changed nets alone stopped at the router's own
  off-grid pin access on macro and block pins (R2).

Build
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - setup +0.24 ns (placement parasitics)
   * - Clock tree
     - 381 gates cloned into 1,841; setup -0.066 ns, hold +0.102 ns slow,
       +0.026 ns fast
   * - Global route
     - 0 overflow after 11 extra iterations; setup -1.809 ns before repair,
       -0.020 ns after; hold met
   * - Detailed route
     - 26,482 violations after the first pass, 0 at the end, 2,137 s;
       antennas 23, 1, 1 (one left)
   * - ``eco``, extracted wires
     - before: setup -0.318 ns, hold -0.130 ns slow and -0.174 ns fast;
       after 81 resized cells, 32 buffers on 264 nets and 493 hold
       buffers: setup +0.030 ns, hold +0.267 and +0.100 ns
   * - ``eco_scan``, placement parasitics
     - mean scan_clk arrival proc 2.614, pix 1.930, fab 2.426 ns; 7
       buffers ahead of the pix mux and 2 ahead of the fab mux bring them
       to 2.621 and 2.625 ns; shift hold -0.373 ns to +0.123 ns with 80
       delay buffers
   * - ``eco_route``
     - wires of 95,958 nets destroyed; 0 overflow; 26,771 violations after
       the first pass, 0 at the end, 2,529 s; antennas 66, 7, 0; on
       extracted wires setup -3.578 ns, hold +0.135 ns slow, +0.037 ns
       fast
   * - Area
     - 3,463,427 um2 of cells and macros, 67% of the core

Sign-off
--------

The command's lines (``build/signoff/mcfi.log``, fail lines shortened):

::

    PASS  lock, design, size, bench, structure, equiv, coverage, crossings,
          placement, antenna, parasitics, corners, grid, mutants, power,
          macros, lvs, constrained, exceptions, sdc, rtl, ir, gatesim, goals
    OPEN  electrical   1 of 28 items passed, 639 s
            fail slew/func_120/slow_1p08V_125C: 112 pins over; worst u_strip.u_bank_2_hi.u_mem/A_ADDR[8] 3.462 ns (at most 0.5952)
            fail capacitance/func_120/slow_1p08V_125C: 90 pins over; worst u_strip.g_capture[4].captured[33]$_DFF_P_/Q 477.5 fF (at most 300)
            fail fanout/func_120/slow_1p08V_125C: 1 pins over; worst clkbuf_0_fab_clk_tree_regs/X 32 (at most 8)
    FAIL  slack        61 of 66 items passed, 658 s
            fail pending/hold/func_*/*: nothing fails under the pending row mcfi:slack:hold/func_*/*: remove the row
            fail pending/hold/scan_shift/*: nothing fails under the pending row mcfi:slack:hold/scan_shift/*: remove the row
            fail pending/output_hold/scan_shift/*: nothing fails under the pending row mcfi:slack:output_hold/scan_shift/*: remove the row
            fail setup/func_120/slow_1p08V_125C: -3.5473 ns (at least 0), u_strip.u_writer.write_index[5]$_DFF_PN0_/Q to u_strip.u_bank_2_hi.u_mem/A_ADDR[8]; 19 of 32263 endpoints miss
            fail setup/func_100/slow_1p08V_125C: -1.9303 ns (at least 0), ... 4 of 32263 endpoints miss
    FAIL  clocks       24 of 29 items passed, 1462 s
            fail pending/tree/*: nothing fails under the pending row mcfi:clocks:tree/*: remove the row
            fail pending/port_skew/scan_shift/*: nothing fails under the pending row mcfi:clocks:port_skew/scan_shift/*: remove the row
            fail slew/func_120/typ_1p20V_25C: 250.89 ps (at most 150), u_wcache.read_data_next[16]$_DFF_P_/CLK; 1 of 14879 pins over
    OPEN  drc          3 of 4 items passed, 1618 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (863.14, 1426.51) in mcfi, (1130.02, 935.99) in mcfi
    FAIL  routing      5 of 9 items passed, 1678 s
            fail rules/Metal_Spacing/Metal2: 4 ...
            fail rules/Min_Area/Metal2: 15624 ...
            fail rules/Min_Area/Metal3: 2910 ...
            fail rules/Min_Area/Metal4: 768 ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mcfi: run once with --record, and commit it
    figures: bench_mpix_per_s=151.3 synth_cells=1.2743e+05 die_area_um2=5.2608e+06 core_area_um2=5.159e+06
             cell_area_um2=1.9602e+06 wire_length_um=5.7071e+06 power_mw=76.991 period_ns=8.333
             setup_slack_ns=-3.5473 hold_slack_ns=0.017693
    SIGNOFF FAIL mcfi (not signed off): 24 passed; failed: routing, slack, clocks, record; open: drc, electrical

The own checks beside it (``build/signoff/own_checks.log``): scan shift
through the eight chains, floorplan (core 2873.3 x 1795.5 um, 51.9%), the
four-state run and the clock mux switch simulation on the routed netlist
pass. Clock insertion and skew fail on the proc tree at the slow corner
(3.200 ns against 3.0, skew 0.625 ns against 0.6); pix (2.244 and 0.092
ns) and fab (2.482 and 0.184 ns) pass.

What the change fixed
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - R2
     - R3
   * - Hold, func modes
     - -0.092 ns, 5 endpoints
     - met
   * - Hold, scan_shift
     - -0.517 ns, 12 endpoints
     - met
   * - Output hold, scan_shift
     - -0.322 ns, 34 outputs
     - met
   * - Port skew, scan_shift
     - 0.82 ns
     - met
   * - Tree check (source clocks)
     - 2 clocks drive registers directly
     - met
   * - Slew, func_120 slow
     - 1,366 pins, worst 9.87 ns
     - 112 pins, worst 3.46 ns
   * - Fanout
     - 4 clock buffers, worst 32
     - 1 clock buffer, 32
   * - Setup, func_120 slow
     - -0.81 ns, 75 endpoints
     - -3.55 ns, 19 endpoints

What it broke, and why
----------------------

Setup and slew now fail on the strip buffer's write address and data
into the east macros. The ECO's ``repair_design`` buffered long nets
there with ``sg13g2_buf_1`` (``wire36239``, ``fanout36244``). It read
extracted parasitics for the nets that existed and none for the nets that
it made, so a small buffer appeared to drive no wire. After the new route
``wire36239`` takes 1.75 ns. Two delay cells from the tree stage's hold
repair (0.90 and 0.69 ns) sit on the same path. A second repair on
placement parasitics after the first one sees part of the problem: it
read -0.494 ns and repaired to +0.013 ns, but after the new route the
miss was still -2.040 ns (trial R4, ``r4_eco_sessions.rst``).

The routing check and DRC fail on the ECO route. ``drt::check_drc`` on
the saved ``eco_route.odb`` finds 392 markers (215 shorts, 142 Min Area)
in a window of 60 x 320 um at the west edge where the router's last pass
reported 0 violations. ``route.odb`` of the same run shows none in that
window, and extracting ``route.odb`` added none in another window. The
ECO route differs from the main route in two ways: global routing,
antenna repair and detailed routing ran in one session, and the database
was saved after extraction. Both are changed in trial R4.

Macro clock pins and the proc tree
----------------------------------

The latest proc sink is ``u_strip.u_bank_2_lo.u_mem/A_CLK``, whose
buffer sits beside the nearest flip-flop leaf with room, 750 um from the
pin. Two ways of joining the strip pins were measured on the tree
database with placement parasitics and dropped. Leaves of the cloned
gates lie nearer, but their inputs arrive 0.5 ns earlier than those of
flip-flop leaves, so the strip pins came to 2.39 ns (the registers span
2.575 to 3.184 ns). A buffer beside each pin, fed by a long input wire,
made them later still (up to 3.49 ns). A sample of 4,155 proc registers
reaches 3.184 ns (99th percentile 3.143 ns), so the insertion miss is the
tree's depth and not the macro pins alone.

The same layout was signed off a second time with ``--record``, which
wrote the run's figures to ``runs/signoff.csv`` (generated by the
sign-off command). That run's verdict is the same but for the record
check (N/A, figures written)::

    SIGNOFF FAIL mcfi (not signed off): 24 passed; failed: routing, slack, clocks; open: drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Not run or not checked
----------------------

The kit's extra DRC rules were not run. The layout picture
(``runs/route.png``) is of this run.
