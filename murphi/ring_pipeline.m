-- Ring admission and retirement of sched_ring, one rule firing per clock cycle

const
  RING: 8;          -- ring columns (64)
  SEQ: 32;          -- absolute column numbers wrap here (4096)
  WIN: 2;           -- window width in columns (16)
  CHUNK: 2;         -- band columns the reader writes per chunk (16)
  MAXW: 4;          -- widest band in the run
  NBAND: 3;         -- bands in the run
  NBUF: 2;          -- frame buffers
  ENGINES: 2;       -- windows the engines hold at once
  KILLS: 1;         -- frames killed in a run
  QUIET: 8;         -- cycles in a row without progress

type
  Seq: 0..SEQ-1;
  Slot: 0..RING-1;
  BandId: 0..NBAND-1;
  BandNext: 0..NBAND;
  Buf: 0..NBUF-1;
  Col: 0..MAXW;
  Row: 0..1;
  Count: 0..4;
  Engine: 0..ENGINES-1;
  Window: record band: BandId; col: Col; row: Row; slot: Slot; end;
  Tag: record band: BandId; col: Col; end;
  ReaderPhase: enum {R_IDLE, R_WAIT, R_WRITE, R_FINISH, R_DRAIN};
  EndStatus: enum {END_OK, END_ABORT};

var
  -- band slots: 0 is the head, the newest is the reader's
  slot: array[0..1] of record
    valid: boolean; band: BandId; start: Seq;
    started: boolean; read_done: boolean; read_ok: boolean;
  end;
  retire_pointer: Seq;
  alloc_pointer: Seq;
  column_count: array[Slot] of Count;
  column_closed: array[Slot] of boolean;
  column_free: array[Slot] of boolean;
  retire: boolean;

  -- walker over the head band and its registered inputs
  walk_col: Col;
  walk_row: Row;
  head_column: Seq;
  head_in_ring: boolean;
  head_moved: boolean;
  head_ready: Col;
  head_wide: boolean;
  head_new: boolean;

  -- offered window and the one behind it, ring updates a cycle later
  win: record valid: boolean; m: Window; end;
  hold: record valid: boolean; m: Window; end;
  update_load: boolean;
  update_close: boolean;
  update_column: Slot;
  load_valid: boolean;
  load_buf: Buf;

  -- reader handshake
  start_valid: boolean;
  ring_limit: Col;
  reader_abort: boolean;

  -- band reader
  reader: record
    phase: ReaderPhase; band: BandId; base: Slot; chunk: 0..2; col: 0..CHUNK;
    cols_ready: Col; end_pulse: boolean; status: EndStatus;
  end;

  -- detect_sched: output slice, done register, windows in flight, kills and flushes
  slice: record valid: boolean; m: Window; end;
  spare: record valid: boolean; m: Window; end;
  done_q: record valid: boolean; col: Slot; buf: Buf; end;
  windows: array[Buf] of 0..12;
  killed: array[Buf] of boolean;
  flush_wanted: array[Buf] of boolean;
  flush_active: boolean;
  flush_buf: Buf;
  flush_valid: boolean;
  flush_done_q: boolean;
  next_band: BandNext;

  -- engines, the ring contents and what the checks expect
  engine: array[Engine] of record valid: boolean; m: Window; end;
  flush_pending: boolean;
  flush_pending_buf: Buf;
  flushed: array[Buf] of boolean;
  kills_left: 0..KILLS;
  quiet: 0..QUIET;
  ring: array[Slot] of Tag;
  expect: array[BandId] of record col: Col; row: Row; end;

------------------------------------------------------------------------------
-- Bands of the run: buffer, width and window rows

function band_buf(n: BandId): Buf;
begin
  if n = 1 then return 1; else return 0; end;
end;

function band_width(n: BandId): Col;
begin
  if n = 0 then return 4; else return 3; end;
end;

function band_last_row(n: BandId): Row;
begin
  if n = 0 then return 1; else return 0; end;
end;

function win_cols(n: BandId): Col;
begin
  return band_width(n) - WIN + 1;
end;

function chunks(n: BandId): 0..3;
begin
  return (band_width(n) + CHUNK - 1) / CHUNK;
end;

function seq_add(a: Seq; n: 0..SEQ): Seq;
begin
  return (a + n) % SEQ;
end;

function dist(hi: Seq; lo: Seq): Seq;
begin
  return (hi + SEQ - lo) % SEQ;
end;

function covers(m: Window; s: Slot): boolean;
begin
  return (s + RING - m.slot) % RING < WIN;
end;

function window_of(m: Window; b: Buf): boolean;
begin
  return band_buf(m.band) = b;
end;

-- A ring column is in use while any window that reads it is held anywhere
function in_use(s: Slot): boolean;
begin
  if win.valid then if covers(win.m, s) then return true; end; end;
  if hold.valid then if covers(hold.m, s) then return true; end; end;
  if slice.valid then if covers(slice.m, s) then return true; end; end;
  if spare.valid then if covers(spare.m, s) then return true; end; end;
  for e: Engine do
    if engine[e].valid then if covers(engine[e].m, s) then return true; end; end;
  end;
  return false;
end;

function queued(b: Buf): boolean;
begin
  if win.valid then if window_of(win.m, b) then return true; end; end;
  if hold.valid then if window_of(hold.m, b) then return true; end; end;
  if slice.valid then if window_of(slice.m, b) then return true; end; end;
  if spare.valid then if window_of(spare.m, b) then return true; end; end;
  return false;
end;

function held_windows(s: Slot): 0..8;
var n: 0..8;
begin
  n := 0;
  if win.valid then if win.m.slot = s then n := n + 1; end; end;
  if hold.valid then if hold.m.slot = s then n := n + 1; end; end;
  if slice.valid then if slice.m.slot = s then n := n + 1; end; end;
  if spare.valid then if spare.m.slot = s then n := n + 1; end; end;
  for e: Engine do
    if engine[e].valid then if engine[e].m.slot = s then n := n + 1; end; end;
  end;
  if done_q.valid then if done_q.col = s then n := n + 1; end; end;
  return n;
end;

function finished(): boolean;
begin
  return next_band = NBAND & !slot[0].valid & !slot[1].valid & reader.phase = R_IDLE & !reader.end_pulse
         & !start_valid & !win.valid & !hold.valid & !slice.valid & !spare.valid & !done_q.valid
         & !update_load & !update_close & !load_valid & retire_pointer = alloc_pointer & !retire
         & !flush_active & !flush_valid & !flush_done_q & !flush_pending
         & (forall b: Buf do !flush_wanted[b] end)
         & (forall e: Engine do !engine[e].valid end);
end;

startstate
begin
  undefine slot;
  for i := 0 to 1 do slot[i].valid := false; end;
  retire_pointer := 0;
  alloc_pointer := 0;
  for s: Slot do
    column_count[s] := 0;
    column_closed[s] := false;
    column_free[s] := false;
  end;
  retire := false;
  walk_col := 0;
  walk_row := 0;
  head_column := 0;
  head_in_ring := true;
  head_moved := true;
  head_ready := 0;
  head_wide := false;
  head_new := true;
  undefine win;
  win.valid := false;
  undefine hold;
  hold.valid := false;
  update_load := false;
  update_close := false;
  update_column := 0;
  load_valid := false;
  undefine load_buf;
  start_valid := false;
  ring_limit := 0;
  reader_abort := false;
  undefine reader;
  reader.phase := R_IDLE;
  reader.cols_ready := 0;
  reader.end_pulse := false;
  undefine slice;
  slice.valid := false;
  undefine spare;
  spare.valid := false;
  undefine done_q;
  done_q.valid := false;
  for b: Buf do
    windows[b] := 0;
    killed[b] := false;
    flush_wanted[b] := false;
    flushed[b] := false;
  end;
  flush_active := false;
  undefine flush_buf;
  flush_valid := false;
  flush_done_q := false;
  next_band := 0;
  undefine engine;
  for e: Engine do engine[e].valid := false; end;
  flush_pending := false;
  undefine flush_pending_buf;
  kills_left := KILLS;
  quiet := 0;
  undefine ring;
  for n: BandId do
    expect[n].col := 0;
    expect[n].row := 0;
  end;
end;

------------------------------------------------------------------------------
-- The reader can take a step in this cycle
function reader_can_move(): boolean;
var chunk_width: Col;
begin
  switch reader.phase
  case R_IDLE:
    return false;
  case R_WAIT:
    chunk_width := band_width(reader.band) - reader.chunk * CHUNK;
    if chunk_width > CHUNK then chunk_width := CHUNK; end;
    return reader.chunk * CHUNK + chunk_width <= ring_limit;
  else
    return true;
  end;
end;

-- One clock cycle. The parameters are the inputs of the cycle: whether the
-- engines take the offered window, which engine reports a window done, whether
-- the reader moves on and which frame is killed. The scheduler offers its next
-- band and the engines answer a flush as soon as they can.
--
-- An input is offered only when it changes something, and at most QUIET cycles
-- in a row pass in which neither an input nor a pipeline step moves the run
-- forward. Each of these happens a bounded number of times, so a run that can
-- no longer finish ends in a state with no rule enabled, which the verifier
-- reports as a deadlock.

ruleset take_in: boolean; done_pick: 0..ENGINES; reader_moves: boolean; kill_pick: 0..NBUF do
rule "clock"
  (done_pick = 0 | engine[done_pick - 1].valid)
  & (kill_pick = 0 | (kills_left > 0 & !killed[kill_pick - 1]))
  & (!take_in | (slice.valid & exists e: Engine do !engine[e].valid end))
  & (!reader_moves | reader_can_move())
  & (take_in | done_pick > 0 | reader_moves | kill_pick > 0 | quiet < QUIET)
  & !finished()
==>
var
  -- sched_ring combinational
  reader_slot: 0..1; reader_band: boolean;
  head_valid: boolean; head_buf: Buf; head_live: boolean; head_end: boolean; head_windows: boolean;
  head_full: boolean;
  head_cols: Col; head_ahead: Seq;
  walk_skip: boolean; walk_window: boolean; walk_tail: boolean; walk_close: boolean;
  head_finish: boolean; retire_slot: Slot; retire_next: boolean;
  band_room: boolean; add: boolean; add_slot: 0..1;
  out_free: boolean; ring_ready: boolean; new_window: Window;
  start_fire: boolean; end_valid: boolean;
  limit_room: Seq; limit_start: Seq;
  -- slice and engines
  slice_free: boolean; engine_take: boolean; free_engine: 0..ENGINES;
  done_now: boolean; done_window: Window;
  -- next state
  n_slot: array[0..1] of record
    valid: boolean; band: BandId; start: Seq;
    started: boolean; read_done: boolean; read_ok: boolean;
  end;
  n_alloc: Seq; n_retire: Seq;
  n_count: array[Slot] of Count; n_closed: array[Slot] of boolean; n_free: array[Slot] of boolean;
  n_walk_col: Col; n_walk_row: Row; n_head_column: Seq;
  n_win: record valid: boolean; m: Window; end;
  n_hold: record valid: boolean; m: Window; end;
  n_start_valid: boolean; n_limit: Col; n_abort: boolean;
  n_slice: record valid: boolean; m: Window; end;
  n_spare: record valid: boolean; m: Window; end;
  n_windows: array[Buf] of 0..12;
  n_flush_wanted: array[Buf] of boolean;
  n_flush_active: boolean; n_flush_valid: boolean;
  c: Col; s: Slot; chunk_width: Col; pick: 0..NBUF;
begin
  ---------------------------------------------------------------- sched_ring
  if slot[1].valid then reader_slot := 1; else reader_slot := 0; end;
  reader_band := slot[reader_slot].valid & !slot[reader_slot].read_done;
  end_valid := reader.end_pulse;
  start_fire := start_valid & reader.phase = R_IDLE;

  head_valid := slot[0].valid;
  if head_valid then
    head_buf := band_buf(slot[0].band);
    head_live := !killed[head_buf];
    head_end := walk_col = band_width(slot[0].band);
    head_windows := walk_col < win_cols(slot[0].band);
  else
    head_live := false;
    head_end := false;
    head_windows := false;
  end;
  head_ahead := dist(head_column, retire_pointer);

  -- columns of the head band in the ring, registered into head_ready
  if !head_valid then
    head_cols := 0;
  elsif !slot[0].started then
    head_cols := 0;
  elsif slot[0].read_done then
    if slot[0].read_ok then head_cols := band_width(slot[0].band); else head_cols := 0; end;
  else
    head_cols := reader.cols_ready;
  end;

  -- the first window column also needs the second chunk, or the whole band
  if head_valid then
    head_full := head_cols > CHUNK | head_cols = band_width(slot[0].band);
  else
    head_full := false;
  end;

  walk_skip := head_valid & !head_end & !head_live & slot[0].read_done & head_in_ring & !head_moved;
  walk_window := head_valid & !head_end & head_live & head_windows & !hold.valid & !head_new
                 & head_ready >= WIN + walk_col & (walk_col != 0 | head_wide);
  walk_tail := head_valid & !head_end & head_live & !head_windows & !head_new & head_ready >= 1 + walk_col;
  walk_close := walk_skip | walk_tail | (walk_window & walk_row = band_last_row(slot[0].band));
  head_finish := head_valid & head_end & slot[0].read_done;

  -- the retire decision is a register, taken from the free flag of the column at the pointer,
  -- or of the next column while one retires
  retire_slot := retire_pointer % RING;
  if retire then
    retire_next := seq_add(retire_pointer, 1) != alloc_pointer & column_free[(retire_slot + 1) % RING];
  else
    retire_next := retire_pointer != alloc_pointer & column_free[retire_slot];
  end;

  -- the scheduler starts no band of a killed frame
  band_room := !start_valid & !reader_band & !(slot[0].valid & slot[1].valid);
  add := band_room & next_band < NBAND;
  if add then
    if killed[band_buf(next_band)] then add := false; end;
  end;
  if head_finish then
    if slot[1].valid then add_slot := 1; else add_slot := 0; end;
  else
    if slot[0].valid then add_slot := 1; else add_slot := 0; end;
  end;

  ring_ready := !spare.valid;
  out_free := !win.valid | ring_ready;

  if walk_window then
    new_window.band := slot[0].band;
    new_window.col := walk_col;
    new_window.row := walk_row;
    new_window.slot := head_column % RING;

    -- every window is admitted once, in order, on the cells of its band
    assert !flushed[head_buf] "window of a flushed frame admitted";
    assert expect[new_window.band].col = walk_col & expect[new_window.band].row = walk_row
      "window out of order";
    for k := 0 to WIN - 1 do
      s := (new_window.slot + k) % RING;
      assert !isundefined(ring[s].band) "window admitted before its column was written";
      assert ring[s].band = new_window.band & ring[s].col = walk_col + k "window admitted on wrong cells";
    end;
    if walk_row = band_last_row(new_window.band) then
      expect[new_window.band].col := walk_col + 1;
      expect[new_window.band].row := 0;
    else
      expect[new_window.band].row := walk_row + 1;
    end;
  else
    undefine new_window;
  end;

  -- slots, reader handshake and band ends
  n_slot := slot;
  n_alloc := alloc_pointer;
  n_start_valid := start_valid;
  if end_valid & slot[reader_slot].valid then
    n_slot[reader_slot].read_done := true;
    n_slot[reader_slot].read_ok := reader.status = END_OK;
  end;
  if start_fire then
    n_start_valid := false;
    n_slot[reader_slot].started := true;
  end;
  if head_finish then
    if head_live & slot[0].read_ok then
      assert expect[slot[0].band].col = win_cols(slot[0].band) "band retired before its last window";
    end;
    n_slot[0] := slot[1];
    if slot[1].valid then
      n_slot[0].started := slot[1].started | start_fire;
      n_slot[0].read_done := slot[1].read_done | (end_valid & reader_slot = 1);
      if end_valid & reader_slot = 1 then
        n_slot[0].read_ok := reader.status = END_OK;
      end;
    end;
    n_slot[1].valid := false;
  end;
  if add then
    n_slot[add_slot].valid := true;
    n_slot[add_slot].band := next_band;
    n_slot[add_slot].start := alloc_pointer;
    n_slot[add_slot].started := false;
    n_slot[add_slot].read_done := false;
    n_slot[add_slot].read_ok := false;
    n_alloc := seq_add(alloc_pointer, band_width(next_band));
    n_start_valid := true;
  end;
  for i := 0 to 1 do
    if !n_slot[i].valid then undefine n_slot[i]; n_slot[i].valid := false; end;
  end;

  -- ring limit of the reader's band, in band columns
  if slot[reader_slot].valid then
    limit_start := slot[reader_slot].start;
    limit_room := dist(seq_add(retire_pointer, RING), limit_start);
    if limit_room >= SEQ / 2 then
      n_limit := 0;
    elsif limit_room > band_width(slot[reader_slot].band) then
      n_limit := band_width(slot[reader_slot].band);
    else
      n_limit := limit_room;
    end;
  else
    n_limit := ring_limit;
  end;

  n_abort := reader_band & slot[reader_slot].started;
  if n_abort then n_abort := killed[band_buf(slot[reader_slot].band)]; end;

  -- walker
  n_walk_col := walk_col;
  n_walk_row := walk_row;
  n_head_column := head_column;
  if head_finish then
    n_walk_col := 0;
    n_walk_row := 0;
    if slot[1].valid then n_head_column := slot[1].start; else n_head_column := alloc_pointer; end;
  elsif walk_close then
    n_walk_col := walk_col + 1;
    n_walk_row := 0;
    n_head_column := seq_add(head_column, 1);
  elsif walk_window then
    n_walk_row := walk_row + 1;
  end;

  -- window registers
  n_win := win;
  n_hold := hold;
  if out_free then
    if hold.valid then
      n_win := hold;
    elsif walk_window then
      n_win.valid := true;
      n_win.m := new_window;
    else
      n_win.valid := false;
    end;
    n_hold.valid := false;
  elsif walk_window then
    n_hold.valid := true;
    n_hold.m := new_window;
  end;
  if !n_win.valid then undefine n_win.m; end;
  if !n_hold.valid then undefine n_hold.m; end;

  -- column counts, closed marks and retirement
  for j: Slot do
    n_free[j] := column_closed[j] & column_count[j] = 0 & !(retire & retire_slot = j);
    n_count[j] := column_count[j];
    if update_load & update_column = j then n_count[j] := n_count[j] + 1; end;
    if done_q.valid & done_q.col = j then
      assert n_count[j] > 0 "done without a window in the column";
      n_count[j] := n_count[j] - 1;
    end;
    n_closed[j] := column_closed[j];
  end;
  if update_close then
    assert !(retire & retire_slot = update_column) "column closed as it retires";
    n_closed[update_column] := true;
  end;
  n_retire := retire_pointer;
  if retire then
    n_closed[retire_slot] := false;
    n_retire := seq_add(retire_pointer, 1);
    undefine ring[retire_slot];
  end;

  ---------------------------------------------------------------- band reader
  -- Chunks are read one at a time. A chunk waits for the ring limit, then
  -- writes its columns, and counts them ready once its last cell is written.
  reader.end_pulse := false;
  if start_fire then
    reader.phase := R_WAIT;
    reader.band := slot[reader_slot].band;
    reader.base := slot[reader_slot].start % RING;
    reader.chunk := 0;
    reader.cols_ready := 0;
    undefine reader.col;
  elsif (reader.phase = R_WAIT | reader.phase = R_WRITE | reader.phase = R_FINISH) & reader_abort then
    reader.phase := R_DRAIN;
    undefine reader.col;
  elsif reader_moves then
    switch reader.phase
    case R_WAIT:
      chunk_width := band_width(reader.band) - reader.chunk * CHUNK;
      if chunk_width > CHUNK then chunk_width := CHUNK; end;
      if reader.chunk * CHUNK + chunk_width <= ring_limit then
        reader.phase := R_WRITE;
        reader.col := 0;
      end;
    case R_WRITE:
      chunk_width := band_width(reader.band) - reader.chunk * CHUNK;
      if chunk_width > CHUNK then chunk_width := CHUNK; end;
      c := reader.chunk * CHUNK + reader.col;
      s := (reader.base + c) % RING;
      assert !in_use(s) "ring column rewritten while in use";
      ring[s].band := reader.band;
      ring[s].col := c;
      reader.col := reader.col + 1;
      if reader.col = chunk_width then
        reader.cols_ready := reader.cols_ready + chunk_width;
        undefine reader.col;
        if reader.chunk + 1 = chunks(reader.band) then
          reader.phase := R_FINISH;
        else
          reader.chunk := reader.chunk + 1;
          reader.phase := R_WAIT;
        end;
      end;
    case R_FINISH:
      reader.end_pulse := true;
      reader.status := END_OK;
      reader.phase := R_IDLE;
    case R_DRAIN:
      reader.end_pulse := true;
      reader.status := END_ABORT;
      reader.phase := R_IDLE;
    else
    end;
  end;
  if reader.phase = R_IDLE then
    undefine reader.band;
    undefine reader.base;
    undefine reader.chunk;
    undefine reader.col;
  end;
  if !reader.end_pulse then undefine reader.status; end;

  ---------------------------------------------------------------- detect_sched
  -- output slice toward the engines
  engine_take := false;
  free_engine := ENGINES;
  for e := ENGINES - 1 to 0 by -1 do
    if !engine[e].valid then free_engine := e; end;
  end;
  if slice.valid & take_in & free_engine < ENGINES then engine_take := true; end;
  slice_free := !slice.valid | engine_take;
  n_slice := slice;
  n_spare := spare;
  if slice_free then
    if spare.valid then
      n_slice := spare;
    elsif win.valid then
      n_slice := win;
    else
      n_slice.valid := false;
    end;
    n_spare.valid := false;
  elsif win.valid & !spare.valid then
    n_spare := win;
  end;
  if !n_slice.valid then undefine n_slice.m; end;
  if !n_spare.valid then undefine n_spare.m; end;

  -- engines: see a flush, answer it once none of its windows is left, take the
  -- offered window and report one window done
  if flush_valid then
    flush_pending := true;
    flush_pending_buf := flush_buf;
    flushed[flush_buf] := true;
  end;
  flush_done_q := false;
  if flush_pending then
    if !exists e: Engine do engine[e].valid & window_of(engine[e].m, flush_pending_buf) end then
      flush_done_q := true;
      flush_pending := false;
      undefine flush_pending_buf;
    end;
  end;
  done_now := done_pick > 0;
  if done_now then
    done_window := engine[done_pick - 1].m;
    engine[done_pick - 1].valid := false;
    undefine engine[done_pick - 1].m;
  else
    undefine done_window;
  end;
  if engine_take then
    assert !flushed[band_buf(slice.m.band)] "window reaches the engines after its frame's flush";
    engine[free_engine].valid := true;
    engine[free_engine].m := slice.m;
  end;

  -- windows in flight per buffer, counted at the walker's load
  for b: Buf do
    n_windows[b] := windows[b];
    if load_valid & load_buf = b then n_windows[b] := n_windows[b] + 1; end;
    if done_q.valid & done_q.buf = b then n_windows[b] := n_windows[b] - 1; end;
  end;

  -- flush one killed frame at a time, once none of its windows is queued
  n_flush_wanted := flush_wanted;
  n_flush_active := flush_active;
  n_flush_valid := false;
  if flush_active then
    if flush_done_q then
      n_flush_active := false;
      n_flush_wanted[flush_buf] := false;
    end;
  else
    pick := NBUF;
    for b := NBUF - 1 to 0 by -1 do
      if flush_wanted[b] & !queued(b) then pick := b; end;
    end;
    if pick < NBUF then
      if windows[pick] = 0 then
        n_flush_wanted[pick] := false;
      else
        n_flush_active := true;
        flush_buf := pick;
        n_flush_valid := true;
      end;
    end;
  end;
  if kill_pick > 0 then
    killed[kill_pick - 1] := true;
    n_flush_wanted[kill_pick - 1] := true;
    kills_left := kills_left - 1;
  end;
  -- count the cycles in a row in which nothing moves forward
  if take_in | done_pick > 0 | reader_moves | kill_pick > 0 | retire | walk_window | walk_close | head_finish
     | add | start_fire | end_valid | n_flush_valid | flush_done_q | (win.valid & ring_ready) then
    quiet := 0;
  else
    quiet := quiet + 1;
  end;
  if !n_flush_active then undefine flush_buf; end;


  ---------------------------------------------------------------- registers
  if add then next_band := next_band + 1; end;
  for n := 0 to NBAND - 1 do
    if next_band = n then
      if killed[band_buf(n)] then next_band := n + 1; end;
    end;
  end;

  if done_now then
    done_q.valid := true;
    done_q.col := done_window.slot;
    done_q.buf := band_buf(done_window.band);
  else
    done_q.valid := false;
    undefine done_q.col;
    undefine done_q.buf;
  end;

  slot := n_slot;
  alloc_pointer := n_alloc;
  retire_pointer := n_retire;
  column_count := n_count;
  column_closed := n_closed;
  column_free := n_free;
  retire := retire_next;
  update_column := head_column % RING;
  walk_col := n_walk_col;
  walk_row := n_walk_row;
  head_column := n_head_column;
  head_in_ring := head_ahead < RING;
  head_moved := head_finish | walk_skip | walk_tail | walk_window;
  head_ready := head_cols;
  head_wide := head_full;
  head_new := head_finish | (add & add_slot = 0);
  win := n_win;
  hold := n_hold;
  update_load := walk_window;
  update_close := walk_close;
  load_valid := walk_window;
  if walk_window then load_buf := head_buf; else undefine load_buf; end;
  start_valid := n_start_valid;
  ring_limit := n_limit;
  reader_abort := n_abort;
  slice := n_slice;
  spare := n_spare;
  windows := n_windows;
  flush_wanted := n_flush_wanted;
  flush_active := n_flush_active;
  flush_valid := n_flush_valid;
end;
end;

------------------------------------------------------------------------------
-- Properties

invariant "pointers in ring order"
  dist(head_column, retire_pointer) <= dist(alloc_pointer, retire_pointer)
  & dist(alloc_pointer, retire_pointer) <= RING + MAXW;

invariant "every held window is counted at its first column"
  forall s: Slot do
    column_count[s] + (update_load & update_column = s ? 1 : 0) = held_windows(s)
  end;

invariant "a flushed frame leaves the engines"
  forall b: Buf do
    flushed[b] -> !queued(b)
  end;

-- Every run must end here
rule "run finished"
  finished()
==>
begin
end;
