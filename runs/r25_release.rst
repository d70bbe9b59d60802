R25: version 1.2 with the extraction scaled as sign-off scales it
==================================================================

R25 is ``make signoff THREADS=14`` of commit 2518e50 from a clean clone
with an empty ``build/`` and an empty home folder. During its global
route stage the clone was brought to commit cf77377, whose only change
to the build is ``scripts/scale_spef.py``, an input of the route stage
alone; so R25's stages up to the global route are those of 2518e50 and
its route stage is that of cf77377. Commit 74b81b8 after it changes a
comment of the tree stage only.

The route stage's extraction against sign-off's
------------------------------------------------

Sign-off extracts the routed wires once and reads them at the slow and
fast corners with the capacitance unit scaled by 1.12 and 0.88; the
resistance stays as extracted. The flow's ``scripts/scale_spef.py``
scaled the resistance as well. Both were run on one database, R20's
hand-off DEF (``views/mcfi.def.gz``) read back with the technology and
macro LEFs: signoff 1.6d's ``electrical`` check (``--only electrical``)
and the flow's ``read_extracted`` with the constraints of func_120.

.. list-table::
   :header-rows: 1

   * - Extraction
     - Worst slew, ``u_wcache.u_prev_0.u_mem/A_DIN[11]``, slow
     - Setup, slow
     - Hold, fast
   * - Flow, resistance and capacitance scaled
     - 0.5227 ns
     - +0.0128 ns
     - +0.0269 ns
   * - Flow, capacitance scaled (commit cf77377)
     - 0.4897 ns
     - -0.0124 ns
     - +0.0105 ns
   * - Sign-off (R20's ``slack`` and this ``electrical`` run)
     - 0.4897 ns
     - -0.0271 ns
     - +0.0105 ns

So the old scaling read slews and slow setup pessimistically and fast
hold 16 ps optimistically; scaled as sign-off scales, slew and fast hold
agree to the figure shown, and slow setup remains 15 ps optimistic on
R20's worst path (``scan_in[4]`` into
``u_strip.u_bank_2_lo.pin_data[63]``), whose cause was not found. Sign-off
also sets each cut layer to the technology LEF's resistance before it
extracts, where the platform's RC settings in the flow's session leave
2 ohm on Via1 to Via4; an extraction with the LEF's values wrote the
same SPEF as one with the platform's, so the extractor does not read
them and the flow keeps them.

Stages
------

- Tree stage (ended 14:42): one leaf buffer (``leaf_split_1``, for the
  three pixel FIFO registers of ``clknet_4_9__leaf_pix_clk_regs``);
  +0.010 ns setup, +0.063 ns slow and +0.049 ns fast hold;
  3,527,846 um2 (68%). As R24.
- Global route stage (ended 15:51): no overflow; +0.440 ns setup,
  +0.154 ns slow and -0.028 ns fast hold (TNS -0.091 ns); 19 slew misses
  left on the global routes; 3,576,735 um2 (69%). As R24.
- Route stage, detailed route: no violation, ended 16:57. Extracted
  with the capacitance alone scaled, before ECO round 1: +0.092 ns setup
  at the slow corner (R24, resistance scaled too: +0.110 ns), +0.123 ns
  slow and +0.029 ns fast hold (R24: +0.031 ns), one slew miss
  (``u_wcache.u_prev_0.u_mem/A_DIN[14]``, as R24). Round 1 sized
  ``wire36917`` from ``sg13g2_buf_8`` to ``sg13g2_buf_16`` and routed
  109 changed nets again.
- Route stage, ECO: the 109 nets routed again with no violation; before
  round 2 the extraction read the same slack (+0.092 ns setup,
  +0.123 ns slow and +0.029 ns fast hold) and no slew or capacitance
  miss, so the stage went to the antenna repair at about 17:50. Antenna
  rounds 1, 2 and 3 found 22, 8 and 3 violations, each followed by a
  detailed route; round 3's route was running at 18:40.

State at the end of the session: R25's antenna rounds had begun; the
extraction after them, any sizing round, the final stage, GDS, views,
own checks and sign-off were not run, and the session's stop ends the
run. The present sources are not signed off. The clock-pin slew of the
split leaf has still been read only on placement estimates, and no
sizing round after the antenna repair has been exercised by a miss.
