mcfi_stream_in
==============

The stream input takes packet beats at the ``s_*`` pins on fab_clk and
hands them to the parser on proc_clk through a 8 x 65 asynchronous FIFO
(``u_fifo``). Each FIFO word is the 64 data bits with ``s_last`` on top.

Structure
---------

``s_valid``, ``s_data`` and ``s_last`` go straight into the pin register,
which loads when ``s_valid`` and ``s_ready`` are both 1. ``s_ready`` is a
register too, so it is decided a cycle before the beat that it lets in.
When the pin register holds a beat that the FIFO cannot take, that beat
moves into a skid register, and ``s_ready`` falls for as long as the skid
register is full. The skid register is always the older beat and is
written to the FIFO first. With the FIFO ready, the stream runs at one
beat a fab_clk cycle and the skid register stays empty.

Between the pins and the parser the unit holds at most 10 beats: the pin
and skid registers and the 8 FIFO words (``DEPTH_LOG2`` 3). At two beats
a vector, that is five vector packets.

The proc side is the FIFO's read port. ``beat_data`` and ``beat_last``
are the head word while ``beat_valid`` is 1. ``beat_valid`` and the read
are held at 0 while ``proc_fab_in_reset`` is 1, because the FIFO's write
pointer has then been cleared and its synchronized copy can be a mixture
for a cycle.

Packet position
---------------

``packet_open`` is 1 after a beat without ``s_last`` has been accepted at
the pins and 0 after a beat with ``s_last``. It resets on ``fab_rst_n``
alone, so it survives a proc reset. While ``fab_proc_in_reset`` is 1,
``discard`` takes the value of ``packet_open`` after the cycle's beat. The
beats accepted while ``discard`` is 1 never enter the pin register, and
the beat with ``s_last`` clears it. The FIFO therefore restarts at a
header after every reset, and the parser can start at one.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_pin_gate``
     - pin data and last (65 bits)
     - ``s_valid & s_ready``
   * - ``u_skid_gate``
     - skid data and last (65 bits)
     - pin beat valid, ``s_ready`` high and the FIFO full

Resets
------

The pin, skid and ``s_ready`` registers reset on ``fab_proc_rst_n``, and
``packet_open`` and ``discard`` on ``fab_rst_n``. A proc reset asserts
``fab_proc_rst_n`` only at a fab_clk edge two cycles after
``fab_proc_in_reset`` rises, and ``s_ready`` already falls at the first
edge after it, so the pins never see ``s_ready`` change between edges
outside a fab reset. A beat held in the pin or skid register is dropped
with the FIFO.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bits
     - Clock
     - Meaning
   * - ``fab_clk``, ``fab_rst_n``, ``fab_proc_rst_n``
     - in
     - 1, 1, 1
     - fab
     - clock and resets of the pin side
   * - ``fab_proc_in_reset``
     - in
     - 1
     - fab
     - proc reset seen in fab_clk
   * - ``s_valid``, ``s_ready``, ``s_data``, ``s_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - fab
     - stream pins
   * - ``proc_clk``, ``proc_fab_rst_n``
     - in
     - 1, 1
     - proc
     - clock and reset of the parser side
   * - ``proc_fab_in_reset``
     - in
     - 1
     - proc
     - fab reset seen in proc_clk
   * - ``beat_valid``, ``beat_ready``, ``beat_data``, ``beat_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - proc
     - beats to the parser
   * - ``test_mode``
     - in
     - 1
     -
     - clock gate test enable
