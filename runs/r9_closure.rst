R9: the clock gate copies' span, and the ECO's sizing
=====================================================

Clock slew cause
----------------

R8 missed the clock slew limit on two pins of one leaf net,
``clknet_1_0__leaf_u_fetch.u_issue.address_clk_clone1`` (169.95 ps at the
typical corner, against 150 ps). The tree stage clones each clock gate so
that every copy drives at most eight registers, and it split a gate's
registers only by count. On R8's ``place.odb`` the copy
``u_fetch.u_issue.address_clk_clone1`` had eight registers: two at
y = 287 um and six between y = 725 and 805 um. The builder put one pair
from each group on a leaf, so the leaf's wire ran about 440 um, and the
route added twelve antenna diodes to it.

Commits add50d3 and 3daa51f cut a copy's registers at their widest gap
when their box spans more than ``gate_span`` (width plus height). Trials
T14 and T15 ran the tree stage on R8's ``place.odb`` at four threads and
read the trees with ``scripts/clock_tree_report.tcl`` (placement
parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Gate copies
     - proc max / skew (ns)
     - fab max / skew (ns)
     - Setup WNS (ns)
   * - R8
     - 1,511
     - 3.136 / 0.582
     - 2.652 / 0.385
     - +0.126
   * - T14, span 200 um
     - 1,615
     - 3.165 / 0.606
     - 2.701 / 0.399
     - +0.057
   * - T15, span 400 um
     - 1,527
     - 3.136 / 0.582
     - 2.540 / 0.369
     - +0.107

At 200 um the builder's fab tree came out 49 ps later before any balance
buffer, and fab insertion and proc skew went over their limits at this
stage. At 400 um, the builder's buffer distance, 11 gates get 16 more
copies, and every leaf of ``u_fetch.u_issue.address_clk`` stays within
its pair of registers. R9 uses 400 um.

Run R9
------

``make signoff`` at eight threads from a clean clone of commit 3daa51f,
started with build/ empty. It stopped twice in the first ECO round and
once in the detailed route, and each time the clone was brought to the
commit with the fix and ``make signoff`` went on from the route stage at
14 threads with the earlier stages' databases. The fixes change only
procedures that the route stage calls (``flow/common.tcl``), so those
databases were marked up to date with ``make -t``.

#. The ECO stopped on its own check of the diode-only fanout nets:
   "12 found in the database, 11 in the timing graph". ``get_nets`` given
   a list of names drops those with brackets
   (``u_fetch.u_issue.address[9]``). Commit 7df407a looks up each name
   alone, and matches a net that misses a limit by its timing-graph name.
#. A session on the route's database (``route_before_eco.odb`` with its
   extracted wires) showed one slew miss that the ECO's design repair
   leaves unchanged: ``place11776`` (``sg13g2_buf_4``) drives 1.02 pF of
   wire to one pin register in each of three strip banks, and the far one
   sees 2.54 ns against 2.51 ns. The run was stopped 16 minutes into its
   detailed route, and commit 57ef5a1 sizes up the driver of each slew
   miss as well. In that session the sizing took the one slew and one
   capacitance miss to none.
#. The ECO then stopped with a segmentation fault in its hold repair,
   inside the router's pin access update
   (``grt::GlobalRouter::addDirtyNet`` from
   ``drt::TritonRoute::updateDirtyPAData``), after ``replace_cell`` had
   sized the two drivers. A session on the same database with the
   router's pin access loaded (``pin_access``) stopped in the same way.
   Sized after the hold repair instead, the session went on through
   legalization and a global route. Commit b6fe8d9 sizes last.

Stage figures at the slow corner in func_120 (hold also at the fast
corner), from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - tree
     - placement
     - +0.107
     - +0.056, +0.041
     - 1,527 gate copies, as T15
   * - scan_hold
     - placement
     - +3.339 (scan_shift)
     - +0.100 (scan_shift)
     - 957 hold buffers
   * - global route, before repair
     - global route
     - -0.298
     - -0.122, -0.101
     - 85 slew and 72 capacitance misses to the margins
   * - global route, after repair
     - global route
     - +0.282
     - +0.043, +0.036
     - 307 and 10 buffers, 235 cells resized; antennas: 105 jumpers
       and 166 diodes; design area 3,540,895 um2, 69% utilization
   * - detailed route
     - extracted
     - +0.176
     - +0.204, +0.036
     - 1 slew and 1 capacitance miss; 2,437 s at 8 threads, 1,394 s
       at 14
   * - ECO round 1, after repair
     - extracted
     - +0.176
     - +0.204, +0.036
     - no buffer; ``place11776`` to ``sg13g2_buf_8`` and
       ``u_strip.g_capture[5].captured[25]`` to ``sg13g2_sdfrbpq_2`` by
       the sizing; 12 changed nets routed again in 496 s, then three
       antenna rounds (23, 8 and 1 nets, 72 diodes)
   * - after the ECO
     - extracted
     - +0.175
     - +0.204, +0.036
     - 0 slew and 0 capacitance misses, so the ECO ended after one
       round; the 12 diode-only fanout nets were left alone

Sign-off of R9
--------------

``make signoff`` ended with the verdict below (from
``build/signoff/mcfi.log``; passing groups and notes left out):

.. code-block:: text

   FAIL  electrical   28 of 29 items passed, 720 s
         fail pending/capacitance/*: nothing fails under the pending row
              mcfi:electrical:capacitance/*: remove the row
   FAIL  slack        63 of 64 items passed, 728 s
         fail pending/setup/func_*/slow_1p08V_125C: nothing fails under the
              pending row mcfi:slack:setup/func_*/slow_1p08V_125C: remove the row
   FAIL  clocks       27 of 28 items passed, 1188 s
         fail pending/slew/*: nothing fails under the pending row
              mcfi:clocks:slew/*: remove the row
   FAIL  record       14 of 16 items passed, 0 s
         fail excepted_endpoints: 1844, recorded as 1848 (within 0.02)
         fail setup_slack_ns: 0.1797, recorded as -0.18297 (within 0.167)
   SIGNOFF FAIL mcfi (not signed off): 26 passed; failed: slack, clocks,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. Setup is +0.180 ns in func_120, from
``u_strip.u_reader.row[2]`` to the enable of bank 1's data clock gate, and
+1.092 ns in func_100. Hold is met in every mode, worst +0.028 ns at the
fast corner. No pin misses a slew, capacitance or fanout limit (worst
capacitance 291.9 fF against 300 fF), the worst clock slew is 103.9 ps
against 150 ps, and the worst port skew 0.381 ns (scan_clk, against
0.6 ns). Antennas, routing, DRC, LVS, equivalence, the gate-level bench,
crossings, IR drop (0.14%) and power (76.5 mW) pass, and the bench gives
155.6 Mpixel/s in 63 s.

The four failures are the project's own records: the three pending rows
whose misses R9 removed, and ``runs/signoff.csv``, which held R6's
setup slack and excepted endpoints. The rows are removed from
``signoff/pending`` (commit c84bb43), and ``signoff run signoff/mcfi.toml
--record`` ran again on R9's build at that commit, in 21 minutes. It
renewed ``runs/signoff.csv`` and ended:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_mpix_per_s=155.6 synth_cells=1.2776e+05 die_area_um2=5.2608e+06
   core_area_um2=5.159e+06 cell_area_um2=2.0381e+06 wire_length_um=5.8354e+06
   power_mw=76.513 period_ns=8.333 setup_slack_ns=0.1797 hold_slack_ns=0.028077
   timed_endpoints=1.0475e+05 exceptions=29 excepted_endpoints=1844 max_delays_ns=20
   SIGNOFF PASS mcfi: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

R9 was not one uninterrupted run: it went on three times from its route
stage after a fix, and its sign-off verdict comes from the second
sign-off run. An uninterrupted ``make signoff`` on commit b6fe8d9's flow
has not run.

The project's own checks on R9's routed design: floorplan, scan shift on
all eight chains, the four-state run and the clock mux run pass; the
clock tree check fails on proc insertion only (3.143 ns against 3.0 ns,
skew 0.588 ns; pix 2.038 ns and 0.095 ns, fab 2.540 ns and 0.369 ns).

After R9, the switch simulation (``make clock-switch``), the views and
their readback check (``make views check-views``, all three modes at
three corners, largest difference 10.7 ps in scan_shift at the slow
corner), the integration tables and the pictures (``runs/r9_*.png``) were
made from its databases. The switch simulation passes every switch,
restart and ``scan_clk`` edge, and fails on the low pulses only: 69 ps
(proc) and 70 ps (pix) under the half period at the slow corner, 29 and
30 ps at the fast corner. Read from the SDF that the simulation uses,
the proc path at the slow corner rises through ``sg13g2_and2_1``,
``sg13g2_or2_1`` and ``sg13g2_mux2_2`` in 130, 110 and 197 ps and falls
in 106, 159 and 243 ps.
