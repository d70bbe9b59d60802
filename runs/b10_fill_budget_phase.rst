B10: fill budget fallbacks at non-zero phases
=============================================

The fill budget (the specification, Fill budget) fetches a block
co-located when its windows could overrun the strip's budget. The bench
frames of full-width smooth content, ``workload`` and ``whole_100``, ran
only at phase 0, where the output shows only the previous frame, whose
window is co-located for every vector. A fallback there changes no pixel,
so no run showed how many blocks of smooth content fall back at the end
of a strip.

``model/fill_budget_report.py`` takes the moving frames of the two cases,
gives each the phases 64, 128 and 192 of the 100 Hz grid besides its own,
and counts the blocks that the model fetches co-located, smooth ones (both
vector components within 40 quarter pixels) apart from the scene's random
outliers. It renders each such block with its own vector as well and
counts the pixels that differ. On commit b559975, whose rule compared
``spent + F + 6 * (B - 1 - bx)`` with 1,120, where ``F`` is the number of
tiles that the hit check compares (6 to 24), it gave:

::

    workload   frame 0 phase   0: co-located  63 smooth,   1 outlier;     0 pixels differ; 1069 to 1103 tiles a strip without budget
    workload   frame 0 phase  64: co-located 121 smooth,   3 outlier;  7887 pixels differ; 1086 to 1129 tiles a strip without budget
    workload   frame 0 phase 128: co-located 166 smooth,   5 outlier; 10895 pixels differ; 1102 to 1168 tiles a strip without budget
    workload   frame 0 phase 192: co-located 159 smooth,   5 outlier; 10405 pixels differ; 1090 to 1140 tiles a strip without budget
    whole_100  frame 0 phase   0: co-located 230 smooth,   8 outlier;     0 pixels differ; 1122 to 1168 tiles a strip without budget
    whole_100  frame 0 phase  64: co-located 245 smooth,   9 outlier; 15809 pixels differ; 1132 to 1201 tiles a strip without budget
    whole_100  frame 0 phase 128: co-located 239 smooth,  10 outlier; 15804 pixels differ; 1132 to 1205 tiles a strip without budget
    whole_100  frame 0 phase 192: co-located 262 smooth,  10 outlier; 17152 pixels differ; 1139 to 1186 tiles a strip without budget

Cause
-----

``F`` is an upper bound. Neighbouring blocks of smooth motion share most
of their tiles and allocate about six a block, but each was charged 12 to
24, so the rule fell back long before the strip's spending reached the
budget. The ``workload`` frame needs at most 1,103 tiles a strip at phase
0 and still lost 63 blocks. Where a strip truly needs more than the budget
(whole_100 at every phase), the blocks that fell back were the last ones of
the strip, smooth unless they were among the scene's 6% of random vectors,
and not the expensive blocks with wrong vectors.

Fix
---

The block now decides on ``M``, the tiles that its own windows would
allocate, and a block of more than 16 misses must also leave seven tiles
for every later block. Other rules were tried in the model before the
RTL was written. Smooth blocks co-located at phases 0, 64, 128 and 192:

.. list-table::
   :header-rows: 1

   * - Rule
     - workload, frame 0
     - whole_100, frame 0
   * - ``F``, as on b559975
     - 63, 121, 166, 159
     - 230, 245, 239, 262
   * - ``M``
     - 5, 45, 107, 61
     - 143, 114, 102, 144
   * - ``M``, and above 16 misses a reserve of 7
     - 1, 0, 0, 0
     - 69, 3, 2, 1
   * - ``M``, and above 18 misses a reserve of 7
     - 5, 0, 1, 0
     - 143, 53, 73, 92
   * - ``M``, and above 12 misses a reserve of 7
     - 1, 1, 0, 1
     - 60, 5, 14, 10
   * - ``M``, and above 16 misses a reserve of 8
     - 1, 0, 0, 0
     - 69, 4, 3, 1

The third rule was taken. With a threshold of 18 misses most expensive
blocks still take their own vectors, and with 12 more smooth blocks of
whole_100 fall back at non-zero phases. A reserve of 8 gains nothing. The
budget of 1,120 tiles and the reserve of 6 stay, and so does the bound of
1,144 tiles a strip. Under the new rule no strip of ``scattered``
allocates more than 1,133 tiles at any of the phases 0, 51, 64, 128 and
192.

In ``mcfi_fetch_vector`` the check register is first loaded with the
block's own windows. ``u_tags`` compares them and registers the
allocation bits, which are counted in the next cycle. In the cycle after
that the block is accepted against two headroom registers (reserves of 6
and 7), or the co-located windows, kept in stage 5, are loaded into the
check register a cycle later and compared again. ``check_done`` now also
needs ``check_budgeted``. The compare, the count, the decision and the tag
update are each a cycle apart. A check now starts every eight cycles,
every ten after a fallback, against six before and the 33 cycles of a
block's reads.

``whole_100`` gets a second frame, at phase 64 and gain 256, so a run now
checks the pixels of fallback blocks against the model at a phase that
shows them. The design of b559975 fails it at the first block that its
rule fetches co-located and the new one does not (a Verilator build of
that commit's RTL with the new case, run by hand)::

    [   761.296 us] frame 0 matched, 16392 pairs
    [  1217.002 us] ERROR frame 1 line 0 pair 76: got 82617a5c, expected 88728c7f (0 blank pairs in the period)
    [  2500.000 us] BENCH FAIL 4 errors

Results
-------

The table below is the output of ``model/fill_budget_report.py`` for the
rule of the commit that carries this record. The remaining smooth
fallbacks are in strips that need more than about 1,120 tiles with every
block on its own vector. They are a limit of the fill writes, and only a
faster fill path or a larger budget would remove them: 69 smooth blocks
in the whole_100 frame at phase 0, where they change no pixel, 1 to 3 at
its other phases, and 2 to 16 in the second whole_100 frame.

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
     - 4
     - 0
     - 0
     - 1,096, 1,069, 1,103
   * - workload, frame 0 (21 outliers)
     - 64
     - 0
     - 6
     - 0
     - 384
     - 1,124, 1,086, 1,129
   * - workload, frame 0 (21 outliers)
     - 128
     - 0
     - 11
     - 0
     - 704
     - 1,130, 1,102, 1,168
   * - workload, frame 0 (21 outliers)
     - 192
     - 0
     - 9
     - 0
     - 576
     - 1,140, 1,090, 1,138
   * - whole_100, frame 0 (29 outliers)
     - 0
     - 69
     - 9
     - 0
     - 0
     - 1,122, 1,168, 1,160
   * - whole_100, frame 0 (29 outliers)
     - 64
     - 3
     - 11
     - 185
     - 704
     - 1,140, 1,132, 1,201
   * - whole_100, frame 0 (29 outliers)
     - 128
     - 2
     - 14
     - 128
     - 896
     - 1,132, 1,166, 1,205
   * - whole_100, frame 0 (29 outliers)
     - 192
     - 1
     - 14
     - 64
     - 896
     - 1,139, 1,174, 1,186
   * - whole_100, frame 1 (22 outliers)
     - 64
     - 16
     - 8
     - 992
     - 512
     - 1,116, 1,151, 1,186
   * - whole_100, frame 1 (22 outliers)
     - 128
     - 2
     - 11
     - 128
     - 704
     - 1,126, 1,108, 1,178
   * - whole_100, frame 1 (22 outliers)
     - 192
     - 13
     - 11
     - 822
     - 703
     - 1,106, 1,171, 1,202

.. end of the table generated by model/fill_budget_report.py

Sign-off's bench on commit b198e1e (``signoff run signoff/mcfi.toml -j 4
--only lock,design,bench``) passed every run:

::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 44 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_mpix_per_s=155.6

The scattered run passes with no blank pair in 10.8 s, and whole_100 takes
9.5 s against 5.9 s with one frame (B8). A first bench run of the same
design took 78 s in all, whole_100 14.5 s of it, with the machine shared
with other jobs. ``bench_mpix_per_s`` rises from 151.3 to 155.6. The
workload frame now loses 1 smooth block at phase 0 instead of 63, but the
cause of the change was not traced.

The mutants check on the same commit (``--only lock,design,bench,mutants``,
629 s) caught 26 of 30 over all modules and 20 of 20 in control logic,
with the same four survivors as in B8. Its draw placed one mutant in
``mcfi_fetch_vector``, in the tile decode behind the new select (caught by
``resets,reset_sweep``), and none in the budget decision. Two changes were
therefore made by hand in scratch copies of the RTL, and whole_100 was run
on each:

.. list-table::
   :header-rows: 1

   * - Change in ``mcfi_fetch_vector``
     - Result
   * - the second condition (more than 16 misses, reserve of 7) removed
     - whole_100 fails, frame 1 line 0 pair 76 differs
   * - ``check_budgeted`` set in the cycle of the fallback load instead of
       one cycle later
     - whole_100 and scattered pass

The second change survives. It commits stale allocation bits only when
the queue of checked blocks is full in the cycle of the decision and has
room in the next, and no case makes that happen. A directed case for it
is still missing.

A Yosys count of the changed modules, mapped to the slow SG13G2 library
(not the flow's synthesis):

.. list-table::
   :header-rows: 1

   * - Module
     - Cells before (b559975)
     - Cells after (b198e1e)
     - Flip-flops before
     - Flip-flops after
   * - ``mcfi_fetch_vector``
     - 3,438
     - 3,604
     - 671
     - 705
   * - ``mcfi_fetch``
     - 14,432
     - 14,644
     - 3,572
     - 3,606

No clock gate was added. OpenSTA on the mapped ``mcfi_fetch_vector`` alone,
with a 8.333 ns ideal clock, no buffering, 1 ns input delay and 3 ns on
``check_allocate``, gives 2.0 ns of slack, on the existing count of
``check_allocate``. A first version that loaded the co-located windows in
the cycle of the decision had 0.70 ns there, from the headroom through the
compare into a select of 56 loads and the tile decode, and the decision
was registered to remove that path. The flow has not been run on the
change.
