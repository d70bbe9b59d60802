CT1: first clock tree
=====================

``make cts`` builds the three trees on the detailed placement of P6's
flow (``flow/cts.tcl``), and ``make check-clocks`` measures each tree from
its block pin, mux included, to every flip-flop, clock-gate and macro
clock pin (``scripts/clock_tree_report.tcl``). The macro clock pins are
taken off the net before the tree is built and each gets a buffer fed
from a leaf net that drives flip-flops, so that the SRAMs are not clocked
early. Each mux output drives a sg13g2_buf_16 at the tree root; the mux
cell alone gave a 1.35 ns slew.

.. list-table::
   :header-rows: 1

   * - Tree
     - Corner
     - Sinks
     - Insertion (ns)
     - Limit
     - Skew (ns)
     - Limit
   * - proc
     - slow
     - 12,817
     - 4.276
     - 3.0
     - 1.766
     - 0.6
   * - proc
     - fast
     - 12,817
     - 2.174
     - 3.0
     - 0.900
     - 0.6
   * - pix
     - slow
     - 267
     - 2.481
     - 2.7
     - 0.836
     - 0.5
   * - pix
     - fast
     - 267
     - 1.432
     - 2.7
     - 0.501
     - 0.5
   * - fab
     - slow
     - 2,154
     - 2.669
     - 2.7
     - 1.006
     - 0.5
   * - fab
     - fast
     - 2,154
     - 1.475
     - 2.7
     - 0.486
     - 0.5

Five of the six entries fail. The earliest sink of every tree is a clock
gate's CLK pin and the latest a flip-flop behind a gate, so the gate and
its subtree set the skew. The proc insertion delay is the mux path
(about 0.35 ns), about ten buffer stages, and the delay buffers that the
builder adds to balance branches.

After the tree, in func_120 with propagated clocks and placement
parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - slow
     - +0.245
     - 0
     - +0.055
     - 0
   * - fast
     - +1.925
     - 0
     - +0.046
     - 0

Hold repair added 1,721 buffers (utilization 64%). Not checked: the
scan_shift mode and the macro pins' offset from the flip-flops. Next: a
later clock for the free registers or shallower gated subtrees, and the
root placed nearer the tree centre.
