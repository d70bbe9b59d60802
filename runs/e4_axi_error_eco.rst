E4 to E10: the AXI read error ECO on release 1.1's routed database
===================================================================

Trials E4 to E10 run ``eco/axi_error.tcl`` (the engineering change of
``eco/README.rst``) on the routed database of run R16,
``build/mcfi/final/6_final.odb`` of release 1.1, with the patched copy's
netlist from ``make eco-synth``. They decide how the change's nets are
routed on a database read back from disk. Each trial ran the script
directly, from a copy of it in the trial's own folder, at 4 to 10
threads.

What every trial did the same way
---------------------------------

``eco/patch_cone.py`` compared the two synthesized netlists and found one
new register, ``u_axi.axi_error$_DFFE_PN0P_`` (``sg13g2_dfrbpq_1``), with a
``sg13g2_nand3_1`` of ``m_axi_rready``'s register output, ``m_axi_rvalid``
and ``m_axi_rresp[1]``, and a ``sg13g2_nand2b_1`` that ORs in the
register's own output. The ABC buffers of the netlist were passed
through, as the floorplan removes them. The script then made these
changes in every trial::

   ECO: net13972 has 8 loads, so its copy net13973 takes the new one
   ECO: net31082 has 8 loads, so its copy net31083 takes the new one
   ECO: u_axi.axi_error$_DFFE_PN0P_ on fab leaf clknet_5_1__leaf_fab_clk_tree_regs (5 sinks),
        in the chain between u_axi.m_axi_rready$_DFF_PN0_ and u_axi.u_r_fifo.g_word\[1\].word\[6\]$_DFF_P_
   ECO: port axi_error on Metal3 at y 1105.02 um, pitch 0.84 um, next to m_axi_rready at 1105.86 um
   ECO: placed u_axi.axi_error$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) at 139.20 1130.22 um
   ECO: placed input_m_axi_rresp_1 (sg13g2_buf_2) at 99.84 1202.04 um
   ECO: placed u_axi.axi_error_logic_1 (sg13g2_nand3_1) at 129.60 1122.66 um
   ECO: placed u_axi.axi_error_logic_2 (sg13g2_nand2b_1) at 126.72 1126.44 um
   ECO: placed output_axi_error (sg13g2_buf_2) at 47.52 1103.76 um

The detailed placer moved only the five new cells, the largest by 94.5 um
(the input buffer, whose pin lies beside a full row of input buffers).
Twelve nets changed their pins.

Routing on a database read back
-------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Nets routed
     - Result
   * - E4
     - the 12 changed nets, old guides of every net kept
     - the detailed router took the whole design: 5,840 violations after
       the first pass (3,948 Metal1 spacing), 5,825 after the second;
       stopped
   * - E5
     - the 12 changed nets, guides of the others removed
     - 5,886 after the first pass, 5,855 into the second; stopped
   * - E6
     - as E5, passes capped at five
     - 5,822 left, four of them on changed nets: shorts between
       ``net30400`` (``m_axi_rready``'s register output) and the scan
       enable copy ``net31082``, and between the new register's D net
       and ``_042068_``, whose Metal2 wire crossed the new register
   * - E7
     - as E6, and every net whose wire crosses a new cell (58 nets), four
       passes
     - 5,818 left, none on a changed net and no short; the router gave
       3,937 untouched nets new wires, which the script then took as a
       failure
   * - E8, E9
     - as E7 with Metal1 and Metal2 crossings only (34 nets), every other
       net held as special wires
     - 2 and 23 violations after the first pass, then ``[ERROR DRT-0300]
       Preferred access point is not found``, before any wire was written
   * - E10
     - as E7, the rewired untouched nets reported and not stopped on
     - 5,818 left, none on a changed net; ``drt::check_drc`` found no
       marker in the 319 x 961 um around the changed nets; 3,937
       untouched nets rewired; the layout of the sign-off run below

Of the 5,818 violations left in E7, 3,951 pair a signal net with VDD or
VSS, on Metal1 at cell pins. The same wires passed the router's own check
in R16's route session and sign-off's routing check, which reads them
from the database with ``drt::check_drc``. They are not mended by any
number of passes, so the route of the change is judged by
``drt::check_drc`` in the area of the changed nets, as sign-off reads the
whole die, and by sign-off's routing and DRC checks.

Holding the other nets as special wires, as one would to keep every other
wire exactly, stopped the router in both trials (E8 and E9), so the
script takes the wires off the changed nets and off every net whose wire
crosses a new cell, and lets the router rewire what it must.

E10
---

E10 is ``eco/axi_error.tcl`` of commit 7b7f75c at ten threads, started
from R16's database and R16's chain report. Of the 58 nets routed again,
11 changed their pins and 47 crossed a new cell on some layer, three of
them clock nets (``clknet_3_4_0_fab_clk_tree``, the fab leaf
``clknet_5_1__leaf_fab_clk_tree_regs`` and
``clknet_1_1__leaf_u_stream.pin_clk_clone2``). The detailed route took
1,233 s. On the extracted wires nothing was missed, so no repair ran::

   ECO: 0 design rule markers in the 319 x 961 um around the changed nets
   Slack ECO round 1: corner slow setup WNS   0.319 ns TNS     0.000 ns
   Slack ECO round 1: corner slow hold  WNS   0.147 ns TNS     0.000 ns
   Slack ECO round 1: corner fast setup WNS   2.089 ns TNS     0.000 ns
   Slack ECO round 1: corner fast hold  WNS   0.061 ns TNS     0.000 ns
   Misses ECO round 1: 0 slew and 0 capacitance

.. list-table::
   :header-rows: 1

   * - Figure, func_120, extracted wires
     - R16
     - E10
   * - Setup, slow
     - +0.322 ns
     - +0.319 ns
   * - Hold, fast
     - +0.060 ns
     - +0.061 ns
   * - ``axi_error`` output, setup and hold
     -
     - +4.07 ns and +0.16 ns
   * - Cells added by the change, fill aside
     -
     - 5
   * - Scan chain 5
     - 1,067 flip-flops
     - 1,068 flip-flops

These figures are the flow's own, on func_120 at the slow and fast
corners. The change's sign-off run on E10's layout is below.

Sign-off of E10's layout
------------------------

``signoff run eco/mcfi_axi_error.toml`` on E10's layout (commit 44b64ea,
views from ``make eco-views``, GDS from ``make eco-gds``) ended::

   SIGNOFF FAIL mcfi_axi_error (not signed off): 29 passed; failed: routing, drc, rebuilt, record

Everything that judges the change itself passed: equivalence of the
routed netlist with the patched netlist and with the patched RTL, the
gate-level bench, structure and crossings (``m_axi_rresp[0]`` the only
unread input), slack in every mode at every corner (setup +0.274 ns,
hold +0.039 ns), clocks (fab port skew 0.148 ns), electrical, the
``sdc`` budgets with ``axi_error`` at 5.0 ns, LVS, antennas and IR drop.
``frozen`` passed with no change in logic, clock tree, placement, pins
or outline outside the three excepted names, each of which matched a
change. The goals passed: ``cells_added`` 5, ``cells_moved`` and
``cells_removed`` 0. The fault was caught by every bench run, the first
with ``ERROR axi_error 0, expected 1``. ``rebuilt`` failed because the
committed views are still release 1.1's, and ``record`` because
``runs/signoff.csv`` has no row for the change, as expected before a
release.

The routing check and the DRC failed far from the change::

   fail rules/Min_Area/Metal2: 15931 ... _000184_ at 129.120 1120.980 um, _000221_ at 1476.960 31.080 um ...
   fail rules/Metal_Spacing/Metal2: 9 ... _044961_ at 1953.122 266.888 um ...
   fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (313.34, 1007.31) ...

and ``frozen`` counted 67,946 nets routed again. The detailed router,
chasing its own false markers against the rails, had rewired untouched
nets all over the die and dropped the short Metal2 patches that give
their pin stubs the minimum area (``RECT`` in the DEF), which neither it
nor ``drt::check_drc`` in the area of the change saw. So the ECO now
writes the DEF before the detailed route and, after it, reads every
untouched net's wires back from that DEF (``eco/def_nets.py`` and
``read_def -floorplan_initialize``, as sign-off reads nets back), so that
only the changed nets keep the router's wires (trial E11).

The own checks ran on E10's layout from the copy (``make eco-own-*``):
clocks (proc 2.276 to 2.809 ns with 0.533 ns of skew, fab 1.698 to
1.940 ns over 2,136 sinks, both moved by the rewired clock wires),
floorplan with
``axi_error`` on the west edge, scan shift through the eight chains
(chain 5 of 1,068) and the four-state run passed; the switch simulation
with the layout delays failed at the slow corner as in R16 (every high
pulse 10 ps short, 4,156 and 7,022 ps). ``make eco-check-views`` passed
in all nine modes and corners (largest difference +7.2 ps, func_120
and func_100 slow).

E11 and E12
-----------

E11 is ``eco/axi_error.tcl`` of commit 92422bb at 14 threads on R16's
database. It routed the same 58 nets with the same result, then read
every untouched net back from the DEF written before the route::

   ECO: 3937 untouched nets were rewired; all 98694 read back from the DEF before the route, 98694 with wires
   ECO: 0 design rule markers in the 319 x 961 um around the changed nets
   Slack ECO round 1: corner slow setup WNS   0.321 ns TNS     0.000 ns
   Slack ECO round 1: corner fast hold  WNS   0.062 ns TNS     0.000 ns

The own clock check on E11's layout put the proc tree at 2.277 to 2.807
ns, not R16's 2.280 to 2.838 ns, although no proc clock net had been
routed again. The 3,937 nets that the router had rewritten are exactly
the untouched nets with a non-default rule, the wide clock rule, and
``eco/def_nets.py`` had kept only their ``ROUTED`` part, so they came
back at the default width. The script now keeps each net's
``NONDEFAULTRULE`` (commit bbbcfd8). Its sign-off run was stopped.

E12 is E11's layout with those 3,937 nets read back again with their
rule, in a session of its own (``flow/trials/eco_rule_readback.tcl``),
which also extracted the wires again and wrote the layout as ``make eco``
does. It then timed as R16 does, since outside the 58 nets of the change
every wire is R16's::

   Slack ECO with the rules read back: corner slow setup WNS   0.322 ns TNS     0.000 ns
   Slack ECO with the rules read back: corner slow hold  WNS   0.137 ns TNS     0.000 ns
   Slack ECO with the rules read back: corner fast setup WNS   2.091 ns TNS     0.000 ns
   Slack ECO with the rules read back: corner fast hold  WNS   0.060 ns TNS     0.000 ns

The script at bbbcfd8 does in one run what E11 and E12 did in two, but
that run was not made, so the next ``make eco`` is its first test.

Sign-off of E12's layout
------------------------

``signoff run eco/mcfi_axi_error.toml`` on E12's layout (views from
``make eco-views``) ended ``SIGNOFF FAIL mcfi_axi_error: 29 passed;
failed: routing, drc, rebuilt, record``. It passed everything that E10's
passed, with R16's sign-off slack (setup +0.275 ns, hold +0.036 ns) and
the clock trees now R16's (own clock check: proc 2.280 to 2.838 ns, fab
1.706 to 1.948 ns over 2,136 sinks); frozen found no change but the three
excepted names and counted 66,562 nets routed again. Routing and DRC
failed with exactly E10's figures::

   fail rules/Min_Area/Metal2: 15931 ... _000184_ at 129.120 1120.980 um, _000221_ at 1476.960 31.080 um ...
   fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (313.34, 1007.31) ...

So the lost patches did not come from the router. ``_000221_``, a net far
from the change, still has its patch (``RECT ( -100 -570 100 0 )``) in
the DEF written before the route, and a read back of that DEF keeps it
(checked on R16's database), but E12's DEF holds the same net as one
path with no patch. The ECO wrote its layout after ``read_extracted``,
and ``extract_parasitics`` rewrites every wire in path order: on R16's
database alone it left 331 of the DEF's 152,342 ``RECT`` patches. The
flow's route stage has always saved its database ahead of each
extraction. The four M2.b markers and nine Metal2 spacing misses came
with the lost patches in both runs; that they share the cause was not
shown. The ECO now fills and writes the layout before each
extraction (commit below); the run of that script and its sign-off were
not made. The own checks on E12's layout passed as on E10's, and the
switch simulation failed at the slow corner as in R16 (4,156 and 7,022
ps high pulses).
