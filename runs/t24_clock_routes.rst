T24: proc sinks on global routes of the clock nets
==================================================

Trial T24 times the sinks of the three trees on the tree-stage databases
of runs R13 and R14 in four ways and compares each with the extracted
arrivals of the same run's routed database, sink by sink, at the slow
corner. R14's tree stage is also that of run R15, whose ``cts.odb`` is
byte for byte R14's.

Scripts, all under ``flow/trials/``:

- ``clock_sink_arrivals.tcl`` writes each sink's arrival at both corners
  on one kind of wires (``WIRES``): placement estimates with the
  calibrated clock wires of T23, global routes of the clock nets alone
  (the other nets made special while the router runs, 25 s), a global
  route of every net (4 to 7 minutes), or the extracted SPEF of a routed
  database. ``READ_SLACK=1`` adds each macro port's read path slack, and
  ``CHAIN`` prints one sink's clock path stage by stage.
- ``compare_sink_arrivals.py`` compares two such files: each tree's
  earliest and latest sink and skew, the difference of every sink by
  percentile, and two branches, the capture registers of
  ``u_strip.g_capture[5]`` (bank 2 high) and the clock pin of
  ``u_strip.u_bank_1_hi.u_mem``. It ends ``within`` when the proc tree's
  earliest and latest sinks, its skew and both branches lie within 0.05
  ns of the extracted ones.
- ``clock_net_rc.py`` and ``fit_clock_rc.py`` fit the extracted
  resistance and capacitance of every clock net of a routed database to
  its detailed route's length by layer and width, its vias and its loads.
- ``clock_detours.tcl`` lists the clock nets whose global route is far
  longer than the box of their pins.

Sink by sink
------------

R14: ``cts.odb`` against ``final.odb`` with ``eco_after_slow.spef``
(extracted: 2.248 to 2.932 ns, skew 0.684 ns). R13: ``cts.odb`` against
``route_before_eco.odb`` with ``eco_before_1_slow.spef`` (2.255 to 3.096
ns, skew 0.842 ns). Differences are trial minus extracted, in ns; the
median is that of all 12,961 proc sinks.

.. list-table::
   :header-rows: 1

   * - Wires
     - Run
     - Earliest
     - Latest
     - Skew
     - Bank 2 high capture
     - Bank 1 high macro pin
     - Median
   * - placement estimates (T23's clock wires)
     - R14
     - +0.055
     - -0.143
     - -0.198
     - -0.387
     - +0.055
     - +0.021
   * - placement estimates (T23's clock wires)
     - R13
     - +0.022
     - -0.013
     - -0.035
     - -0.216
     - -0.033
     - +0.034
   * - clock routes, the platform's layer values
     - R14
     - +0.389
     - +0.483
     - +0.094
     - +0.483
     - +0.396
     - +0.367
   * - clock routes, fitted values (below)
     - R14
     - -0.018
     - -0.211
     - -0.193
     - -0.267
     - -0.018
     - -0.034
   * - clock routes, fitted values
     - R13
     - -0.087
     - -0.013
     - +0.074
     - -0.182
     - -0.048
     - -0.010
   * - all nets routed, fitted values
     - R14
     - -0.013
     - -0.187
     - -0.174
     - -0.239
     - -0.013
     - -0.014

No way of timing met the 0.05 ns criterion on both runs: each missed
the bank 2 high capture registers by 0.18 to 0.39 ns, and with them the
latest sink and the skew of R14. The fitted values on the clock routes
put the bank 1 macro clock pin within 0.05 ns on both runs, and the
earliest sink within 0.02 ns on R14 (0.087 ns on R13). The pix and fab
trees came within 0.13 ns at every sink on the fitted values.

The platform's layer values (``setRC.tcl``) put every sink about 0.37
ns late. Scaling their resistance by 0.2 to 0.5 with the capacitance by
0.75 to 1.0 (seven pairs on R13, two on R14) moved the bank 2 branch
from +0.13 to -0.25 ns and never brought the earliest sink, the latest
sink and both branches within 0.05 ns together. The values were then
fitted to the extraction instead.

Fitted clock wire values
------------------------

``fit_clock_rc.py`` on the 8,737 clock nets of R14's and the 8,747 of
R13's ``route_before_eco.odb`` and slow-corner SPEF gave the same
values from both runs. The extraction gives every layer and width
0.48 to 0.50 ohm/um, so the wide rule does not lower the resistance, and
each via 22.4 ohm, against 2 ohm in the platform's values; the fit
leaves a median error of 0.2 ohm a net. Capacitance is 0.13 fF/um on
Metal2, 0.14 to 0.16 fF/um on wide Metal3 to Metal5 and 0.16 to 0.20
on narrow ones, with 0.24 fF a load. ``clock_route_layer_rc`` and
``clock_route_via_resistance`` in ``flow/settings.tcl`` hold these.

The branch that no estimate sees
--------------------------------

All 146 proc sinks of R14 later than 2.80 ns on the extracted wires
hang below ``clkbuf_6_42__f_proc_clk``, which stands above bank 1's
macro (at 2580, 737 um) and drives ``delaybuf_68_proc_clk_120`` and two
leaves in the channel between the bank 2 macros (y 203 to 303 um), past
the bank 1 high and bank 2 high macros, each 785 um wide. Its net
``clknet_6_42__leaf_proc_clk``:

- pins' box 759 um; global route 1,800 to 1,843 um, 554 of it on Metal2;
- detailed route 2,025 um (397 um narrow Metal2, 630 Metal3, 206 Metal4,
  792 Metal5 on the wide rule) with 48 vias, 2,073 ohm and 267 fF
  extracted;
- wire delay 0.312 ns extracted, 0.125 to 0.160 ns on the global routes
  with any of the values above, and ``delaybuf_68`` then took 0.328 ns
  on the extracted wires against 0.251 ns, from its slower input.

On R14's routed database its own global route of the clock nets still
put the branch 0.197 ns early, so the gap lies between the global and
the detailed route of this net, whose vias the global route does not
give. ``clock_detours.tcl`` on R14's tree stage finds two clock nets
whose global route is more than twice their box and longer than
1,000 um: this one (2.43 times) and ``clknet_leaf_210_proc_clk`` (3.57
times, 2,102 um, the leaf of ``u_strip.g_capture[1]``'s clock gates,
whose capture registers reached 2.836 ns on the extracted wires against
2.533 ns on the fitted clock routes). On R13 the same two and the two
bank 1 macro clock nets are found; no other net is over 1.8 times.

Macro read paths
----------------

Setup slack in ns at the slow corner of each strip macro's read path,
from its clock pin through its data outputs: on the tree stage's
placement estimates (``cts.odb``), at the global route (``grt.odb``
routed again in full, the platform's values) and on the extracted wires
of the detailed route (``route_before_eco.odb``).

.. list-table::
   :header-rows: 1

   * - Macro
     - R13 tree
     - R13 global route
     - R13 extracted
     - R14 tree
     - R14 global route
     - R14 extracted
   * - bank 0 high
     - 0.356
     - 0.323
     - 0.374
     - 0.571
     - 0.511
     - 0.519
   * - bank 0 low
     - 0.488
     - 0.343
     - 0.384
     - 0.569
     - 0.529
     - 0.516
   * - bank 1 high
     - 0.546
     - 0.099
     - 0.457
     - 0.987
     - 0.975
     - 1.012
   * - bank 1 low
     - 0.234
     - -0.110
     - 0.111
     - 0.906
     - 0.854
     - 0.873
   * - bank 2 high
     - 0.818
     - 0.285
     - 0.531
     - 0.518
     - 0.390
     - 0.519
   * - bank 2 low
     - 0.813
     - 0.288
     - 0.530
     - 0.514
     - 0.375
     - 0.509

From the tree stage to the global route the read paths lost up to 0.533
ns (R13, bank 2 high) and 0.139 ns (R14, bank 2 low). The macro clock
rule now moves a pin only where the read path has less than 0.55 ns at
the tree stage (``macro_read_margin``). R14's bank 1 figures are those
after its rule had moved the pins.

What the flow takes
-------------------

The criterion was not met, so the flow does not balance the tree ends
on global routes: ``move_late_branches`` and the tree builder keep the
placement estimates. Three fixes for the detoured nets were screened on
R14's ``place.odb`` through the tree stage (``flow/cts.tcl`` with
``BUILD_DIR`` set to a trial folder, four threads, about ten minutes
each), judged on the clock routes with the fitted values:

- Taking out each delay buffer that a detoured net drives took out
  ``delaybuf_68`` and joined its five leaves to the detoured net, which
  then drove seven inputs over its 1,800 um route; the proc tree's latest
  sink moved from 2.728 to 2.757 ns and its fast-corner spread from 0.297
  to 0.401 ns. Not taken.
- Moving the loads to another tree net within 800 um whose output
  arrives within 0.10 ns found ``clknet_5_20_0_proc_clk`` (1,930 um
  route over a 1,013 um box with the three loads) and
  ``delaynet_4_proc_clk_120`` (2,059 um over 1,080 um): long nets again,
  each shared with loads of its own. Not taken.
- Moving the detoured net's driver to the mouth of the channel that
  holds its loads, level with them, is taken (``move_detour_drivers``).
  ``clkbuf_6_42__f_proc_clk`` moved to (2094, 253) um: its input net
  then routed 1,051 um over a 1,000 um box and its own net 835 um over a
  765 um box, against 1,800 um before, and the sum of the squares of the
  two routes fell from 3.24 to 1.80 mm2. For ``clkbuf_leaf_210_proc_clk``
  the squares fell only from 7.10 to 6.15 mm2, and the move was undone.

The tree stage (``flow/cts.tcl``) now:

- routes the clock nets alone after the tree ends are built and moves
  the drivers of detoured clock nets as above, where both nets then
  route within twice their box and the squares fall by a fifth;
- moves a macro clock pin only where its read path is under the 0.55 ns
  margin on placement estimates, and times the move on the clock routes
  with the fitted values, where the macro pins were within 0.05 ns,
  keeping the pin no earlier than the tree's earliest register and than
  0.03 ns before its capture registers; each move is measured on the new
  routes and tried again up to three times. On R14's placement the bank
  1 high pin came to 2.411 ns against its capture registers' 2.424 ns,
  and the bank 1 low pin to 2.278 against 2.293 ns, on the clock routes;
- prints the three trees on the clock routes before and after these
  steps, and the global-route stage prints them on its own routes with
  the same values. Both figures miss branches like the one above by
  about 0.2 ns, and the run records say so.

The router's incremental mode carries each change: a second full route
of the clock nets in one session left routes missing (EST-0026), and
ending an incremental route after a legalization stopped the session on
a segmentation fault, so the tree stage legalizes only after the last
incremental route has ended.

Run R16 (``r16_channel_driver.rst``) built these rules from a clean
checkout. On its final database's extracted wires the proc tree ran
2.280 to 2.838 ns (skew 0.558 ns, R14: 0.684 ns), the bank 2 high
capture registers at up to 2.748 ns (R14: 2.932 ns) and the bank 1 high
macro clock pin at 2.462 ns, 0.18 ns after the earliest register.
