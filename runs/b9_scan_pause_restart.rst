B9: the scan pause restart
==========================

``basic_100`` passed with its committed seed 4, but its scan pause failed
with other seeds (B5 and M3: reset sequencing and the packet position). On
commit 5c725f9 it failed with 17 of seeds 1 to 100, in one of two ways::

   [   249.623 us] event 0: scan_mode raised after line 16 of frame 5 with scan_clk held low
   [   251.923 us] event 0: scan_mode lowered
   [   265.117 us] ERROR frame 5 line 17 pair 0: got 80108010, expected 7c7a8785, an unexpected blank pair (188 blank pairs in the period)
   [   265.386 us] ERROR read 0xd8cb0000 lies outside the pixels of the frame buffers

   [   251.921 us] ERROR event 0: pix_de did not fall within 100 ns of scan_mode falling

The first is seed 43, the second seed 40. In every failing run the pause
lasted 2.3 us instead of 300 ns. The testbench looked for an instant with
all four rate sources low inside the fab_clk low phase (5.5 to 9.5 ns
after a rising edge), gave up after 2 us and lowered ``scan_mode``
anyway. proc_clk_100 and fab_clk both have a 10 ns period, so their phase
is fixed by the seed. In all 18 seeds whose search gave up, fab_clk rises
4.46 to 5.54 ns after proc_clk_100, which puts the whole fab_clk window
inside the high phase of proc_clk_100.

At the forced restart proc_clk_120 (seed 43 and most others) or
pix_clk_120 (seed 40) was high. The mux flip-flops were still in reset, so
the tree followed that source and rose in the same instant in which
``scan_mode`` fell. Every clock gate was still open from its test enable
and passed that edge. A copy of the gate model that reports a rising gated
clock with both enables low counted 309 gates on seed 43 (177 in the fetch
engine, 89 in the datapath, 15 in the register file), and the registers
behind them loaded whatever was at their inputs::

   [   251.923 us] before: fb_base 80004 fb_size 002a5 fb_stride 005 gain 100
   [   251.923 us] after:  fb_base 6c658 fb_size 6c658 fb_stride 44e gain 1dd

On seed 40 the same happened to the raster and line counters of the video
output. Seed 73 also gave up, but both 120 Hz sources were low, and it
passed.

The specification gives ``scan_mode`` as a static input and the test mux
as a plain mux after the glitch-free one, with the mux flip-flops held
reset while ``scan_mode`` is 1. A plain mux that switches while its input
is high makes an edge at the switch in silicon too, and the gate latch
then closes as its test enable falls. The RTL therefore behaves as
specified. The fault was in the testbench, which broke its own rule of
lowering ``scan_mode`` only while the sources are low and did not say so.

The testbench now waits only for proc_clk_120 and pix_clk_120, the sources
that the trees restart on, to be low inside the fab_clk window, and fails
the run if that does not happen within 2 us. A scratch copy with the old
condition shows that the new error catches the seed that used to pass by
luck::

   [   251.967 us] ERROR event 0: no instant with the restart sources low within 2 us
   [   342.389 us] BENCH FAIL 1 errors

.. list-table::
   :header-rows: 1

   * - Check
     - Before (5c725f9)
     - After
   * - ``basic_100``, seeds 1 to 100
     - 83 pass, 17 fail (11, 13, 16, 18, 19, 24, 31, 40, 43, 51, 59, 65,
       85, 86, 90, 92, 97)
     - 100 pass
   * - Restart searches that gave up
     - 18
     - 0
   * - Longest pause
     - 2,300 ns
     - 329 ns
   * - Seed 4
     - pass, ``scan_mode`` lowered at 249.909 us
     - the same
   * - Bench, seven runs (``--only bench``)
     - pass
     - pass, 15 of 15 items

The seeds above were run on a Verilator build of the bench with the
project's own kit cell models, and seeds 4, 31, 40, 43, 51, 59, 65 and 73
again through the sign-off command. Mutants and coverage were not run
again. The runs have no delays, so they cannot show what a restart just
before a rising edge of proc_clk_120 or pix_clk_120 would do in silicon.
