Fernbird-MCFI interface
=======================

This document gives what is seen at every port and register of ``mcfi``,
enough to verify the block from its pins. The algorithms behind the pixel
values are in the specification (:doc:`specification`).

Ports
-----

All inputs are sampled and all outputs driven at the rising edge of the
clock in the table. Every data and valid input goes straight into a
register next to its pin, and every output leaves from a register.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Clock
     - Meaning
   * - ``proc_clk_120``, ``proc_clk_100``
     - in
     - 1
     -
     - processing clock sources, 120 MHz and 100 MHz
   * - ``pix_clk_120``, ``pix_clk_100``
     - in
     - 1
     -
     - pixel clock sources, 71.1 MHz and 59.25 MHz
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 50 MHz
   * - ``proc_rst_n``, ``pix_rst_n``, ``fab_rst_n``
     - in
     - 1
     - asynchronous
     - domain resets, active low
   * - ``region_sel``
     - in
     - 1
     - asynchronous
     - 0 for a 60 Hz region (120 Hz output), 1 for a 50 Hz region (100 Hz
       output); held 135 ns after each change
   * - ``s_valid``, ``s_ready``, ``s_data``, ``s_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - fab_clk
     - packet stream
   * - ``m_axi_ar*``
     - out, ``arready`` in
     - AXI4
     - fab_clk
     - read address channel
   * - ``m_axi_r*``
     - in, ``rready`` out
     - AXI4
     - fab_clk
     - read data channel, 128-bit data
   * - ``axi_error``
     - out
     - 1
     - fab_clk
     - a read beat was answered with SLVERR or DECERR; held until
       ``fab_rst_n``
   * - ``pix_data``, ``pix_de``, ``pix_hs``, ``pix_vs``
     - out
     - 32, 1, 1, 1
     - pix_clk
     - pixel pair bus
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - static, scan_clk
     - test mode and shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - scan chains

AXI4 read master
----------------

Every read is two beats of 16 bytes (``arlen`` 1, ``arsize`` 4,
``arburst`` INCR) from a 32-byte aligned address, so no burst crosses a
4 KB boundary. ``arcache`` is 0011 and ``arprot`` is 000. ``arid`` takes
values 0 to 15, and no two outstanding reads have the same ID. Beats of
different IDs may arrive interleaved and in any order. ``arvalid`` stays
high with a stable payload until ``arready``, and each cycle with both
high transfers exactly one read.

``axi_error`` rises after the first rising edge of ``fab_clk`` at which
``rvalid`` and ``rready`` are high and ``rresp`` is SLVERR (10) or DECERR
(11), and stays high until ``fab_rst_n`` is asserted, which clears it at
once. OKAY (00) and EXOKAY (01) beats leave it as it is. A beat counts
whether or not its data is kept, so a stale beat after a proc reset sets
the flag too. The data of an error beat is used like any other.

Packets
-------

Every packet starts with a header beat. The packet type is in bits 63:56
of the header and fixes the packet's length. The last beat of every
packet has ``s_last`` set.

.. list-table::
   :header-rows: 1

   * - Type
     - Code
     - Beats
     - Header fields
     - Payload beat
   * - Start of frame
     - 0x01
     - 1
     - none
     - none
   * - Configuration
     - 0x02
     - 2
     - register index in bits 55:48
     - write data in bits 31:0
   * - Statistics
     - 0x03
     - 2
     - none
     - ``diff_same`` in bits 23:0, ``diff_adj`` in bits 47:24
   * - Vector
     - 0x04
     - 2
     - none
     - ``mvx`` in bits 11:0, ``mvy`` in bits 23:12, ``vconf`` in bits 27:24

Unused bits are ignored. ``mvx`` and ``mvy`` are two's complement in
quarter pixels and give the motion from the previous film frame to the
next. ``vconf`` (0 to 15) is the motion estimator's confidence in the
vector.

A packet is malformed when its type is unknown, when ``s_last`` is set
before its last beat, or when ``s_last`` is clear on its last beat. The
parser then drops beats up to and including the next beat with ``s_last``
set, which can be the malformed beat itself, and then drops vector packets
until a start-of-frame packet. Configuration and statistics packets are
taken in that state, so a frame's configuration can be sent ahead of its
start-of-frame packet. The parser also drops vector packets until a
start-of-frame packet after every reset and when a frame is abandoned.
Vector packets beyond the ``B * H`` of a frame are dropped.

After a reset the first beat accepted at ``s_data`` is taken as a header,
so firmware can send configuration and then start-of-frame as the first
packets. The stream input follows packet boundaries at its pins on
fab_rst_n alone. A reset of proc_clk alone can therefore cut a packet only
at the pins: the beats of that packet accepted after the reset, up to and
including its ``s_last`` beat, are discarded, and the next packet is
taken. Packets that were inside the block when the reset was asserted are
lost. A packet offered at the pins while the reset reaches fab_clk may be
lost or taken after the reset. After a fab_clk reset the stream source
starts on a packet boundary, because it shares fab_rst_n.

A start-of-frame packet is held by the parser until a frame start event
(see Pixel output) has occurred since the last frame started, or since
the last reset of proc_clk or pix_clk. Packets behind it wait in the
stream FIFO, so ``s_ready`` can stay low for up to a frame time. At most
24 vector packets are accepted at ``s_data`` ahead of the block in the hit
check, also while it waits for room among the checked blocks.

Register map
------------

Registers are written only by configuration packets. A write to an index
that is not listed is ignored. The proc_clk units sample their registers
when a frame starts, so a write during a frame takes effect from the next
frame. The eight raster registers take effect as a set. Writing
V_SYNC_END passes all eight to pix_clk by a handshake, so V_SYNC_END is
written last, and the video output loads the set when its raster next
wraps to line 0. After a pix_clk reset the raster waits at line 0, with
``pix_de``, ``pix_hs`` and ``pix_vs`` low, until it has a set. The register
file sends the set again if V_SYNC_END has been written since the last
proc_clk reset, so a reset of pix_clk alone restarts the raster with the
registers' current values. After a reset of both, the raster waits for the
write of V_SYNC_END. A reset of proc_clk alone returns the registers to
their reset values but sends nothing, so the raster keeps its timing.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Bits
     - Reset
     - Use
   * - 0x00
     - FRAME_BLOCKS
     - 7:0
     - 171
     - ``B``, blocks a line
   * - 0x01
     - FRAME_STRIPS
     - 6:0
     - 96
     - ``H``, strips a frame
   * - 0x02
     - FB_BASE
     - 31:12
     - 0
     - frame buffer 0 address
   * - 0x03
     - FB_SIZE
     - 31:12
     - 0x00204
     - frame buffer size in 4 KB
   * - 0x04
     - FB_STRIDE
     - 15:5
     - 86
     - line stride in 32-byte units
   * - 0x05
     - GAIN
     - 8:0
     - 256
     - frame-level gain at full lock, 256 is 1.0; values above 256 are
       reserved
   * - 0x06
     - BLEND_MODE
     - 0
     - 0
     - fallback: 0 repeat of the nearer frame, 1 linear blend
   * - 0x07
     - CADENCE_THRESHOLD
     - 23:0
     - 0x000400
     - field difference below which a field is a repeat
   * - 0x10
     - H_ACTIVE
     - 10:0
     - 683
     - active pixel pairs a line
   * - 0x11
     - H_TOTAL
     - 10:0
     - 750
     - pixel pairs a line
   * - 0x12
     - H_SYNC_START
     - 10:0
     - 700
     - first pair with HS
   * - 0x13
     - H_SYNC_END
     - 10:0
     - 720
     - first pair after HS
   * - 0x14
     - V_ACTIVE
     - 10:0
     - 768
     - active lines
   * - 0x15
     - V_TOTAL
     - 10:0
     - 790
     - lines a frame
   * - 0x16
     - V_SYNC_START
     - 10:0
     - 772
     - first line with VS
   * - 0x17
     - V_SYNC_END
     - 10:0
     - 776
     - first line after VS

FB_BASE, FB_SIZE and FB_STRIDE hold address bits, so the written word is
used as ``data[31:12]``, ``data[31:12]`` and ``data[15:5]``. The other
registers use the written word's low bits.

Resets
------

proc_rst_n, pix_rst_n and fab_rst_n are active low. Each is asserted
asynchronously in its own domain and released through a two-stage
synchronizer there. In another domain a reset is first seen through a
two-stage status synchronizer and then asserts that domain's shared reset
two edges later, at an edge of that domain's clock, and releases it the
same way. While the status shows the other domain in reset, the ports and
FIFO outputs that face it are held at clock edges: ``s_ready`` falls, the
AR register takes no new request (one that waits for ``arready`` is
kept), and the parser, the fill writer and the video output take nothing
from their FIFOs. A reset therefore reaches another domain four of its
cycles after the assertion and leaves it four cycles after the release.
The minimum asserted length of each reset is 150 ns, which is eight
cycles of the slowest clock (pix_clk_100) and covers the synchronizers of
every domain that must see it.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Own domain
     - Other domains
   * - proc_rst_n
     - clears the parser, cadence detector, scheduler, fetch engine, cache
       tags, datapath, strip writer and reader
     - fab: ``s_ready`` is 0 and the AR register takes no new request,
       but ``m_axi_rready`` is not held, so the R beats of reads issued
       before the release are taken and discarded. The stream FIFO and AR
       FIFO are cleared. The AR register, the outstanding beat counts and
       the stream packet position are kept. pix: the pixel FIFO is cleared
       and the frame parity is reset, so the rest of the element on display
       and the rest of the frame are blank
   * - fab_rst_n
     - clears the stream input, AXI master and the fab side of their FIFOs;
       ``s_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and ``axi_error``
       are 0
     - proc: the parser is reset, so a start-of-frame packet that it holds
       is lost, and it drops to the next start-of-frame; the fetch engine
       and cache tags are cleared and the frame is abandoned
   * - pix_rst_n
     - clears the raster (restarting at line 0, pair 0), the video output
       and the pix side of the pixel FIFO
     - proc: the frame is abandoned and the reader's parity is reset

The registers are cleared only by proc_rst_n, and ``axi_error`` only by
fab_rst_n. The interconnect and the
stream source share fab_rst_n, so no beat of a read issued before a fab
reset returns after it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - tile fill against window read
     - A tile is read only once all four of its beats are written, and its
       entry is not refilled while a block that needs it is pinned, so a
       read never sees a fill of the same entry.
   * - strip buffer write against read
     - Each slot is written only after the reader has taken the element it
       held. Where both want one bank in one cycle, the order is free: the
       outcome does not depend on it.
   * - configuration write against a running frame
     - The proc_clk units use the values sampled at the frame's start, so
       the write takes effect from the next frame. A raster register takes
       effect when the raster next wraps to line 0.
   * - clock switch against traffic
     - A change of ``region_sel`` switches both rate clocks without a short
       pulse. Data in flight is kept, and the rate of the scheduler changes
       at the next frame start.
   * - change of region against a statistics packet
     - The order is free, so a packet taken in the cycles of the change may
       count under either period.
   * - start-of-frame packet against a frame in progress
     - The packet waits for the frame start event.

Vertical blanking
-----------------

Strip 0 of a frame is written after the frame start event, while the
raster is in vertical blanking, so the blanking (``V_TOTAL - V_ACTIVE``
lines) must last longer than writing it: about 50 proc_clk cycles a block
with the fills of a cold cache, plus the read latency of the memory. The
production raster gives 22 lines (232 us at 120 Hz) for 171 blocks (about
71 us). A raster with too short a blanking shows the first strip late, and
every element that arrives after its place on the line is discarded, so
the frames stay blank.
