R4: the ECO route in sessions of its own, and a second repair
=============================================================

R4 is a trial on the routed database of R3 (``route.odb``), built with the
ECO stages of commit d61e80c at eight threads. It asks whether the routing
and DRC failures of R3 come from the ECO route, and whether a second
repair on placement parasitics mends the setup miss. The sign-off command
was not run on it: there was no time left for fill, GDS and a sign-off
run before this state was handed over, so its figures are the flow's own
and ``drt::check_drc`` windows.

Changes from R3
---------------

* ``eco`` repairs a second time after estimating every net from
  placement, because the first repair, on extracted wires, read no wire
  on the nets that it made.
* The ECO's global route and antenna repair (``eco_grt``) and its
  detailed route (``eco_route``) run in sessions of their own, as
  ``grt`` and ``route`` do, and ``eco_route`` saves its database before
  extraction.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - R3
     - R4
   * - ``eco``, after the repair on extracted wires
     - setup +0.030 ns
     - same
   * - ``eco``, the same database on placement parasitics
     - not read
     - setup -0.494 ns; +0.013 ns after the second repair (39 buffers,
       289 hold buffers)
   * - ``eco_scan``
     - shift hold +0.123 ns, 80 delay buffers
     - shift hold +0.123 ns, 73 delay buffers
   * - ECO detailed route
     - 26,771 violations after the first pass, 0 at the end, 2,529 s;
       antennas 66, 7, 0
     - 26,994 after the first pass, 0 at the end, 1,916 s; antennas 15, 0
   * - Setup after the ECO route, extracted, slow
     - -3.578 ns
     - -2.040 ns (TNS -14.894 ns)
   * - Hold after the ECO route, extracted, slow and fast
     - +0.135 and +0.037 ns
     - +0.085 and +0.004 ns
   * - ``drt::check_drc`` on ``eco_route.odb``, five windows of 100 um
       at R3's routing and DRC markers
     - 3,239, 3,470, 2,938, 3,132 and 4,033 markers
     - 0 in each
   * - Same, the window of 60 x 320 um at the west edge
     - 392
     - 0

The five windows are centred on (863, 1426), (1130, 936), (1373, 1312),
(341, 698) and (47, 1070) um. The whole die was not checked.

The routing faults of R3 do not appear once the ECO's detailed route runs
in a session of its own and its database is saved before extraction.
Which of the two changes mends them was not separated.

Setup is still missed on the strip buffer's write address into the east
macros, from ``u_strip.u_writer.write_index[5]`` to
``u_strip.u_bank_2_lo.u_mem/A_ADDR``. The path holds three
``sg13g2_dlygate4sd3_1`` cells (0.87, 0.66 and 0.67 ns) from the tree
stage's hold repair and ``sg13g2_buf_1`` wire and fanout buffers
(``wire36238`` takes 1.45 ns after routing). Placement parasitics put
these wires far shorter than the route does, so the second repair does
not see the miss. The next step is to keep ``sg13g2_buf_1`` out of the
ECO's buffering and to give the strip macros' address and data nets
their delay cells near the macro pins, where the hold margin is needed,
not ahead of the long wires.

The stage scripts were made tidier after this run (a shared
``route_in_detail`` procedure and a ``repair_all`` procedure in
``flow/eco.tcl``) with the same commands in the same order; that text
was not run again.

Pictures
--------

The four pictures below were drawn from R4's databases with
``make pictures`` (``flow/picture_place.tcl``,
``flow/picture_congestion.tcl``, ``flow/picture_route.tcl`` and
``scripts/draw_pictures.py``). They are generated files and are committed
with their generator. R4 reran only the ECO stages, so its placement and
global route are those of the build that it continued from R3. The
command was::

   make pictures THREADS=2 PLACE_DB=<build>/place.odb GRT_DB=<build>/grt.odb \
       FINAL_DB=<final>/6_final.odb

It took 24 s of wall time (23 s of CPU) at two threads, of which about
8 s is the drawing and the rest is reading the three databases.

.. list-table::
   :header-rows: 1

   * - Picture
     - Database
     - Size
   * - ``r4_placement.png``, cells by unit
     - ``place.odb``
     - 1847 x 1004 px, 85,521 bytes
   * - ``r4_clock_trees.png``, proc, pix and fab trees
     - ``final/6_final.odb``
     - 1847 x 1004 px, 130,131 bytes
   * - ``r4_congestion.png``, global route usage per gcell
     - ``grt.odb``
     - 1847 x 1004 px, 50,085 bytes
   * - ``r4_route.png``, final route
     - ``final/6_final.odb``
     - 1600 x 1067 px, 306,089 bytes

.. figure:: r4_placement.png

   R4 placement (``place.odb``), cells coloured by unit. Synthesis kept the
   unit in the names of 30,882 of the 85,025 standard cells. The other
   cells take the unit of most of their neighbours on nets of up to 40
   pins, and 29 stay untraced.

.. figure:: r4_clock_trees.png

   R4 clock trees (``final/6_final.odb``), each net drawn from its driver
   to every load. The proc tree has 7,098 buffers and clock gates over
   12,487 sinks, fab 1,175 over 2,135 and pix 134 over 266.

.. figure:: r4_congestion.png

   R4 global route congestion (``grt.odb``), usage over capacity of
   Metal2 to Metal5 per gcell of 7.2 um. No gcell is over capacity. The
   router records the gcells inside the macros as full, so the macros are
   drawn over them.

.. figure:: r4_route.png

   R4 final route (``final/6_final.odb``), as the OpenROAD GUI draws it,
   without the power grid and fill, reduced to 48 colours.
