T1 and T2: strip macro input registers and the tree stage
==========================================================

T1 and T2 are trials of the flow to global route on the RTL with the
strip buffer macros' inputs registered at their pins, before the fill
budget change was merged. They ran at four threads (T1) and eight (T2,
the tree stage only, on T1's placement), and no sign-off ran on them.

In R3 and R4 the setup miss was on the strip writer's address into the
east macros. The path ran from the writer through the reader's bank
arbitration and a long wire to the macro pins, behind hold delay cells
that the macro inputs' hold time of about 0.85 ns needed, because the
macro clock pins hung on a leaf buffer up to 1,500 um away and clocked
the macros late. Each strip macro now takes its address, enable, write
and data from registers in its wrapper, placed by ``global_place`` in
three rows beyond the capture registers under its pins (73 a macro;
synthesis shares the enable and write registers between the two macros
of a bank). A read is captured two cycles after the grant, and the
reader keeps one read in flight. The bench passes with 151.3 Mpixel/s in
the workload run, as before.

T1 also kept ``sg13g2_buf_1`` out of every repair and took a buffer
distance of 200 um in the tree stage. The buffer distance deepened the
proc tree to 3.048 to 4.007 ns and was put back to 400 um. T2 instead
splits any clock net over the fanout limit into groups of eight, removes
the delay buffers that the builder put ahead of the mux flip-flops, and
joins a macro clock pin to a leaf buffer with room within 150 um where
there is one.

.. list-table::
   :header-rows: 1

   * - Step
     - R3
     - T1
     - T2
   * - Placement, setup WNS (slow)
     - +0.24 ns
     - +0.64 ns
     - same placement
   * - After the tree, setup and hold WNS (slow)
     - +0.245 ns, +0.046 ns (CT1)
     - -0.014 ns, +0.052 ns
     - +0.114 ns, +0.088 ns
   * - Global route before repair, setup WNS (slow)
     - -1.809 ns
     - -0.541 ns
     - not run
   * - Global route after repair, setup WNS (slow)
     - not recorded
     - -0.121 ns
     - not run
   * - proc insertion, min to max (slow)
     - 2.575 to 3.200 ns
     - 3.048 to 4.007 ns
     - 2.516 to 3.451 ns
   * - fab root fanout
     - 32
     - not read
     - 8 (32 loads in four groups)
   * - Buffers removed from the source ports
     - 19 (delay buffers kept)
     - 19
     - 83

T1's worst path after global route is the strip writer's index through
the reader's bank arbitration into the macros' data clock gates
(``u_strip.u_bank_0_hi.u_data_gate``), with a 1.19 ns long-wire buffer
(``sg13g2_buf_2``) ahead of the gates.

The clock switch simulation on R4's routed netlist found that the builder
had put 40 delay buffers between ``proc_clk_120`` and the proc mux
flip-flops, about half a period at the slow corner, which cut a high
pulse at the mux output to 923 ps. T2 removes them with the source
buffers; no routed database has been built with that change.

In T2 only 4 of the 14 macro clock pins found a leaf with room within
150 um, and the other 10 still hang on a buffer of their own beside a
leaf, up to about 430 um away. They set proc's latest arrival (3.451 ns
at ``u_strip.u_bank_1_hi.u_mem/A_CLK``), so the next step is a leaf
cluster of its own for each macro clock pin and the input registers
under it.
