mcfi_fetch
==========

The fetch engine turns each block vector into its two reference windows,
keeps the tile entries of the window cache, requests the missing tiles
over AXI, writes the returning beats into the cache and streams each
window to the aligner once all of its tiles are resident. It is split
into five submodules.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_vector``
     - ``mcfi_fetch_vector``
     - vector queue, block counters, scaling, window placement, fill
       budget, check register
   * - ``u_tags``
     - ``mcfi_fetch_tags``
     - 128 tile entries, hit check, pins, resident check
   * - ``u_issue``
     - ``mcfi_fetch_issue``
     - queue of checked blocks, read sequencer, window stream
   * - ``u_request``
     - ``mcfi_fetch_request``
     - tile request masks, AR address, AR register
   * - ``u_fill``
     - ``mcfi_fetch_fill``
     - ID free list and owner table, fill writes

In the entry and window signals, frame 0 is the previous frame and frame 1
the next.

Vector pipeline
---------------

The vector queue holds eight vectors in flip-flops. Each entry also keeps
the ``frame_tag`` that was current when the vector was accepted.
``vec_ready`` is a registered not-full, so it is 0 during reset. A vector
whose tag differs from the current ``frame_tag`` is dropped at the queue
head, and ``frame_abandon`` empties the queue. A token of an earlier frame
that is already past the queue is dropped at the check register (see Tile
entries and the hit check). The vectors of a new frame arrive only after
its ``frame_start``, so none of these actions can drop a vector of the
frame in progress.

A vector leaves stage 0 as two tokens, first x and then y, so each
multiplier serves both components. The x token of a block enters stage 5
only when stage 5 and the check register are empty and the tiles of the
block before it have been counted, so that the headroom update still sees
the block counter at the token's block. A check therefore starts every
eight cycles, or every ten after a block that fell back, well within the
33 cycles of a block's reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - head vector, and the component of the next token in its own
       register so that no multiplexer feeds the multiplier
   * - 1
     - ``mv * g`` (12 by 9 bits), bits 20:7 kept
   * - 2
     - ``sv``, rounded as bits 20:8 plus bit 7
   * - 3
     - ``sv * ph``, bits 20:7 kept
   * - 4
     - ``dp``, ``off_prev = -dp`` and ``off_next = sv - dp``
   * - 5
     - window position and fraction of both frames, x token first, and
       the co-located position of the token's axis
   * - check register
     - windows, fractions, ``vconf``, tag and the tile decode, loaded
       again with the co-located windows when the fill budget says so

Adding 128 and shifting right by 8 gives the same result as taking bits
20:8 and adding bit 7, and the second form needs no wide adder. All
arithmetic is exact for any register value (``g`` up to 511, ``ph`` up to
255).

The block counters sit at stage 5. They are cleared by ``frame_start``
and advance with each y token of the current frame. A token of an
earlier frame that is still in the pipeline therefore does not move the
counters of the new frame.

``8B - 11`` and ``8H - 11`` are registered from ``frame_blocks`` and
``frame_strips``. The clamp assumes ``B`` and ``H`` of at least 2.

Fill budget
-----------

The fill budget of the specification is kept in two signed 12-bit
registers. ``headroom`` is the charge that the next block may take: the
budget less the tiles charged in the strip and less the reserve of six
tiles for each later block. It starts at ``1126 - 6B``.
``headroom_expensive`` keeps a reserve of seven tiles a block, so it
starts at ``1127 - 7B``. Both start values are computed from
``frame_blocks`` with shifted additions.

Whether a check waits is decided in ``u_tags``. When a check commits
(``check_done``), its row and column decode (``check_row_hit``,
``check_column_hit``, 32 bits) moves into ``recent_row_hit`` and
``recent_column_hit``, which keep those of the last four committed
blocks, and ``recent_valid`` marks which of the four belong to the frame;
``frame_start`` clears it. Each entry ANDs the decode of the four, as
for the pins, and ``check_conflict`` is the OR over the 128 entries of
that and the registered allocation bits. It is valid in the cycle of
``check_compared``, like the allocation bits, and is registered beside
the count (``conflicted``).

Whether a block is scattered is decided from stage 5. When an x token
enters stage 5, the tile columns (``x_5[f][10:4]``) of the block before
move into ``history_column``, which keeps those of the two blocks before,
and a y token does the same with the tile rows (``y_5[f][9:1]``) in
``history_row``. ``history_valid`` marks which of the two lie in the
strip, from the block counter at the y token. Each own window is compared
with both, with a 7-bit and a 9-bit difference, and ``scattered`` is
registered in every cycle. It is valid from the cycle after the y token
arrives, at least two cycles before the decision, and holds until the
update, because the next x token waits for the update.

The block is first checked with its own windows, and the budget decides
on the tiles that this check would allocate.

.. list-table::
   :header-rows: 1

   * - Step
     - When
     - Work
   * - compare
     - the check register holds the own windows
     - ``u_tags`` compares them, registers the allocation bits and raises
       ``check_compared``, but ``check_done`` waits for
       ``check_budgeted``
   * - count
     - the cycle of ``check_compared``
     - the ones in ``check_allocate`` are counted and registered
       (``allocated``), and ``counted`` is set for the next cycle
   * - decide
     - the cycle of ``counted``
     - the charge is ``allocated``, plus 10 when ``conflicted`` is set.
       The windows fit when ``charge <= headroom`` and, for an expensive
       block (more than 16 tiles, or ``scattered``), also
       ``charge <= headroom_expensive``. Windows that fit set
       ``check_budgeted``, others set ``fallback``.
   * - fall back
     - the cycle of ``fallback``
     - the check register is loaded with the co-located windows from
       stage 5, fractions 0, and ``check_budgeted`` is set one cycle later
   * - commit
     - ``check_done``
     - the tags are loaded and the tiles of the chosen windows are counted
       again
   * - update
     - the next cycle
     - ``headroom + 6 - charge`` and ``headroom_expensive + 7 -
       charge``, from the count and ``conflicted`` of the committed
       windows, or the start values when the block counter is back at
       column 0 or a frame starts

The tile compare, the count, the decision and the tag update each take a
cycle of their own, with a register between each pair, so the path from
the tags through the count into the tag update is never one cycle long.
``scattered`` and ``conflicted`` are registers, so the decision gains
only an OR with ``scattered`` and the charge an add of a constant.
``check_done`` needs a cycle in which ``u_tags`` has decided, which comes
only after a compare. The first such cycle after the fallback load
therefore holds the allocation bits of the co-located windows, and
``check_budgeted`` is not set before it. A block that fits takes two
cycles more than a check without a budget, and a block that falls back
takes four.

Tile entries and the hit check
------------------------------

Each frame has 64 entries. Entry ``8 * (ty mod 8) + (tx mod 8)`` holds a
10-bit tag ``{ty >> 3, tx >> 3}``, enough for tile columns up to 127 and
tile rows up to 511, and these state bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Set
     - Cleared
   * - ``tag_valid``
     - the entry is allocated
     - every ``frame_start``
   * - ``resident``
     - the entry's second tile row is written
     - the entry is allocated
   * - ``half_filled``
     - one tile row is written
     - the second tile row is written

A window always spans two tile columns (``tx0`` and ``tx0 + 1``) and six
tile rows, so its twelve tiles map to distinct entries. The check
register carries this decode for each frame: for each of the eight entry
columns a hit bit and the 4-bit tag of the tile column that maps to it,
and for each of the eight entry rows a hit bit and the 6-bit tag of the
tile row that maps to it. Each entry compares its own tag with the two
tag fields of its column and row, so the check needs no multiplexer in
front of the comparators.

An entry is pinned while a waiting or issuing block covers it. Instead of
a pin counter, each entry ORs the window decode of the four queue slots
and of the issuing block. This equals the specification's pin count being
nonzero, because every block pins all twelve tiles of each window and a
pinned entry never changes its tile. The issuing block stays pinned until
the end of the cycle of its last read. The macros sample that read one
cycle later, when the check first compares against the released pins, and
an allocation takes effect one cycle after the compare. An assertion in
``u_tags`` fails on any port B read of an entry that is not resident, in
the cycle in which the macros sample it. It is off while ``test_mode`` is
1, because a scan capture loads the registers with arbitrary values.

In one cycle the check compares all 128 entries:

- ``blocked`` is an entry in the window that holds another tile and is
  pinned. Any blocked entry holds the check, and nothing changes.
- Otherwise, if the queue of checked blocks has room, the fill budget
  has accepted the window (``check_budgeted``) and the block belongs to
  the current frame (``check_current``), ``check_done`` is 1. Every
  window entry that holds another tile or none is allocated, its tag is
  loaded, and the block enters the queue with the allocated tiles in
  its request masks.

The check register is loaded only when empty, so that ``check_done`` does
not reach the stage enables of the vector pipeline. A check therefore
runs at most every second cycle.

``tag_valid`` is cleared at every ``frame_start``. The tag does not hold
the frame buffer, so a tile of the same position in another film frame
would otherwise match. The cache holds 128 by 16 pixels of each frame, and
a new frame starts at its top left, so the flush costs no fetches in
practice. A block that is still pinned keeps its tiles, because the flush
changes neither ``resident`` nor the pins.

A block of an earlier frame is never committed after the flush. The check
register loads only a block whose tag equals ``frame_tag``, and it is
emptied when ``check_tag`` differs from ``frame_tag``, which drops a block
whose check was in progress at ``frame_start``. ``check_current``
(``check_tag == frame_tag``) also gates ``check_done``, because the
decided cycle of that block can follow the start. Its allocation would
otherwise set ``tag_valid`` after the flush, its tiles would be read with
the new frame's base, and the new frame's blocks would match them and
spend a different share of the fill budget. The ``load_check`` after the
drop clears ``fallback``, ``check_home`` and ``check_budgeted``, and no
``allocated_valid`` follows, so the headroom starts clean.

Checked blocks and the read sequencer
-------------------------------------

Four slots hold the checked blocks in order. A slot keeps ``wx[6:0]``,
``wy[3:0]``, ``fx`` and ``fy`` of each frame, ``vconf`` and the tag,
which is all that the reads and pins need, because entries are mapped
directly by position. ``u_tags`` ANDs the resident bits of the oldest
block's 24 entries into the registered ``head_ready``, which is held at 0
for the cycle after a start because it still describes the block before.

A block starts in the cycle of the previous block's last read, so blocks
issue back to back. The sequencer makes 11 rows of three reads, both
frames at once. Read 0 of a row waits for ``row_ready``, and reads 1 and
2 follow in the next two cycles. Read ``r`` of row ``j`` starts at pixel
pair ``P = (wx >> 1) + 2r`` of line ``y = wy + j``. Macro ``m`` reads
pair ``P`` if ``P mod 2 = m`` and pair ``P + 1`` otherwise, at address
``{y[3:1], Pm[5:3], y[0], Pm[2:1]}``, which is the specification's
``entry * 8 + row * 4 + (q >> 1)``.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registered outputs
   * - issue
     - ``read_enable``, ``read_addr``, ``row_start`` (read 0)
   * - issue + 2
     - ``win_valid``, ``win_row``, ``win_part``; ``read_data_prev`` and
       ``read_data_next`` from the cache capture registers
   * - issue + 2, first beat of a block
     - ``win_meta`` and the two swap bits are loaded

When ``wx[1]`` is 1, pair ``P`` is odd and sits in macro 1, so the two
32-bit halves of that frame's read are swapped on the way to
``win_prev`` or ``win_next``. This 2:1 multiplexer after the cache capture
registers is the only logic between a register and an output of the unit.
It is kept here so that the cache delivers in two cycles as the
microarchitecture states.

``win_meta`` is 38 bits, filled from bit 37 down in the order of the
microarchitecture's window stream table:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 37:36, 35:34, 33
     - ``prev_fx``, ``prev_fy``, ``prev_shift``
   * - 32:31, 30:29, 28
     - ``next_fx``, ``next_fy``, ``next_shift``
   * - 27:24
     - ``vconf``
   * - 23:15
     - ``gain``
   * - 14:7
     - ``phase``
   * - 6
     - ``blend_mode``
   * - 5
     - ``tag``
   * - 4:0
     - 0

``gain``, ``phase`` and ``blend_mode`` are taken from the frame parameters
when the first beat of a block is delivered. They hold for the whole
frame. A block of a late frame that is read after the next frame has
started takes that frame's values, which does no harm, because the strip
writer drops its elements by their tag.

A checked block of an abandoned or late frame is not dropped. It issues
with its old tag, and its pins then clear as usual. This keeps every
filling entry pinned until its fill is complete.

Fill requests
-------------

Each slot has a 12-bit request mask for each frame, set at the check from
the allocated tiles. Tile ``t`` of a window is tile column ``t mod 2`` and
tile row ``t >> 1``. The request stage picks a frame, alternating when
both have requests, then the oldest block with a request in that frame,
then its lowest tile. A tile is requested as two reads, row 0 and then row
1, before the next tile is picked.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - tile
     - frame, slot and tile index; the mask bit is cleared
   * - position
     - ``tx``, ``ty`` and the entry, once for each row
   * - multiply
     - ``(2 * ty + row) * stride``
   * - AR register
     - ``base * 128 + product + tx`` (bits 31:5), the lowest free ID, and
       the ID's owner record ``{frame, entry, row}``

``ar_valid``, ``ar_addr`` and ``ar_id`` are held until ``ar_ready``. The
base and stride are the frame parameters at the time of the request.

Fill writes
-----------

Each R beat takes two cycles. In the first, pairs 0 and 1 of the beat are
written at word ``entry * 8 + row * 4 + 2b``, and in the second, pairs 2
and 3 at the next word, where ``b`` is ``r_last``, because every read is
two beats. ``r_ready`` is the registered second-half flag, so the beat is
popped in its second cycle. Both macros of the beat's frame are written at
the same address. ``fill_addr`` and ``fill_data`` are one 9-bit address
and one 64-bit word, repeated for the four macros.

The ID is freed and ``row_filled`` is raised when the second half of the
last beat is registered. An entry becomes resident after both of its
rows. The write reaches the macro one cycle later, and a read of the
entry can reach the macro no earlier than two cycles after that, so a
read never meets a write of the same word.

A beat therefore costs two cycles. With coherent motion a block needs
about six new tiles, 24 beats, so the fill writes, not the 33 reads,
set the rate at about 48 cycles a block, 160 Mpixel/s at 120 MHz.

Clock gates
-----------

.. list-table::
   :header-rows: 1

   * - Gate
     - Register
     - Enable
   * - ``u_vector.g_queue[s].u_gate``
     - queue entry ``s``
     - a vector is written to it
   * - ``u_vector.u_stage_0_gate`` to ``u_stage_4_gate``
     - stage registers
     - the stage loads a valid token
   * - ``u_vector.u_component_gate``
     - component of the next token
     - a vector enters stage 0, or its x token leaves
   * - ``u_vector.u_stage_x_gate``, ``u_stage_y_gate``
     - stage 5 x and y halves
     - an x or y token arrives
   * - ``u_vector.u_check_gate``
     - check register
     - a vector enters the check, or a block falls back
   * - ``u_vector.u_headroom_gate``
     - fill budget headroom
     - a block's tiles are counted, or a frame starts
   * - ``u_tags.g_entry[e].u_gate``
     - tag of entry ``e``
     - the entry is allocated
   * - ``u_tags.u_recent_gate``
     - window decode of the last four committed blocks
     - a check commits
   * - ``u_issue.g_slot[s].u_gate``
     - block record ``s``
     - a checked block is written to it
   * - ``u_issue.u_block_gate``
     - issuing block
     - a block starts
   * - ``u_issue.u_address_gate``
     - ``read_addr``
     - a read is issued
   * - ``u_issue.u_meta_gate``
     - ``win_meta`` and swap bits
     - the first beat of a block
   * - ``u_request.g_slot[s].u_gate``
     - tile origins of slot ``s``
     - a checked block is written to it
   * - ``u_request.u_tile_gate``, ``u_position_gate``, ``u_multiply_gate``,
       ``u_address_gate``
     - request stages
     - the stage loads
   * - ``u_fill.g_owner[i].u_gate``
     - owner record of ID ``i``
     - the ID is taken
   * - ``u_fill.u_write_gate``
     - fill address and data
     - a beat half is written
