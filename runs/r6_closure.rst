R6: causes read from run R5, trials T7 to T9, and the sign-off run
=================================================================

Causes read from R5
-------------------

Each was read from R5's databases (``/final.odb``, ``grt.odb``) and its
extracted wires (``eco_after_slow.spef``), with the scripts of this
record's trials.

* **Slew and capacitance on the strip data broadcast.** ``place11773``
  (``sg13g2_buf_2``), behind ``u_strip.u_writer.write_data[63]`` at
  (2,833, 786) um, drives the ``pin_data[63]`` registers of three strip
  macros at x = 2,866 um and y = 223, 1,089 and 1,591 um. The net spans
  1,377 um, but its detailed route is 4,914 um long (1,862 um on Metal4,
  2,887 um on Metal5), and it reads 934 fF extracted at the slow corner
  against 240 fF estimated from placement. The strip macros block the
  vertical layers, so the net runs round the west side of the macro
  column and into each channel and out again. Of the 400 nets with the
  most extracted capacitance, 323 have a span over 300 um and read 2.68
  times their placement estimate (median); a random sample of 400 nets
  reads 0.50 times. The global-route repair saw the detours (40 slew and
  45 capacitance misses, 77 buffers), but it ran once: the nets of its own
  buffers, routed incrementally, detour as well and were not repaired
  again. The ECO repaired on extracted wires, then on placement estimates
  of every net, where no detour shows, and its new global route made the
  detours again.
* **Clock slew.** The worst pin, ``u_fetch.u_issue.read_addr[13]/CLK`` at
  181.6 ps, sits on ``clknet_1_0__leaf_u_fetch.u_issue.address_clk_clone2``:
  one ``sg13g2_buf_16`` drives 1,425 um of wire (715 um on Metal4, 688 um
  on Metal5) to four registers at y = 816 and 1,527 um. 30 clock nets that
  reach registers span more than 350 um, the longest
  ``clknet_5_21__leaf_proc_clk_regs`` (1,294 um), a leaf of the strip
  macros' ungated pin registers that set the proc insertion delay.
* **Hold in scan_shift at the fast corner (-2.5 ps).** The scan_shift
  session repairs hold on placement estimates with the 0.05 ns margin of
  the global-route stage, and the ECO's new route moved the wires of
  ``u_axi.u_ar_fifo.rd_gray[0]`` to ``u_rd_gray_sync.stage_1[0]``.
* **Antenna.** The ECO route's antenna rounds went from 16 nets to 3, 1
  and 1; the flow stopped after three rounds and left one net to
  sign-off.
* **fab skew.** After the free-root balance buffer, the spread lies between
  gated branches: the stream FIFO's word gates clock 0.51 ns before the AXI
  read FIFO's.

Changes (commits f096814 and 28b973e)
-------------------------------------

* Global-route stage and the ECO's new global route: repair of slew and
  capacitance on global-route parasitics, repeated (up to four rounds)
  until none is left, then setup with the 0.69 ns margin and hold, then
  slew and capacitance again. The ECO's global route now repairs as the
  global-route stage does, where before it only routed.
* The changed nets of each repair are routed incrementally with
  congestion allowed, and where overflow is left, the whole design is
  routed again with 100 congestion iterations: the incremental route
  stopped on ``GRT-0116`` after 123 repair buffers in trial T7.
* Clock nets whose pins span 300 um or more get a rule of twice the width
  and spacing (0.40 um wide, 0.42 um apart) on Metal3 to Metal5.
* fab tree: each clock gate whose registers come more than 0.40 ns before
  the latest fab sink gets an ``sg13g2_buf_4`` ahead of its clock pin, in
  turn with the free-root balance buffers, until the spread is under
  0.40 ns.
* scan_shift hold repair with the ECO's 0.1 ns margin.
* Up to five antenna rounds after a detailed route, each taken only while a
  violation is left.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Input, threads
     - Result
   * - T7
     - R5's ``place.odb``; tree stage (without the gate balance, which came
       later) and global-route stage of f096814 with the congestion
       fallback of 28b973e; 8 threads
     - 139 clock nets on the wide rule; slack after the tree +0.126 ns
       setup, +0.061 ns hold (slow), as R5. Global route: -0.410 ns setup
       before repair; slew and capacitance misses 80 and 74, then 15 and
       11, 15 and 10, and none (123, 23 and 20 buffers; the incremental
       route left overflow twice and the whole design was routed again);
       221 hold buffers; after repair +0.285 ns setup, +0.086 ns hold at
       the slow corner and -0.051 ns hold (TNS -1.074 ns) at the fast
       corner, which the ECO repairs on extracted wires. R5's global-route
       stage ended at +0.023 ns setup.
   * - T7, gate balance
     - T7's tree, the fab balance of f096814 run alone; 2 threads
     - fab 2.147 to 2.652 ns (0.505 ns) with the free-root buffer; 32
       gates delayed, then a second free-root buffer: 2.268 to 2.652 ns
       (0.384 ns), on placement parasitics at the slow corner.
   * - T8
     - R5's ``eco_scan.odb``; the ECO's new global route of f096814; 4
       threads
     - -0.231 ns setup on the new global route before repair (R5's ECO had
       +0.021 ns on the first route's extracted wires); 20 slew and 4
       capacitance misses, none after 15 buffers; 14 hold buffers; after
       repair +0.271 ns setup, +0.134 ns and +0.052 ns hold (slow, fast).
   * - T9
     - T7's ``grt.odb``; detailed route, then the ECO inside the same
       session (``flow/trials/route_session_eco.tcl``); 6 threads
     - running
