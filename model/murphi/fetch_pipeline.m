-- Fetch pipeline, cycle by cycle

const
  WINDOW: 2;
  ENTRIES: 3;
  POSITIONS: 4;
  LOOKAHEAD: 2;
  READS: 2;
  ROWS: 2;
  BEATS: 2;
  WORDS: 2;
  IDS: 2;

  -- Rule choices. The Makefile's counterexample runs flip them.
  MERGE_PIN_UNPIN: true;
  RESIDENT_AFTER_LAST_WORD: true;
  UNPIN_ONE_READ_EARLY: false;

  FULL: ROWS*BEATS*WORDS;
  NO_VECTOR: POSITIONS-WINDOW+1;
  NO_REQUEST: ENTRIES*ROWS;
  NO_BEAT: IDS;

type
  position_t: 0..POSITIONS-1;
  window_t: 0..POSITIONS-WINDOW;
  column_t: 0..WINDOW-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;
  word_t: 0..WORDS-1;
  id_t: 0..IDS-1;
  slot_t: 0..LOOKAHEAD-1;
  count_t: 0..LOOKAHEAD;
  pin_t: 0..LOOKAHEAD+1;
  read_index_t: 0..READS-1;

  entry_state_t: enum { empty, filling, resident };

  entry_rec_t: record
    state: entry_state_t;
    tile: position_t;
    pins: pin_t;
    words: array [row_t] of 0..BEATS*WORDS;
    pending: array [row_t] of boolean;
  end;

  id_rec_t: record
    busy: boolean;
    entry: entry_t;
    row: row_t;
    beat: beat_t;
  end;

  -- A read on the AR stage or the interconnect, or a beat in the R register
  read_t: record
    valid: boolean;
    id: id_t;
    tile: position_t;
    row: row_t;
    beat: beat_t;
  end;

  sequencer_t: record
    valid: boolean;
    window: window_t;
    index: read_index_t;
  end;

  -- A read made in one cycle, sampled by the macros in the next
  port_b_t: record
    valid: boolean;
    window: window_t;
  end;

var
  cache: array [entry_t] of entry_rec_t;
  ids: array [id_t] of id_rec_t;
  held_valid: boolean;
  held: window_t;
  checked_count: count_t;
  checked: array [slot_t] of window_t;
  sequencer: sequencer_t;
  port_b: port_b_t;
  ar: read_t;
  bus: array [id_t] of read_t;
  r_register: read_t;
  fill_word: word_t;

-- Tag table lookups

function entry_of(t: position_t): entry_t;
begin
  return t % ENTRIES;
end;

function holds(e: entry_t; t: position_t): boolean;
begin
  return cache[e].state != empty & cache[e].tile = t;
end;

function replaceable(e: entry_t): boolean;
begin
  return cache[e].state = empty | (cache[e].state = resident & cache[e].pins = 0);
end;

function conflict(w: window_t): boolean;
begin
  for c: column_t do
    if !holds(entry_of(w + c), w + c) & !replaceable(entry_of(w + c)) then
      return true;
    endif;
  end;
  return false;
end;

function ready(w: window_t): boolean;
begin
  for c: column_t do
    if !holds(entry_of(w + c), w + c) | cache[entry_of(w + c)].state != resident then
      return false;
    endif;
  end;
  return true;
end;

function in_window(w: window_t; e: entry_t): boolean;
begin
  return exists c: column_t do entry_of(w + c) = e endexists;
end;

function hit_passes(): boolean;
begin
  return held_valid & checked_count < LOOKAHEAD & !conflict(held);
end;

function words_written(e: entry_t): 0..FULL;
var
  n: 0..FULL;
begin
  n := 0;
  for r: row_t do
    n := n + cache[e].words[r];
  end;
  return n;
end;

function first_free_id(): id_t;
var
  free: id_t;
begin
  for i: id_t do
    if !ids[IDS-1-i].busy then
      free := IDS-1-i;
    endif;
  end;
  return free;
end;

startstate "reset"
begin
  for e: entry_t do
    cache[e].state := empty;
    cache[e].pins := 0;
    undefine cache[e].tile;
    undefine cache[e].words;
    undefine cache[e].pending;
  end;
  for i: id_t do
    ids[i].busy := false;
    undefine ids[i].entry;
    undefine ids[i].row;
    undefine ids[i].beat;
    bus[i].valid := false;
    undefine bus[i].id;
    undefine bus[i].tile;
    undefine bus[i].row;
    undefine bus[i].beat;
  end;
  held_valid := false;
  undefine held;
  checked_count := 0;
  undefine checked;
  sequencer.valid := false;
  undefine sequencer.window;
  undefine sequencer.index;
  port_b.valid := false;
  undefine port_b.window;
  ar.valid := false;
  undefine ar.id;
  undefine ar.tile;
  undefine ar.row;
  undefine ar.beat;
  r_register := ar;
  fill_word := 0;
end;

-- One proc_clk cycle. The parameters are the inputs of the cycle: the next
-- vector, the fill request picked, AR acceptance and the ID of an R beat.

ruleset vector: 0..NO_VECTOR; request: 0..NO_REQUEST; accept: boolean; response: 0..NO_BEAT do
  rule "cycle"
    (vector = NO_VECTOR | !held_valid | hit_passes())
    & (request = NO_REQUEST
       | (cache[request / ROWS].state = filling & cache[request / ROWS].pending[request % ROWS]
          & !ar.valid & exists i: id_t do !ids[i].busy endexists))
    & (accept -> ar.valid)
    & (response = NO_BEAT | (bus[response].valid & !r_register.valid))
  ==>
  var
    hit: boolean;
    reading: boolean;
    starting: boolean;
    last_read: boolean;
    unpin_now: boolean;
    read_window: window_t;
    read_index: read_index_t;
    writing: boolean;
    fill_entry: entry_t;
    fill_row: row_t;
    last_word: boolean;
    delta: -1..1;
    pin: boolean;
    unpin: boolean;
    free: id_t;
    e: entry_t;
    r: row_t;
    t: position_t;
    slot: count_t;
  begin
    -- Decide from the registered state
    hit := hit_passes();

    reading := false;
    starting := false;
    if sequencer.valid then
      reading := true;
      read_window := sequencer.window;
      read_index := sequencer.index;
    elsif checked_count > 0 then
      if ready(checked[0]) then
        reading := true;
        starting := true;
        read_window := checked[0];
        read_index := 0;
      endif;
    endif;
    last_read := reading & read_index = READS-1;
    if UNPIN_ONE_READ_EARLY then
      unpin_now := reading & read_index = READS-2;
    else
      unpin_now := last_read;
    endif;

    writing := r_register.valid;
    if writing then
      assert ids[r_register.id].busy "R beat for an ID that is not in use";
      assert ids[r_register.id].beat = r_register.beat "R beat out of order within its ID";
      assert ids[r_register.id].row = r_register.row "R beat of another read";
      fill_entry := ids[r_register.id].entry;
      fill_row := r_register.row;
      last_word := fill_word = WORDS-1;
      assert cache[fill_entry].state = filling
        | (!RESIDENT_AFTER_LAST_WORD & cache[fill_entry].state = resident)
        "fill into an entry that is not filling";
      assert cache[fill_entry].tile = r_register.tile "fill into an entry that holds another tile";
      assert cache[fill_entry].words[fill_row] = r_register.beat * WORDS + fill_word
        "fill word out of order";
    endif;

    -- Check the port B read that the macros sample in this cycle
    if port_b.valid then
      for c: column_t do
        e := entry_of(port_b.window + c);
        assert cache[e].state = resident "block reads a tile that is not resident";
        assert cache[e].tile = port_b.window + c "block reads another tile's data";
        assert words_written(e) = FULL "block reads a word that is not written";
        assert !(writing & fill_entry = e) "port A and port B on one entry in one cycle";
      end;
    endif;

    -- Fill writer: one word to each macro of the frame a cycle
    if writing then
      cache[fill_entry].words[fill_row] := cache[fill_entry].words[fill_row] + 1;
      if RESIDENT_AFTER_LAST_WORD & words_written(fill_entry) = FULL then
        cache[fill_entry].state := resident;
      endif;
      if last_word then
        fill_word := 0;
        if r_register.beat = BEATS-1 then
          ids[r_register.id].busy := false;
          undefine ids[r_register.id].entry;
          undefine ids[r_register.id].row;
          undefine ids[r_register.id].beat;
        else
          ids[r_register.id].beat := r_register.beat + 1;
        endif;
        r_register.valid := false;
        undefine r_register.id;
        undefine r_register.tile;
        undefine r_register.row;
        undefine r_register.beat;
      else
        fill_word := fill_word + 1;
      endif;
    endif;

    -- Interconnect: return one beat, then accept the AR stage
    if response != NO_BEAT then
      if !RESIDENT_AFTER_LAST_WORD & words_written(ids[response].entry) = FULL - WORDS then
        cache[ids[response].entry].state := resident;
      endif;
      r_register := bus[response];
      r_register.id := response;
      if bus[response].beat = BEATS-1 then
        bus[response].valid := false;
        undefine bus[response].tile;
        undefine bus[response].row;
        undefine bus[response].beat;
      else
        bus[response].beat := bus[response].beat + 1;
      endif;
    endif;
    if accept then
      assert !bus[ar.id].valid "two reads outstanding on one ID";
      bus[ar.id] := ar;
      bus[ar.id].beat := 0;
      undefine bus[ar.id].id;
      ar.valid := false;
      undefine ar.id;
      undefine ar.tile;
      undefine ar.row;
    endif;

    -- Fill request: one tile row, lowest free ID
    if request != NO_REQUEST then
      e := request / ROWS;
      r := request % ROWS;
      free := first_free_id();
      ids[free].busy := true;
      ids[free].entry := e;
      ids[free].row := r;
      ids[free].beat := 0;
      ar.valid := true;
      ar.id := free;
      ar.tile := cache[e].tile;
      ar.row := r;
      cache[e].pending[r] := false;
    endif;

    -- Pin counts: the hit check's pins and the last read's unpins
    for x: entry_t do
      pin := hit & in_window(held, x);
      unpin := unpin_now & in_window(read_window, x);
      delta := 0;
      if pin then
        delta := delta + 1;
      endif;
      if unpin & (MERGE_PIN_UNPIN | !pin) then
        delta := delta - 1;
      endif;
      cache[x].pins := cache[x].pins + delta;
    end;

    -- Hit check: allocate the misses
    if hit then
      for c: column_t do
        t := held + c;
        e := entry_of(t);
        if !holds(e, t) then
          cache[e].state := filling;
          cache[e].tile := t;
          for y: row_t do
            cache[e].words[y] := 0;
            cache[e].pending[y] := true;
          end;
        endif;
      end;
    endif;

    -- Read address register, read sequencer and checked queue
    port_b.valid := reading;
    if reading then
      port_b.window := read_window;
    else
      undefine port_b.window;
    endif;
    if last_read then
      sequencer.valid := false;
      undefine sequencer.window;
      undefine sequencer.index;
    elsif reading then
      sequencer.valid := true;
      sequencer.window := read_window;
      sequencer.index := read_index + 1;
    endif;
    slot := checked_count;
    if starting then
      for s: 0..LOOKAHEAD-2 do
        if s + 1 < checked_count then
          checked[s] := checked[s+1];
        else
          undefine checked[s];
        endif;
      end;
      undefine checked[LOOKAHEAD-1];
      slot := slot - 1;
    endif;
    if hit then
      checked[slot] := held;
      slot := slot + 1;
    endif;
    checked_count := slot;
    if checked_count = 0 then
      undefine checked;
    endif;

    -- Vector register
    if vector != NO_VECTOR then
      held := vector;
      held_valid := true;
    elsif hit then
      held_valid := false;
      undefine held;
    endif;
  end;
end;

-- Ownership and pins

function sequencer_pinned(): boolean;
begin
  return sequencer.valid & !(UNPIN_ONE_READ_EARLY & sequencer.index = READS-1);
end;

function pins_expected(e: entry_t): pin_t;
var
  n: pin_t;
begin
  n := 0;
  for s: slot_t do
    if s < checked_count then
      if in_window(checked[s], e) then
        n := n + 1;
      endif;
    endif;
  end;
  if sequencer_pinned() then
    if in_window(sequencer.window, e) then
      n := n + 1;
    endif;
  endif;
  return n;
end;

invariant "pin count is the number of blocks that hold the tile"
  forall e: entry_t do
    cache[e].pins = pins_expected(e)
  endforall;

function block_held(w: window_t): boolean;
begin
  for c: column_t do
    if !holds(entry_of(w + c), w + c) then
      return false;
    endif;
  end;
  return true;
end;

invariant "a waiting or issuing block's tiles stay in their entries"
  (forall s: slot_t do s < checked_count -> block_held(checked[s]) endforall)
  & (sequencer_pinned() -> block_held(sequencer.window));

-- Deadlock freedom

liveness "the pipeline can always drain"
  !held_valid & checked_count = 0 & !sequencer.valid & !port_b.valid & !ar.valid & !r_register.valid
  & forall e: entry_t do cache[e].state != filling endforall
  & forall i: id_t do !bus[i].valid endforall;
