P5: placement of the committed RTL
==================================

P5 placed the RTL of commit 3532f38 (hit check and head check
registered) on the designed floorplan. Picture: ``place.png``, made by
``make report-place`` and halved by ``scripts/shrink_png.py``.

::

    Cells 1165382 um2, macros 1503215 um2, core 2867.0 x 1791.7 um
    [INFO IFP-0104] Effective utilization:                0.520
    worst slack max 0.83
    tns max 0.00
    Design area 3063381 um^2 60% utilization.

At the slow corner in func_120 the worst endpoints were a scan data pin
reached from ``scan_in[4]`` (0.83 ns) and the window cache's read capture
registers (0.85 ns), the macro read path that the plan expected to bind.
Every other clock had more slack. The same placement with
``repair_timing`` added gave the same figures, so the stage does no setup
repair.

The global route after placement ended with overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          332990        149099           44.78%             0 /  2 / 660
    Metal3          579876        257256           44.36%             5 /  0 / 839
    Metal4          824047        128092           15.54%             1 /  4 / 1018
    Metal5          999383        126067           12.61%             2 /  0 / 13
    Total          2736296        660514           24.14%             8 /  6 / 2530

Of its 2,170 overflowed cells, 1,900 lie over and beside the north-east
strip buffer stack (x 2000 to 2800 um, y 1200 to 1700 um), most with a
capacity of 0, which points at nets of the strip channel crossing the
macros' obstructions. P4, with the RTL before the head check was
registered, routed globally with no overflow. The cause has not been
traced further. It has to be cleared before detailed routing.
