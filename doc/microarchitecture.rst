Fernbird-MCFI microarchitecture
===============================

This document lists the RTL units of ``mcfi``, their instance names and
the interfaces between them. The behaviour that each unit implements is
given in the specification (:doc:`specification`). Every unit is one
module in one file under ``rtl/``, named as the module.

Conventions
-----------

- Clock and reset ports are named ``clk`` and ``rst_n`` inside a unit. A
  unit with two clocks names them after the domain (``proc_clk``,
  ``fab_clk``, ``pix_clk``) with resets to match.
- Resets are asynchronous assert, synchronous release, active low, and
  come from ``mcfi_clocks``. Data registers that need no reset have none.
- ``test_mode`` is the top's ``scan_mode``. Every unit with clock gates
  takes it and passes it to the gates' test input.
- Every register group with a load enable is clocked through a
  ``mcfi_clock_gate``. A gate serves a group of at least eight bits.
- Valid/ready handshakes transfer when both are 1 at a rising edge.
- The parameter ``LANES`` (2 or 3) is set only in ``mcfi``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Contents
   * - ``u_clocks``
     - ``mcfi_clocks``
     - all
     - clock muxes ``u_proc_mux`` and ``u_pix_mux`` (``mcfi_clock_mux``),
       fab test mux ``u_fab_mux`` (``mcfi_clock_test_mux``), reset
       synchronizers
   * - ``u_stream``
     - ``mcfi_stream_in``
     - fab, proc
     - stream port registers, packet position at the pins, stream FIFO
       (8 x 65)
   * - ``u_parser``
     - ``mcfi_parser``
     - proc
     - packet parser
   * - ``u_regs``
     - ``mcfi_regfile``
     - proc, pix
     - registers, raster handshake to pix_clk
   * - ``u_cadence``
     - ``mcfi_cadence``
     - proc
     - cadence detector
   * - ``u_sched``
     - ``mcfi_scheduler``
     - proc
     - phase scheduler and frame control
   * - ``u_fetch``
     - ``mcfi_fetch``
     - proc
     - vector queue, scaling, fill budget, hit check, tile tags, fill
       requests, ID table, fill writes, window read sequencer
   * - ``u_axi``
     - ``mcfi_axi_master``
     - fab, proc
     - AR FIFO (4 x 31), AR register, R input register, stale-beat
       discard, R FIFO (8 x 133)
   * - ``u_wcache``
     - ``mcfi_window_cache``
     - proc
     - ``u_prev_0``, ``u_prev_1``, ``u_next_0``, ``u_next_1``
       (``mcfi_sram_2p_512x32``) and their read capture registers
   * - ``u_align``
     - ``mcfi_aligner``
     - proc
     - row ring (8 rows a frame), neighbourhood selection
   * - ``u_lane_N``
     - ``mcfi_lane``
     - proc
     - ``u_prev_luma``, ``u_next_luma`` (``mcfi_interp_luma``),
       ``u_prev_chroma``, ``u_next_chroma`` (``mcfi_interp_chroma``)
   * - ``u_blend``
     - ``mcfi_blender``
     - proc
     - blender for all lanes, element packer
   * - ``u_strip``
     - ``mcfi_strip_buffer``
     - proc
     - writer, reader, ``u_bank_0_lo`` to ``u_bank_2_hi``
       (``mcfi_sram_1p_512x64``)
   * - ``u_pixfifo``
     - ``mcfi_async_fifo``
     - proc, pix
     - pixel FIFO (8 x 148)
   * - ``u_video``
     - ``mcfi_video_out``
     - pix
     - raster, pixel bus registers, stale-word discard
   * - ``u_scan_out``
     - ``mcfi_scan_out``
     - none
     - ``u_gate_0`` to ``u_gate_7`` (sg13g2_and2_1), chain ends gated by
       ``scan_mode``

Shared primitives: ``mcfi_sync2`` (two-stage synchronizer, stages
``u_stage_1`` and ``u_stage_2``), ``mcfi_reset_sync``,
``mcfi_pulse_sync`` (toggle and two-stage synchronizer),
``mcfi_handshake_sync`` (multi-bit register transfer),
``mcfi_async_fifo`` (Gray pointers), ``mcfi_clock_gate``
(sg13g2_slgcp_1), ``mcfi_sram_2p_512x32`` and ``mcfi_sram_1p_512x64``.
Every SRAM wrapper names its macro ``u_mem``.

Resets
------

``mcfi_clocks`` gives each domain these active-low resets. Each is
asserted asynchronously by its own domain's reset, and two edges after the
status level of the other reset that it names, and it is released in two
stages of its own clock:

.. list-table::
   :header-rows: 1

   * - Signal
     - Domain
     - Asserted by
     - Used by
   * - ``proc_rst_n``
     - proc
     - proc_rst_n
     - regfile, cadence, scheduler
   * - ``proc_fab_rst_n``
     - proc
     - proc_rst_n, fab_rst_n
     - parser, fetch, proc sides of the stream, AR and R FIFOs
   * - ``proc_pix_rst_n``
     - proc
     - proc_rst_n, pix_rst_n
     - strip buffer, aligner, lanes, blender, proc side of the pixel FIFO
   * - ``fab_rst_n``
     - fab
     - fab_rst_n
     - stream packet position, AR register, outstanding beat counts
   * - ``fab_proc_rst_n``
     - fab
     - fab_rst_n, proc_rst_n
     - fab sides of the stream, AR and R FIFOs
   * - ``pix_rst_n``
     - pix
     - pix_rst_n
     - raster and pixel bus
   * - ``pix_proc_rst_n``
     - pix
     - pix_rst_n, proc_rst_n
     - pix side of the pixel FIFO, video frame parity and frame start event register

It also gives status levels, each a two-stage synchronized copy of a
raw reset: ``proc_fab_in_reset`` and ``proc_pix_in_reset`` (proc),
``fab_proc_in_reset`` (fab) and ``pix_proc_in_reset`` (pix). A status
level is 1 during its own domain's reset too, so that no shared reset is
released before the status has seen the other reset. The status levels
hold ``s_ready``, the AR register's load, the stream and R FIFO outputs in
proc, the pixel FIFO output and the frame start event before the shared
reset asserts, because a Gray pointer or toggle that the other domain
clears at once can arrive as a mixture. In ``scan_mode`` every reset
output follows its own domain's raw reset directly.

Frame parameters
----------------

``mcfi_scheduler`` drives these registers. They change only in the cycle
of ``frame_start`` (a one-cycle pulse) and hold until the next.

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``frame_start``
     - 1
     - a frame starts (its start-of-frame packet is taken)
   * - ``frame_tag``
     - 1
     - toggles at each frame start
   * - ``frame_blocks``
     - 8
     - ``B``
   * - ``frame_strips``
     - 7
     - ``H``
   * - ``frame_prev_base``, ``frame_next_base``
     - 20
     - frame buffer addresses, bits 31:12
   * - ``frame_stride``
     - 11
     - FB_STRIDE in 32-byte units
   * - ``frame_gain``
     - 9
     - ``g``
   * - ``frame_phase``
     - 8
     - ``ph``
   * - ``frame_blend_mode``
     - 1
     - BLEND_MODE

``frame_abandon`` is a one-cycle pulse when the frame in progress is
abandoned. ``frame_event`` is the frame start event from pix_clk, as a
one-cycle pulse in proc_clk.

Interfaces
----------

Parser outputs (proc):

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``cfg_write``, ``cfg_index``, ``cfg_data``
     - 1, 8, 32
     - register write
   * - ``stat_valid``, ``stat_diff_same``, ``stat_diff_adj``
     - 1, 24, 24
     - statistics packet
   * - ``sof_valid``, ``sof_ready``
     - 1, 1
     - start-of-frame packet held; taken by the scheduler
   * - ``vec_valid``, ``vec_ready``, ``vec_mvx``, ``vec_mvy``, ``vec_conf``
     - 1, 1, 12, 12, 4
     - vector to the fetch engine

Fetch engine to AXI master (proc side): ``ar_valid``, ``ar_ready``,
``ar_addr`` (bits 31:5) and ``ar_id`` (4). The AXI master returns
``r_valid``, ``r_ready``, ``r_id`` (4), ``r_last`` and ``r_data`` (128)
in proc_clk.

Fetch engine to window cache: port A ``fill_write`` (per macro, 4),
``fill_addr`` (9 per macro) and ``fill_data`` (32 per macro); port B
``read_enable`` (one per frame), ``read_addr`` (9 per macro). The cache
returns ``read_data_prev`` and ``read_data_next`` (64 each, macro 1 in
bits 63:32) from its capture registers two cycles after the address.

Window stream, fetch engine to aligner:

.. list-table::
   :header-rows: 1

   * - Signal
     - Bits
     - Meaning
   * - ``row_ready``
     - 1
     - from the aligner: a whole row can be accepted
   * - ``row_start``
     - 1
     - the first read of a row is issued this cycle
   * - ``win_valid``
     - 1
     - a read beat is present
   * - ``win_row``, ``win_part``
     - 4, 2
     - row 0 to 10 and read 0 to 2 within the row
   * - ``win_prev``, ``win_next``
     - 64, 64
     - four pixels of each frame, pixel ``i`` in bits ``16i + 15:16i``
   * - ``win_meta``
     - 38
     - with every beat: ``prev_fx``, ``prev_fy``, ``prev_shift``
       (``wx & 1``), ``next_fx``, ``next_fy``, ``next_shift``, ``vconf``,
       ``gain``, ``phase``, ``blend_mode``, ``tag``, in that order from
       bit 37 down to bit 5; bits 4:0 are 0

The aligner raises ``row_ready`` only while it can store every row
started and not yet received plus one more.

Datapath to strip writer: ``elem_valid``, ``elem_ready``, ``elem_data``
(128) and ``elem_tag`` (1). Elements arrive in block order, eight to a
block.

Strip reader to pixel FIFO: a 148-bit word of ``data`` (128, bits
127:0), ``element`` (8, bits 135:128), ``line`` (11, bits 146:136) and
``parity`` (bit 147).

Video output to proc: ``frame_event`` (pix_clk pulse, synchronized by
``mcfi_pulse_sync`` in ``mcfi``).

Register file to video output: ``mcfi_handshake_sync`` carries the eight
raster registers (88 bits) after each write of any of them.
