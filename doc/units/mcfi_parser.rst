mcfi_parser
===========

The parser decodes the beats from the stream input into register writes,
statistics, start-of-frame requests and vectors, as the specification's
"Packets" section gives. It takes at most one beat a cycle.

States
------

The packet position is one of five states. ``vectors_on`` is a separate
flag that says whether vector packets are passed on.

.. list-table::
   :header-rows: 1

   * - State
     - Beat expected
   * - ``DROP``
     - any beat, dropped; a beat with ``s_last`` ends the drop
   * - ``HEADER``
     - a header
   * - ``CONFIG``, ``STATISTICS``, ``VECTOR``
     - the payload of that packet type

A header of type 0x01 with ``s_last`` is a start of frame. A header of
type 0x02, 0x03 or 0x04 without ``s_last`` moves to its payload state, and
a payload with ``s_last`` completes the packet. Any other beat in
``HEADER`` or a payload state makes the packet malformed. The parser then
clears ``vectors_on`` and goes to ``DROP`` if the beat has no ``s_last``,
or stays in ``HEADER`` if it has. The beat that makes a packet malformed
is therefore the first beat of the drop. A header with ``s_last`` and a
type of 0x02 to 0x04 ends its own drop, so the next beat is read as a
header.

After reset the parser is in ``HEADER`` with ``vectors_on`` clear, so the
first packet after a reset is taken, and vectors wait for a start of
frame. The stream input discards the rest of a packet that a proc reset
cut at the pins, so the first beat that reaches the parser is a header.

``vectors_on`` is set when the scheduler takes a start of frame and
cleared by ``frame_abandon`` or a malformed packet. Configuration and
statistics packets are passed on in every state but ``DROP``.

Start of frame
--------------

A start-of-frame beat is taken from the FIFO and held. No further beat is
taken while it is held, so later packets wait in the stream FIFO.
``sof_valid`` rises three cycles after the beat is taken. By then every
packet ahead of it has reached the register file, the cadence detector
and the scheduler's precomputed values. The longest such chain is a
statistics payload just ahead of the start: ``stat_valid``, the cadence
field register, ``conf``, and the scheduler's gain register. The
handshake with ``sof_ready`` starts the frame, clears the vector count and
sets ``vectors_on``.

Vectors
-------

A vector payload is passed on when ``vectors_on`` is set and the frame
has not yet had ``B * H`` vectors. The count runs as a block counter and a
strip counter against ``frame_blocks`` and ``frame_strips``, so no
multiplier is needed. A frame with ``B`` or ``H`` of 0 passes no vectors.

The vector register holds one vector. While it is full and
``vec_ready`` is 0, no beat is taken. ``frame_abandon`` empties it, and a
vector payload in the cycle of ``frame_abandon`` is dropped. A vector
taken by the fetch engine in the cycle of ``frame_abandon`` belongs to
the abandoned frame.

``vectors_done`` is 1 once the frame's ``B * H`` vectors have been passed
and the last one has been taken. The scheduler reads it at each frame
event.

Outputs
-------

``cfg_write`` and ``stat_valid`` are one-cycle pulses. Configuration and
statistics payloads share one 48-bit register, so ``cfg_data``,
``stat_diff_same`` and ``stat_diff_adj`` are valid only in the cycle of
their pulse. ``cfg_index`` is loaded from every configuration header and
holds until the next.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``u_index_gate``
     - ``cfg_index`` (8 bits)
     - configuration header taken
   * - ``u_payload_gate``
     - configuration and statistics payload (48 bits)
     - payload taken in ``CONFIG`` or ``STATISTICS``
   * - ``u_vector_gate``
     - ``vec_mvx``, ``vec_mvy``, ``vec_conf`` (28 bits)
     - vector passed on

Ports
-----

The unit runs on proc_clk with ``proc_fab_rst_n``.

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
   * - ``beat_valid``, ``beat_ready``, ``beat_data``, ``beat_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - beats from the stream input
   * - ``frame_abandon``
     - in
     - 1
     - the frame in progress is abandoned
   * - ``frame_blocks``, ``frame_strips``
     - in
     - 8, 7
     - ``B`` and ``H`` of the current frame
   * - ``cfg_write``, ``cfg_index``, ``cfg_data``
     - out
     - 1, 8, 32
     - register write
   * - ``stat_valid``, ``stat_diff_same``, ``stat_diff_adj``
     - out
     - 1, 24, 24
     - statistics packet
   * - ``sof_valid``, ``sof_ready``
     - out, in
     - 1, 1
     - start of frame held, taken by the scheduler
   * - ``vec_valid``, ``vec_ready``, ``vec_mvx``, ``vec_mvy``, ``vec_conf``
     - out, in, out, out, out
     - 1, 1, 12, 12, 4
     - vector to the fetch engine
   * - ``vectors_done``
     - out
     - 1
     - all ``B * H`` vectors of the frame taken
