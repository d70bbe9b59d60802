R7: the ECO in the detailed route's session, and trial T10
==========================================================

Causes read from R6
-------------------

R6's sign-off failed on setup (-0.183 ns) and on 89 slew and 107
capacitance misses. Its detailed route had closed setup (+0.250 ns on the
extracted wires), and its ECO had repaired the slew and capacitance misses
on those wires. Two steps of the ECO undid this. Its hold repair at a
0.1 ns margin on placement estimates added 1,015 hold buffers to a design
whose hold already passed (+0.016 ns at the fast corner), one of them a
0.67 ns delay cell on the path that later missed. Its new route of every
wire then moved the wires that the repair had timed, so the strip data
broadcast detoured again. On R6's final database, extracted again, the
flow's own count finds 91 slew and 107 capacitance misses, as sign-off
does, so the repair reads the same limits.

Changes (commit 60de982)
------------------------

* The ECO runs inside the detailed route's session (``flow/route.tcl``):
  extraction, repair on the extracted wires, the wires taken off only the
  nets whose pins or cells changed, a global route of those nets and a
  detailed route with the other wires in place, in up to two rounds while
  a slew, capacitance, setup or hold miss remains. The stages eco, eco_grt
  and eco_route and their whole new route are gone.
* The ECO's hold margin is 0.02 ns on the extracted wires, in place of
  0.1 ns on placement estimates.
* scan_shift balance and hold repair (stage ``scan_hold``) run on the
  built tree, ahead of the global route, at a 0.1 ns margin, so the
  routes carry their cells and no second route is needed for this mode.

Run R7
------

``make signoff`` from a clean checkout of commit 60de982 at eight
threads, started with build/ empty. It stopped in the route stage. Stage
figures at the slow corner in func_120 (hold also at the fast corner),
from the stage logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - tree
     - placement
     - +0.126
     - +0.061, +0.044
     - as R6; 139 clock nets on the wide rule
   * - scan_hold
     - placement
     - +3.339 (scan_shift)
     - +0.111, +0.100 (scan_shift)
     - scan_clk delayed by 9 buffers to the pix tree and 2 to the fab
       tree, as R6; 967 hold buffers (before: -0.502, -0.227)
   * - global route, before repair
     - global route
     - -0.700
     - -0.061, -0.097
     - R6: -0.484
   * - global route, after repair
     - global route
     - +0.259
     - -0.021, -0.006
     - slew and capacitance misses repaired in four rounds
   * - detailed route
     - extracted
     - +0.255
     - +0.072, +0.027
     - 29,733 violations in the first pass, 0 after 2,586 s; antenna
       rounds of 59, 41, 7 and 1 nets (52 minutes); 307 slew and 202
       capacitance misses on the extracted wires
   * - ECO round 1, after repair
     - extracted
     - +0.255
     - +0.072, +0.027
     - 85 cells resized, 29 buffers in 228 nets, no hold buffer; 114
       cells legalized; 678 changed nets of 98,330 routed again
   * - ECO round 1, detailed route
     - none
     -
     -
     - 7,936 violations in the first pass, 425 after the third
       optimization pass, then ``DRT-0206`` (checkConnectivity error)
       and the run stopped

The router stopped at two nets, ``scan_delay_pix_735947_net`` and
``fab_gate_delay_1933304_net`` ("2 pin not visited"). Both are tree nets
whose driving buffer was inserted with a net name equal to its own
instance name, which ``rename_instance_nets`` changes, because Verilog
and SPEF readers refuse such names. R7 renamed them after the main
detailed route, so the router's own copy of the design still held the old
names when the ECO moved the two buffers and took their wires off. Trial
T9 had neither kind of net: its tree had no fab gate delays and the
scan_shift buffers came after its route.

Fix (commit 75de04a): the nets are renamed before
the first detailed route and after each repair, never after a route. The
antenna rounds now follow the last detailed route only, because the ECO's
route needs its own rounds anyway and R7's four rounds after the main
route took 52 minutes.

Trial T10
---------

T10 ran the route stage of commit 75de04a on R7's ``grt.odb`` at eight
threads, with the antenna rounds set to none and one ECO round, to see
the ECO route through before another whole run.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Hold WNS, slow and fast (ns)
     - Notes
   * - detailed route, extracted
     - +0.227
     - +0.072, +0.028
     - 29,733 violations in the first pass, as in R7, 0 after 2,007 s;
       no antenna round; 317 slew and 207 capacitance misses
   * - ECO round 1, after repair
     - +0.227
     - +0.072, +0.028
     - 93 cells resized, 18 buffers in 227 nets, no hold buffer; 111 cells
       legalized; 613 changed nets of 98,330 routed again
   * - ECO round 1, detailed route, extracted
     - +0.138
     - +0.064, +0.027
     - 6,445 violations in the first pass, 0 after 960 s, with the other
       wires in place; 63 slew and 118 capacitance misses left

The renaming fix holds: the ECO route ran to the end on the nets that R7
stopped at. Setup and hold stay met through the ECO, so the
whole-reroute cause of R6's setup miss is gone. The electrical misses
are not. Of the 118 capacitance misses at the slow corner
(``report_check_types -violators`` on T10's extracted wires), 44 are
placement buffers of the strip data broadcast (``place11795`` at 830 fF
against 600 fF, ``place11798``, ``place11736``), 37 are the capture
registers ``u_strip.g_capture[*].captured[*]`` that drive the strip
macros' pin registers, 33 are logic gates, 3 are fetch
registers and one is a hold buffer. The slew misses are mostly on the
``pin_data`` registers behind them (worst 3.09 ns against 2.51 ns on
``u_strip.u_bank_2_hi.pin_data[62]/D``) and on two window cache data
pins (``u_wcache.u_next_0.u_mem/A_DIN[1]`` and ``[8]``). The repair on
extracted wires left these nets over their limits. The likely cause,
read from the resizer's method and not checked on these nets, is that it
plans buffers on a Steiner tree of the pin places, which does not show
the detour round the macro column that the extracted wire takes; the
global route had shown no miss after its repair. The T10
databases were not signed off. The antenna rounds and a second ECO round
were not run.

Two short sessions on T10's routed database, with its extracted wires
read, looked at why the repair left these nets. ``repair_design`` warns
``EST-0027 no estimated parasitics. Using wire load models`` and resizes
9 cells, with 109 capacitance misses left. ``net11795``, driven by
``place11795`` (``sg13g2_buf_2``, 819 fF of wire), goes from (2654, 776)
um to one ``pin_data[43]`` register in each of three strip banks at
y = 229, 1087 and 1590 um. With ``repair_design -max_wire_length 600``,
the same repair finds 701 long wires and inserts 939 buffers in 746 nets,
and ``net11795`` then drives two buffers beside its driver. Neither
session was routed or timed after its repair, so buffering by wire
length in the ECO and at the global route is the next change to try,
not a result.

Trial T11 put ``-max_wire_length 600`` into every ``repair_design`` of
the flow and ran the global-route stage on R7's ``scan_hold.odb`` at
eight threads. The repair warned ``RSZ-0065 max wire length less than
1435u increases wire delays`` and had not finished its first round on
global-route parasitics after 20 minutes, so the trial was stopped. By the
resizer's own figure, buffering a wire shorter than 1,435 um adds delay,
and ``net11795`` spans 1,361 um, so a length limit that the repair
accepts would not split that net. Splitting each broadcast net at its strip banks
by script is the change that remains.
