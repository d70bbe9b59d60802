mcfi_aligner
============

The aligner turns the window stream into groups for the lanes. Each
frame has a row queue of eight rows and a window register, and both
frames move together.

Row queue
---------

A row is stored as the eleven window columns 0 to 10, 16 bits each, not
as the twelve pixels of the three reads. Each beat is shifted by its
frame's ``shift`` (``wx & 1``) on the way in, so window column ``i``
takes pixel ``(i + shift) mod 4`` of read ``(i + shift) >> 2``. The
columns fall into five spans (0-2, 3, 4-6, 7, 8-10). Columns 3 and 7
come from the earlier read when ``shift`` is 0 and from the later one when
it is 1, so each span has its own clock gate.

The queue keeps rows in arrival order with the oldest row in slot 0.
Complete rows fill slots 0 to ``complete - 1`` and the row being received
is written to slot ``complete``. When the bottom row is no longer needed,
every slot loads the slot above it, and a beat written in the same cycle
goes one slot lower. Output row ``y`` of a block therefore always finds
window rows ``y`` to ``y + 3`` in slots 0 to 3, and the read side needs
no row multiplexer.

Rows of the next block follow right behind. At the end of output row 7
a block leaves four rows (7 to 10). One leaves in the cycle that loads
the window and the other three in the next three cycles, while the
window serves the rest of that output row. With two lanes this costs
nothing, and with three the next block waits one cycle.

Window and groups
-----------------

The window register holds the luma of the four rows and the chroma of the
middle two, all eleven columns. The first group of an output row loads it
from slots 0 to 3, and every later group slides it left by ``LANES``
columns. Lane ``l`` always reads columns ``l`` to ``l + 3``, so in group
``j`` it sees window columns ``x`` to ``x + 3`` for its pixel
``x = LANES * j + l``. The chroma of rows 0 and 3 is never used by the
filter, so it is not sent.

Each group also carries the block's fractions and shifts, the blender's
metadata, the group index, a first-group and a row-end flag and the
block parity. These and the window are the aligner's output registers.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Groups an output row
     - Cycles a block
     - Unused lane positions
   * - 2
     - 4
     - 32
     - none
   * - 3
     - 3
     - 25
     - lane 2 in group 2 (pixel 8)

Row handshake
-------------

``row_ready`` is a register. It is 1 when the queue has room for every
row started and not yet complete plus one more, counting rows that wait
to leave the bottom as present. A row is counted from ``row_start`` until
its read 2 arrives. The fetch engine must issue the three reads of a row
in consecutive cycles and deliver the rows of a block in order, 0 to 10.

The aligner accepts a row only when ``win_row`` is the row it expects.
After reset or ``flush`` it expects row 0, so a block that was cut short
is never mixed with the next. During the seven cycles after either, beats
and ``row_start`` are ignored and ``row_ready`` is 0.

The metadata of a block is captured from read 0 of row 0 into one of two
entries, chosen by block parity. Three blocks can never be in the queue
at once, because a block's eleven rows do not fit beside the four rows
that the block before it keeps until its last output row.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Register
     - Enable
   * - ``g_slot[s].g_span[p].u_prev_gate``, ``u_next_gate``
     - queue slot ``s``, span ``p``
     - queue shift, or a beat for that span of that slot
   * - ``g_meta[e].u_gate``
     - metadata entry ``e``
     - read 0 of row 0 of a block with parity ``e``
   * - ``u_prev_window_gate``, ``u_next_window_gate``
     - window registers
     - a group is issued
   * - ``u_group_gate``
     - group position and metadata
     - a group is issued
