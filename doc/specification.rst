Fernbird-MCFI specification
===========================

Fernbird-MCFI (level ``mcfi``) is the motion-compensated frame
interpolator of a 120 Hz TV scaler. It takes one motion vector per 8x8
output block from a 64-bit stream, reads the previous and next film frames
over a 128-bit AXI4 read port, interpolates both predictions at quarter-pel
precision, blends them and sends the output frame in raster order as
YCbCr 4:2:2 pixel pairs. This document is the reference for the RTL, the
reference model in ``model/`` and the testbench. The ports, the stream packets, the
register map and the resets are given in the interface document
(:doc:`interface`, file ``doc/interface.rst``).

Frame geometry
--------------

A frame is ``B`` blocks wide and ``H`` strips tall. A block is 8x8 pixels
and a strip is 8 lines, so a frame is ``8B`` pixels by ``8H`` lines. The
production frame is 1366x768, padded to ``B = 171`` (1368 pixels) and
``H = 96``. ``B`` is 2 to 192 and ``H`` is 2 to 127.

A pixel is 16 bits: luma in bits 7:0 and chroma in bits 15:8. Chroma is
Cb at even columns and Cr at odd columns. The blank pixel is ``0x8010``.

Film frames are stored in four frame buffers. Film frame ``f`` starts at
byte address ``FB_BASE + (f mod 4) * FB_SIZE``. Pixel ``(x, y)`` of a
frame buffer is the little-endian 16-bit word at byte offset
``y * FB_STRIDE + 2x``. ``FB_BASE`` and ``FB_SIZE`` are multiples of 4096
and ``FB_STRIDE`` is a multiple of 32 of at least ``32 * ceil(8B / 16)``.
The four frame buffers must end below 4 GB.

Data flow
---------

Each output frame is produced as strips of eight lines, and each strip as
blocks from left to right. Vectors arrive in the same order, ``B * H``
vectors after each start-of-frame packet.

#. The stream input accepts packets on fab_clk and passes the beats
   through an asynchronous FIFO to proc_clk, where the packet parser
   decodes them.
#. The cadence detector takes the statistics packets and gives the lock
   confidence.
#. At each frame start the phase scheduler gives the frame its source
   pair, its phase and its gain.
#. The fetch engine scales each vector, finds the two reference windows,
   checks their tiles against the window cache four blocks ahead of issue,
   requests the missing tiles over AXI and reads each window when all of
   its tiles are resident.
#. The aligner holds the window rows and feeds each interpolation lane a
   4x4 neighbourhood of each frame every cycle.
#. Each lane interpolates the previous and next luma and chroma of one
   output pixel a cycle. The blender combines the two predictions.
#. The strip writer packs eight pixels of one block row into an element
   and writes it into the strip buffer in place.
#. The strip reader reads the strip in raster order into the pixel FIFO.
   The video output sends one pixel pair a pix_clk cycle.

Cadence detector
----------------

The rate follows the synchronized ``region_sel``: 0 is a 60 Hz region
(3:2 pulldown, 120 Hz output, period ``P = 5``) and 1 a 50 Hz region (2:2
pulldown, 100 Hz output, ``P = 2``). For each statistics packet the
detector takes ``low = diff_same < CADENCE_THRESHOLD`` for 3:2 and
``low = diff_adj < CADENCE_THRESHOLD`` for 2:2.

The detector keeps a field counter ``c`` (0 to ``P - 1``), the expected
position ``pos`` of the low field and a match count ``count`` (0 to 16).
For each field, in this order:

#. If ``low`` and ``c == pos``, ``count = min(count + 1, 16)``.
#. If ``low`` and ``c != pos``, ``pos = c`` and ``count = 0``.
#. If not ``low`` and ``c == pos``, ``count = 0``.
#. ``c = (c + 1) mod P``.

The lock confidence is ``conf = count``. A change of region clears ``c``,
``pos`` and ``count``, as does a proc_clk reset.

Phase scheduler
---------------

The scheduler keeps the output phase ``k`` (0 to ``D - 1``) and the film
frame ``p``, where ``D`` is 5 at 120 Hz and 4 at 100 Hz. When a frame
starts it gives the frame:

- previous frame buffer address ``FB_BASE + (p mod 4) * FB_SIZE`` and next
  ``FB_BASE + ((p + 1) mod 4) * FB_SIZE``;
- phase ``ph = PHASE[D][k]`` in 1/256, from 0, 51, 102, 154, 205 for
  ``D = 5`` and 0, 64, 128, 192 for ``D = 4``;
- gain ``g = (conf * GAIN) >> 4``, 0 to 256.

It then sets ``k = k + 1`` and, where ``k`` reaches ``D``, ``k = 0`` and
``p = p + 1``. A change of region sets ``k = 0``. A proc_clk reset clears
``k`` and ``p``.

Vectors and windows
-------------------

For the block in strip ``by`` and column ``bx``, with ``mv`` one
component of its vector, the fetch engine computes, per component and with
arithmetic shifts that round toward minus infinity:

- scaled vector ``sv = (mv * g + 128) >> 8``;
- previous displacement ``dp = (sv * ph + 128) >> 8``;
- offsets ``off_prev = -dp`` and ``off_next = sv - dp``, in quarter
  pixels.

For each frame, with ``off`` that frame's offset, the integer part is
``off >> 2`` and the fraction ``f = off & 3``. The window is 11x11
pixels. Its top-left pixel is

- ``wx = clamp(8 * bx + (offx >> 2) - 1, 0, 8B - 11)``,
- ``wy = clamp(8 * by + (offy >> 2) - 1, 0, 8H - 11)``.

Clamping moves the whole window and keeps the fraction, so that no pixel
outside the frame is read. A block whose windows could overrun its strip's fill
budget is fetched with the offsets of the vector (0, 0) (see Fill
budget). Window pixel ``(i, j)`` (column ``i``, row
``j``, both 0 to 10) is frame pixel ``(wx + i, wy + j)``.

Interpolation
-------------

Each output pixel ``(x, y)`` of a block (0 to 7) is interpolated from the
4x4 neighbourhood of window columns ``x`` to ``x + 3`` and rows ``y`` to
``y + 3``, once for the previous frame and once for the next.

Luma uses these 4-tap filters, horizontally with ``fx`` and then
vertically with ``fy``:

.. list-table::
   :header-rows: 1

   * - Fraction
     - Taps
   * - 0
     - 0, 64, 0, 0
   * - 1
     - -4, 54, 16, -2
   * - 2
     - -4, 36, 36, -4
   * - 3
     - -2, 16, 54, -4

With ``Y(i, j)`` the luma of window pixel ``(i, j)``:

- ``h[r] = sum over t of tap[fx][t] * Y(x + t, y + r)`` for rows
  ``r = 0..3``;
- ``v = sum over r of tap[fy][r] * h[r]``;
- luma ``= clamp((v + 2048) >> 12, 0, 255)``.

Chroma uses 2-tap bilinear filters between the two nearest samples of the
output pixel's own chroma kind. The output pixel needs Cb when ``x`` is
even and Cr when ``x`` is odd. Of window columns ``x + 1`` and ``x``, the
first whose absolute column ``wx + column`` has the parity of ``x`` is
``c0``. Then ``q = 4 * (x + 1 - c0) + fx`` (0 to 7) and, with ``C(i, j)``
the chroma of window pixel ``(i, j)``:

- ``hc[r] = (8 - q) * C(c0, y + r) + q * C(c0 + 2, y + r)`` for
  ``r = 1, 2``;
- ``vc = (4 - fy) * hc[1] + fy * hc[2]``;
- chroma ``= (vc + 16) >> 5``.

Every coefficient is a constant multiplier built as a canonic
signed-digit shift-add, as in *Hardware Implementation of Canonic Signed
Digit Recoding*, section I, "CSD Recoding". A multiplier
whose coefficient depends on the fraction is a multiplexer of such
constant products.

Blending
--------

The blender combines the previous prediction ``(Py, Pc)`` and the next
``(Ny, Nc)`` of each output pixel. The frame's phase weight is
``wp = (ph + 2) >> 2`` (0 to 64) and its nearer-frame weight is
``wn = 64`` if ``wp >= 32`` and 0 otherwise. Per pixel:

- difference ``d = |Py - Ny|``;
- reliability ``rel = min(vconf + 1, 16 - min(16, d >> 3))``;
- motion-compensated weight ``wm = (rel * wp + (16 - rel) * wn + 8) >> 4``;
- fallback weight ``wf = wp`` with BLEND_MODE 1 and ``wf = wn`` with 0;
- weight ``w = (g * wm + (256 - g) * wf + 128) >> 8``;
- luma ``= (Py * (64 - w) + Ny * w + 32) >> 6``, chroma alike from
  ``Pc`` and ``Nc``.

At ``g = 0`` the vectors are scaled to zero, so the fetch is co-located,
and the output is the fallback: a repeat of the nearer frame or a linear
blend.

Window cache
------------

Frames are cached as tiles of 16x2 pixels. Tile ``(tx, ty)`` covers
columns ``16 tx`` to ``16 tx + 15`` and rows ``2 ty`` and ``2 ty + 1``.
Each frame has 64 tile entries, direct-mapped by tile position to entry
``8 * (ty mod 8) + (tx mod 8)``. A window spans at most two tile columns
and six tile rows, so its tiles map to distinct entries.

Each frame owns two RM_IHPSG13_2P_512x32_c2_bm_bist macros. Within a tile
row, pixel pair ``q`` (pixels ``2q`` and ``2q + 1``, ``q`` 0 to 7) is held
by macro ``q mod 2`` at word address ``entry * 8 + row * 4 + (q >> 1)``.
Port A writes fills and port B reads windows.

An entry is empty, filling or resident, and holds its tile's position and
a pin count. The hit check takes the next vector from the vector queue
and, in one cycle, compares the tiles of each window with their
entries. These are the six tile rows from ``wy >> 1`` and the tile
column ``wx >> 4``, with the next column too where the row read reaches
it (``wx mod 16 >= 6``). No tile past the line is read. For each tile:

- A tile whose entry holds it is pinned (its pin count is raised).
- A tile whose entry holds another tile with a pin count of 0, or is
  empty, is allocated: the entry takes the new tile, becomes filling and
  is pinned, and the tile is requested.
- If any tile's entry holds another tile that is pinned, nothing changes
  and the check is repeated.

The compare takes one cycle from the registered vector and registers its
outcome. The entries, the pins and the request list change in the next
cycle, and the next check starts after that, so a check takes two cycles
and nothing can change an entry between its compare and its update.

A tag holds a tile's position but not its frame buffer, so at each frame
start every entry's tag is marked invalid. An entry that is still filling
or pinned keeps its state until its blocks have issued, and no block of
the new frame matches it.

A frame that is abandoned drops the vectors still queued. When the next
frame starts, every block of the earlier frame that has not been checked
is dropped, including a block whose check is in progress, so it allocates
no entry and spends none of the new frame's fill budget. Blocks already
checked still issue, with their pins, and their elements are dropped by
the strip writer. A tile row whose read address is formed after the next
frame has started is read from that frame's buffers. A fill is never
cancelled: every requested row is written, so no entry stays filling. An
entry becomes resident at the end of the cycle that writes the last word
of its fourth beat. The pin count of an entry is the number of waiting or
issuing blocks whose windows cover it, at most five, so a pin and an unpin
in one cycle both count. These rules were settled by the Murphi models
(:doc:`window_cache_models`).

A block issues when every tile of both windows is resident. Issue reads
the windows, 11 rows of three reads for each frame, both frames at once.
A row read starts at the even column ``wx & ~1`` and returns pixels
``4r`` to ``4r + 3`` of the row on read ``r``. The block keeps its pins
while it is read and unpins its tiles at the end of the cycle in which
its last read is made. The macros sample that read's address in the next
cycle, which is the first in which the hit check can see the tiles
unpinned, and an entry that the check allocates changes a cycle after
that, so no read ever meets a new tile. A pinned tile is never replaced,
and at most four checked blocks wait for issue.

Each tile is requested as two AXI reads of two beats, one for each row,
alternating between the previous and the next frame. Each read takes a
free ID from 0 to 15, which it holds until its last beat has been
written. Beat ``b`` of a tile row holds pairs ``4b`` to ``4b + 3``. An
entry becomes resident when its four beats are written. Beats of different
IDs can interleave in any order. Each beat is written as received, and a
SLVERR or DECERR response also sets ``axi_error`` (interface, Ports).

Fill budget
-----------

Neighbouring blocks with similar vectors share most of their tiles, so a
strip of smooth motion allocates about six tiles a block. In noisy content
nearly every window misses, and a block can allocate 24 tiles. The fill
writes (see Derived rates and sizes) then need about three strip times for
one strip, and the strip buffer underflows. The hit check therefore holds
every strip to a fixed budget of allocated tiles, counted over both
frames.

For the block in column ``bx`` of a strip, ``spent`` is the number of
tiles charged to the strip's earlier blocks, and ``M`` is the number of
tiles that the block's own two windows would allocate, as the rules of
the window cache decide from the entries left by the blocks before it.

A block is expensive when ``M`` is greater than 16, or when it is
scattered. A block is scattered when one of its own windows continues
neither of the own windows of the same frame of the two blocks before it
in the strip. A window at ``(wx, wy)`` continues one at ``(px, py)`` when

``0 <= (wx >> 4) - (px >> 4) <= 2`` and ``-1 <= (wy >> 1) - (py >> 1) <= 1``

which is a start at most two tile columns to the right and one tile row
up or down. The first block of a strip is never scattered, and the second
is compared with the first alone.

A check waits when one of the tiles that it allocates maps onto an entry
that one of the four blocks checked before it in the frame covers. At
most four checked blocks pin entries during a hit check, and they are
always the last four checked, so only such a check can find its entry
pinned by another tile. Blocks of the frame before are not counted: which
of them were checked depends on when that frame ended. The charge ``C``
of a check is the number of tiles that it allocates, plus a surcharge of
10 when it waits. ``C_own`` is the charge of the block's own windows. The
block is fetched with its own vector when

``spent + C_own + 6 * (B - 1 - bx) <= 1120``

and, for an expensive block, also

``spent + C_own + 10 + 7 * (B - 1 - bx) <= 1120``

Otherwise it is fetched as if its vector were (0, 0). Both windows are
then co-located (``wx = clamp(8 * bx - 1, 0, 8B - 11)``, ``wy`` alike, both
fractions 0), and the block is interpolated and blended from them with its
own ``vconf``, the frame's gain and its phase. A block adds the charge of
the windows that it is fetched with to ``spent``: ``C_own``, or the charge
of its co-located windows, which wait when a block before them used
other tiles on their entries. ``spent`` restarts at 0 with every strip,
and the four blocks checked before carry on across strips. The decision
depends only on the frame's vectors and parameters, never on timing, so
it is exact.

The term ``6 * (B - 1 - bx)`` reserves for every later block of the strip
its co-located cost, because co-located blocks allocate one new tile
column of each frame every second block. A block fetched with its own
vector never takes that reserve. Co-located blocks cost 12 and 0 tiles in
turn, but the first of a run can cost 24 when the block before it used
other tiles, so a strip of ``B = 171`` blocks allocates at most 1144
tiles. The same strip fetched wholly co-located allocates 1032. From
``B = 188`` no block keeps its own vector, because ``6 * (B - 1)`` alone
exceeds 1,120.

A check that waits is charged 10 tiles more for the fill time that it
loses. Its hit check waits for the blocks ahead to issue, and the fill
writes stand idle for up to a whole read. At 120 Hz and a read latency of
200 ns that is 78 proc_clk cycles, 24 of latency and 54 of crossing,
request, write and issue (run B11). A block whose windows continue those
before it allocates only the next tile column, whose entries the blocks
ahead do not cover, and is not charged; a block of a smooth pan that
follows a block on another vector, and a co-located block after a block
fetched with its own vector, usually are. The surcharge covers a read
latency of up to 216 ns at 120 Hz. The strip's 10% margin covers the rest:
the waits of the first blocks of a frame behind the blocks of the frame
before, and the co-located blocks after the last block of a strip that
keeps its own vector, which the reserve of six tiles does not charge (at
most four wait, 40 tiles). With the rule above, 144 runs of two frames of
a smooth pan with 5% to 100% of the blocks on random vectors, at ``B``
from 40 to 185 with reads answered after 150 to 300 ns, sent no blank pair
and matched the model (run B14).

The second condition keeps a reserve of seven tiles a block against
expensive blocks, most of which carry wrong vectors, and holds back one
surcharge: a block after an expensive block that keeps its own vector is
charged it when it allocates an entry that the expensive block covers.
Expensive blocks fall back while the strip still has room, and the blocks
of smooth motion at the end of the strip, which allocate six or seven
tiles each, keep their own vectors. Smooth content fetched co-located
shows a visible defect at every phase other than 0. Measured with the
model on the first frames of ``workload`` and ``whole_100`` at phases 64,
128 and 192 (``make fill-budget``, which fails above four in a frame), the
rule above leaves no smooth block of ``workload`` co-located, 3, 2 and 2
in the first frame of ``whole_100``, and 2, 1 and 3 in its second frame;
their strips need up to 1,205 and 1,202 tiles with every block on its own
vector, more than the budget (run B14). Of the scenes' random outliers, 15
to 25 a frame fall back at those phases (run B14).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Strip time
     - eight lines of 750 pixel pair slots, in proc_clk cycles
     - 10,127 cycles at either rate
   * - Fill capacity
     - one beat in two cycles, four beats a tile
     - 1,265 tiles a strip time
   * - Budget
     - at most 1,144 tiles allocated, 90% of the capacity
     - 1,120 tiles a strip
   * - Surcharge
     - 78 idle cycles behind a check that waits, at 200 ns, eight cycles
       a tile, rounded up
     - 10 tiles

The margin covers what the surcharge and the reserve do not (see
above). Runs
of ``+test=scattered`` with the budget set to other values (run B5) sent
blank pairs at 1,200 and 1,176 tiles, and none at 1,152 and 1,120, the
latter also over a whole frame of 96 strips on the production raster.

Read errors
-----------

Every read beat that the block takes at its pins (``m_axi_rvalid`` and
``m_axi_rready`` high at a rising edge of ``fab_clk``) with ``m_axi_rresp``
SLVERR (10) or DECERR (11) sets the flag ``axi_error`` from the next edge
on. OKAY (00) and EXOKAY (01) leave it alone, so only ``m_axi_rresp[1]`` is
read. Stale beats, which arrive after a proc reset for reads issued before
it, count like any other. The flag is cleared only by ``fab_rst_n`` and is
kept through a proc or pix reset. The data of an error beat is written
into the window cache as usual, so the frames that read it show whatever
the slave returned.

Strip buffer
------------

The strip buffer holds one strip of ``N = 8B`` elements. An element is
one block row of eight pixels, 128 bits, with pixel ``i`` in bits
``16i + 15`` to ``16i``. It is built from six
RM_IHPSG13_1P_512x64_c2_bm_bist macros as three banks of 128 bits. Slot
``s`` is in bank ``s >> 9`` at address ``s mod 512``.

The writer produces the elements of strip ``n`` in block order, element
``i = 8 * column + row``, and the reader takes them in raster order,
element ``k = B * row + column``. Element ``i`` of strip ``n`` is written
to slot ``i * 8^n mod (N - 1)``, where the strip count ``n`` restarts at
0 with each frame, and element ``N - 1`` always to slot ``N - 1``. The
reader of strip ``n`` takes raster element ``k`` from slot
``k * 8^(n+1) mod (N - 1)`` (slot ``N - 1`` for ``k = N - 1``), which
holds write element ``8k mod (N - 1)``. The writer of strip ``n + 1``
writes its element ``i`` into the slot from which the reader has just
taken raster element ``i`` of strip ``n``. Writer and reader each keep a
stride and a modular accumulator.

The writer writes element ``i`` of strip 0 at any time. Element ``i`` of
a later strip waits until the reader has taken element ``i`` of the
strip before. The reader takes raster element ``k`` of a strip once the
writer has written write element ``8k mod (N - 1)`` of it.

Pixel output
------------

The reader sends each element through the pixel FIFO with its frame
parity, line (0 to 1023) and element (0 to ``B - 1``). The video output
runs its raster from the timing registers and sends one pixel pair each
pix_clk cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``pix_de``
     - 1 for ``h < H_ACTIVE`` and ``v < V_ACTIVE``
   * - ``pix_hs``
     - 1 for ``H_SYNC_START <= h < H_SYNC_END``
   * - ``pix_vs``
     - 1 for ``V_SYNC_START <= v < V_SYNC_END``
   * - ``pix_data``
     - pixels ``2h`` (bits 15:0) and ``2h + 1`` (bits 31:16) of line ``v``
       with ``pix_de``, otherwise 0

At pair ``h`` of active line ``v`` the video output looks for element
``h >> 2`` of line ``v`` at the head of the pixel FIFO. It discards a
head word that belongs to an earlier place in the frame or to the other
frame parity, and sends the blank pair ``0x80108010`` while the word it
needs is not there. This is an underflow. The rest of the line is then
blank up to the first pair of an element that arrives in time, and the
next line starts clean.

The frame start event is the first cycle after the last active pair of
line ``V_ACTIVE - 1``. It toggles the video output's frame parity and
passes to proc_clk, where it toggles the reader's parity and stops the
strip reader and writer. The next frame starts when a start-of-frame
packet has been taken after the event, and restarts both at strip 0.
Strip 0 is then written while the raster is in vertical blanking.

A frame that is not finished at the frame start event, for example after a
long AXI stall, is late. It is abandoned if the parser has not yet taken
all its vectors. Otherwise its blocks that have not been checked are
dropped when the next frame starts (see Window cache). In both cases its
checked blocks still issue, and the strip writer drops all of its elements
that come after the event, so none is written into the next frame. On the
pixel bus a late frame shows each element either whole or as four blank
pairs, and every element that was not read before the event stays blank,
its last element among them. The frame after a late frame is shown
exactly.

Clocks
------

The proc and pix clocks each pass through a glitch-free mux of the two
region sources followed by a test mux to scan_clk. fab_clk passes through
the test mux alone. The mux select is ``region_sel`` (0 selects the 120 Hz
sources), synchronized into each source in two stages. ``region_sel``
must be held for at least eight cycles of the slower source (135 ns for
pix_clk) after each change and after the resets or ``scan_mode`` end. A
change reversed within a switch sets both enables for part of a cycle, and
with a hold of 60 ns the switch simulation showed pulses down to 0.1 ns on
the pix mux (:doc:`clock_switch`). Each source's enable changes on that
source's falling edge, and only after the other source's enable has
fallen, so a switch takes at most three cycles of each source and is done
within eight cycles of the slower one after ``region_sel`` changes at the
pin. The mux flip-flops are reset to the 120 Hz sources only while all
three resets are asserted, and are held reset while ``scan_mode`` is 1.

Test
----

``scan_mode`` selects scan_clk on all three trees, bypasses the reset
synchronizers and enables every clock gate by its test input.
``scan_en`` selects the shift path of the scan flip-flops. There are eight
chains: five on the proc tree, two on fab and one on pix. ``scan_out`` is
low outside ``scan_mode``.

Derived rates and sizes
-----------------------

The panel raster is 1500 x 790 pixel slots. At 120 Hz a line lasts
10.55 us, and at 100 Hz 12.66 us. Because the strip buffer holds one
strip, every strip after a frame's first must be written within eight
line times, so the interpolators must sustain 1366 pixels a line time:
129.5 Mpixel/s at 120 Hz and 107.9 Mpixel/s at 100 Hz, which is 1.08
pixels a proc_clk cycle at either rate.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Window read
     - 11 rows of three reads, both frames at once
     - 33 cycles a block, 1.94 pixels a cycle
   * - Interpolation
     - ``LANES`` pixels a cycle, 64 pixels a block
     - 32 cycles a block at ``LANES = 2``
   * - Fill load, co-located
     - six new tiles of 64 bytes a frame every two blocks
     - 384 bytes a block, 0.78 GB/s at 129.5 Mpixel/s
   * - AXI capacity
     - 16 bytes a fab_clk cycle
     - 1.6 GB/s, 49% used
   * - Fill writes
     - one 16-byte beat in two proc_clk cycles
     - 0.96 GB/s at 120 MHz, 81% used
   * - Lookahead
     - four blocks of 33 cycles at 8.333 ns
     - 1.1 us, against a 200 ns read latency
   * - Cache
     - 64 tiles of 16x2 pixels a frame, two 512x32 macros
     - 4 KB a frame
   * - Strip buffer
     - ``8B = 1368`` elements of 128 bits
     - 1368 of 1536 slots
   * - Stream
     - two beats a vector at 100 MHz
     - 50 Mvectors/s, against 2 Mblocks/s needed

The throughput measured by the workload run is the number that counts.
Its bar is 130 Mpixel/s, the line rate rounded up.

Floorplan
---------

The outline is a 1.6:1 rectangle sized from the synthesis of the frozen
RTL at ``LANES = 2`` (run R3). Its 1.17 mm2 of cells and 1.50 mm2 of
macros at 52%, rounded up to whole rows and sites, give a core of
2873.28 x 1795.50 um. Margins of 10.08 um (21 sites) on the west and east
and 11.34 um (three rows) on the north and south make a die of
2893.44 x 1818.18 um (5.2608 mm2). The outline is frozen with the RTL.
Data flows from west to east, and every macro has its signal pins on one
long edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Arrangement
   * - ``u_prev_0``, ``u_prev_1``
     - north-west corner, flush with the core
     - pin edges facing across an 80 um channel
   * - ``u_next_0``, ``u_next_1``
     - south-west corner
     - as the previous-frame pair
   * - ``u_bank_0_lo``, ``u_bank_0_hi``, ``u_bank_1_lo``
     - north-east corner
     - the pair faces across a 100 um channel, ``u_bank_1_lo`` faces the
       east channel
   * - ``u_bank_2_lo``, ``u_bank_2_hi``, ``u_bank_1_hi``
     - south-east corner
     - as the north-east stack

A strip pair carries about 282 signals through its channel mouth against
170 for a cache pair, so its channel is wider. The halo on a pin edge is
10 um, and each macro's read capture registers are placed and fixed in the
two rows just past it. A soft placement blockage keeps other logic out of
the middle of each channel, whose nets can only leave through its mouth. The stream and AXI pins are on the west edge
between the cache pairs, the pixel bus on the east edge between the strip
stacks, and the clocks, resets, region select and test pins mid-south,
where the clock mux cells are fixed.

The power grid has Metal1 rails and straps on TopMetal1 and TopMetal2,
with the block's supply pins on TopMetal2. Over each macro, Metal5
straps at a 48 um pitch cross its Metal4 supply pins. Signals route on
Metal2 to Metal5.

Timing budgets
--------------

A proc_clk_120 stage has 8.333 ns, less 0.25 ns of uncertainty, about
0.35 ns of derate, 0.4 ns of clock-to-output, 0.2 ns of setup and 0.18 ns
of the scan flop's mux, which leaves about 6.9 ns of logic and wire. The
RTL is written for 6.5 ns a stage. The macros' read data arrives about
6.5 ns after the clock at the slow corner, so it goes straight into a
capture register at the macro. The stream and AXI ports have 5.0 ns
inside the block less 0.3 ns of uncertainty, so each goes straight to or
from a register. The pixel bus has 65% of the pix_clk period inside the
block.

The clock trees are measured from the block pin, mux included, to every
flip-flop and macro clock pin of the tree, at the slow and fast corners.
Insertion delay is the latest of these arrivals (3.0 ns on proc, 2.7 ns on
pix and fab) and skew is the latest less the earliest (0.6 ns on proc,
0.5 ns on pix and fab). A clock gate is a cell of the tree, not a sink,
because its registers are the sinks and its enable is timed by the clock
gating check. The flow clones each gate so that no copy drives more than
eight registers, the fanout limit of the kit's cells, and places each copy
among its registers.
