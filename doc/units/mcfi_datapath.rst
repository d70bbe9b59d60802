mcfi_datapath
=============

``mcfi_datapath`` holds the interpolation datapath of ``mcfi``: the
aligner ``u_align``, the lanes ``u_lane_0`` and ``u_lane_1`` (and
``g_third_lane.u_lane_2`` when ``LANES`` is 3) and the blender
``u_blend``. It takes the window stream from the fetch engine and gives
elements to the strip writer, all on proc_clk with ``proc_pix_rst_n``.
The integrator instantiates this one module and sets ``LANES`` to 2 or 3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1
     - proc_clk, ``proc_pix_rst_n``, ``scan_mode``
   * - ``flush``
     - in
     - 1
     - empty the aligner and drop the block in progress
   * - ``row_ready``, ``row_start``, ``win_valid``, ``win_row``,
       ``win_part``, ``win_prev``, ``win_next``, ``win_meta``
     - see the microarchitecture
     -
     - window stream from the fetch engine
   * - ``elem_valid``, ``elem_ready``, ``elem_data``, ``elem_tag``
     - out, in, out, out
     - 1, 1, 128, 1
     - elements to the strip writer, in block order

The metadata fields take ``win_meta[37:5]`` in the order of the
microarchitecture, from ``prev_fx`` in bits 37:36 down to ``tag`` in bit 5.
Bits 4:0 carry no field and are ignored.

Flow of a block
---------------

The aligner stores the eleven window rows of a block as they arrive and
sends one group a cycle down the lanes: a group is ``LANES`` adjacent
pixels of one output row, with the 4x4 neighbourhoods of both frames for
each. A block takes 32 groups with two lanes and 24 with three. Each lane
gives the four predictions of its pixel four cycles later, and the
blender adds six more stages before the pixel lands in its element slot.
The first element of a block is offered 15 cycles after the edge that
completes row 3 in the aligner.

With two lanes the datapath takes one block per 32 cycles, and with three
one per 25, so the fetch engine, at 33 cycles a block, sets the rate in
both cases.

Stall
-----

The whole datapath moves on one signal, ``advance``, which is the
inverse of the blender's ``hold`` register. Every stage register of the
aligner output, the lanes and the blender is clocked through a clock gate
whose enable is ``advance`` and the valid bit of the stage before it, so
a stall costs no multiplexer and an empty stage takes no clock. ``hold``
is computed from the state that the packer will have after the current
edge (a full assembly row behind a full output register), so it is a
flop output and reaches every gate within one cycle. Input rows keep
arriving during a stall. The aligner stores them and lowers ``row_ready``
when its queue fills, so no beat is lost.

Flush
-----

``flush`` is driven by ``proc_fab_in_reset``. While it is 1 the aligner
empties its row queue and clears its row counts, and for seven cycles
after it drops every beat, then every row up to the next row 0. The
flush is needed because the fetch engine is reset by ``proc_fab_rst_n``
and the datapath by ``proc_pix_rst_n``: a fab reset in the middle of a
block would otherwise leave the aligner with part of a block and with
rows counted that never arrive. The seven cycles cover the three beats of
a row started just before the fetch engine went into reset. An abandoned
frame needs no flush, because the fetch engine finishes every block that
it has started.

Groups already in the lanes go on to the packer, which only sends
complete rows. These elements carry the abandoned frame's tag and the
strip writer drops them.

A reset of the datapath alone (a pix reset) can also cut a block. The
fetch engine then goes on with the rest of it, and the aligner drops
those rows because they do not start with row 0.

Reset
-----

``rst_n`` clears the valid bits, the aligner's counts and pointers and
the packer's state. ``row_ready`` is 0 during reset and for seven cycles
after, and ``elem_valid`` is 0 until the first element. Data registers
have no reset.
