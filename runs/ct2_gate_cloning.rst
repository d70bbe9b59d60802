CT2: clock gates cloned ahead of the tree
=========================================

CT1 missed five of its six insertion and skew entries. Its arrivals showed
why: 12,461 of the proc tree's sinks hang below 380 clock gates, each gate
drove a subtree of its own spread over the die (the eight pixel FIFO word
gates had 147 registers over up to 1.7 mm), and the builder padded the
free registers with up to twelve delay buffers (1.3 ns) to meet the
deepest gated branch. A gate's ``slgcp_1`` output slew reached 0.55 ns.

The clock gates now count as cells of the tree rather than as sinks,
because their enables are timed by the gating check and their registers
are the sinks (``scripts/clock_tree_report.tcl``). The flow clones each
gate before the tree is built, so that every copy drives at most eight
registers that lie together (``flow/cts.tcl``), and the builder then
balances the copies with the free registers. 380 gates became 1,839.

Each variant below was built on the placement of P6 (RTL of 3532f38) and
measured after the tree alone, before timing repair, with placement
parasitics, at the slow corner. Gates are not counted as sinks in any row.

.. list-table::
   :header-rows: 1

   * - Variant
     - proc insertion (ns)
     - proc skew (ns)
   * - CT1 tree (buf_4 and buf_8, 200 um, diameter 60)
     - 4.276
     - 0.912
   * - buf_8 and buf_16, 400 um between buffers
     - 3.891
     - 1.172
   * - the same, gates moved to their registers' centroid
     - 4.037
     - 1.334
   * - gates cloned, buf_4 and buf_8, 200 um
     - 3.857
     - 0.531
   * - gates cloned, buf_8 and buf_16, 400 um, diameter 60
     - 3.206
     - 0.544
   * - gates cloned, buf_8 and buf_16, 400 um, diameter 100
     - 3.144
     - 0.484
   * - the same, without insertion delay balancing
     - 3.079
     - 0.968
   * - the same, gated subtrees removed after the tree
     - 4.204
     - 1.573
   * - the same, delay buffers removed after the tree
     - 3.253
     - 1.008
   * - the same, mux cells of drive 2
     - 3.135
     - 0.485
   * - the same, a repeater on the root wire
     - 3.348
     - 0.547

The flow keeps the row with the diameter of 100, where the pix and fab trees pass (skew 0.37 and 0.39 ns, insertion 2.37 and 2.64 ns). Delay derates of 0.5 and
0.75 and ``-balance_levels`` gave the same tree as without them. The
proc insertion delay is the one entry left over its limit, 0.144 ns over
3.0 ns. Of its 3.14 ns, the mux and root buffer take 0.73 ns and the
wire from the root at the south edge to the tree centre 0.41 ns. Each
gated register then sits a gate and two buffer stages (0.54 ns) below its
gate.
