-- Window cache tile protocol

const
  FRAMES: 1;
  WINDOW: 2;
  ENTRIES: 3;
  POSITIONS: 4;
  LOOKAHEAD: 4;
  ROWS: 2;
  BEATS: 2;
  IDS: 2;
  BUS_DEPTH: 2;
  DISRUPTIONS: 0;

  -- Rule choices. The Makefile's other runs flip them.
  TAG_HOLDS_BUFFER: false;
  INVALIDATE_AT_FRAME_START: true;
  ABANDON_DROPS_BLOCKS: false;
  FILLING_REPLACEABLE: false;
  STALE_COUNT_PER_ID: true;
  STALE_COUNT_HOLDS_AR_REGISTER: true;
  ABANDON_KEEPS_REQUESTS: true;
  UNPIN_AT_ISSUE: false;

  -- A block reads each row of each tile of its window in turn, top first.
  READS: WINDOW*ROWS;

type
  frame_t: 0..FRAMES-1;
  buffer_t: 0..1;
  position_t: 0..POSITIONS-1;
  window_t: 0..POSITIONS-WINDOW;
  column_t: 0..WINDOW-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;
  id_t: scalarset(IDS);
  slot_t: 0..LOOKAHEAD-1;
  count_t: 0..LOOKAHEAD;
  pin_t: 0..LOOKAHEAD+1;
  read_index_t: 0..READS-1;
  bus_count_t: 0..BUS_DEPTH;

  tile_t: record
    buffer: buffer_t;
    position: position_t;
  end;

  entry_state_t: enum { empty, filling, resident };

  entry_rec_t: record
    state: entry_state_t;
    valid: boolean;
    tile: tile_t;
    pins: pin_t;
    written: 0..ROWS*BEATS-1;
    pending: array [row_t] of boolean;
  end;

  id_rec_t: record
    busy: boolean;
    frame: frame_t;
    entry: entry_t;
    row: row_t;
    beat: beat_t;
  end;

  -- Address and ID of one AXI read
  read_t: record
    id: id_t;
    frame: frame_t;
    tile: tile_t;
    row: row_t;
  end;

  bus_read_t: record
    frame: frame_t;
    tile: tile_t;
    row: row_t;
    beat: beat_t;
  end;

  bus_queue_t: record
    count: bus_count_t;
    reads: array [0..BUS_DEPTH-1] of bus_read_t;
  end;

  block_t: record
    buffer: buffer_t;
    window: array [frame_t] of window_t;
  end;

var
  cache: array [frame_t] of array [entry_t] of entry_rec_t;
  ids: array [id_t] of id_rec_t;
  film: buffer_t;
  held_valid: boolean;
  held: block_t;
  checked_count: count_t;
  checked: array [slot_t] of block_t;
  reading: boolean;
  reader: block_t;
  read_index: read_index_t;
  ar_register_valid: boolean;
  ar_register: read_t;
  bus: array [id_t] of bus_queue_t;
  stale: array [id_t] of bus_count_t;
  stale_beats: 0..BEATS*IDS*BUS_DEPTH;
  disruptions: 0..DISRUPTIONS;
  abandoned: boolean;

-- Tile geometry

function tile_of(b: block_t; f: frame_t; c: column_t): tile_t;
var
  t: tile_t;
begin
  t.buffer := (b.buffer + f) % 2;
  t.position := b.window[f] + c;
  return t;
end;

function same_tile(a: tile_t; b: tile_t): boolean;
begin
  return a.buffer = b.buffer & a.position = b.position;
end;

function entry_of(t: tile_t): entry_t;
begin
  return t.position % ENTRIES;
end;

-- Tag compare and replacement

function holds(e: entry_rec_t; t: tile_t): boolean;
begin
  if e.state = empty | !e.valid then
    return false;
  endif;
  if TAG_HOLDS_BUFFER then
    return same_tile(e.tile, t);
  endif;
  return e.tile.position = t.position;
end;

function replaceable(e: entry_rec_t): boolean;
begin
  if e.state = empty then
    return true;
  endif;
  return e.pins = 0 & (e.state = resident | FILLING_REPLACEABLE);
end;

function conflict(b: block_t): boolean;
var
  t: tile_t;
begin
  for f: frame_t do
    for c: column_t do
      t := tile_of(b, f, c);
      if !holds(cache[f][entry_of(t)], t) & !replaceable(cache[f][entry_of(t)]) then
        return true;
      endif;
    end;
  end;
  return false;
end;

function ready(b: block_t): boolean;
var
  t: tile_t;
begin
  for f: frame_t do
    for c: column_t do
      t := tile_of(b, f, c);
      if cache[f][entry_of(t)].state != resident | !same_tile(cache[f][entry_of(t)].tile, t) then
        return false;
      endif;
    end;
  end;
  return true;
end;

-- Reset helpers

procedure clear_entry(f: frame_t; e: entry_t);
begin
  cache[f][e].state := empty;
  cache[f][e].pins := 0;
  undefine cache[f][e].valid;
  undefine cache[f][e].tile;
  undefine cache[f][e].written;
  undefine cache[f][e].pending;
end;

procedure clear_blocks();
begin
  held_valid := false;
  undefine held;
  checked_count := 0;
  undefine checked;
  reading := false;
  undefine reader;
  undefine read_index;
end;

procedure clear_fetch();
begin
  for f: frame_t do
    for e: entry_t do
      clear_entry(f, e);
    end;
  end;
  for i: id_t do
    ids[i].busy := false;
    undefine ids[i].frame;
    undefine ids[i].entry;
    undefine ids[i].row;
    undefine ids[i].beat;
  end;
  clear_blocks();
end;

ruleset budget: 0..DISRUPTIONS do
  startstate "reset"
  begin
    film := 0;
    clear_fetch();
    ar_register_valid := false;
    undefine ar_register;
    for i: id_t do
      bus[i].count := 0;
      undefine bus[i].reads;
      stale[i] := 0;
    end;
    stale_beats := 0;
    disruptions := budget;
    abandoned := false;
  end;
end;

-- Vector queue to the registered vector

ruleset previous: window_t; next: window_t do
  rule "vector"
    !held_valid & (FRAMES = 2 | next = 0)
  ==>
  begin
    held.buffer := film;
    for f: frame_t do
      if f = 0 then
        held.window[f] := previous;
      else
        held.window[f] := next;
      endif;
    end;
    held_valid := true;
  end;
end;

-- Hit check: pin hits, allocate misses

rule "hit check"
  held_valid & checked_count < LOOKAHEAD & !conflict(held)
==>
var
  t: tile_t;
  e: entry_t;
begin
  for f: frame_t do
    for c: column_t do
      t := tile_of(held, f, c);
      e := entry_of(t);
      if holds(cache[f][e], t) then
        cache[f][e].pins := cache[f][e].pins + 1;
      else
        cache[f][e].state := filling;
        cache[f][e].valid := true;
        cache[f][e].tile := t;
        cache[f][e].pins := 1;
        cache[f][e].written := 0;
        for r: row_t do
          cache[f][e].pending[r] := true;
        end;
      endif;
    end;
  end;
  checked[checked_count] := held;
  checked_count := checked_count + 1;
  held_valid := false;
  undefine held;
end;

-- Fill request: one AXI read per tile row

ruleset f: frame_t; e: entry_t; r: row_t; free: id_t do
  rule "request"
    cache[f][e].state = filling & cache[f][e].pending[r] & !ar_register_valid & !ids[free].busy
  ==>
  begin
    ids[free].busy := true;
    ids[free].frame := f;
    ids[free].entry := e;
    ids[free].row := r;
    ids[free].beat := 0;
    ar_register.id := free;
    ar_register.frame := f;
    ar_register.tile := cache[f][e].tile;
    ar_register.row := r;
    ar_register_valid := true;
    cache[f][e].pending[r] := false;
  end;
end;

-- AR register to the interconnect

rule "ar accept"
  ar_register_valid
==>
var
  i: id_t;
begin
  i := ar_register.id;
  assert bus[i].count < BUS_DEPTH "interconnect queue overflow";
  bus[i].reads[bus[i].count].frame := ar_register.frame;
  bus[i].reads[bus[i].count].tile := ar_register.tile;
  bus[i].reads[bus[i].count].row := ar_register.row;
  bus[i].reads[bus[i].count].beat := 0;
  bus[i].count := bus[i].count + 1;
  ar_register_valid := false;
  undefine ar_register;
end;

-- R beat: any ID, in order within an ID

procedure fill(i: id_t; r: bus_read_t; last: boolean);
var
  f: frame_t;
  e: entry_t;
begin
  assert ids[i].busy "R beat for an ID that is not in use";
  assert ids[i].beat = r.beat "R beat out of order within its ID";
  assert ids[i].frame = r.frame & ids[i].row = r.row "R beat of another read";
  f := ids[i].frame;
  e := ids[i].entry;
  assert cache[f][e].state = filling "fill into an entry that is not filling";
  assert same_tile(cache[f][e].tile, r.tile) "fill into an entry that holds another tile";
  if cache[f][e].written = ROWS*BEATS-1 then
    cache[f][e].state := resident;
    undefine cache[f][e].written;
    undefine cache[f][e].pending;
  else
    cache[f][e].written := cache[f][e].written + 1;
  endif;
  if last then
    ids[i].busy := false;
    undefine ids[i].frame;
    undefine ids[i].entry;
    undefine ids[i].row;
    undefine ids[i].beat;
  else
    ids[i].beat := ids[i].beat + 1;
  endif;
end;

ruleset i: id_t do
  rule "r beat"
    bus[i].count > 0
  ==>
  var
    r: bus_read_t;
    last: boolean;
  begin
    r := bus[i].reads[0];
    last := r.beat = BEATS-1;
    if last then
      for s: 0..BUS_DEPTH-2 do
        bus[i].reads[s] := bus[i].reads[s+1];
      end;
      undefine bus[i].reads[BUS_DEPTH-1];
      bus[i].count := bus[i].count - 1;
      if bus[i].count = 0 then
        undefine bus[i].reads;
      endif;
    else
      bus[i].reads[0].beat := r.beat + 1;
    endif;

    -- drop beats of reads issued before a proc reset
    if STALE_COUNT_PER_ID & stale[i] > 0 then
      if last then
        stale[i] := stale[i] - 1;
      endif;
    elsif !STALE_COUNT_PER_ID & stale_beats > 0 then
      stale_beats := stale_beats - 1;
    else
      fill(i, r, last);
    endif;
  end;
end;

-- Issue and window reads: a block holds its pins until its last read

procedure unpin(b: block_t);
var
  t: tile_t;
begin
  for f: frame_t do
    for c: column_t do
      t := tile_of(b, f, c);
      cache[f][entry_of(t)].pins := cache[f][entry_of(t)].pins - 1;
    end;
  end;
end;

rule "issue"
  checked_count > 0 & !reading & ready(checked[0])
==>
begin
  reader := checked[0];
  reading := true;
  read_index := 0;
  if UNPIN_AT_ISSUE then
    unpin(reader);
  endif;
  for s: 0..LOOKAHEAD-2 do
    checked[s] := checked[s+1];
  end;
  undefine checked[LOOKAHEAD-1];
  checked_count := checked_count - 1;
  if checked_count = 0 then
    undefine checked;
  endif;
end;

rule "read"
  reading
==>
var
  t: tile_t;
  e: entry_t;
begin
  for f: frame_t do
    t := tile_of(reader, f, read_index / ROWS);
    e := entry_of(t);
    assert cache[f][e].state = resident "block reads a tile that is not resident";
    assert same_tile(cache[f][e].tile, t) "block reads another tile's data";
  end;
  if read_index = READS-1 then
    if !UNPIN_AT_ISSUE then
      unpin(reader);
    endif;
    reading := false;
    undefine reader;
    undefine read_index;
  else
    read_index := read_index + 1;
  endif;
end;

-- Frame start: the scheduler moves to the next film frame. Blocks of the
-- frame before can still wait for issue after an abandon.

rule "frame start"
  !held_valid & (checked_count = 0 | abandoned)
==>
begin
  film := 1 - film;
  abandoned := false;
  if INVALIDATE_AT_FRAME_START then
    for f: frame_t do
      for e: entry_t do
        if cache[f][e].state != empty then
          cache[f][e].valid := false;
        endif;
      end;
    end;
  endif;
end;

-- Frame abandoned: drop the vectors, fills go on

rule "abandon"
  disruptions > 0
==>
begin
  held_valid := false;
  undefine held;
  abandoned := true;
  if ABANDON_DROPS_BLOCKS then
    clear_blocks();
    for f: frame_t do
      for e: entry_t do
        cache[f][e].pins := 0;
      end;
    end;
  endif;
  for f: frame_t do
    for e: entry_t do
      if !ABANDON_KEEPS_REQUESTS & cache[f][e].state = filling then
        for r: row_t do
          cache[f][e].pending[r] := false;
        end;
      endif;
    end;
  end;
  disruptions := disruptions - 1;
end;

-- proc reset: fab side keeps its reads and drops their beats

rule "proc reset"
  disruptions > 0
==>
var
  held_read: 0..1;
begin
  stale_beats := 0;
  for i: id_t do
    held_read := 0;
    if STALE_COUNT_HOLDS_AR_REGISTER & ar_register_valid then
      if ar_register.id = i then
        held_read := 1;
      endif;
    endif;
    stale[i] := bus[i].count + held_read;
    stale_beats := stale_beats + BEATS * bus[i].count + BEATS * held_read;
    if bus[i].count > 0 then
      stale_beats := stale_beats - bus[i].reads[0].beat;
    endif;
  end;
  film := 0;
  clear_fetch();
  disruptions := disruptions - 1;
end;

-- fab reset: the interconnect resets with it

rule "fab reset"
  disruptions > 0
==>
begin
  for i: id_t do
    bus[i].count := 0;
    undefine bus[i].reads;
    stale[i] := 0;
  end;
  stale_beats := 0;
  ar_register_valid := false;
  undefine ar_register;
  clear_fetch();
  disruptions := disruptions - 1;
end;

-- Ownership and pins

function block_held(b: block_t): boolean;
var
  t: tile_t;
  e: entry_rec_t;
begin
  for f: frame_t do
    for c: column_t do
      t := tile_of(b, f, c);
      e := cache[f][entry_of(t)];
      if e.state = empty then
        return false;
      endif;
      if !same_tile(e.tile, t) then
        return false;
      endif;
    end;
  end;
  return true;
end;

invariant "a checked or reading block's tiles stay in their entries"
  (forall s: slot_t do
     s < checked_count -> block_held(checked[s])
   endforall)
  & (reading & !UNPIN_AT_ISSUE -> block_held(reader));

function pins_expected(f: frame_t; e: entry_t): pin_t;
var
  n: pin_t;
begin
  n := 0;
  if reading & !UNPIN_AT_ISSUE then
    for c: column_t do
      if entry_of(tile_of(reader, f, c)) = e then
        n := n + 1;
      endif;
    end;
  endif;
  for s: slot_t do
    if s < checked_count then
      for c: column_t do
        if entry_of(tile_of(checked[s], f, c)) = e then
          n := n + 1;
        endif;
      end;
    endif;
  end;
  return n;
end;

invariant "pin count is the number of checked and reading blocks that hold the tile"
  forall f: frame_t do
    forall e: entry_t do
      cache[f][e].pins = pins_expected(f, e)
    endforall
  endforall;

-- Deadlock freedom

liveness "the fetch engine can always drain"
  !held_valid & checked_count = 0 & !reading & !ar_register_valid
  & forall f: frame_t do forall e: entry_t do cache[f][e].state != filling endforall endforall
  & forall i: id_t do bus[i].count = 0 endforall;
