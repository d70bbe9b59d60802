B8, M6 and C2: grouped bench runs
=================================

After the reset sequencing, the pinning and late-frame runs and the fill
budget were merged, the bench had fifteen runs, one for each case. On
commit 693682e ``signoff run signoff/mcfi.toml --only lock,design,bench``
refused the count but still ran every run, and every case passed:

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 15 runs (at most 12)
    PASS  bench        23 of 23 items passed, 42 s
            note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_mpix_per_s=151.3

Sign-off allows twelve runs and asks for 40 s in all. Two changes were
made, and no case was dropped.

The testbench now takes a list of cases in ``+test`` and a seed for each
in ``+seed``, and runs them in sequence. Between two cases it asserts all
three resets, clears its own state, loads the next case and starts it from
power-up, so every reset is held for at least 200 ns. The clock phases
come from the first seed, so the first case of a run behaves exactly as it
did alone (the ``pins`` log matches its single run line for line, apart
from the case header and the closing lines). The fifteen cases now go into seven runs (Testbench
runs, Runs).

The scattered case goes back from eight strips to four, its size when it
was first added. To show that it still fails on the design without the
budget, a scratch copy of the RTL had ``colocate`` in
``mcfi_fetch_vector`` tied to 0 and the model's budget removed, and the
case was regenerated there:

::

    [   909.881 us] underflow: 16020 blank pairs in active video where frame 0 has pixels
    [   909.881 us] ERROR frame 0 line 8 pair 372: got 80108010, expected 8a548365, an unexpected blank pair (16020 blank pairs in the period)
    [  2400.000 us] underflow: 32156 blank pairs in active video in all

Frame 0 loses exactly the 16,020 pairs that the four-strip run showed
before the budget (commit ad3a145), and the run loses 32,156 against
32,160 then. The scratch copy carries every later change except the
budget, and the four pairs were not traced. With the budget, the committed
case passes with no blank pair. A shorter case was not tried, because the
budget sweep in B7 (fill budget for scattered vectors) showed a budget of
1,200 tiles failing at four strips only in strip 3.

A check that a failure in a later case fails its run was made in a scratch
copy of the cases. One expected word of ``basic_120``, the second case of
its run, was changed, and the run failed in that case after
``basic_100`` had passed:

::

    [   340.341 us] case basic_100 passed, 0 blank pairs in active video
    [   419.690 us] ERROR frame 1 line 17 pair 14: got 6b437e4d, expected 6b437e4c (0 blank pairs in the period)
    [   674.870 us] BENCH FAIL 10 errors

A case name that does not exist, in second place, fails the run with
``BENCH FAIL case no_such_case is missing or malformed``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cases
     - Time before (s)
     - Time after (s)
   * - workload, seed 1
     - workload
     - 9.1
     - 8.6
   * - whole_100, seed 2
     - whole_100
     - 6.6
     - 5.9
   * - seeds 4, 3, 5, 6
     - basic_100, basic_120, region_switch, malformed
     - 12.0
     - 8.0
   * - seeds 9, 10, 11, 12
     - underflow, tall, pins, late_frame
     - 11.2
     - 8.4
   * - seeds 7, 8
     - resets, reset_sweep
     - 10.8
     - 7.5
   * - seeds 11, 12
     - reset_edges, packet_resume
     - 8.4
     - 5.9
   * - scattered, seed 11
     - scattered
     - 20.5 (eight strips)
     - 11.5 (four strips)

Times are the Verilator walltime lines of the logs. The times before are
the single runs of each case on commit 693682e, added up for the cases of
each group. The scattered case gives 9 s of the saving. The rest comes from
fewer run starts and from the load on the machine, which varied between
the runs, and the two were not told apart. The totals below are sign-off's,
and the figures after are from commit 198437a:

.. list-table::
   :header-rows: 1

   * - Check
     - Before (693682e)
     - After (198437a)
   * - Runs
     - 15, over the twelve allowed
     - 7
   * - All runs together
     - 76 s
     - 55.6 s (64.8 s on 0b5396e)
   * - ``bench_mpix_per_s``
     - 151.3
     - 151.3
   * - Mutants caught, all modules
     - 26 of 30 (M5, commit aea2a44)
     - 26 of 30 (86.7%, bar 85%)
   * - Mutants caught, control logic
     - 20 of 20 (M5, commit aea2a44)
     - 20 of 20 (bar 14)
   * - Mutants check
     - 579 s (M5)
     - 616 s
   * - Coverage, lines
     - 1,425 of 1,431 (99.6%)
     - 1,425 of 1,431 (99.6%)
   * - Coverage, branches
     - 546 of 550 (99.3%)
     - 546 of 550 (99.3%)
   * - Coverage check
     - 68 s
     - 50 s

The mutants check (M6) came from ``signoff run signoff/mcfi.toml -j 4
--only lock,design,bench,mutants`` and coverage (C2) from ``--only
lock,design,coverage``. The coverage figures before were taken on a copy of
693682e with ``--only design,coverage``. The four survivors of the mutants
check are the same as in M2 to M5 (Testbench runs, Mutants that no test
reaches), and the same six lines and four branches stay uncovered:

::

    PASS  mutants      2 of 2 items passed, 616 s
            note: survivor 14 (all): rtl/mcfi_clock_mux.sv:44: u_clocks.u_proc_mux.enable_b_1 is never reset
            note: survivor 17 (all): rtl/mcfi_fetch_fill.sv:70: u_fetch.u_fill.row_filled is never reset
            note: survivor 26 (all): rtl/mcfi_sram_1p_512x64.sv:13: '~write' stuck at 1 at pin A_REN of u_strip.u_bank_1_hi.u_mem
            note: survivor 27 (all): rtl/mcfi_scan_out.sv:11: u_clocks.u_fab_mux.scan_mode inverted at pin B of u_scan_out.u_gate_1
    PASS  coverage     3 of 3 items passed, 50 s

The bench was run again on commit 0b5396e, which changes only comments
in the testbench. Every log matched that of 198437a line for line, but the
runs took 64.8 s in all, and ``resets,reset_sweep`` alone took 12.5 s of
processor time against 7.5 s before. The machine was shared with other
jobs during these runs (load average about 10 on 15 cores), so the times
vary by that much and are higher than on a quiet machine, which was not
measured.

The runs still take 55.6 s together at best, 15.6 s over the 40 s that
sign-off asks for. Grouping removes only the start of each run, and nearly
all of the time is spent simulating the design. The rest of the gap can
only come from shorter cases, and no case other than the scattered one was
shortened. Gate-level simulation was not run.
