Strip buffer
============

``mcfi_strip_buffer`` (instance ``u_strip``) holds one strip of the output
frame in place and sends it on in raster order to the pixel FIFO. It runs
on proc_clk with ``proc_pix_rst_n``. It contains the writer
(``u_writer``, ``mcfi_strip_writer``), the reader (``u_reader``,
``mcfi_strip_reader``), the six macros ``u_bank_0_lo`` to ``u_bank_2_hi``
(``mcfi_sram_1p_512x64``), their read capture registers and the bank
arbitration. The behaviour follows the specification, sections Strip
buffer and Pixel output.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - proc_clk and ``proc_pix_rst_n``
   * - ``test_mode``
     - in
     - 1
     - ``scan_mode``, to the clock gates
   * - ``frame_start``, ``frame_tag``
     - in
     - 1, 1
     - from the scheduler
   * - ``frame_blocks``, ``frame_strips``
     - in
     - 8, 7
     - ``B`` and ``H`` of the frame
   * - ``frame_event``
     - in
     - 1
     - frame start event, synchronized to proc_clk
   * - ``elem_valid``, ``elem_ready``, ``elem_data``, ``elem_tag``
     - in, out, in, in
     - 1, 1, 128, 1
     - elements from the blender
   * - ``pixel_valid``, ``pixel_ready``, ``pixel_word``
     - out, in, out
     - 1, 1, 148
     - write side of ``u_pixfifo``

Slot addressing
---------------

A strip has ``N = 8B`` elements and the buffer ``N`` slots. With
``M = N - 1``, the writer puts element ``i`` of strip ``n`` into slot
``i * 8^n mod M`` and the reader takes raster element ``k`` of strip ``n``
from slot ``k * 8^(n+1) mod M``. Element ``N - 1`` always stays in slot
``M``. Because ``8B = 1 mod M``, raster element ``k = B * row + column``
is write element ``8 * column + row``, so the reader's strip ``n`` and the
writer's strip ``n + 1`` walk the same slots in the same order.

Neither side multiplies. Each keeps a stride and an accumulator. Every
element adds the stride to the accumulator modulo ``M`` (one add, one
compare and one subtract, because both are below ``M``). When the next
element is the last, the accumulator is loaded with ``M`` instead. At a
strip change the accumulator returns to 0 and the stride is doubled three
times modulo ``M``, one doubling a cycle, which multiplies it by 8. The
writer starts a frame with stride 1. The reader starts with stride 1 and
three doublings, so it reads strip 0 with ``8 mod M``.

For ``B = 2`` (``N = 16``, ``M = 15``) the slots are:

.. list-table::
   :header-rows: 1

   * - Sequence
     - Stride
     - Slots for elements 0 to 15
   * - writer, strip 0
     - 1
     - 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
   * - reader, strip 0
     - 8
     - 0 8 1 9 2 10 3 11 4 12 5 13 6 14 7 15
   * - writer, strip 1
     - 8
     - 0 8 1 9 2 10 3 11 4 12 5 13 6 14 7 15
   * - reader, strip 1
     - 4
     - 0 4 8 12 1 5 9 13 2 6 10 14 3 7 11 15

Raster element 1 of strip 0 (row 0, column 1) is write element 8, which
the writer put into slot 8. The writer of strip 1 then puts its element 1
into slot 8 as soon as the reader has taken it.

Slot ``s`` is in bank ``s >> 9`` at address ``s mod 512``. With
``B = 171`` the slots 0 to 1367 fill banks 0 and 1 and the first 344
addresses of bank 2. ``B`` must be 1 to 192, or slots reach the missing
bank 3.

Writer
------

The writer takes one element into its holding register and writes it on
a later cycle. It accepts an element and drops it when its tag differs
from ``frame_tag`` or when no frame is open. A frame opens at
``frame_start`` and closes after the last element of strip ``H - 1`` or at
``frame_event``, which also drops the held element. In the cycle of
``frame_start`` nothing is accepted, so a leftover element is checked
against the new tag one cycle later.

Element ``i`` of strip 0 is written at once. In a later strip it waits
until the reader's element count in the previous strip exceeds ``i``. The
comparison uses the strip counts of both sides, because the writer is
either in the reader's strip or one ahead.

Reader
------

The reader reads raster element ``k`` once the writer has written write
element ``8 * column + row`` of the same strip, or has moved past that
strip, or has closed the frame. A read is issued only when the word
register will be free two cycles later, so the reader can issue every
second cycle. The element's line (``8 * strip + row``), element number and
bank are recorded at issue. One cycle after the issue the macro output is
captured, and in the cycle after that the word is offered to the FIFO.

At ``frame_event`` the reader toggles its parity, drops the read in
flight and the offered word, and waits for ``frame_start``, where it
restarts at strip 0. Words of the abandoned frame that are already in the
FIFO are not removed here, because the video output discards the old
parity.

.. list-table::
   :header-rows: 1

   * - Field of ``pixel_word``
     - Bits
   * - parity
     - 147
   * - line
     - 146:136
   * - element
     - 135:128
   * - data, pixel ``i`` in ``16i + 15:16i``
     - 127:0

Banks and timing
----------------

Each bank serves one access a cycle. When the writer and the reader want
the same bank in the same cycle, the side that lost the previous conflict
wins. The macro inputs come from the slot registers through the grant,
and the write data comes straight from the writer's holding register.

Every macro's read data goes into its own 64-bit capture register with
no logic in front, because the macro's clock-to-output of about 6.5 ns
leaves no room. The 3:1 bank selection sits between the capture registers
and the FIFO.

``frame_blocks - 1`` and ``frame_strips - 1`` are registered, so the
modulus is settled one cycle after the parameters change. The reader's
first two doublings at a frame start cannot wrap, which covers this.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_writer.u_position_gate``
     - strip, index, accumulator (29 bits)
     - ``frame_start`` or a write
   * - ``u_writer.u_stride_gate``
     - stride (11 bits)
     - ``frame_start`` or a doubling
   * - ``u_writer.u_data_gate``
     - held element (128 bits)
     - an element accepted
   * - ``u_reader.u_position_gate``
     - strip, index, accumulator, column, row (40 bits)
     - ``frame_start`` or a read
   * - ``u_reader.u_stride_gate``
     - stride (11 bits)
     - ``frame_start`` or a doubling
   * - ``u_reader.u_word_gate``
     - line, element, bank (20 bits)
     - a read
   * - ``g_capture[0..5].u_gate``
     - one macro's read data (64 bits)
     - a read of that bank in the previous cycle

Throughput and size
-------------------

The writer can write one element a cycle and the reader can read one
element every two cycles. The blender delivers about one element every
four cycles and the video output takes about one every seven, so the
strip buffer does not limit throughput. In simulation of the unit alone
the writer took 1369 cycles for the 1368 elements of a first strip, and a
frame of ``B = 171`` and four strips passed in 2.23 cycles an element
with the FIFO always ready. A production frame (``B = 171``, ``H = 96``)
sent at one element in about four cycles through the pixel FIFO and the
video output, at 120 MHz and 71.1 MHz, showed no blank pair.

Synthesized alone (Yosys and ABC with the slow-corner library), the unit
has 1856 cells, of which 649 are flip-flops and 12 clock gates, plus the
six macros. The capture registers, the held element and the bank
selection are about two thirds of it.
