P6: soft blockages in the pin channels
======================================

P5's global route overflowed by 2,530 at the north-east strip stack, in
gcells of zero capacity over and beside the macros. The global placer had
spread logic into the middle of the 100 um channel between the two upper
strip macros, and no vertical layer crosses a macro, so every net of that
logic had to leave through the channel's mouth. The same fix was expected
from the flow's tool notes on SRAM channels.

The global placement stage now puts a soft placement blockage in the
middle of each pin channel of a facing pair, keeping the halo and the
three rows of capture registers beside each pin edge free
(``flow/global_place.tcl``). P6 ran the flow of commit 4a1b0ce from global
placement on, with the RTL of 3532f38.

.. list-table::
   :header-rows: 1

   * - Figure
     - P5
     - P6
   * - proc_clk_120 WNS at placement (ns)
     - +0.83
     - +0.08
   * - TNS (ns)
     - 0
     - 0
   * - Global route overflow
     - 2,530
     - 0
   * - Metal2 and Metal3 usage
     - 44.8%, 44.4%
     - 47.6%, 42.0%

::

    worst slack max 0.08
    Metal2          332990        158617           47.63%             0 /  0 /  0
    Metal3          579876        243479           41.99%             0 /  0 /  0
    Total          2736296        634051           23.17%             0 /  0 /  0

The worst path moved to the aligner, from its row-count register
``u_align.waiting`` to a row store register (0.08 ns). With the channel
logic pushed out, the aligner's cells sit further from the fetch engine's
side of the middle. The slack is still inside the 5% of the period that
placement must reach; the clock tree and extraction will move it, and the
aligner's row-store enable is the first path to pipeline if it goes
negative. Picture: ``place.png``.
