B14: fill budget with the surcharge held back for expensive blocks
==================================================================

Commit a475acd changes the second condition of the fill budget. An
expensive block (more than 16 misses, or scattered) now keeps its own
vector only when also ``spent + C_own + 10 + 7 * (B - 1 - bx) <= 1120``,
so the second headroom holds back one surcharge of 10 tiles. In
``mcfi_fetch_vector`` the second headroom starts at
``headroom_expensive_start``, which is ``1117 - 7B``, and the model's
``fetched_vectors`` adds ``FILL_SURCHARGE`` to the same test. This run
repeats the sweep of run B13 on that rule and adds widths up to
``B = 192`` and a read latency of 150 ns.

Sweep
-----

Every run is one two-frame case of ``case_mixed_pan`` from
``model/gen_cases.py``, generated into a folder outside the tree by
``model/fill_budget_sweep.py``, which refuses ``tests/cases``. The first
group runs each seed at each of its three widths. In the other groups a
width or a share given as a range is drawn with ``gen_cases.Random(seed)``,
first the width and then the share, each with ``Random.between`` over the
range. The shares of 5% to 100% and the latencies of 250 and 300 ns are
taken in turn by the run's place in its group. B13's generator is not in
the tree, so the drawn widths and shares differ from those of B13's runs.

The model and ``case_mixed_pan`` are those of a475acd. Commit 37adfd9
changes neither, and its ``write_case`` takes the folder. The bench is the
Verilator build of the testbench and RTL of a475acd that sign-off's bench
made, copied out of the build folder. From the project root, with two
cases running at a time:

::

    python3 model/fill_budget_sweep.py /var/cache/mcfi/b14/cases
    prlimit --fsize=50000000 --core=0 --stack=1000000000 /var/cache/mcfi/b14/bench \
        +verilator+seed+1 +cases=/var/cache/mcfi/b14/cases +test=pan_1021_140 +seed=19 +period_ns=8.333

A case is named ``pan_SEED_B``. A run passes only when its log ends in
``BENCH PASS``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Runs
     - ``B``
     - Random blocks
     - Read latency
     - Failed
   * - 18 (seeds 1021 to 1026)
     - 140, 146, 152
     - 64%
     - 199 ns
     - 0
   * - 48 (seeds 1100 to 1147)
     - 105 to 185, drawn from 100 to 187
     - 40% to 80%
     - 200 ns
     - 0
   * - 12 (seeds 1200 to 1211)
     - 130 to 169, drawn from 130 to 171
     - 44% to 73%, drawn from 40% to 80%
     - 216 ns
     - 0
   * - 12 (seeds 1300 to 1311)
     - 40 to 99
     - 40% to 72%, drawn from 40% to 80%
     - 200 ns
     - 0
   * - 24 (seeds 1400 to 1423)
     - 100 to 182, drawn from 100 to 187
     - 40% to 79%, drawn from 40% to 80%
     - 250 ns (12 runs) or 300 ns (12 runs)
     - 0
   * - 24 (seeds 1500 to 1523)
     - 100 to 178, drawn from 100 to 187
     - 5%, 10%, 20%, 30%, 90% or 100%, four runs each
     - 200 ns
     - 0
   * - 6 (seeds 1600 to 1605)
     - 188, 189, 190, 191, 192, 188
     - 47% to 75%, drawn from 40% to 80%
     - 200 ns
     - 6, watchdog with no frame judged
   * - 6 (seeds 1700 to 1705)
     - 114 to 166, drawn from 100 to 187
     - 48% to 78%, drawn from 40% to 80%
     - 150 ns
     - 0

Each of the 144 runs that passed matched both frames in every shown pair
and sent no blank pair in active video. The second frame of each run is
at phase 51, where a fallback changes pixels.

The six runs at ``B`` 188 to 192 fail on the case, not on the fill
budget. ``case_mixed_pan`` sets ``H_ACTIVE`` to ``4B`` on the line of
750 pairs, so from ``B = 188`` the active line (752 to 768 pairs) is
longer than ``H_TOTAL``. The raster wraps before the last active pair, the
testbench never closes a frame period, and its watchdog ends the run with
no frame judged:

::

    [     0.000 us] case pan_1604_192 (1 of 1, seed 19): 2 frames, 2555 stream beats, 0 events, raster 768x24 of 750x46, 120 Hz
    [  1600.000 us] ERROR watchdog: case pan_1604_192, frame 0 of 2 not displayed after 1600 us
    [  1600.000 us] underflow: 0 blank pairs in active video in all
    [  1600.000 us] BENCH FAIL 1 errors

.. list-table::
   :header-rows: 1

   * - Run
     - Blank pairs
     - First error
   * - ``pan_1600_188``
     - 0
     - ``ERROR watchdog: case pan_1600_188, frame 0 of 2 not displayed after 1600 us``
   * - ``pan_1601_189``
     - 0
     - ``ERROR watchdog: case pan_1601_189, frame 0 of 2 not displayed after 1600 us``
   * - ``pan_1602_190``
     - 0
     - ``ERROR watchdog: case pan_1602_190, frame 0 of 2 not displayed after 1600 us``
   * - ``pan_1603_191``
     - 0
     - ``ERROR watchdog: case pan_1603_191, frame 0 of 2 not displayed after 1600 us``
   * - ``pan_1604_192``
     - 0
     - ``ERROR watchdog: case pan_1604_192, frame 0 of 2 not displayed after 1600 us``
   * - ``pan_1605_188``
     - 0
     - ``ERROR watchdog: case pan_1605_188, frame 0 of 2 not displayed after 1600 us``

The fill budget at ``B`` 188 to 192 is therefore not tested by this run.
It needs a case whose active line is at most 750 pairs wide, and
``case_mixed_pan`` takes no raster. From ``B = 185`` the case's
``H_SYNC_START`` (``4B + 10``) also lies beyond the line, so HS never
asserts. The testbench expects the same, and the run at ``B = 185``
(``pan_1113_185``) passed.

Generating the 150 cases took 11 min 38 s in one process. The 150 bench
runs took 21 min 43 s, two at a time on a machine that other jobs shared.
A run that passed took 12.5 to 29.9 s, one that the watchdog ended 31.6 to
33.7 s, 2,603 s in all.

Not run: the rule before a475acd on these cases, and sign-off.

Smooth blocks fetched co-located
--------------------------------

From ``make fill-budget FILL_BUDGET_WRITE=1`` (``python3
model/fill_budget_report.py --write``) on the model of a475acd (smooth:
both components within 40 quarter pixels). It prints ``PASS fill
budget``: no frame at phases 64, 128 and 192 leaves more than four
smooth blocks co-located. The same script on the model of a475acd^, the
rule of B13, printed ``FAIL fill budget: more than 4 smooth blocks
co-located in whole_100 frame 0 phase 192: 11`` and exited with 1.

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
     - 0
     - 15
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
     - 16
     - 0
     - 1,024
     - 1,130, 1,102, 1,168
   * - workload, frame 0 (21 outliers)
     - 192
     - 0
     - 15
     - 0
     - 960
     - 1,140, 1,090, 1,138
   * - whole_100, frame 0 (29 outliers)
     - 0
     - 1
     - 26
     - 0
     - 0
     - 1,122, 1,168, 1,160
   * - whole_100, frame 0 (29 outliers)
     - 64
     - 3
     - 25
     - 182
     - 1,600
     - 1,140, 1,132, 1,201
   * - whole_100, frame 0 (29 outliers)
     - 128
     - 2
     - 25
     - 127
     - 1,599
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
     - 19
     - 128
     - 1,215
     - 1,116, 1,151, 1,186
   * - whole_100, frame 1 (22 outliers)
     - 128
     - 1
     - 19
     - 64
     - 1,216
     - 1,126, 1,108, 1,178
   * - whole_100, frame 1 (22 outliers)
     - 192
     - 3
     - 20
     - 192
     - 1,279
     - 1,106, 1,171, 1,202

.. end of the table generated by model/fill_budget_report.py
