Clock switch simulation
=======================

The proc and pix clocks of ``mcfi`` each pass through a glitch-free mux
that chooses between the two region sources. This page describes how the
muxes switch, how the switch simulation exercises them on the RTL and on
the routed netlist, what it measured, and which rules the SoC must keep
for the results to hold.

Glitch-free muxes
-----------------

Both muxes are instances of ``mcfi_clock_mux`` inside ``u_clocks``
(``mcfi_clocks``). ``region_sel`` is the select of both: 0 chooses the
120 Hz source (source a) and 1 the 100 Hz source (source b).

.. list-table::
   :header-rows: 1

   * - Instance
     - Output
     - Source a
     - Source b
     - Shortest allowed pulse
     - Eight cycles of source b
   * - ``u_proc_mux``
     - ``proc_clk``
     - ``proc_clk_120``, 8.333 ns
     - ``proc_clk_100``, 10.0 ns
     - 4.166 ns
     - 80.0 ns
   * - ``u_pix_mux``
     - ``pix_clk``
     - ``pix_clk_120``, 14.064 ns
     - ``pix_clk_100``, 16.877 ns
     - 7.032 ns
     - 135.0 ns

Each side of a mux has its own enable, which passes through two
flip-flops on the rising edge of its own source and a third on the
falling edge. The third flip-flop drives an ``sg13g2_nand2_1`` gate on
that source, and a third ``sg13g2_nand2_1`` joins the two gated sources,
which makes the OR of the two gated sources. Side a keeps
its enable inverted (``disable_a``), so that a reset selects source a.
Side a is disabled when ``region_sel`` or the enable of side b is 1, and
side b is enabled only when ``region_sel`` is 1 and side a is already
disabled. One gate therefore closes, while its source is low, before the
other opens, again while its own source is low. A switch takes at most
three cycles of the old source and three of the new one.

The test mux after it is built from NAND2 stages as well: an
``sg13g2_nand2b_1`` passes the functional clock while ``scan_mode`` is 0,
an ``sg13g2_nand2_1`` passes ``scan_clk`` while it is 1, and an
``sg13g2_nand2_2`` joins them and drives the tree. Every output edge thus
passes one rising and one falling NAND output in each pair of stages, so
that the cells' rise and fall delays nearly cancel (trial T16,
``runs/t16_clock_mux_distortion.rst``). Until commit 8913991 the path was
an ``sg13g2_and2_1``, an ``sg13g2_or2_1`` and an ``sg13g2_mux2_2``, which
shortened every low pulse by about 70 ps at the slow corner. The mux flip-flops are reset only while all three raw
resets (``proc_rst_n``, ``pix_rst_n`` and ``fab_rst_n``) are asserted
together, and are held in reset while ``scan_mode`` is 1. A reset of one
or two domains leaves them running.

How the simulation works
------------------------

The testbench (``tests/clock_mux/clock_mux_tb.sv``) drives the six clock
ports of ``mcfi_clocks``, or of the netlist of ``mcfi``, and one monitor
(``clock_mux_monitor.sv``) watches each mux output. Each seed starts every
source at a random phase, holds all three resets for 150 ns, releases
them at random times within 20 ns and then takes a number of random
actions:

.. list-table::
   :header-rows: 1

   * - Share
     - Action
   * - 70%
     - a change of ``region_sel``, followed by a random wait of up to six
       pix_clk_100 cycles
   * - 15%
     - one or two domain resets of 150 to 300 ns, with a change of
       ``region_sel`` during or soon after them in half of them
   * - 7%
     - all three resets, with a change of ``region_sel`` near or inside
       them in half of them
   * - 3%
     - all three resets overlapping for only 0.1 to 9.9 ns, each still
       150 ns long
   * - 5%
     - ``scan_mode`` for 8 to 40 pix_clk_100 cycles, with a change of
       ``region_sel`` inside in half of them

Outside all three resets and ``scan_mode``, every change of
``region_sel`` waits until 135 ns have passed since the last change and
since all three resets or ``scan_mode`` ended. Each form runs seeds 1 to
8 with 1000 actions each. The monitors check that:

- no high or low pulse at a mux output is shorter than the half period
  of the faster source. The sources toggle on whole picoseconds, so the
  limits are 4166 and 7032 ps.
- each switch is done within eight cycles of source b. A switch is timed
  from the change of ``region_sel``, or from the end of the resets or of
  ``scan_mode``, to the first rising edge of the new source after the
  last edge of the old one.
- every output edge follows an edge of a source,
- the output follows ``scan_clk`` while ``scan_mode`` is 1,
- the first rising edge after all three resets or ``scan_mode`` end
  comes from source a.

Pulses are not checked while all three resets or ``scan_mode`` hold the
mux flip-flops in reset, nor across their end, because the mux may jump to
source a or to ``scan_clk`` there. The monitor measures those pulses
instead and reports them in the tables below.

The simulation runs in two forms. The RTL form simulates ``mcfi_clocks``
with the kit's cell models and no delays. The netlist form starts from the
routed database and its extracted parasitics at the slow and fast corners.
``write_sdf.tcl`` reads each corner's SPEF, writes an SDF and reports the
longest delays into the mux outputs, from the source clocks, from
``scan_mode`` through the test mux select and from the resets.
``cut_clocks.py`` then keeps only the fan-in cone of the two mux outputs
(62 cells in R5) with its delays, so that a seed of 1000 actions runs in
seconds. Icarus cannot read timing checks or conditional paths, so they
are left out of the SDF. The monitor widens its windows by the reported
delays, so that an edge counts as following a source up to 0.5 ns plus
the source delay later.

The reset-to-Q arcs of the mux flip-flops are not timed by STA unless
``sta_preset_clear_arcs_enabled`` is set. Without it the SDF gave those
arcs zero delay and no path from a reset reached a mux output, so
``write_sdf.tcl`` sets it.

Running it
----------

``make clock-mux`` runs the RTL form alone, as CI does. ``make
clock-switch`` runs the RTL form, an RTL run with a short hold of
``region_sel``, both netlist corners and the bad netlist, and writes its
logs to ``build/clock_switch``. ``make clock-switch-report RUN=R5`` then
writes the tables of this page from those logs. To regenerate them for
another routed database, you give its netlist and parasitics:

.. code-block:: sh

   make -k clock-switch clock-switch-report RUN=R5 BUILD_DIR=path/to/build/mcfi

``-k`` lets the report follow a failing simulation. ``clock-switch``
fails when any form fails or when a bad input passes, and the report
marks each form's result in its tables.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Use
   * - ``SWITCH_NETLIST``
     - ``$(BUILD_DIR)/final/6_final.v``
     - routed netlist
   * - ``SWITCH_DB``
     - none
     - routed database, read instead of the netlist by ``write_sdf.tcl``
   * - ``SWITCH_SPEF_SLOW``, ``SWITCH_SPEF_FAST``
     - ``$(BUILD_DIR)/eco_after_slow.spef``, ``$(BUILD_DIR)/eco_after_fast.spef``
     - extracted parasitics of each corner
   * - ``SWITCH_BUILD``
     - ``build/clock_switch``
     - logs of ``clock-switch``, read by ``clock-switch-report``
   * - ``RUN``
     - none
     - name of the run that made the netlist, given in the tables
   * - ``SEEDS``, ``ACTIONS``
     - 1 to 8, 1000
     - seeds and actions of each form

The report stops with an error, and leaves this page as it was, when a log
is missing, when a seed has no ``SUMMARY`` line of each kind or when a
line of a log is not understood.

Bad inputs
----------

Each check must be seen to fail, so ``clock-switch`` runs four bad inputs
that must fail. Their outcome is the last table of the results.

- The RTL without the falling-edge stage. The define
  ``NO_FALLING_EDGE_STAGE`` forces each enable to the output of its
  synchronizer, so that it changes on the rising edge of its source.
- The RTL with ``enable_b_1`` of the proc mux left out of the mux reset.
  After a brief overlap of the resets it can still hold 1, so both sources
  reach the output for one cycle.
- The RTL with ``region_sel`` held for only 60 ns (``SELECT_HOLD=60000``,
  seeds 1 and 2), so that changes reverse pix switches in flight.
- The netlist at the fast corner with the falling-edge flip-flop of the
  pix mux's ``enable_b`` clocked from ``pix_clk_100`` ahead of its clock
  inverter (``cut_clocks.py --invert-clock``, seed 1, 100 actions). It
  must give a pix pulse shorter than half the limit (3516 ps).

The report itself was run once on a bad input: a copy of ``slow.log``
without the ``SUMMARY`` line of the proc mux for seed 3. It stopped with
``switch report: FAIL build/report_bad/slow.log: no SUMMARY line of the
proc mux for seed 3`` and left this page unchanged. A missing log, a
stray line and a misspelt field stopped it in the same way.

Results
-------

.. Generated by tests/clock_mux/switch_report.py from the logs of run R20
   Edit the generator, not these lines.

These tables were written by ``tests/clock_mux/switch_report.py`` (``make clock-switch-report RUN=R20 SWITCH_BUILD=build/mcfi/own_clock_switch``)
from the logs of ``make clock-switch``. The RTL form simulates the RTL of this checkout, and the
netlist forms the routed netlist of run R20. Each figure is the worst over all seeds.

.. list-table::
   :header-rows: 1

   * - Form
     - Mux
     - Shortest high (ns)
     - Shortest low (ns)
     - Limit (ns)
     - Pulse check
     - Longest switch (cycles)
     - Limit (cycles)
     - Switch check
     - Errors
     - Result
   * - RTL
     - proc
     - 4.166
     - 4.167
     - 4.166
     - PASS
     - 5.05
     - 8
     - PASS
     - 0
     - PASS
   * - RTL
     - pix
     - 7.032
     - 7.032
     - 7.032
     - PASS
     - 5.06
     - 8
     - PASS
     - 0
     - PASS
   * - Netlist slow
     - proc
     - 4.156
     - 4.177
     - 4.166
     - FAIL
     - 5.41
     - 8
     - PASS
     - 81642
     - FAIL
   * - Netlist slow
     - pix
     - 7.022
     - 7.042
     - 7.032
     - FAIL
     - 5.27
     - 8
     - PASS
     - 45956
     - FAIL
   * - Netlist fast
     - proc
     - 4.166
     - 4.167
     - 4.166
     - PASS
     - 5.12
     - 8
     - PASS
     - 0
     - PASS
   * - Netlist fast
     - pix
     - 7.032
     - 7.032
     - 7.032
     - PASS
     - 5.11
     - 8
     - PASS
     - 0
     - PASS

Pulses are measured at the mux outputs (the output pin of each test mux ``u_test`` in the netlist), switch
times in cycles of the 100 Hz source (10.0 ns proc, 16.877 ns pix). The errors column counts
every failed check of the monitor, which the next table sorts by kind.

.. list-table::
   :header-rows: 1

   * - Form
     - Mux
     - Short pulses
     - Edges without a source edge
     - Late switches
     - Not following scan_clk
     - Restarts not on the 120 Hz source
   * - RTL
     - proc
     - 0
     - 0
     - 0
     - 0
     - 0
   * - RTL
     - pix
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Netlist slow
     - proc
     - 81640
     - 0
     - 0
     - 0
     - 2
   * - Netlist slow
     - pix
     - 45954
     - 0
     - 0
     - 0
     - 2
   * - Netlist fast
     - proc
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Netlist fast
     - pix
     - 0
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Form
     - Mux
     - High outside switches (ns)
     - Low outside switches (ns)
     - Pulses in domain resets
     - High in domain resets (ns)
     - Low in domain resets (ns)
   * - RTL
     - proc
     - 4.166
     - 4.167
     - 84637
     - 4.166
     - 4.167
   * - RTL
     - pix
     - 7.032
     - 7.032
     - 47203
     - 7.032
     - 7.032
   * - Netlist slow
     - proc
     - 4.156
     - 4.177
     - 83650
     - 4.156
     - 4.177
   * - Netlist slow
     - pix
     - 7.022
     - 7.042
     - 46633
     - 7.022
     - 7.042
   * - Netlist fast
     - proc
     - 4.166
     - 4.167
     - 84283
     - 4.166
     - 4.167
   * - Netlist fast
     - pix
     - 7.032
     - 7.032
     - 46975
     - 7.032
     - 7.032

.. list-table::
   :header-rows: 1

   * - Form
     - Mux
     - As all three resets assert (ns)
     - After they end (ns)
     - As scan_mode rises (ns)
     - After it falls (ns)
     - Restarts on the 120 Hz source
   * - RTL
     - proc
     - 0.014
     - 4.166
     - 0.002
     - 0.017
     - 1213 of 1213
   * - RTL
     - pix
     - 0.011
     - 7.032
     - 0.025
     - 0.055
     - 1213 of 1213
   * - Netlist slow
     - proc
     - 0.100
     - 4.156
     - 0.105
     - 0.090
     - 1211 of 1213
   * - Netlist slow
     - pix
     - 0.127
     - 7.022
     - 0.126
     - 0.125
     - 1211 of 1213
   * - Netlist fast
     - proc
     - 0.063
     - 4.166
     - 0.049
     - 0.057
     - 1213 of 1213
   * - Netlist fast
     - pix
     - 0.066
     - 7.032
     - 0.069
     - 0.081
     - 1213 of 1213

These pulses are not checked. The first four columns give the shortest pulse that began
as all three resets or ``scan_mode`` asserted, and the shortest that began inside them and
ended after them.

.. list-table::
   :header-rows: 1

   * - Forms
     - Seeds
     - Actions
     - region_sel hold (ns)
     - Changes (at the shortest spacing)
     - Changes in domain resets
     - Changes in all three resets
     - Changes in scan_mode
     - One- / two-domain resets
     - All three resets / brief overlaps
     - scan_mode entries / exits
   * - RTL, Netlist slow, Netlist fast
     - 1 to 8
     - 8000
     - 135.016
     - 6678 (4153)
     - 599
     - 301
     - 196
     - 634 / 593
     - 585 / 230
     - 390 / 390

.. list-table::
   :header-rows: 1

   * - Form
     - Mux
     - Switches to 100 Hz
     - Switches to 120 Hz
     - Switches after resets or scan_mode
     - Reversals in flight
     - Cut by all three resets
     - Cut by scan_mode
   * - RTL
     - proc
     - 2997
     - 3024
     - 1213
     - 0
     - 102
     - 72
   * - RTL
     - pix
     - 2911
     - 2916
     - 1213
     - 0
     - 218
     - 150
   * - Netlist slow
     - proc
     - 3015
     - 3037
     - 1213
     - 0
     - 98
     - 71
   * - Netlist slow
     - pix
     - 2933
     - 2940
     - 1213
     - 0
     - 218
     - 149
   * - Netlist fast
     - proc
     - 3000
     - 3032
     - 1213
     - 0
     - 103
     - 72
   * - Netlist fast
     - pix
     - 2920
     - 2931
     - 1213
     - 0
     - 219
     - 150

.. list-table::
   :header-rows: 1

   * - Form
     - From a source clock (ns)
     - From scan_mode to the test mux select (ns)
     - From a reset (ns)
     - From scan_mode or a reset, any path (ns)
   * - Netlist slow
     - 1.058
     - 3.489
     - 2.261
     - 4.614
   * - Netlist fast
     - 0.446
     - 1.228
     - 0.858
     - 1.682

These are the longest delays into the mux outputs that ``write_sdf.tcl`` reported for the
simulated SDF.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Shortest pulse or first error
     - Outcome
   * - RTL, without the falling-edge stage
     - proc mux: high pulse of 0 ps, shorter than 4166 ps
     - failed as expected
   * - RTL, with enable_b_1 of the proc mux never reset
     - proc mux: low pulse of 3084 ps, shorter than 4166 ps
     - failed as expected
   * - RTL, region_sel held 60.000 ns
     - pix low pulse of 0.100 ns after 614 reversals in flight
     - failed as expected
   * - Netlist fast, pix ``enable_b`` clocked on the rising edge
     - pix pulse of 0.120 ns
     - failed as expected

.. End of the generated part

Findings on R20
~~~~~~~~~~~~~~~

R20 is the run of version 1.2; its record is ``runs/r20_release.rst``,
and its clock muxes are the NAND2 stages of R11 and R16. The netlist
passes at the fast corner. At the slow corner every high pulse is 10 ps
shorter than its source's (4.156 ns for proc, 7.022 ns for pix) and every
low pulse 10 ps longer, as on R16. Both muxes restarted on the 100 Hz
sources twice, after overlaps of all three resets of 181 ps (seed 3) and
235 ps (seed 8) while ``region_sel`` was 1, as on R16, far under the 150
ns that the rules below ask for. Every switch was done within 5.41
cycles of the 100 Hz source, and no output failed to follow
``scan_clk``, at both corners. At the slow corner ``scan_mode`` or a
reset reaches the mux outputs up to 4.61 ns later (3.46 ns on R16), and
a source clock up to 1.06 ns; at the fast corner 1.68 and 0.45 ns
(write_sdf.tcl's longest arcs, with no clocks or case analysis applied).

Findings on R16
~~~~~~~~~~~~~~~

R16 is the run of release 1.1; its record is
``runs/r16_channel_driver.rst``, and its clock muxes are R11's cells. The
netlist passes at the fast corner. At the slow corner every high pulse is
10 ps shorter than its source's (4.156 ns for proc, 7.022 ns for pix)
and every low pulse 10 ps longer, against 20 ps on R11's netlist and on
R15's 10 ps as here. Both muxes restarted on the 100 Hz sources twice,
after overlaps of all three resets of 181 ps (seed 3) and 235 ps (seed
8) while ``region_sel`` was 1, far under the 150 ns that the rules below
ask for. Every switch was done within 5.35 cycles of the 100 Hz source,
and no output failed to follow ``scan_clk``, at both corners. At the
slow corner ``scan_mode`` or a reset reaches the mux outputs up to 3.46
ns later, and a source clock up to 1.10 ns (write_sdf.tcl's longest
arcs, with no clocks or case analysis applied).

Findings on R11
~~~~~~~~~~~~~~~

R11 was the run of release 1.0; its record is ``runs/r11_release.rst``. Since
commit 8913991 the gating, OR and test mux are NAND2 stages (trial T16).
The netlist passes at the fast corner: every high and low pulse is as
long as its source's. At the slow corner every high pulse is 20 ps
shorter than its source's (4.146 ns for proc, 7.012 ns for pix) and
every low pulse 20 ps longer, in steady operation as in switches. The
routed netlists of R5 to R9, with AND, OR and mux2 cells, shortened every
low pulse by 69 to 80 ps at the slow corner and by 29 to 30 ps at the
fast corner.

From ``proc_clk_120`` at the slow corner, the SDF that the simulation
reads gives these cell delays (wires not included). A rising output edge
passes the falling outputs of ``u_gate_a`` and ``u_test_f`` and the
rising outputs of ``u_or`` and ``u_test``, and a falling output edge the
others:

.. list-table::
   :header-rows: 1

   * - Cell
     - Rise (ps)
     - Fall (ps)
   * - ``u_gate_a`` (``sg13g2_nand2_1``), pin A
     - 52.6
     - 74.9
   * - ``u_or`` (``sg13g2_nand2_1``), pin A
     - 55.8
     - 68.5
   * - ``u_test_f`` (``sg13g2_nand2b_1``), pin B
     - 76.9
     - 105.0
   * - ``u_test`` (``sg13g2_nand2_2``), pin A
     - 97.0
     - 123.9

The rising output edge takes 332.7 ps through the four cells and the
falling one 321.9 ps, so the cells alone account for about 11 of the
20 ps; the rest comes from the wires and slews between them. At the fast
corner the two sums are 137.3 and 135.7 ps. Trial T16 estimated -3.3 to
+3.3 ps at the slow corner for this form, on wires estimated from the
placement and with no driving cell on the source ports, where the SDF has
an ``sg13g2_buf_4``. No choice of the NAND2 sizes in T16 brings all four
source ports within 1 ps at both corners.

The check holds the netlist to the full half period all the same. The
sources toggle on whole picoseconds (4166 and 4167 ps for proc), so a
path passes only if its rise and fall delays differ by at most 1 ps at
both corners.

One restart at the slow corner (pix mux, seed 8) did not begin on the
120 Hz source. It followed an overlap of all three resets of 235 ps while
``region_sel`` was 1, far under the 150 ns that the rules below ask for,
so the pix mux flip-flops were not all reset and the output stayed on
``pix_clk_100``, as after the 181 ps overlap of trial run R4. The monitor
then printed only its first ten errors, all of them short pulses, so the
error showed in the summary count alone. It now prints every error other
than a short pulse, and a rerun of seed 8 at the slow corner gave
``123117298 ps pix mux: ERROR first rising edge after the resets or
scan_mode not from source a`` after ``122910349 ps overlap of all three
resets, 235 ps, region_sel 1``.

No pulse error comes from the switching order. Every switch was done
within 5.26 cycles of the 100 Hz source, every restart after the resets
or ``scan_mode`` began on the 120 Hz source, and no output failed to
follow ``scan_clk``, at both corners.

R4, routed from older RTL, also gave high pulses of 0.923 ns at the slow
corner from the delay buffers that its tree stage had placed ahead of the
mux flip-flops, and one brief overlap of all three resets, 181 ps long
while ``region_sel`` was 1, did not reach the mux flip-flops there. Both
muxes then stayed on the 100 Hz sources. Neither showed on R5.

Rules for the SoC
-----------------

The results hold only while the SoC keeps these rules. Each was checked
against the testbench and the runs above. The figures are those of the
tables, except where a separate run is named.

``region_sel`` must stay stable for at least 135 ns (eight cycles of
pix_clk_100) after each change, after all three resets end and after
``scan_mode`` falls. The end of the resets or of ``scan_mode`` starts a
switch to the 100 Hz sources when ``region_sel`` is 1, so a change soon
after it would reverse that switch. The longest switch took 85.4 ns on
the RTL. With a hold of 60 ns, 614 changes reversed a pix switch in
flight and gave low pulses down to 0.1 ns. With 80 ns all eight seeds
passed on the RTL, although 165 changes reversed a pix switch late in its
course (a separate run, ``SELECT_HOLD=80000 bash tests/clock_mux/run.sh``
with seeds 1 to 8 and 1000 actions). A reset of one or two domains needs
no hold: on the RTL 599 changes fell inside one and all passed.

All three resets switch both muxes to the 120 Hz sources as soon as they
are all asserted, without waiting for a source edge, so ``proc_clk`` and
``pix_clk`` can give a pulse of a few picoseconds at that moment (11 ps
on the RTL). When the resets end, the outputs stay on the 120 Hz sources
and no short pulse follows. The first rising edge after every end came
from the 120 Hz source on the RTL, and a switch to the 100 Hz sources
follows when ``region_sel`` is 1. To return the muxes reliably, hold all
three resets together for at least 150 ns, the minimum length of each
reset. After every overlap of 130 ns or more the restart check passed,
while a brief overlap may not reach every mux flip-flop.

``scan_mode`` switches the outputs to ``scan_clk`` and back through the
test mux, also without waiting for a source edge. Short pulses were seen
at both edges (down to 2 ps as it rises and 5 ps after it falls on the
RTL). In R9 the longest path from ``scan_mode`` or a reset to a mux
output is 3.58 ns at the slow corner and 1.32 ns at the fast corner (R5:
4.20 and 1.50 ns; R4: 6.62 ns from ``scan_mode`` and 8.13 ns from the
resets at the slow corner). ``scan_mode`` also holds the mux flip-flops in reset, which the
test mux hides. After ``scan_mode`` falls the muxes restart on the
120 Hz sources, as after the resets.

A reset of one or two domains leaves both clocks undisturbed. On the
RTL no pulse during such a reset was shorter than the limit, and every
switch that started inside one finished in time. In the netlists the
shortest pulses in domain resets equal the shortest of the whole run,
which the duty-cycle distortion above explains.
