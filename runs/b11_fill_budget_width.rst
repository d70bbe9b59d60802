B11: fill budget at narrower widths
===================================

The fill budget (the specification, Fill budget) was derived at
``B = 171``, where the reserve of seven tiles for each later block keeps
blocks of more than 16 misses out of most of the strip. At ``B`` near 100
that reserve is small, so many scattered blocks kept their own vectors.
The new case ``narrow_scattered`` shows it: ``B = 101``, ``H = 2``, three
frames at 120 Hz, random vectors over -2047 to 2047 quarter pixels, the
production line time with 22 lines of vertical blanking, and reads
answered after 200 ns with ``arready`` and ``rvalid`` high. On commit
d6954d0, with the case as that commit's model generates it:

::

    [   568.421 us] frame 0 matched, 6464 pairs
    [   969.245 us] underflow: 268 blank pairs in active video where frame 1 has pixels
    [   969.245 us] ERROR frame 1 line 8 pair 380: got 80108010, expected 7a6e8b96, an unexpected blank pair (268 blank pairs in the period)
    [  1370.069 us] underflow: 240 blank pairs in active video where frame 1 has pixels
    [  1600.000 us] underflow: 508 blank pairs in active video in all
    [  1600.000 us] BENCH FAIL 3 errors

Every pair that was shown matched the model. The model's rule allocated
971 and 932 tiles in the strips of frame 0, 1,107 and 1,083 in frame 1
and 1,124 and 1,112 in frame 2, with 13 to 24 blocks of more than 16
misses on their own vectors in each strip. The case as committed (by the
model of this run) fails on d6954d0 with 496 blank pairs and with pixels
of blocks that the new rule fetches co-located.

Cause
-----

A copy of the RTL that printed the time and the fill writes at every
budget update (not committed) showed where the strip time goes. Behind a
block whose hit check waits for pinned entries, the fill writes stand
idle. The idle time most often seen behind such a block grew exactly with
the read latency:

.. list-table::
   :header-rows: 1

   * - Read latency
     - Latency in proc_clk cycles at 120 Hz
     - Idle fill cycles, most frequent
   * - 200 ns
     - 24
     - 78
   * - 250 ns
     - 30
     - 84
   * - 300 ns
     - 36
     - 90
   * - 400 ns
     - 48
     - 102

So each such block costs the latency and 54 cycles of crossing, request,
fill write and issue. A strip of 1,100 tiles needs 8,800 cycles of fill
writes, and the 1,327 cycles left of the strip time cover only about 17
such blocks.

A first fix charged each block that keeps its own vector with more than
16 misses a surcharge. With 5 tiles ``narrow_scattered`` still sent 8
blank pairs, and with 8 and 10 tiles it passed. With 10 tiles the same
content at ``B = 120`` (seed 2018) failed at phase 0, frame 0 line 8 pair
472, with 8 blank pairs. Over that run's six strips, 101 of the 361 blocks
on their own vectors (the first block of each strip left out) left the
fill writes idle for 40 cycles or more, and only 21 of those had more than
16 misses. At phase 0 the previous window
is co-located, and a random next window allocates 6 or 12 tiles, so the
miss count does not tell scattered blocks from smooth ones.

Fix
---

A block is now scattered when one of its own windows continues neither
of the own windows of the same frame of the two blocks before it (at most
two tile columns right and one tile row up or down). A block of more than
16 misses or a scattered block is expensive. An expensive block keeps its
own vector only when ``spent + M + 10 + 7 * (B - 1 - bx) <= 1120``, and is
then charged ``M + 10``. The surcharge of 10 tiles is the 78 idle cycles
at 200 ns, at eight cycles a tile, rounded up. Comparing with two blocks
before, not one, keeps the block after a random outlier from counting as
scattered. With the block before alone, 14 to 25 smooth blocks of the
``workload`` and ``whole_100`` frames fell back in the model.

In ``mcfi_fetch_vector`` the tile columns and rows of the two blocks
before are kept from stage 5 (64 flip-flops), ``scattered`` is registered
in every cycle, ``headroom_expensive`` starts 10 lower, and a surcharged
block's update adds ``6 - 10`` and ``7 - 10``. The model's
``fetched_vectors`` applies the same rule.

Results
-------

Frames of ``case_narrow_scattered`` at other widths and seeds were
written into a folder outside the tree and run with ``+cases=``, alone
(``+test=NAME +seed=S +period_ns=8.333``), on the Verilator build of each
commit's RTL. ``B`` up to 179 uses the case's raster (``H_ACTIVE = 4B``,
HS 20 pairs from ``4B + 10``). ``B = 187`` and 188 use ``H_ACTIVE = 748``
and HS on pair 748 alone, so at ``B = 188`` the last block is not shown.
The 100 Hz rows set ``region_sel`` at power-up. Seeds are the case seed
(1018, 2018) and the testbench seed (11, 12). Tiles are the most that one
strip allocated, over the six strips of the three frames, and the blocks
are those kept on their own vectors in one strip (fewest to most), from
the model. Before is d6954d0 with cases of its model, after is 0434c6f
with cases of its model.

.. list-table::
   :header-rows: 1

   * - ``B``, rate, seed
     - Blank pairs, before
     - Tiles, before
     - Own vectors, before (more than 16 misses)
     - Blank pairs, after
     - Tiles, after
     - Own vectors, after (expensive)
   * - 100, 120 Hz, 1018
     - 48
     - 1,118
     - 69 to 100 (12 to 24)
     - 0
     - 834
     - 33 to 51 (28 to 39)
   * - 100, 120 Hz, 2018
     - 52
     - 1,124
     - 74 to 100 (11 to 23)
     - 0
     - 816
     - 38 to 56 (30 to 39)
   * - 101, 120 Hz, 1018
     - 508
     - 1,124
     - 70 to 101 (13 to 24)
     - 0
     - 838
     - 35 to 49 (28 to 36)
   * - 101, 120 Hz, 2018
     - 156
     - 1,122
     - 64 to 101 (12 to 24)
     - 0
     - 812
     - 35 to 56 (30 to 40)
   * - 110, 120 Hz, 1018
     - 28
     - 1,124
     - 64 to 110 (17 to 18)
     - 0
     - 852
     - 31 to 45 (26 to 33)
   * - 110, 120 Hz, 2018
     - 512
     - 1,120
     - 63 to 110 (13 to 23)
     - 0
     - 820
     - 35 to 46 (29 to 35)
   * - 120, 120 Hz, 1018
     - 100
     - 1,122
     - 54 to 120 (11 to 16)
     - 0
     - 888
     - 26 to 46 (23 to 29)
   * - 120, 120 Hz, 2018
     - 136
     - 1,124
     - 57 to 102 (12 to 16)
     - 0
     - 862
     - 27 to 37 (25 to 29)
   * - 130, 120 Hz, 1018
     - 292
     - 1,120
     - 60 to 91 (9 to 12)
     - 0
     - 904
     - 29 to 41 (21 to 26)
   * - 130, 120 Hz, 2018
     - 0
     - 1,120
     - 45 to 87 (8 to 12)
     - 0
     - 922
     - 25 to 33 (19 to 24)
   * - 150, 120 Hz, 1018
     - 0
     - 1,126
     - 34 to 67 (3 to 8)
     - 0
     - 1,004
     - 17 to 34 (11 to 16)
   * - 150, 120 Hz, 2018
     - 0
     - 1,124
     - 32 to 62 (1 to 5)
     - 0
     - 1,028
     - 13 to 30 (8 to 16)
   * - 171, 120 Hz, 1018
     - 0
     - 1,126
     - 19 to 42 (0)
     - 0
     - 1,124
     - 8 to 15 (0 to 6)
   * - 171, 120 Hz, 2018
     - 0
     - 1,128
     - 16 to 50 (0)
     - 0
     - 1,116
     - 9 to 19 (0 to 4)
   * - 187, 120 Hz, 1018
     - 0
     - 1,128
     - 0
     - 0
     - 1,128
     - 0
   * - 187, 120 Hz, 2018
     - 0
     - 1,128
     - 0
     - 0
     - 1,128
     - 0
   * - 188, 120 Hz, 1018
     - 0
     - 1,128
     - 0
     - 0
     - 1,128
     - 0
   * - 188, 120 Hz, 2018
     - 0
     - 1,128
     - 0
     - 0
     - 1,128
     - 0
   * - 101, 100 Hz, 1018
     - 32
     - 1,120
     - 68 to 101 (18 to 25)
     - 0
     - 816
     - 37 to 49 (30 to 34)
   * - 101, 100 Hz, 2018
     - 44
     - 1,118
     - 73 to 101 (14 to 26)
     - 0
     - 828
     - 35 to 49 (29 to 35)
   * - 171, 100 Hz, 1018
     - 0
     - 1,128
     - 20 to 42 (0)
     - 0
     - 1,114
     - 9 to 17 (0 to 3)
   * - 171, 100 Hz, 2018
     - 0
     - 1,128
     - 16 to 34 (0)
     - 0
     - 1,114
     - 7 to 16 (0 to 6)

Every failing run before failed first on a blank pair in line 8 (frame 0
or 1), the first line of strip 1, and every run after matched all three
frames. The blank pairs before are the testbench's total for the run,
which stops at the watchdog after the first failed frame. The after rule
also ran at ``B = 101`` and ``B = 120`` (case seeds 1018 and 2018) with
reads answered after 300 and 400 ns, and after 600 ns at ``B = 101``
(1018) and ``B = 120`` (2018): all ten passed with no blank pair. Latencies above 200 ns were not run at other
widths or at 100 Hz, and the 54 cycles were measured at 120 Hz only.

Smooth content
--------------

The table below is the output of ``model/fill_budget_report.py`` for the
rule of 0434c6f. Against run B10, smooth blocks co-located at phases
64 to 192 change from 0 to 3 to 0 to 4 in the first frames and from 2 to
16 to 1 or 2 in the second ``whole_100`` frame, because more of the
scenes' random outliers now fall back (14 to 24 a frame, against 4 to
14). At phase 0 the ``whole_100`` frame loses 1 smooth block instead of
69.

.. begin of the table generated by model/fill_budget_report.py

.. list-table::
   :header-rows: 1

   * - Case and frame
     - Phase
     - Smooth blocks co-located
     - Outlier blocks co-located
     - Pixels that differ, smooth blocks
     - Pixels that differ, outlier blocks
     - Tiles a strip without budget
   * - workload, frame 0 (21 outliers)
     - 0
     - 1
     - 14
     - 0
     - 0
     - 1,096, 1,069, 1,103
   * - workload, frame 0 (21 outliers)
     - 64
     - 0
     - 16
     - 0
     - 1,024
     - 1,124, 1,086, 1,129
   * - workload, frame 0 (21 outliers)
     - 128
     - 0
     - 15
     - 0
     - 960
     - 1,130, 1,102, 1,168
   * - workload, frame 0 (21 outliers)
     - 192
     - 0
     - 14
     - 0
     - 896
     - 1,140, 1,090, 1,138
   * - whole_100, frame 0 (29 outliers)
     - 0
     - 1
     - 24
     - 0
     - 0
     - 1,122, 1,168, 1,160
   * - whole_100, frame 0 (29 outliers)
     - 64
     - 1
     - 24
     - 61
     - 1,536
     - 1,140, 1,132, 1,201
   * - whole_100, frame 0 (29 outliers)
     - 128
     - 4
     - 23
     - 255
     - 1,471
     - 1,132, 1,166, 1,205
   * - whole_100, frame 0 (29 outliers)
     - 192
     - 2
     - 23
     - 128
     - 1,471
     - 1,139, 1,174, 1,186
   * - whole_100, frame 1 (22 outliers)
     - 64
     - 2
     - 17
     - 128
     - 1,087
     - 1,116, 1,151, 1,186
   * - whole_100, frame 1 (22 outliers)
     - 128
     - 1
     - 17
     - 64
     - 1,088
     - 1,126, 1,108, 1,178
   * - whole_100, frame 1 (22 outliers)
     - 192
     - 2
     - 19
     - 128
     - 1,215
     - 1,106, 1,171, 1,202

.. end of the table generated by model/fill_budget_report.py

The bench's ``workload`` frame runs at phase 0, where a fallback changes
no pixel, so its expected output is unchanged. The fallbacks of its
outliers still shorten its fills: ``bench_mpix_per_s`` rises from 155.6
(d6954d0) to 159.0. The expected output of ``whole_100`` and
``scattered`` was regenerated.

Sign-off and size
-----------------

``signoff run signoff/mcfi.toml -j 4 --only lock,design,bench`` on
0434c6f, with ``narrow_scattered`` added to the scattered run
(``+test=scattered,narrow_scattered +seed=11,18``):

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 46 s
            note: the runs took 59 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_mpix_per_s=159

The scattered run now takes 17.2 s, against 10.8 s alone (B10). With
``--only lock,design,bench,mutants,coverage``, coverage passed (lines
99.6%, branches 99.3%, nothing uncovered in ``mcfi_fetch_vector``), and
mutants caught 28 of 30 over all modules and 20 of 20 in control logic.
The survivors are the fill writer's ``row_filled`` never reset and
``scan_mode`` inverted at a scan-out gate, both known (RF-6). The draw
placed one mutant in ``mcfi_fetch_vector``, in the tile decode (caught),
and none in the budget. Three changes were therefore made by hand in
copies of the RTL:

.. list-table::
   :header-rows: 1

   * - Change in ``mcfi_fetch_vector``
     - ``whole_100``
     - ``scattered,narrow_scattered``
   * - ``scattered`` held at 0
     - fails, frame 1 line 0 pair 248
     - fails, frame 1 line 0 pair 4
   * - ``surcharged`` held at 0
     - fails, frame 1 line 16 pair 496
     - fails, frame 1 line 0 pair 584
   * - the block two before never compared
     - fails, frame 1 line 0 pair 80
     - fails, frame 1 line 0 pair 324

A Yosys count of ``mcfi_fetch_vector`` alone, read with slang and mapped
to the slow SG13G2 library (not the flow's synthesis):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells, d6954d0
     - Cells, after
     - Flip-flops, d6954d0
     - Flip-flops, after
     - Area, d6954d0 (um2)
     - Area, after (um2)
   * - ``mcfi_fetch_vector``
     - 3,604
     - 4,062
     - 705
     - 773
     - 66,269
     - 73,376

OpenSTA on each mapped module, with the setup of B10 (8.333 ns ideal
clock, no buffering, 1 ns input delay and 3 ns on ``check_allocate``),
gives the same worst path, the count of ``check_allocate``, at 2.155 ns
of slack before and 2.172 ns after. The decision into ``fallback`` has
6.68 ns both times, ``scattered`` 5.34 ns and the headroom update 4.75 ns
(5.05 ns before). The flow has not been run on the change.
