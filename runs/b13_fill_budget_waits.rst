B13: fill budget for every check that waits
===========================================

The fill budget of run B11 charged its surcharge of 10 tiles only to an
expensive block (more than 16 misses, or scattered) that keeps its own
vector. Frames that mix a smooth pan with random vectors still blanked
the panel at ``B`` of about 140 to 165. The new case ``mixed_pan`` shows
it: ``B = 146``, ``H = 3``, ``FB_STRIDE`` 96, two frames at 120 Hz after
the statistics lock to 3:2, the production line time with 22 lines of
vertical blanking, reads answered after 199 ns with ``arready`` and
``rvalid`` high. The vectors of each frame are a pan of (72, 37) quarter
pixels plus a step of -2 to 2 by column and -1 to 1 by strip, each
component within 6 of that, and 280 of the 438 blocks, chosen at random,
take vectors uniform in -1266 to 1266 instead. On commit bd6ff7a, with
the case as that commit's model generates it (Verilator build of the
RTL, ``+test=mixed_pan +seed=19 +period_ns=8.333``):

::

    [   739.882 us] underflow: 640 blank pairs in active video where frame 0 has pixels
    [   739.882 us] ERROR frame 0 line 8 pair 528: got 80108010, expected 8d616e73, an unexpected blank pair (640 blank pairs in the period)
    [  1600.000 us] ERROR watchdog: case mixed_pan, frame 0 of 2 not displayed after 1600 us
    [  1600.000 us] BENCH FAIL 2 errors

Cause
-----

A hit check waits when a tile that it allocates maps onto an entry that
a block ahead still pins with another tile. At most four checked blocks
pin entries during a compare (three in the issue queue, since a check
waits for a free slot, and the issuing one), and they are always the
last four checked. B11 charged the wait only to expensive blocks. In
these frames the waits also come from blocks that are not expensive: a
block of the pan after a random block, whose windows continue the block
two before but take entries that the random block covers, and co-located
blocks after a block on its own vector. B11 measured up to 78 idle
proc_clk cycles of fill writes behind such a wait at 200 ns; none of
these waits was charged.

Fix
---

A check is charged the surcharge when one of the tiles that it allocates
maps onto an entry that one of the four blocks committed before it in
the frame covers, with its own windows or with its co-located ones. The
rule is that of the specification, Fill budget. The flag depends on the
frame's vectors alone: the four blocks before are those that the rule
itself committed, whether or not they have issued. Blocks of the frame
before are not counted, because which of them were checked depends on
when that frame ended. This is the only rule tried.

In ``mcfi_fetch_tags`` the row and column decode of each committed check
moves into a four-deep history with a valid bit each, cleared at
``frame_start``; each entry ANDs the four decodes, and ``check_conflict``
ORs that with the registered allocation bits. ``mcfi_fetch_vector``
registers the flag beside the tile count, and both headrooms take
``allocated + 10`` for a flagged check; ``headroom_expensive`` no longer
holds the surcharge back. The model's ``fetched_vectors`` applies the
same rule (``charge``, ``covered_entries``).

Results
-------

Runs of ``case_mixed_pan`` with other seeds, widths, shares of random
blocks and read latencies, each two frames, were generated into a folder
outside the tree (into a copy of the project with bd6ff7a's model for
the runs before) and run alone on the Verilator build of each RTL
(``+seed=19 +period_ns=8.333``). Before is bd6ff7a, after is 8cc1bde.

.. list-table::
   :header-rows: 1

   * - Runs
     - ``B``
     - Random blocks
     - Read latency
     - Failed, before
     - Failed, after
   * - 18 (seeds 1021 to 1026)
     - 140, 146, 152
     - 64%
     - 199 ns
     - 6 (4 to 640 blank pairs)
     - 0
   * - 48 (seeds 1100 to 1147)
     - 100 to 187, at random
     - 40% to 80%
     - 200 ns
     - 7, at ``B`` 138 to 164 (8 to 1,056 blank pairs)
     - 0
   * - 12 (seeds 1200 to 1211)
     - 130 to 171
     - 40% to 80%
     - 216 ns
     - 5, at ``B`` 152 to 161 (20 to 644 blank pairs)
     - 0
   * - 12 (seeds 1300 to 1311)
     - 40 to 99
     - 40% to 80%
     - 200 ns
     - 0
     - 0
   * - 24 (seeds 1400 to 1423)
     - 100 to 187
     - 40% to 80%
     - 250 or 300 ns
     - not run
     - 0
   * - 24 (seeds 1500 to 1523)
     - 100 to 187
     - 5%, 10%, 20%, 30%, 90% or 100%
     - 200 ns
     - not run
     - 0

Every run after also matched the model's output in every shown pair, so
the RTL and the model take the same decisions; the second frame of each
run is at phase 51, where a fallback changes pixels.

The model's rule for ``mixed_pan``, tiles allocated and blocks on their
own vectors in each strip:

.. list-table::
   :header-rows: 1

   * - Frame, strip
     - Before
     - After
   * - 0, 0
     - 1,046 tiles, 40 blocks
     - 967 tiles, 26 blocks
   * - 0, 1
     - 1,042 tiles, 45 blocks
     - 946 tiles, 25 blocks
   * - 0, 2
     - 920 tiles, 56 blocks
     - 984 tiles, 65 blocks
   * - 1, 0
     - 1,036 tiles, 36 blocks
     - 964 tiles, 16 blocks
   * - 1, 1
     - 1,060 tiles, 41 blocks
     - 954 tiles, 20 blocks
   * - 1, 2
     - 967 tiles, 55 blocks
     - 960 tiles, 58 blocks

Smooth blocks fetched co-located, from ``python3
model/fill_budget_report.py`` on 8cc1bde (smooth: both components within
40 quarter pixels; the table of B11 is the rule before). The charged
waits cost smooth blocks after the scenes' outliers: up to 11 of 513 in
the first frame of ``whole_100`` at phase 192 (B11: 2), and 0 to 3
elsewhere.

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
     - 13
     - 0
     - 0
     - 1,096, 1,069, 1,103
   * - workload, frame 0 (21 outliers)
     - 64
     - 0
     - 15
     - 0
     - 960
     - 1,124, 1,086, 1,129
   * - workload, frame 0 (21 outliers)
     - 128
     - 0
     - 14
     - 0
     - 896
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
     - 23
     - 61
     - 1,472
     - 1,140, 1,132, 1,201
   * - whole_100, frame 0 (29 outliers)
     - 128
     - 3
     - 24
     - 191
     - 1,535
     - 1,132, 1,166, 1,205
   * - whole_100, frame 0 (29 outliers)
     - 192
     - 11
     - 23
     - 699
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
     - 18
     - 64
     - 1,152
     - 1,126, 1,108, 1,178
   * - whole_100, frame 1 (22 outliers)
     - 192
     - 1
     - 20
     - 64
     - 1,279
     - 1,106, 1,171, 1,202

.. end of the table generated by model/fill_budget_report.py

Sign-off
--------

``signoff run signoff/mcfi.toml --only lock,design,bench`` on 8cc1bde,
with ``mixed_pan`` added to the scattered run
(``+test=scattered,narrow_scattered,mixed_pan +seed=11,18,19``): 16 of 16
bench items pass, the runs take 86 s in all, and ``bench_mpix_per_s`` is
157.3. The expected outputs of ``scattered``, ``narrow_scattered`` and
``late_scattered`` were regenerated; those of ``workload`` and
``whole_100`` are unchanged.
