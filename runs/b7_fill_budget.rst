B7: fill budget for scattered vectors
=====================================

The run ``+test=scattered +seed=11`` sends two full-width frames (171 x 8
blocks) on the production line and vertical blanking, with every vector at
least 128 pixels away from those of its left and upper neighbours. On the
design of commit d123c52 it failed from strip 1 on:

::

    [  1584.924 us] underflow: 37880 blank pairs in active video where frame 0 has pixels
    [  1584.924 us] ERROR frame 0 line 8 pair 368: got 80108010, expected 85928f98, an unexpected blank pair (37880 blank pairs in the period)
    [  3400.000 us] underflow: 75868 blank pairs in active video in all

Nearly every scattered window misses the cache, so a block allocates up to
24 tiles. The fill writes take one beat in two proc_clk cycles, eight
cycles a tile, so such a strip needs about 32,800 cycles against a strip
time of 10,127. The AXI port, at 16 bytes a fab_clk cycle, would carry it
in about 164 us and is not the limit. The workload run agrees: its first
strip allocates 1,096 tiles, 6.4 a block, which at eight cycles a tile is
51.3 cycles a block, and it measures 51.4 (149.3 Mpixel/s).

The fix holds each strip to a budget of allocated tiles, with a reserve of
six tiles for every later block, and fetches a block co-located when its
windows could overrun it (the specification, Fill budget). The budget was
set from runs of the same case with the constant changed in the model and
the RTL of a scratch copy, the case regenerated for each value:

.. list-table::
   :header-rows: 1

   * - Budget (tiles)
     - Frame
     - Blank pairs
   * - 1,200
     - 171 x 4, two frames
     - 7, at the end of the first line of strip 3 of frame 1
   * - 1,176
     - 171 x 8, two frames
     - 214 in frame 0, from line 48
   * - 1,152
     - 171 x 8, two frames, and 171 x 96 (one frame on the 790-line raster)
     - 0
   * - 1,120
     - 171 x 8, two frames; 171 x 20; 171 x 96
     - 0

A late strip delays the next ones, and only about one line of slack
absorbs it, so the failures grow from strip to strip. Blocks with scattered
windows cost more time than their tiles, because their entries are pinned
by the waiting blocks, their checks wait for those blocks to issue, and the
memory latency is exposed. The budget of 1,120 tiles keeps 5% below the
first failing value. The 96-strip runs took 140 s each and are too long
for the bench.

With the budget in the committed case, ``+test=scattered`` passes with no
blank pair. The decision changes blocks in two other cases (whole_100,
workload) whose frames run at phase 0, where the output shows only the
previous frame, so their expected pixels are the same.

On commit aea2a44 ``signoff run signoff/mcfi.toml --only
lock,design,bench,mutants`` gave:

::

    PASS  bench        19 of 19 items passed, 76 s
            note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 579 s
    figures: bench_mpix_per_s=150

All eleven runs pass, the scattered one in 19.9 s. The mutants check
caught 26 of 30 over all modules and 20 of 20 in control logic, with the
same four survivors as before (``tests/README.rst``). Its draw placed no
mutant in the budget logic, so three changes were made by hand in a
scratch copy and the scattered run was repeated on each. All three fail:

.. list-table::
   :header-rows: 1

   * - Change in ``mcfi_fetch_vector``
     - Scattered run
   * - the x token no longer waits for the count of the block before
     - frame 1 line 0 pair 48 differs
   * - ``F - 6`` of 18 taken as 12 for two two-column windows
     - frame 1 line 16 pair 60 differs
   * - a reserve of seven tiles a block in the headroom update
     - 27,439 blank pairs in frame 0

The budget logic adds 19 flip-flops, one clock gate and about 420 other
cells to ``mcfi_fetch_vector``, 3,001 cells before and 3,438 after in a
Yosys count mapped to the slow SG13G2 library, and ``mcfi_fetch`` goes
from 13,777 to 14,187. That count is not the flow's synthesis. Timing
of the new paths (the tile count from the gathered allocation bits, and
the decision ahead of stage 5) has not been run.
