Window cache models
===================

The window cache's tile protocol is checked by two Murphi models in
``model/murphi``. ``tile_protocol.m`` follows the messages between tile
entries, the hit check, the AXI reads and the issue of blocks.
``fetch_pipeline.m`` steps the fetch engine one proc_clk cycle at a time,
with its tables and its registered decisions. The rules they check are those
of the specification (:doc:`specification`), section Window cache, with the
additions listed below under Rules decided by the models.

You run every model with::

   make -C model/murphi

It needs the Debian package ``rumur`` and a C compiler. Each run generates a
verifier, compiles it with ``-O2 -mcx16``, runs it on two threads and prints
one line with its result. The make fails if any check fails. The models also
keep the rule choices that failed, as constants, and::

   make -C model/murphi counterexamples

replays each counterexample below and fails if one of them no longer fails.
Logs, traces (``NAME.trace``, one line a step) and verifiers go to
``build/murphi``, or to ``BUILD=DIR``.

What the models check
---------------------

Both models check the same properties:

- Ownership. A tile held by a waiting or issuing block stays in its entry,
  and a pin count equals the number of such blocks that hold the tile. A
  fill is written only into an entry that is filling and holds the fill's
  tile.
- Data. A block reads only resident entries that hold its own tiles, and
  every word of those tiles has been written since the entry was allocated.
- Order. R beats arrive in order within an ID and land at their own row and
  beat. Fill words are written in order within a row.
- Deadlock. The verifier fails on a state with no enabled rule, and on any
  state from which the fetch engine cannot drain (no vector held, no block
  waiting or being read, no entry filling and nothing on AXI).

A message that a state does not expect is an assertion failure: an R beat
for a free ID, a beat out of order, a fill into an entry that is not
filling.

Tile protocol model
-------------------

An entry is empty, filling or resident, with its tile, a pin count, a count
of written beats and a pending flag for each tile row that is not yet
requested. The tile is its frame buffer and its position. The hit check
takes a held vector, pins hits, allocates misses and stalls on a pinned
entry that holds another tile, all or nothing. A filling entry requests
each row as one AXI read of two beats on any free ID. The AR register
passes requests to the interconnect, which returns the beats of any ID at
any time, in order within an ID. Issue takes the oldest checked block once
all its tiles are resident and passes it to the reader, which keeps its
pins. The reader then reads one tile row a step, each row of the top tile
and then each row of the next, and checks at every step that the entry is
resident and holds the block's tile. It unpins the block's tiles with its
last read, and only then can the next block issue. Every other rule can
fire between two read steps, so a hit check, a fill or a frame start can
fall anywhere inside a window read.

The disruptions are modelled as rules that may fire at any time: a frame
start (next film frame), a frame abandon, a proc reset and a fab reset. A
proc reset clears the fetch engine and the tags but not the AR register or
the reads on the interconnect, and the fab side discards the beats of the
reads that were outstanding. A fab reset also clears the interconnect.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``tile_protocol``
     - 3 entries, 4 tile positions, 2-tile windows read in 4 steps, 4
       checked blocks and the reader, 2 rows of 2 beats, 2 IDs, frame
       starts only
     - 1,112,352
     - 59 s
   * - ``tile_protocol_resets``
     - 2 entries, 3 tile positions, as above, one abandon or reset
     - 2,286,510
     - 89 s
   * - ``tile_protocol_buffer_tags``
     - as ``tile_protocol_resets``, with the other set of frame rules
     - 2,291,910
     - 87 s

The times are from a run on two threads of the project's build machine.

The model leaves out:

- The second frame's cache. With both frames and two entries each, the
  model ran past five minutes. The two caches share only the ID pool and
  the R stream, which one cache with two IDs already contends for, and the
  hit check is all or nothing over both windows, as it is over the two
  tiles of one window.
- The 2D tile layout. Positions on one line, with two positions on each
  entry, give the same cases: the same tile, another tile on the same
  entry, a free entry.
- The order of requests. Any pending row may be requested next, which
  covers the alternation between frames.
- The 33 reads of a window. The reader takes one tile row a step, four
  steps for the two tiles, so that the tile read last is the one at the
  window's end, as in the design.
- More than one disruption in a run, and disruptions with the 4-deep
  lookahead. The run with disruptions has fewer entries so that it stays
  under five minutes.

Fetch pipeline model
--------------------

The cycle model has one rule, a proc_clk cycle, whose parameters are the
cycle's inputs: the next vector, the fill request picked, AR acceptance and
the ID of an arriving R beat. All decisions are taken from the registered
state and all tables update at the end of the cycle:

- The vector register reloads when it is empty or its hit check passes.
- The hit check compares the registered vector with the tags, states and
  pin counts in one cycle and needs a free slot by the registered count.
- The checked queue holds the waiting blocks. The read sequencer takes the
  oldest once all its tiles are resident, makes two reads in two cycles and
  unpins the block's tiles at the end of the cycle of its last read. The
  next block can start in the following cycle.
- The requester takes one pending row a cycle with the lowest free ID, when
  the AR stage is free. The interconnect accepts the AR stage and returns
  beats at any later cycle.
- The R register holds one beat. The fill writer writes it as two words in
  two cycles and then frees the register. A row's last word frees its ID,
  and a tile's last word makes the entry resident.
- A read's address is registered, and the macros sample it in the next
  cycle. The read is checked in that cycle, so the last read of a block is
  checked in the cycle after its unpin, against any allocation that the
  hit check makes in that cycle.

It also checks that port A and port B never address one entry in the same
cycle. The model's hit check allocates in the cycle of its compare. The
design registers the compare and changes the entries a cycle later, so an
entry can change one cycle sooner after an unpin in the model than in the
design.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
   * - ``fetch_pipeline``
     - 3 entries, 4 tile positions, 2-tile windows, 2 checked blocks,
       2 reads a block sampled a cycle after they are made, 2 rows of 2
       beats of 2 words, 2 IDs
     - 368,932
     - 55 s

The model leaves out resets, abandons and frame starts, which the tile
protocol model covers, and the second frame. It models two reads a block
instead of 33, each touching every tile of the window, and two checked
blocks instead of four. With three blocks, the liveness check ran past five
minutes. Pins can therefore reach three here, where the design reaches
five (four waiting blocks and the one being read).

Rules decided by the models
---------------------------

These rules are not stated in the specification's section Window cache,
and the models failed without them:

#. The tags must tell apart the frame buffers of two film frames. Either
   every tag is invalidated when a frame starts, or the tag holds the frame
   buffer number with the tile position. Position alone hits tiles of the
   film frame before (counterexample 1).
#. When a frame is abandoned, its vectors are dropped. Its checked blocks
   either still issue, so that they keep their pins until then, or are
   dropped with their pins. In the second case a filling entry is never
   allocated to another tile (counterexample 2).
#. Every row of a filling entry is requested and written, also after an
   abandon (counterexample 3).
#. After a proc reset the fab side discards the beats of each ID's reads
   that were in flight, counted per ID, including the read held in the AR
   register, which can be accepted after the proc side has left reset
   (counterexamples 4 and 5).
#. A pin and an unpin of one entry in one cycle both take effect. A pin
   count can also be derived from the windows of the waiting and issuing
   blocks, which has no such case (counterexample 6).
#. A 128-bit beat is two words in each macro of its frame, written in two
   cycles. An entry becomes resident at the end of the cycle that writes
   the last word of its fourth beat, not when that beat is taken
   (counterexample 7).
#. A block leaves the checked queue when its first read is made, so pin
   counts reach five. Frame starts come only while no vector is held.
#. A block keeps its pins until its last read is made. Unpinning at issue
   lets the next block's hit check take an entry of the window while it is
   read (counterexample 8), and unpinning with the read before the last
   lets the macros sample the last read from an entry that the check has
   just allocated (counterexample 9).

Both sets of frame rules pass: invalidation at frame start with checked
blocks issuing after an abandon (``tile_protocol_resets``), and frame buffer
tags with checked blocks dropped and filling entries kept
(``tile_protocol_buffer_tags``).

Counterexamples and their bench tests
-------------------------------------

Each counterexample has a make target of the same name. The bench test
beside it is the test that the testbench should run to catch the same
fault in the RTL.

.. list-table::
   :header-rows: 1

   * - Target
     - Counterexample
     - Bench test
   * - 1 ``position_tag``
     - A block fills its tiles and issues. The next frame uses the next film
       frame. Its first block, at the same position, hits the resident tiles
       of the film frame before (22 steps).
     - A frame of ``B = 4`` and ``H = 2`` has 16 tiles a frame, so every
       tile stays resident across frames. Give each frame buffer its own
       content, run at gain 0 and 120 Hz for six output frames, and compare
       the sixth, the first from film frames 1 and 2, with the reference
       model.
   * - 2 ``filling_replaced``
     - A block allocates tile 0 and requests it. The frame is abandoned and
       the block dropped with its pin. The next block allocates tile 2 on
       the same entry, and then the beat of tile 0 arrives (8 steps).
     - Hold the AXI read latency at 2 us. Pulse pix_rst_n for 150 ns after
       the first AR of the fifth output frame at 120 Hz (phase 4), and send
       the sixth frame, which reads the next film frame at the same
       positions. The sixth frame must match the reference model.
   * - 3 ``abandon_cancels_requests``
     - A block allocates its tiles. The frame is abandoned before any row is
       requested, and the abandon cancels the requests. The entries stay
       filling and no later block can use them (4 steps).
     - Hold ``m_axi_arready`` low from the first AR of a frame, pulse
       pix_rst_n for 150 ns, then release ``m_axi_arready``. The next frame
       must appear and match the reference model.
   * - 4 ``discard_without_ar_register``
     - A read waits in the AR register. A proc reset counts only the reads
       on the interconnect as stale. The held read is accepted after the
       reset and its beat reaches the new ID table (6 steps).
     - Hold ``m_axi_arready`` low, pulse proc_rst_n for 150 ns while
       ``m_axi_arvalid`` is 1, and release ``m_axi_arready`` only after
       the proc side has issued its first new read on the same ID. Every
       later frame must match the reference model.
   * - 5 ``discard_by_beat_count``
     - Reads on IDs 0 and 1 are outstanding and one beat of ID 1 has
       returned. A proc reset counts the remaining beats in total. The first
       new read, on ID 0, returns first and is discarded, and the old beat
       of ID 1 is taken as new (12 steps).
     - Pulse proc_rst_n for 150 ns with two reads outstanding on IDs A and
       B. After the reset, the AXI model returns the old read on A, then
       the first new read, then the old read on B. Every later frame must
       match the reference model.
   * - 6 ``pin_unpin_lost``
     - Two blocks share a tile. The hit check of a third block pins it in
       the cycle of the last read of the first, and only the pin is counted,
       so the pin count stays one too high and the entry can never be
       replaced (30 steps).
     - Send the first strip at gain 0, so that neighbouring blocks share a
       tile column, one vector at a time with a gap swept from 0 to 40
       proc_clk cycles. The strip must complete with no blank pair, and an
       assertion bound to the fetch engine must see no pinned entry while
       no block waits or is read.
   * - 7 ``early_resident``
     - The last beat of a block's last missing tile is taken, and the entry
       becomes resident at once. The block's first read is made in the next
       cycle, and the macros sample it while the beat's second word is being
       written (28 steps).
     - Bind a checker to the cache ports that keeps a written flag for each
       word, cleared when its entry is allocated, and fails on a port B
       read of an unwritten word. Then use vectors that start windows at
       ``wx mod 16`` from 4 to 7 (the second half of beat 0), and delay the
       last beat of each block's top-left tile by 0 to 8 proc_clk cycles
       beyond the others.
   * - 8 ``unpin_at_issue``
     - A block fills its two tiles and issues, and unpins them at once. The
       next block's window maps another tile to the entry of one of them, so
       its hit check allocates that entry, and the first block's next read
       finds it filling (22 steps).
     - ``+test=pins``: every second block's window maps another tile to the
       entry of its neighbour's bottom tile, and reads are answered with no
       added latency, so a fill would land inside the neighbour's read.
   * - 9 ``unpin_one_read_early``
     - A block unpins its tiles with its first read. The next block's hit
       check allocates one of its entries in the cycle of the last read,
       and the macros sample that read in the next cycle from an entry that
       is filling (31 steps).
     - The port B residency assertion in ``mcfi_fetch_tags``, in every run.
       A fill needs about nine cycles after its allocation, so the pixels
       of ``+test=pins`` show an early unpin only from about three rows
       before the last read.
