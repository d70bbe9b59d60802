R12's ECO stops and the global-route margins
=============================================

The route stage routes the design in detail and then makes its
engineering change in the same session: it reads the extracted wires,
repairs slew and capacitance, repairs hold, sizes cells for setup,
legalizes and routes the changed nets again. It must stay in that session,
because a detailed route of the changed nets from a database read back
stops on ``DRT-1010`` or starts near 600,000 violations (trials E1 to E3,
``r5_closure.rst``). Run R12 (``r12_proc_tree.rst``) stopped three times
in ECO round 1, never in the setup sizing. Its ECO ran because the
detailed route left five slew misses and a hold slack of -0.000 ns at the
fast corner.

This record reproduces the three stops on R12's saved database and
measures, on R12 and R11, the gap between the global route's estimate and
the extracted wires. From the gap it derives the margins that the
global-route repair would need, so that the detailed route leaves no miss
and no ECO is needed. The flow was not changed.

Databases and scripts
---------------------

Every trial reads a run's build folder and writes only into its own
``BUILD_DIR``. R12's checkout is at commit b7aa8bb. Its
``route_before_eco.odb`` and ``eco_before_1*.spef`` were written in the
third attempt (b59c6ce), whose detailed route gave the same extracted
figures as the two before it.

.. list-table::
   :header-rows: 1

   * - Input
     - Contents
   * - R12 ``route_before_eco.odb``, ``eco_before_1_slow.spef``,
       ``eco_before_1_fast.spef``
     - the routed design before ECO round 1 and its extracted wires,
       scaled to each corner
   * - R12 ``grt.odb``
     - the global-route stage's result, with the global routes kept as
       the detailed router's guides
   * - R11 ``grt.odb``, ``route_before_eco.odb``,
       ``eco_before_1_*.spef``
     - the same for the release run

.. list-table::
   :header-rows: 1

   * - Script (``flow/trials/``)
     - What it runs
   * - ``eco_session.tcl``
     - loads a routed database as ``load_stage`` does, reads the
       extracted wires at both corners and counts the misses;
       ``ACCESS=pin`` runs ``pin_access`` first, ``ACCESS=global`` also
       a ``global_route``
   * - ``eco_stop_pin_lookup.tcl``
     - stop (a): the violator pin lookup of b7aa8bb against
       ``violator_pin``, then ``diode_fanout_nets`` with each
   * - ``eco_stop_hold_after_resize.tcl``
     - stop (b): the steps of ``repair_all`` at da675f6 (design repair,
       hold repair, setup sizing, driver sizing)
   * - ``eco_stop_design_after_hold.tcl``
     - stop (c): the steps of ``repair_all`` at b59c6ce (hold repair
       first)
   * - ``route_estimate_gap.tcl``, ``compare_route_estimate.py``
     - each net's capacitance and largest slew, the pins over a limit and
       every endpoint's slack, on the global routes (``KIND=guides``) or
       the extracted wires (``KIND=extracted``), and their comparison
   * - ``grt_margins.tcl``
     - the design repair and the hold repair on a ``grt.odb`` at rising
       margins, each on top of the one before

A reproduction was run from the worktree as, for example::

   BUILD_DIR=build/eco_stops/design_after_hold_pin \
   DB=R12/route_before_eco.odb SPEF=R12/eco_before_1 ACCESS=pin \
   timeout 2400 openroad -no_init -no_splash -threads 2 -exit \
     flow/trials/eco_stop_design_after_hold.tcl

where ``R12`` is R12's build folder. Each run was limited to 40 minutes
with ``timeout``. None reached it. The sessions ran at two threads, two at
a time, and ``eco_stop_pin_lookup.tcl`` and stop (c) with
``ACCESS=global`` at four. The repairs gave the
same figures at every thread count used.

Every session read R12's extracted wires to R12's own ECO figures:

.. code-block:: text

   Slack ECO round 1, before the change: corner slow setup WNS  -0.194 ns TNS    -0.385 ns
   Slack ECO round 1, before the change: corner fast hold  WNS  -0.000 ns TNS    -0.000 ns
   Misses before ECO round 1: 5 slew and 0 capacitance

The three stops
---------------

.. list-table::
   :header-rows: 1

   * - Stop
     - R12's message
     - Read back, no router state
     - After ``pin_access``
     - After ``pin_access`` and ``global_route``
   * - (a) miss list, b7aa8bb
     - ``electrical misses: pin u_wcache.u_prev_0.u_mem/A_DIN[2] not
       found``
     - reproduced, 1 min
     - not run
     - not run
   * - (b) hold repair after a resize, da675f6
     - ``Signal 11`` in ``grt::GlobalRouter::addDirtyNet``
     - not reproduced: the repairs went through, 152 s
     - reproduced, the same stack, 1,020 s
     - not reproduced: the repairs went through, 1,121 s
   * - (c) design repair after the hold repair, b59c6ce
     - ``RSZ-0074`` at net ``_029496_``
     - reproduced, the same message, 137 s
     - reproduced, the same message, 1,131 s
     - reproduced, the same message, 601 s

**(a) The miss list.** Of the five slew violators, four lie on net
``_027720_`` and one is the window cache macro's bus pin. The lookup of
b7aa8bb escapes every bracket, so it does not find that pin, and the
current ``violator_pin`` does:

.. code-block:: text

   Violator u_wcache.u_prev_0.u_mem/A_DIN[2]
     lookup of b7aa8bb stops: electrical misses: pin u_wcache.u_prev_0.u_mem/A_DIN[2] not found
     violator_pin finds u_wcache.u_prev_0.u_mem/A_DIN[2] on net net34297
   Trial: diode_fanout_nets with the lookup of b7aa8bb stopped: electrical misses: pin u_wcache.u_prev_0.u_mem/A_DIN[2] not found
   Trial: diode_fanout_nets with violator_pin went through, 17 nets over the fanout limit only by their diodes

The lookup needs no router state, so the stop reproduces on any read-back
database whose miss list holds a macro bus pin. The trial fails when the
old lookup finds every pin: on R11's database, whose two misses are cell
outputs, it ended with ``the stop of run R12 did not reproduce as expected
(0 old, 0 new failures)``.

**(b) The hold repair after a resize.** In every session the design
repair resized one cell, as R12's did: ``_211942_`` (the driver of
``_027720_``), from ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``. With pin access run in
the session and no global route, the hold repair that followed stopped
exactly as R12's did:

.. code-block:: text

   [INFO RSZ-0046] Found 3 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.000 |  -0.000 | u_wcache.u_next_0.u_mem/A_ADDR[3]
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
    4# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin
    6# drt::TritonRoute::updateDirtyPAData() in /usr/local/bin/openroad.bin
    7# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
    8# est::EstimateParasitics::updateParasitics() in /usr/local/bin/openroad.bin
    9# rsz::RepairHold::repairHoldPass(...) in /usr/local/bin/openroad.bin

The fault therefore needs the detailed router's pin access data, which
renews the access points of the resized cell, and a global router that
has not routed in the session. R12's route session had both, because
``flow/route.tcl`` routes in detail from the guides of ``grt.odb`` and
runs no ``global_route`` before the ECO. With no pin access, or with a
``global_route`` after it (which routed 0 nets, since every net had its
wires), the same steps went through. They then cleared every miss on the
extracted wires, before any new route:

.. code-block:: text

   Electrical miss on u_wcache.u_prev_0.u_mem/A_DIN[2]: hold34297 from sg13g2_buf_4 to sg13g2_buf_8
   Slack ECO round 1, after repair on extracted wires: corner slow setup WNS   0.011 ns TNS     0.000 ns
   Slack ECO round 1, after repair on extracted wires: corner fast hold  WNS   0.037 ns TNS     0.000 ns
   Misses after ECO round 1 repair: 0 slew and 0 capacitance

**(c) The design repair after the hold repair.** On the read-back
database, with no router state, the hold repair inserted the same two
buffers as R12 (``hold36814`` and ``hold36815``, hold +0.037 ns), and the
design repair after it stopped with R12's message:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_213874_/Y' and net '_029496_' at grid (1278000, 846000): found route to 1 pins, expected 4

The net is not one of the hold buffers' nets. ``_213874_``
(``sg13g2_nor2b_2``) drives four ``sg13g2_o21ai_1`` inputs at x = 1,221
to 1,278 um, and the hold buffers stand at x = 157 and 405 um. The
design repair printed no ``EST-0027`` after the hold repair, and its
message shows that it built the net's tree from the global routes, which
in this session can only be the routes that the database keeps as
guides: eleven guides on Metal1 to Metal3 that cover all five pins, from
which the repair found a route to one load. Before any cell had changed,
the same design repair timed on wire load models (``EST-0027``, stop
(b)'s order) and built no such tree. The stop therefore needs no router
state, only the saved guides and a repair that changed the netlist before
the design repair. Commit ceaa38c described the net as one next to the
two new hold buffers; it is not.

With pin access run first (``ACCESS=pin``), and with pin access and a
global route that routed no net (``ACCESS=global``), the hold repair
inserted the same two buffers without the fault of (b), and the design
repair stopped on the same ``RSZ-0074``. Of R12's session, then, pin
access alone reproduces both (b) and (c). In these sessions the fault
came only with a resized cell ahead of the hold repair, not with the hold
buffers, and ``RSZ-0074`` only with the hold repair ahead of the design
repair.

Estimate and extracted wires
----------------------------

``route_estimate_gap.tcl`` with ``KIND=guides`` times the global routes
that ``grt.odb`` keeps, as ``estimate_parasitics -global_routing``. It
repeats each stage's own last figures exactly: R12 +0.324 ns setup and
-0.085 ns fast hold, R11 +0.428 ns and -0.159 ns. A new global route of
the same ``grt.odb`` (``KIND=grt``, pin access and ``global_route`` as in
``flow/grt.tcl``) gave other figures for R12 (+0.369 ns, -0.126 ns fast
hold, 9 slew misses), so the figures below use the saved routes.

.. list-table:: Stage figures, global-route estimate and extracted wires
   :header-rows: 1

   * - Run
     - Parasitics
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Slew and capacitance misses
   * - R12
     - estimate (``grt.odb``)
     - +0.324
     - +0.059
     - -0.085
     - 1 slew (``u_wcache.u_prev_0.u_mem/A_DIN[2]``)
   * - R12
     - extracted (``route_before_eco.odb``)
     - -0.194
     - +0.039
     - -0.000
     - 5 slew
   * - R11
     - estimate
     - +0.428
     - +0.219
     - -0.159
     - none
   * - R11
     - extracted
     - -0.101
     - +0.200
     - +0.043
     - 2 capacitance

The pins that missed after the detailed route, and the estimate of their
nets at the end of the global-route stage (slow corner; wire and pin
capacitance, largest slew on the net):

.. list-table::
   :header-rows: 1

   * - Run
     - Net (driver)
     - Limit
     - Estimate
     - Extracted
     - Margin that catches it
   * - R12
     - ``_027720_`` (``_211942_``, ``sg13g2_nor2_1``), four pins
     - slew 2.51 ns
     - 78.0 + 7.1 fF, 1.091 ns (43% of the limit)
     - 222.5 + 7.1 fF, 2.901 ns
     - over 57%
   * - R12
     - ``net34297`` (``hold34297``, ``sg13g2_buf_4``) to
       ``u_wcache.u_prev_0.u_mem/A_DIN[2]``
     - slew 0.60 ns
     - 288.6 + 6.2 fF, 1.137 ns (over the limit)
     - 239.7 + 6.2 fF, 0.625 ns
     - any, but after the antenna repair
   * - R11
     - ``_071283_`` (``_145681_``, ``sg13g2_inv_1``)
     - capacitance 300 fF
     - 181.6 + 3.2 fF (62%)
     - 310.1 + 3.2 fF
     - 45% already
   * - R11
     - ``_071249_`` (``_145643_``, ``sg13g2_inv_1``)
     - capacitance 300 fF
     - 157.6 + 3.2 fF (54%)
     - 299.4 + 3.2 fF
     - over 46%

Two of the four nets were over the 45% margin, or over the limit, at the
end of the stage. The last design repair of the stage
(``grt_after_timing``, round 2) had counted 0 slew and 0 capacitance
misses in R12, and only the antenna repair on the global routes (136
jumpers, 188 diodes) came after it. The stage does not count misses after
the antenna repair, and a design repair at 45% on R12's final
``grt.odb`` buffered ``net34297`` (1.137 to 0.418 ns). The loop of
``repair_design_on_global_routes`` also ends when no limit is missed,
which leaves nets between the margin and the limit, as ``_071283_`` may
have been.

Over all nets the extracted wires are close to the estimate in the
median and up to three times larger on a few nets. The ratio is extracted
over estimate, per net, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Nets
     - Median
     - 90%
     - 99%
     - 99.9%
     - Largest
   * - wire capacitance, estimate 100 to 200 fF
     - R12
     - 687
     - 1.14
     - 1.73
     - 2.15
     - 2.32
     - 2.32
   * - wire capacitance, estimate 200 to 400 fF
     - R12
     - 292
     - 1.38
     - 1.80
     - 2.05
     - 2.13
     - 2.13
   * - wire capacitance, estimate over 400 fF
     - R12
     - 57
     - 1.47
     - 1.65
     - 1.79
     - 1.79
     - 1.79
   * - total capacitance, nets of 150 fF or more extracted
     - R12
     - 902
     - 1.38
     - 1.86
     - 2.37
     - 2.70
     - 2.70
   * - total capacitance, nets of 150 fF or more extracted
     - R11
     - 920
     - 1.39
     - 1.83
     - 2.36
     - 2.69
     - 2.69
   * - largest slew, nets of 0.2 ns or more extracted
     - R12
     - 12,984
     - 0.98
     - 1.32
     - 2.04
     - 2.60
     - 2.86
   * - largest slew, nets of 1.0 ns or more extracted
     - R12
     - 574
     - 1.42
     - 2.00
     - 2.60
     - 2.86
     - 2.86
   * - largest slew, nets of 1.0 ns or more extracted
     - R11
     - 564
     - 1.36
     - 1.93
     - 2.45
     - 2.75
     - 2.75

The largest ratios are on nets of 30 to 100 fF estimate that routed two
to three times longer, such as ``_066703_`` (R12, 32.8 to 98.7 fF, slew
0.671 to 1.919 ns) and ``_050141_`` (both runs). The ratios of R11 and
R12 agree to within 0.15 at every quantile.

The fast-corner hold slack of the worst endpoints moved as follows
(estimate, then extracted, ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Worst on the estimate
     - Worst on the extracted wires
   * - R12
     - ``u_strip.u_bank_2_hi.pin_data[48]`` D: -0.085, +0.359;
       ``pin_data[24]`` SCD: +0.012, +0.344;
       ``u_stream.skid_data[8]`` D: +0.029, +0.110
     - ``u_wcache.u_next_0.u_mem/A_ADDR[3]``: +0.086, -0.000;
       ``u_next_1`` ``A_ADDR[3]``: +0.083, +0.000;
       ``u_next_0`` ``A_DIN[8]``: +0.091, +0.019;
       ``u_prev_0`` ``A_DIN[9]``: +0.087, +0.037
   * - R11
     - ``u_strip.u_bank_2_lo.pin_data[63]`` SCD: -0.159, +0.326;
       ``u_bank_2_hi.pin_data[38]`` D: -0.119, +0.256
     - ``u_strip.g_capture[1].captured[20]`` SCD: +0.064, +0.043;
       ``captured[19]`` SCD: +0.072, +0.046;
       ``u_fetch.u_tags.g_entry[59].tag[3]`` SCD: +0.050, +0.049

The estimate is pessimistic for the strip bank 2 pin registers, whose
hold misses at the global route vanished after the detailed route, and
optimistic for the window cache macros' address and data pins. Over the
endpoints within 0.3 ns of hold on the estimate (22,660 in R12, 22,230 in
R11), the extracted slack is lower by a median of 0.008 ns, by 0.093 ns
(R12) and 0.076 ns (R11) at the 1% point, and by at most 0.173 ns (R12)
and 0.156 ns (R11).

Setup moved further. The endpoints that missed after the detailed
route, ``u_strip.u_bank_2_lo.pin_addr[5]`` and ``u_bank_2_hi.pin_addr[5]``,
had +0.946 and +0.948 ns on R12's estimate and -0.194 and -0.191 ns
extracted (R11: +0.806 and +0.820 ns, then -0.101 and -0.079 ns), so the
setup margin of the global-route repair (0.69 ns) would not have reached
them. The largest setup shift was 1.847 ns (R12) and 1.253 ns (R11). The
ECO's sizing for setup, one cell, took R12's setup to +0.011 ns in the
read-back sessions of stop (b). Setup is not part of the proposal below.

Margins that cover the gap
--------------------------

A design repair margin of m percent leaves a net at most (1 - m/100)
of its limit on the estimate, so it covers a net whose extracted figure
is up to 1 / (1 - m/100) times the estimate. The present 45% covers a
ratio of 1.82, about the 90% point of the heavy nets' capacitance. R12's
``_027720_`` needed over 57%. A margin of 60% covers a ratio of 2.5,
above the 99% point of the heavy nets' capacitance (2.37 and 2.36) and
R11's slew (2.45), and just below R12's slew (2.60). 65% covers 2.86,
the largest ratio measured in either run.

``grt_margins.tcl`` ran the design repair on each final ``grt.odb`` at
45%, 55%, 60% and 65%, each on top of the one before. The buffers and
resized cells are the repair's own counts (``RSZ-0038``, ``RSZ-0039``):

.. list-table::
   :header-rows: 1

   * - Run
     - Margin
     - Buffers added
     - Cells resized
     - Setup, slow (ns)
     - Nets of the misses
   * - R12
     - 45%
     - 36 (17 nets over the fanout limit by their diodes)
     - 0
     - -0.237
     - ``net34297`` buffered, ``_027720_`` untouched
   * - R12
     - 55%
     - 192
     - 21
     - -0.237
     - ``_027720_`` untouched (1.091 ns)
   * - R12
     - 60%
     - 183
     - 41
     - -0.034
     - ``_211942_`` to ``sg13g2_nor2_2``, 0.570 ns
   * - R12
     - 65%
     - 271
     - 79
     - -0.034
     -
   * - R11
     - 45%
     - 43 (18 nets over the fanout limit by their diodes)
     - 0
     - -0.360
     - ``_071283_`` buffered
   * - R11
     - 55%
     - 185
     - 27
     - -0.360
     - ``_071249_`` buffered
   * - R11
     - 60%
     - 171
     - 39
     - -0.142
     -
   * - R11
     - 65%
     - 237
     - 81
     - -0.142
     -

The setup figures fell in the first step because that repair, run after
the antenna repair, buffered the nets that diodes take over the fanout
limit, the hazard that the ECO avoids with ``diode_fanout_nets``. No setup
repair followed in the trial, as one does in the stage.

The hold repair was tried alone on each final ``grt.odb``, at 0.05, 0.10
and 0.18 ns, each step on top of the one before. The buffer counts are
the instances that the session added, counted in the database, because
the repair's own ``RSZ-0032`` line gave far fewer (6 and 9 where 292 and
7,501 were added).

.. list-table::
   :header-rows: 1

   * - Run
     - Margin (ns)
     - Endpoints under it
     - Buffers added
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Endpoints that missed after the detailed route
   * - R12
     - 0.05
     - 13
     - 9
     - +0.324
     - +0.012
     - +0.083 to +0.091, unchanged
   * - R12
     - 0.10
     - 321
     - 292
     - +0.324
     - +0.012
     - +0.320 to +0.404
   * - R12
     - 0.18
     - 8,085
     - 7,501
     - +0.324
     - +0.012
     - +0.320 to +0.404
   * - R11
     - 0.05
     - 11
     - 11
     - +0.428
     - +0.050
     - ``captured[20]`` +0.064, ``tag[3]`` +0.324
   * - R11
     - 0.10
     - 255
     - 226
     - +0.089
     - +0.050
     - +0.309 to +0.324
   * - R11
     - 0.18
     - 7,997
     - 7,464
     - +0.089
     - +0.050
     - +0.309 to +0.324

At 0.05 ns the repair mended the fast hold misses that the stage had left
(-0.085 and -0.159 ns), which came after the stage's own hold repair.
R12's repair stopped short of every margin at
``u_strip.u_bank_2_hi.pin_data[24]`` SCD (+0.012 ns, ``RSZ-0064``), an
endpoint that came out at +0.344 ns on the extracted wires. The step from
0.10 to 0.18 ns costs about 7,300 buffers (3.5% more area in the repair's
own figure) in each run.

Proposal
~~~~~~~~

- Slew and capacitance margins of the global-route repair
  (``grt_slew_margin`` and ``grt_cap_margin``) of 65%, the largest ratio
  of extracted to estimated slew in R11 and R12 (2.86). 60% covers
  R12's slew miss and most of the 99% points, with 240 to 270 fewer
  buffers and about 80 fewer resized cells than 65%. Below 57% R12's miss
  stays.
- A count of the misses to those margins after the antenna repair on the
  global routes, and a design repair there with the diode-only fanout
  nets left untouched, since one of R12's misses and possibly one of
  R11's were made or left there.
- A hold margin of the global-route repair (``hold_margin``) of 0.10 ns.
  It covers R12's four hold misses (+0.083 to +0.091 ns on the estimate)
  and the 1% point of the hold shift in both runs (0.093 and 0.076 ns),
  at 226 to 292 buffers. It cost R11 0.339 ns of setup on the estimate
  (+0.428 to +0.089 ns) and R12 none. The stage repairs hold after setup,
  so such a loss would stand into the detailed route. 0.18 ns would cover
  the largest shift measured
  (0.173 ns), at about 7,500 buffers, and is not proposed. The ECO keeps
  its own 0.02 ns for the rest.
- Hold repaired last in the stage, after the antenna repair, or the
  counts above repeated there, since both runs ended the stage with a
  hold miss on the estimate that came after their hold repair.

These margins are derived from two runs of one floorplan. From commit
245dd75 the flow's global-route repair works to 65% slew and capacitance
margins and 0.10 ns of hold (``grt_slew_margin``, ``grt_cap_margin`` and
``grt_hold_margin`` in ``flow/settings.tcl``). The repair after the
antenna repair was taken too, and stopped run R14's first global route
on ``EST-0104`` (inconsistent parasitics state) in its design repair,
after a new estimate that counted no slew or capacitance miss. It was
taken out again at commit b1e3d31, so the stage ends with the antenna
repair as before. Run R14 shows what the detailed route leaves with these
margins (``r14_release.rst``).

What was not run
----------------

- R12's route session itself: a detailed route in a trial session takes
  about 20 minutes at 14 threads, and a read-back database cannot be
  routed again in part (E1 to E3). Stop (b) was reproduced with the
  router's pin access alone.
- Stop (a) with ``ACCESS=pin`` or ``ACCESS=global``.
- A ``global_route`` ahead of the repairs in a route session. In the
  read-back session with pin access it kept the flow's present order
  (stop (b)'s) from the fault, and left stop (c)'s order unchanged.
- The margins above in the flow, through a detailed route, until run
  R14.
- Why the hold repair leaves ``u_strip.u_bank_2_hi.pin_data[24]`` SCD
  (+0.012 ns) and ``u_stream.skid_data[8]`` (+0.029 ns) under every
  margin was not read.
