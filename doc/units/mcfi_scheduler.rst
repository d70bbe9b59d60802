mcfi_scheduler
==============

The scheduler starts each frame, gives it the parameters of the
microarchitecture's "Frame parameters" section, and abandons a frame that
cannot finish. The phase and film frame follow the specification's
"Phase scheduler" section.

Region
------

``region_sel`` passes through ``u_region_sync`` (``mcfi_sync2``) into the
``region`` register. ``region_change`` is 1 in the cycle in which the
synchronized value differs from ``region``. At that edge ``region``
takes the new value, the phase step ``k`` returns to 0 and the cadence
detector clears. A frame that starts in that same cycle still uses the
old region and ``k``.

Frame start
-----------

A frame event sets ``event_pending``. ``sof_ready`` is 1 while an event is
pending, and a start-of-frame handshake starts the frame and clears the
pending event. An event in the same cycle as a start is taken by that
start, so at most one frame starts for each event. While
``proc_pix_in_reset`` is 1 no event is kept, and the first frame after a
pix reset waits for the first event of the new raster.

``sof_ready`` is also held low in a cycle with an abandon, in the cycle of
``frame_abandon`` and in the cycle of ``frame_start``. A start and an
abandon therefore never reach the other units in the same cycle.

At the start handshake the parameter registers load, ``frame_tag``
toggles, ``frame_start`` pulses in the next cycle together with the new
values, and ``k`` and the film frame ``p`` step. Only ``p mod 4`` is
kept.

Precomputed values
------------------

The frame buffer addresses and the gain take more than one adder or a
multiplier, so they are computed every cycle into registers and only
sampled at the start:

- ``3 * FB_SIZE``, one cycle after the register;
- ``FB_BASE + (p mod 4) * FB_SIZE`` and ``FB_BASE + ((p + 1) mod 4) *
  FB_SIZE``, one cycle after ``3 * FB_SIZE``;
- ``(conf * GAIN) >> 4``, one cycle after ``conf``.

These lag their inputs by up to two cycles. The parser offers a start of
frame only three cycles after it takes the beat, and ``sof_ready`` is low
in the cycle after a start, which leaves every value settled when it is
sampled.

Abandon
-------

``frame_abandon`` pulses one cycle after any of these:

- a frame event while a frame is open and ``vectors_done`` is 0;
- ``proc_pix_in_reset`` rising;
- ``proc_fab_in_reset`` rising.

A frame is open from its start until the next frame event or abandon. The
reset cases pulse whether or not a frame is open, because the datapath
may still hold the end of a frame whose vectors were all taken.

Frame parameters
----------------

All parameter registers load through one gate (``u_start_gate``, enabled
by the start handshake) and reset on ``proc_rst_n`` to these values, so
that they are never unknown.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Value at start
     - Reset
   * - ``frame_tag``
     - 1
     - toggles
     - 0
   * - ``frame_blocks``, ``frame_strips``
     - 8, 7
     - FRAME_BLOCKS, FRAME_STRIPS
     - 171, 96
   * - ``frame_prev_base``, ``frame_next_base``
     - 20, 20
     - frame buffer addresses, bits 31:12
     - 0x00000, 0x00203
   * - ``frame_stride``
     - 11
     - FB_STRIDE
     - 86
   * - ``frame_gain``
     - 9
     - ``(conf * GAIN) >> 4``
     - 0
   * - ``frame_phase``
     - 8
     - ``PHASE[D][k]``
     - 0
   * - ``frame_blend_mode``
     - 1
     - BLEND_MODE
     - 0
   * - ``frame_threshold``
     - 24
     - CADENCE_THRESHOLD, to the cadence detector
     - 0x000400

Ports
-----

The unit runs on proc_clk with ``proc_rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1, 1, 1
     - clock, reset, clock gate test enable
   * - ``region_sel``
     - in
     - 1
     - region pin, asynchronous
   * - ``frame_event``
     - in
     - 1
     - frame start event, one proc_clk cycle
   * - ``proc_pix_in_reset``, ``proc_fab_in_reset``
     - in
     - 1, 1
     - other domains in reset, from ``mcfi_clocks``
   * - ``sof_valid``, ``sof_ready``
     - in, out
     - 1, 1
     - start of frame from the parser
   * - ``vectors_done``
     - in
     - 1
     - the parser has had all vectors of the frame taken
   * - ``conf``
     - in
     - 5
     - lock confidence from the cadence detector
   * - ``reg_*``
     - in
     - as the register file
     - registers sampled at the start
   * - ``region``, ``region_change``
     - out
     - 1, 1
     - synchronized region and its change, to the cadence detector
   * - ``frame_start``, ``frame_abandon``
     - out
     - 1, 1
     - one-cycle pulses
   * - ``frame_*``
     - out
     - see above
     - frame parameters
