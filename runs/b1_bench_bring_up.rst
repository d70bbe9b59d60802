B1 to B3 and M1: testbench bring-up and mutants
===============================================

The testbench was written from the specification against the reference
model. Its first run on the integrated RTL (B1) passed only the two
full-width runs, and the sign-off check rejected even those for a time
stamp before ``BENCH PASS``. Three faults were found and fixed:

.. list-table::
   :header-rows: 1

   * - Symptom
     - Cause
     - Fix
   * - ``read 0x10000900 lies outside the pixels of the frame buffers``
     - The hit check always took two tile columns, and at the right edge of
       a frame with an even ``B`` the second lay past the line, on the last
       row past the frame buffer.
     - A window takes the second column only where its read reaches it
       (``wx mod 16 >= 6``).
   * - ``frame 1 line 0 pair 0: got 6e336f3f, expected 6f22702e``
     - The scheduler's frame registers sat behind a clock gate that stayed
       shut during reset, so a simulation that starts in reset kept the
       cadence threshold at 0, and every frame ran at gain 0.
     - The gate is also enabled while reset is asserted.
   * - ``line 27 pair 0: DE HS VS 000, expected 001``
     - After a proc reset each rewritten raster register sent the whole
       set, and a wrap in the middle of the rewrite loaded a mixed raster.
     - The set goes to pix_clk only when V_SYNC_END is written.

B3 (commit 3532f38), from ``signoff run signoff/mcfi.toml --only
design,bench``:

::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 30 s
    figures: bench_mpix_per_s=149.3

M1 (same commit), ``--only mutants``, 236 s:

::

    FAIL  mutants      1 of 2 items passed, 236 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
            control: 95 % (at least 70), 19 of 20 caught

The survivors pointed at stimulus that no run had: frame buffer offsets of
128 pages or more, frames taller than 256 lines, a raster change in
mid-run, and resets of all three domains while ``region_sel`` selects the
100 Hz sources. Those tests are added to the bench, not to the design.

C1 (same commit), ``--only coverage``, 40 s, reached the bar of 90% of
lines and of branches:

::

    PASS  coverage     3 of 3 items passed, 40 s
            note: 28 points in constant functions, or in code that constants switch off, are not counted

B4 and M2 (commit 467224b) added the run ``tall`` and the stimulus that M1's
survivors asked for. All ten runs pass; they took 36.5 s in all on a quiet
machine and 49 s on a loaded one. The mutants check passed in 200 s: 26 of
30 caught over all modules (86.7%, bar 85%) and 20 of 20 in control logic.
The four survivors left, and why no test from the pins reaches them, are
listed in ``tests/README.rst``.

B6 and M4 (commit 8ffed5f) added the runs ``pins`` and ``late_frame`` for
design review findings DR-17 and DR-18, and an assertion on port B reads
in the fetch engine. The design was not changed. All twelve runs pass with
the assertion on, and they took 46 s in all on a loaded machine, of which
the two new runs took 2.5 s and 4.8 s. The mutants check passed in 529 s
with the same four survivors as M2: 26 of 30 caught over all modules
(86.7%, bar 85%) and 20 of 20 in control logic.

::

    PASS  bench        20 of 20 items passed, 70 s
            note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      2 of 2 items passed, 529 s
