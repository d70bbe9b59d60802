Video output
============

``mcfi_video_out`` (instance ``u_video``) runs the raster on pix_clk,
takes the words of the pixel FIFO and drives the pixel bus. It also gives
the frame start event. The behaviour follows the specification, section
Pixel output. The raster and the pixel bus use ``pix_rst_n``. The frame
parity and the ``frame_event`` register use ``pix_proc_rst_n``, like the
read side of the FIFO.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Use
   * - ``pix_clk``, ``pix_rst_n``, ``pix_proc_rst_n``
     - in
     - 1, 1, 1
     - clock and resets
   * - ``test_mode``
     - in
     - 1
     - ``scan_mode``, to the clock gates
   * - ``raster_update``
     - in
     - 1
     - a new raster set is present, from ``u_regs``
   * - ``h_active`` to ``v_sync_end``
     - in
     - 11 each
     - the eight raster registers as ``u_regs`` holds them on pix_clk
   * - ``pixel_valid``, ``pixel_ready``, ``pixel_word``
     - in, out, in
     - 1, 1, 148
     - read side of ``u_pixfifo``
   * - ``pix_data``, ``pix_de``, ``pix_hs``, ``pix_vs``
     - out
     - 32, 1, 1, 1
     - pixel bus, straight from registers
   * - ``frame_event``
     - out
     - 1
     - one-cycle pulse, to ``mcfi_pulse_sync`` in ``mcfi``

Raster
------

The pair counter runs every cycle and the line counter at each line end.
A ``raster_update`` pulse marks the set as pending, and the eight values
are loaded into the unit's own registers in the cycle in which the raster
wraps to line 0. After ``pix_rst_n`` these registers hold the reset values
of the register map (683, 750, 700, 720, 768, 790, 772, 776), so a pix
reset alone runs the reset raster until ``u_regs`` sends the set again
and the raster next wraps.

``pix_de``, ``pix_hs``, ``pix_vs`` and ``pix_data`` are computed from the
same counter values and registered together, so they leave one cycle
after the counters.

Frame start event
-----------------

The counters mark the last active pair of line ``V_ACTIVE - 1``. At the
end of that cycle the parity toggles and ``frame_event`` is set for one
cycle, which is the first counter cycle after the last active pair. At
the pins it coincides with the last active pair, because the bus is one
register later. The parity and ``frame_event`` leave reset at the same
edge, so a frame start event at the edge where ``pix_proc_rst_n`` rises
toggles neither the parity nor, through ``u_frame_event_sync``, the strip
reader's parity, and the two parities stay equal (cases
``release_event`` and ``release_event_100``).

Word look-up
------------

At pair ``h`` of active line ``v`` the unit needs element ``h >> 2`` of
line ``v`` with the current parity. The head word is compared with that
place every cycle:

.. list-table::
   :header-rows: 1

   * - Head word
     - Action
   * - needed place, in time
     - pair ``h & 3`` is sent, the word pops after pair 3
   * - other parity, or an earlier place
     - popped as stale, blank pair
   * - needed place, after an underflow in this line and not at the
       element's first pair
     - popped as late, blank pair
   * - later place, or FIFO empty
     - kept, blank pair

A word pops at most once a cycle. After a blank pair in active video, the
line stays blank until the first pair of an element whose word is at the
head, and the next line starts clean.

Outside the active pairs of a line every element of that line counts as
earlier, so the words of a line whose last element covers fewer than four
active pairs (``H_ACTIVE = 683``) are discarded in horizontal blanking.
From the frame start event to the wrap only the other parity is stale.
The words of the next frame therefore wait at the head through vertical
blanking while those of the abandoned frame are discarded.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_raster_gate``
     - the eight raster registers (88 bits)
     - wrap to line 0 with a pending set
   * - ``u_line_gate``
     - line counter (11 bits)
     - line end

Size
----

Synthesized alone (Yosys and ABC with the slow-corner library), the unit
has 726 cells, of which 150 are flip-flops and 2 clock gates.
