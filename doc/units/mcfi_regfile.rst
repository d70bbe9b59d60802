mcfi_regfile
============

The register file holds the register map of the specification. Each
register has its own write decode from ``cfg_write`` and ``cfg_index``
and resets to the specification's value on ``proc_rst_n``. Writes to
unlisted indices change nothing. The proc_clk registers go straight to
their users as ``reg_*`` outputs. The scheduler samples them at each
frame start.

Raster handshake
----------------

The eight raster registers (0x10 to 0x17) are sent together to pix_clk
through ``u_raster_sync`` (``mcfi_handshake_sync``, 88 bits, H_ACTIVE in
the low bits). A send is requested in these cases:

- in the first cycle after reset, which sends the reset values;
- in the cycle after a write to any raster register, when the register
  already holds the new value;
- 15 proc_clk cycles after ``proc_pix_in_reset`` falls.

The handshake takes the newest values when it launches and merges
requests that arrive while a transfer is in flight. The resend after a
pix reset is needed because a transfer that meets a reset of the pix side
can be lost: the source sees its acknowledge return to the idle level and
takes the transfer as done. By 15 cycles after the proc side sees the pix
reset end, the pix side's own two-stage release is complete at either
rate.

The pix side outputs are the handshake's destination register. That
register has no reset, so a pix reset alone keeps the last set.
``raster_update`` pulses for one pix_clk cycle when a new set has been
loaded. The video output takes the values when its raster wraps to line
0.

Clock gates
-----------

FRAME_BLOCKS, FB_BASE, FB_SIZE, FB_STRIDE, GAIN, CADENCE_THRESHOLD and
each raster register have their own gate (``u_*_gate`` and
``g_raster[i].u_gate``), enabled by their write decode. FRAME_STRIPS
(7 bits) and BLEND_MODE (1 bit) use a plain load enable.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Clock
     - Meaning
   * - ``clk``, ``rst_n``, ``test_mode``
     - in
     - 1, 1, 1
     - proc
     - clock, ``proc_rst_n``, clock gate test enable
   * - ``cfg_write``, ``cfg_index``, ``cfg_data``
     - in
     - 1, 8, 32
     - proc
     - register write from the parser
   * - ``reg_frame_blocks``, ``reg_frame_strips``
     - out
     - 8, 7
     - proc
     - FRAME_BLOCKS, FRAME_STRIPS
   * - ``reg_fb_base``, ``reg_fb_size``, ``reg_fb_stride``
     - out
     - 20, 20, 11
     - proc
     - FB_BASE and FB_SIZE bits 31:12, FB_STRIDE bits 15:5
   * - ``reg_gain``, ``reg_blend_mode``, ``reg_cadence_threshold``
     - out
     - 9, 1, 24
     - proc
     - GAIN, BLEND_MODE, CADENCE_THRESHOLD
   * - ``proc_pix_in_reset``
     - in
     - 1
     - proc
     - pix domain in reset, from ``mcfi_clocks``
   * - ``pix_clk``, ``pix_rst_n``
     - in
     - 1, 1
     - pix
     - clock and reset of the handshake destination
   * - ``h_active``, ``h_total``, ``h_sync_start``, ``h_sync_end``
     - out
     - 11 each
     - pix
     - horizontal raster registers
   * - ``v_active``, ``v_total``, ``v_sync_start``, ``v_sync_end``
     - out
     - 11 each
     - pix
     - vertical raster registers
   * - ``raster_update``
     - out
     - 1
     - pix
     - a new raster set has been loaded
