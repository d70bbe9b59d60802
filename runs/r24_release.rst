R24: version 1.2 with slow clock leaves split and sizing after the antenna repair
===============================================================================

Sign-off of commit a7b9ae4 (``make signoff`` from a clean checkout)
failed on two checks outside ``signoff/pending``:

- ``electrical``: slew at ``u_wcache.u_next_0.u_mem/A_DIN[8]``, 0.62 ns
  against the macro pin's 0.5952 ns at the slow corner, in all three
  modes;
- ``clocks``: clock-pin slew 165.52 ps at the typical corner against
  150 ps on three registers of ``clknet_4_9__leaf_pix_clk_regs``
  (``u_pixfifo.u_wr_gray_sync.q[1]``, ``stage_1[1]`` and
  ``u_pixfifo.rd_gray[1]``), in all three modes;

and on ``record``, which compares with R20's figures in
``runs/signoff.csv``.

Run R23: the causes
-------------------

R23 is ``make signoff THREADS=14`` from a clean clone of a7b9ae4 with an
empty ``build/`` and an empty home folder, started at 17:26. Its tree
stage gave +0.010 ns setup and +0.049 ns fast hold on placement
estimates, and its global route stage ended at +0.345 ns setup and
-0.078 ns fast hold, as R22's did.

Clock slew. On R23's ``scan_hold.odb`` (placement estimates, slow
corner) the leaf net ``clknet_4_9__leaf_pix_clk_regs`` joins three pix
registers of the pixel FIFO at x = 2,075 to 2,086 um, y = 1,074 to
1,081 um, with two video output registers beside its driver
``clkbuf_4_9__f_pix_clk_regs`` (``sg13g2_buf_16`` at (2,585.3,
1,088.6) um): a 552 um span. The three far pins read 0.124 ns of slew,
the highest of the 3,749 clock nets that drive registers; the next is
0.073 ns. The pixel FIFO's pix side sits among proc logic, where the pix
tree has no buffer near. The tree stage (commit e74f297 and the two
after it) now cuts each leaf with a register or macro clock pin over
0.10 ns into groups within ``gate_span`` (400 um) and gives each group
with such a pin a leaf buffer (``sg13g2_buf_8``) at its centre. On
R23's ``cts.odb`` that adds one buffer, for the three pixel FIFO
registers, whose slew falls to 0.035 ns on placement estimates.

Slew after the antennas. R23's route stage ran with the route stage of
commit 70a9436. Its detailed route and ECO round 1 repeated R22's: one
slew miss at ``u_wcache.u_prev_0.u_mem/A_DIN[12]`` on the extracted
wires (+0.509 ns setup, +0.042 ns fast hold), ``wire37183`` sized from
``sg13g2_buf_8`` to ``sg13g2_buf_16``, 100 nets routed again, and no
miss before round 2, which went to the antenna repair. The miss of the
sign-off of a7b9ae4 comes after the antenna rounds, which load the
window cache data nets with diodes. The route stage now follows the
antenna repair with up to two sizing rounds while a slew or capacitance
miss remains (each: a global route, the missed net's driver sized up one
drive strength or an ``sg13g2_buf_16`` added where none is stronger, a
route of the changed nets, and the antenna check and repair again).
R23 was stopped during its antenna rounds to give R24 the machine, so it
did not reach a sizing round.

Run R24
-------

R24 is ``make signoff THREADS=14`` of commit b89b87a in a clean clone
with an empty home folder, from the tree stage on. Its synthesis,
floorplan, macro, pin, scan replace, power grid, global placement, scan
stitch and placement stages are R23's databases and logs, copied into
its build folder, since none of their inputs changed between a7b9ae4 and
b89b87a. R23's route stage ran beside R24's tree, global route and
detailed route stages, so their times below are longer than on an idle
machine.

- Tree stage: one leaf buffer (``leaf_split_1``, for the three pixel
  FIFO registers); +0.010 ns setup, +0.063 ns slow and +0.049 ns fast
  hold after the tree, as R23; 3,527,846 um2 (68%).
- Global route stage: no overflow; at its end +0.440 ns setup, +0.154 ns
  slow and -0.028 ns fast hold (TNS -0.091 ns); 19 slew misses left on
  the global routes; 3,576,735 um2 (69%).
- Route stage: detailed route in 4,751 s with no violation. Extracted,
  before ECO round 1: setup +0.110 ns at the slow corner (the
  ``scan_in[4]`` path into ``u_strip.u_bank_2_lo.pin_data[63]``, as in
  R20), hold +0.132 ns slow and +0.031 ns fast, one slew miss
  (``u_wcache.u_prev_0.u_mem/A_DIN[14]``). Round 1 sized ``wire36917``
  from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` and routed 109 changed nets
  again in 1,673 s. Before round 2: the same slack, no slew or
  capacitance miss; antenna repair.
- Antenna repair: five rounds after the ECO route (2 and 1 nets found
  in rounds 4 and 5), each a detailed route of its own; after them 0 net
  and 0 pin violations and 0 routing violations.
- Last extraction, after the antenna repair: setup +0.115 ns at the slow
  corner, hold +0.134 ns slow and +0.031 ns fast, no slew or capacitance
  miss, so no sizing round ran; 3,577,105 um2 (69%). The route stage
  ended at 00:42.

State at the end of the session: R24's final stage had just started, so
its GDS, views, own checks and sign-off were not run. The flow's own
extraction after the antenna rounds shows no slew miss on R24 (on
a7b9ae4 the sign-off found one at ``u_wcache.u_next_0.u_mem/A_DIN[8]``
where the flow did not report it), and the sizing rounds were not
exercised by a miss in R23 or R24. The clock-pin slew of the split leaf
has been read only on placement estimates, not at the typical corner on
extracted wires. The two pending rows for these items stay until a
layout with both mends is signed off.
