P1 to P4: the hit check at placement
====================================

The first placements on the designed floorplan met every clock but
proc_clk_120, where the window cache's hit check failed. In P1 the worst
path ran from the checked vector to ``u_fetch.u_tags.tag_valid`` at
-0.82 ns. P2, placed without setup repair, showed the structure plainly:

::

    Startpoint: u_fetch.u_vector.check_column_tag[1]$_DFF_P_
    Endpoint:   u_fetch.u_tags.tag_valid[30]$_DFFE_PN0P_
       8    0.10    0.52    0.56   10.80 v place5089/X (sg13g2_buf_1)
       4    0.16    2.08    1.84   12.63 ^ _202027_/Y (sg13g2_nor2_1)
                                   13.10   data arrival time
                                   -5.39   slack (VIOLATED)

The check compared the window's tiles with all 128 entries, reduced the
conflicts to one signal and used it in the same cycle to update every
entry, so one path held a 128-input reduction and a 128-way fanout.

The compare now ends in registers: each entry's conflict and allocation
bits are registered, and the entries, pins and request list change in the
next cycle. A check takes two cycles, against one block every 33 cycles or
more, and no entry can change between compare and update. P3 then showed
the next two paths:

::

    u_fetch.u_issue.oldest_slot[0] -> u_fetch.u_tags.head_ready      -1.29
    u_datapath.u_align.prev_fx[0] -> u_lane_1.u_prev_luma.right_term -0.99
    u_fetch.u_vector.check_column_tag[2] -> u_tags.conflict_decided  -0.70

The head check decoded the oldest waiting block's window and reduced
residency over 128 entries in one cycle. Its decode is now registered, and
a head whose window changed waits one cycle more. The conflict reduction
moved behind the per-entry conflict registers. The luma path is the
fraction's fanout to every product multiplexer of a lane through a chain
of small buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Worst path
   * - P1
     - -0.82
     -
     - hit check to tag valid
   * - P2
     - -5.39
     - -81,117
     - hit check, no setup repair
   * - P3
     - -1.29
     - -15.39
     - head check
   * - P4
     - +0.84
     - 0
     - met; macro read paths 0.85 ns (cache) and 0.99 ns (strip)

P4 placed the RTL of 379eef1 with repair of the design rules and the
flow's capture registers fixed under the macros' data pins; its global
route had no overflow (23.5% average usage). Hold, clock trees and
extracted parasitics were not part of these runs.
