T25: macro clock buffers beside their own channel
=================================================

Trial T25 looks for the cause of the hold misses that run R18 met at its
global route (fast corner -0.555 ns, TNS -21.861 ns, against -0.287 ns
in R16), which sent the stage's hold repair to 783 endpoints. It starts
from R18's ``place.odb``, which is byte for byte that of run R19 (same
sources; ``cmp`` on both files). Each step below ran the tree stage
(``flow/cts.tcl``) and the scan shift stage at 4 threads in a separate
build folder, and then ``flow/trials/grt_hold_probe.tcl``: the global
route of ``flow/grt.tcl`` without its repairs, with the hold paths at the
fast corner. ``flow/trials/hold_summary.py`` counts the negative
endpoints of its report (at most 800 paths for each path group, one for
each endpoint).

Cause
-----

The tree stage gives a macro clock pin that no register leaf within 150
um can take a buffer of its own, beside the nearest register leaf whose
input net has room. The strip macros' channels hold only leaves of clock
gates, so in R18 the buffers of bank 0's two macros stood in bank 1's
channel, 466 and 549 um from their pins across the bank 1
low macro. On the tree stage's clock routes their nets ran round the
macro column, 1,260 and 1,296 um, and ``move_detour_drivers`` leaves
such nets to the macro clock rule, which moves only pins whose read path
is under its margin (bank 0: 1.4 ns of slack). The tree stage's hold
repair times on placement estimates, which follow the straight line.

At the global route, the pin ``u_strip.u_bank_0_hi.u_mem/A_CLK`` had
0.30 pF on its buffer, a slew of 0.65 ns and 0.26 ns of wire, and the
macro's hold time at that slew was 0.78 ns, so the registers at the
macro's address and write pins, clocked 0.40 ns earlier, missed by up to
0.55 ns:

.. list-table::
   :header-rows: 1

   * - Step
     - Macro clock buffers
     - Proc tree on clock routes, slow (ns)
     - Setup, slow (ns)
     - Hold slow / fast (ns)
     - Negative endpoints, fast
   * - R18 (``scan_hold.odb`` of R18)
     - beside a register leaf, 466 to 944 um from their pins
     - 2.210 to 2.579 (0.368)
     - +0.167
     - -0.371 / -0.555 (TNS -21.861)
     - 194: 162 at strip macros, 23 at cache macros
   * - 1: beside the nearest leaf of any kind
     - beside a gate leaf in their channel
     - 1.786 to 2.579 (0.793)
     - not run
     - not run
     - not run
   * - 2: step 1 and delay buffers
     - step 1, three ``sg13g2_buf_4`` each
     - 2.185 to 2.579 (0.394)
     - +0.097
     - -0.280 / -0.382 (TNS -10.199)
     - 107: 19 at strip macros, 74 at cache macros

Setup and hold are the global route's, before repair; the tree figures
are ``report_tree_spread`` on the tree stage's clock routes. Step 1 was
stopped after the tree stage: its macro pins came 0.4 ns before the
tree's earliest register, since the gates' leaves sit a gate and a
subtree early, and the proc skew rose over the 0.6 ns limit.

Step 2 delays each pin on a buffer of its own by buffers beside it until
its slow arrival on placement estimates is no earlier than the tree's
earliest register: bank 0 low from 1.895 to 2.286 ns, bank 0 high from
1.901 to 2.293 ns and bank 1 high from 1.887 to 2.283 ns, against 2.221
ns. After the tree, setup was +0.143 ns and hold +0.058 ns slow and
+0.051 ns fast, as in R18. Its worst hold path at the global route is
the scan input ``scan_in[4]`` into ``u_strip.u_bank_2_lo.pin_data[63]``
(-0.38 ns), as in R16; the next are the window cache's write paths
(-0.24 ns). Step 2 is in ``flow/cts.tcl`` from commit 1e005ae, and run
R19 builds it.

Not done: the routed figures of step 2 are R19's; the trial did not
route in detail or extract.
