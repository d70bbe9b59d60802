R22: version 1.2 with the frame start event and fill budget mends laid out
==========================================================================

Run R22 is ``make THREADS=14`` of version 1.2 as run R21 left it (RTL of
commit a475acd), started at 22:34 from a clean clone of commit 33a11c9
with an empty ``build/`` and an empty home folder, on a machine laid
anew. R21's build folder went with the machine it ran on.

First global route stage: the endpoint of R21's miss
----------------------------------------------------

The clone first ran ``make build/mcfi/grt.odb THREADS=14``. It repeated
R21 at every stage that R21's record names: +0.010 ns setup after the
tree, -1.069 ns (TNS -6.555 ns) and -0.335 ns fast hold at the global
route before repair, and -2.152 ns setup at the end of the stage.

Trial T28 (``flow/trials/worst_endpoint.tcl``, on ``grt.odb`` with the
stage's own global routes) lists the endpoints below zero over every
path group: one, ``u_parser.payload[33]$_DFF_P_/D`` in proc_clk_120, at
-2.152 ns. Its path runs from ``u_stream.u_fifo.rd_binary[2]`` through
ten fanout buffers into ``_198668_`` (``sg13g2_o21ai_1``), which drives
0.185 pF with a 2.758 ns slew into ``_198672_`` (``sg13g2_nand2_1``),
which drives 0.178 pF with a 2.160 ns slew: 4.9 ns on two gates. The
endpoint had not been found in R21's reports.

``_198672_`` stood at (130.6, 1255.0) um after placement, at (244.3,
1270.1) um after the scan shift stage, and at (14.4, 1523.3) um in
``grt.odb``: in the pin channel between window cache macros
``u_wcache.u_prev_1`` and ``u_prev_0``, across ``u_prev_1`` from its
logic. Both of its nets (``_012612_`` and ``_012616_``) route east along
the channel to its mouth at about x = 700 um and back, 2,146 and 1,987
um of guides.

The logic west of x = 500 um between y = 1,000 and 1,270 um (stream,
AXI and parser) fills 68% of the rows after placement and 97 to 105% of
them (100 um bins) after the global route stage's repairs; the tree adds
379 clock buffers there (17,191 um2). Every legalization of the stage
moved some cell 240 to 260 um (``max displacement``), and between the
scan shift stage's database and ``grt.odb`` 95 cells that both hold
moved over 150 um, 68 of them over 100 um up or down. The legalizer's search counts one row
(3.78 um) as one site (0.48 um), so a move across a macro costs it little.

Trial T29 (``flow/trials/legalize_jump.tcl``) puts ``_198672_`` back at
its place before the stage over its neighbours and legalizes the whole
design: alone, it stays within 2 um, so the jump comes with the many
cells of a repair.

Mends
-----

- ``flow/grt.tcl`` (commit 1b50b90): after each legalization in the
  stage, every cell that moved more than 100 um up or down goes back to
  the nearest free site within 100 um of its place before the
  legalization, or failing that within 150 um (``return_jumps``, with
  ``free_site`` of the tree stage). A bound on the legalizer itself,
  ``detailed_placement -max_displacement {240 100}`` (commit 3d86f94),
  stopped the second global route stage on DPL-0036: clock gate clone
  ``u_stream.u_pin_gate.u_cell_clone4`` found no place within it.
- ``flow/route.tcl`` (commit 3d86f94): a global route, which routes no
  net, ahead of the first engineering change round. R21 stopped in that
  round with signal 11 in ``GlobalRouter::addDirtyNet``, after
  ``repair_design`` resized a cell and the hold repair's parasitics update
  renewed its access points; on R12's routed database the same steps went
  through after such a global route (``r12_eco_stops.rst``, stop (b)).

The clone pulled the mends, and ``make signoff THREADS=14`` went on from
the global route stage (the stages before it have the same inputs and
were not run again).

Global route
------------

The second global route stage (commit 1b50b90, from 00:44) started as the
first: -1.069 ns setup and -0.335 ns fast hold before repair. Its
legalizations returned 33, 9, 0, 10 and 22 cells that had moved over
100 um up or down in the design repair rounds and the first timing
round, and 8, 3, 3 and 4 in the design repair after timing. The cells
that stayed where the legalizer put them, without a free site within
150 um of their place before: 12 buffers that the first design repair
had just made (``wire36679`` to ``wire36701``), two hold buffers, and
one or two cells in each later legalization (``input30732``,
``_198550_``, ``wire38312`` and three tie cells of ``u_stream`` and
``u_axi``). Where they stand was not looked at. The design repairs left
17 and 15 slew misses after four rounds each. At the end of the stage,
at 01:29: setup +0.345 ns slow (first stage: -2.152 ns), hold -0.093 ns
slow and -0.078 ns fast (TNS -0.128 ns), no overflow, 69% utilization
(3,577,702 um2). Clock trees on the global routes at the slow corner:
proc 2.102 to 2.594 ns (skew 0.493 ns), pix 1.579 to 1.835 ns, fab
1.730 to 2.092 ns.

Detailed route and engineering change
-------------------------------------

The route stage (commit 3d86f94's ``flow/route.tcl``) routed in detail
in 1,366 s with no violation. The global route that it now runs ahead
of the first round routed no net. On the extracted wires, before ECO
round 1: setup +0.509 ns slow, hold +0.122 ns slow and +0.042 ns fast,
one slew miss (``u_wcache.u_prev_0.u_mem/A_DIN[12]``). The round's
repair went through without a stop: it sized ``wire37183`` from
``sg13g2_buf_8`` to ``sg13g2_buf_16`` and changed 100 nets, which
routed again in 781 s; four antenna rounds followed. Before round 2:
setup +0.526 ns slow, hold +0.123 ns slow and +0.042 ns fast, still one
slew miss. The round's ``repair_design`` then stopped on EST-0104
(inconsistent parasitics state), and make deleted ``route.odb``. A
design repair after an antenna repair in the same session stopped the
same way in R14's global route stage. R20 never reached a second round.

Commit f18acd6 repairs antennas once, after the last ECO route, with no
repair after them, and goes on to the antenna repair when a round's
repair changes no net. The route stage was started again from
``grt.odb`` at 03:03 with that commit, beside a CI rehearsal. It
repeated the detailed route and ECO round 1 (the same figures and the
same 100 changed nets, routed again in 951 s). Before round 2, with no
antenna repair yet: setup +0.509 ns slow, hold +0.122 ns slow and
+0.042 ns fast, and no slew or capacitance miss, so the slew miss at
the window cache data input of the first attempt's round 2 came with
its antenna rounds. The stage then began its antenna rounds at about
04:00; they and the extraction after them had not ended when this
record was written, and the session's stop ended the run.

Not run on R22: final stage, GDS, views, own checks, sign-off. The
views, integration tables, switch report and ``runs/signoff.csv`` stay
R20's.

The route stage's extracted setup of +0.509 to +0.526 ns and fast hold
of +0.042 ns are the flow's own extraction, not sign-off's. Whether the
antenna rounds bring back the slew miss at the window cache data input
is open: the last extraction, after them, reports its misses and
leaves them to sign-off, since no repair may follow the antenna repair
in that session.
