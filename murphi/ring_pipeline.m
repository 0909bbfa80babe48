-- Ring admission and retirement pipeline, one rule firing per clock cycle

const
  RING: 8;          -- ring columns (64 in the product)
  WIDTH: 2;         -- window width in columns (16)
  CHUNK: 2;         -- columns the band reader writes at a time (16)
  SEQ: 16;          -- column sequence numbers wrap here, at least 2 * RING
  SLOTS: 2;         -- windows the engines hold at once
  TABLE: 2;         -- band table entries
  NBAND: 3;         -- bands in the run
  NBUF: 2;          -- frame buffers

type
  Seq: 0..SEQ-1;
  Slot: 0..RING-1;
  BandId: 0..NBAND-1;
  BufId: 0..NBUF-1;
  Col: 0..7;
  WinRow: 0..1;
  Count: 0..RING * 2;
  ReaderPhase: enum {P_IDLE, P_STARTED, P_RESERVED};
  Window: record band: BandId; b: BufId; col: Col; row: WinRow; slot: Slot; end;
  Tag: record band: BandId; col: Col; end;

var
  -- band table written by the reader at band start
  table: array[0..TABLE-1] of record band: BandId; start: Seq; ncols: Col; end;
  head: 0..TABLE-1;
  used: 0..TABLE;

  -- pointers: written, reserved, admitted, retired
  w_seq: Seq;
  wr_seq: Seq;
  a_seq: Seq;
  r_seq: Seq;
  a_row: WinRow;

  outstanding: array[Slot] of Count;
  win: record valid: boolean; m: Window; end;
  done_q: record valid: boolean; slot: Slot; end;

  -- frame control
  kill: array[BufId] of boolean;
  flush_sent: array[BufId] of boolean;

  -- band reader
  reader: record band: 0..NBAND; phase: ReaderPhase; chunk: 0..3; col: 0..CHUNK; end;

  -- engines and the ring contents
  engine: array[0..SLOTS-1] of record valid: boolean; m: Window; end;
  ring: array[Slot] of Tag;
  expect: array[BandId] of record col: 0..8; row: WinRow; end;

------------------------------------------------------------------------------
-- Band list

function band_buf(n: BandId): BufId;
begin
  if n = 1 then return 1; else return 0; end;
end;

function band_cols(n: BandId): Col;
begin
  switch n
  case 0: return 5;
  case 1: return 3;
  else return 2;
  end;
end;

function band_rows(n: BandId): WinRow;
begin
  if n = 0 then return 1; else return 0; end;
end;

function dist(hi: Seq; lo: Seq): Count;
begin
  return (hi + SEQ - lo) % SEQ;
end;

function covers(m: Window; s: Slot): boolean;
begin
  return (s + RING - m.slot) % RING < WIDTH;
end;

function in_use(s: Slot): boolean;
begin
  if win.valid then
    if covers(win.m, s) then return true; end;
  end;
  for i := 0 to SLOTS - 1 do
    if engine[i].valid then
      if covers(engine[i].m, s) then return true; end;
    end;
  end;
  return false;
end;

startstate
begin
  undefine table;
  head := 0;
  used := 0;
  w_seq := 0;
  wr_seq := 0;
  a_seq := 0;
  r_seq := 0;
  a_row := 0;
  for s: Slot do outstanding[s] := 0; end;
  undefine win;
  win.valid := false;
  undefine done_q;
  done_q.valid := false;
  for b: BufId do
    kill[b] := false;
    flush_sent[b] := false;
  end;
  reader.band := 0;
  reader.phase := P_IDLE;
  undefine reader.chunk;
  undefine reader.col;
  undefine engine;
  for i := 0 to SLOTS - 1 do engine[i].valid := false; end;
  undefine ring;
  for n: BandId do
    expect[n].col := 0;
    expect[n].row := 0;
  end;
end;

------------------------------------------------------------------------------
-- One clock cycle. The parameters are the inputs of the cycle: win_ready,
-- which engine window is reported done, whether the band reader moves (its
-- SDRAM reads may be slow) and which frame, if any, frame control kills.

ruleset ready: boolean; done_pick: 0..SLOTS; reader_moves: boolean; kill_pick: 0..NBUF do
rule "clock"
  -- win_ready only with a free engine slot
  (!ready | exists i: 0..SLOTS-1 do !engine[i].valid end)
  & (done_pick = 0 | engine[done_pick - 1].valid)
  & (kill_pick = 0 | !kill[kill_pick - 1])
==>
var
  take: boolean;
  load: boolean;
  nw: Window;
  e_band: BandId; e_start: Seq; e_ncols: Col; j: Col;
  n_a: Seq; n_row: WinRow; pop: boolean;
  n_w: Seq; n_wr: Seq; n_r: Seq;
  cols: Col; s: Slot; free: 0..SLOTS;
  n_flush: array[BufId] of boolean;
begin
  take := win.valid & ready;
  load := false;
  pop := false;
  n_a := a_seq;
  n_row := a_row;
  n_w := w_seq;
  n_wr := wr_seq;
  n_r := r_seq;

  -- Admission. It acts only when the window register is empty or being
  -- taken, and does one thing a cycle: load a window, pass a column without
  -- windows, or pop a finished band.
  if used > 0 & (!win.valid | take) then
    e_band := table[head].band;
    e_start := table[head].start;
    e_ncols := table[head].ncols;
    j := dist(a_seq, e_start);
    if kill[band_buf(e_band)] then
      if j = e_ncols then
        pop := true;
      elsif a_seq != w_seq then
        n_a := (a_seq + 1) % SEQ;
      end;
    elsif j = e_ncols then
      assert expect[e_band].col = e_ncols - WIDTH + 1 "band popped before its last window";
      pop := true;
    elsif j + WIDTH <= e_ncols then
      if dist(w_seq, a_seq) >= WIDTH then
        load := true;
        nw.band := e_band;
        nw.b := band_buf(e_band);
        nw.col := j;
        nw.row := a_row;
        nw.slot := a_seq % RING;
        if a_row = band_rows(e_band) then
          n_row := 0;
          n_a := (a_seq + 1) % SEQ;
        else
          n_row := a_row + 1;
        end;
      end;
    elsif a_seq != w_seq then
      n_a := (a_seq + 1) % SEQ;
    end;
  end;

  -- Check every window loaded: order, data, and never after its flush
  if load then
    assert !flush_sent[nw.b] "window of a flushed frame admitted";
    assert expect[nw.band].col = nw.col & expect[nw.band].row = nw.row "window out of order";
    for k := 0 to WIDTH - 1 do
      s := (nw.slot + k) % RING;
      assert !isundefined(ring[s].band) "window admitted before its column was written";
      assert ring[s].band = nw.band & ring[s].col = nw.col + k "window admitted on wrong cells";
    end;
    if nw.row = band_rows(nw.band) then
      expect[nw.band].col := expect[nw.band].col + 1;
      expect[nw.band].row := 0;
    else
      expect[nw.band].row := nw.row + 1;
    end;
  end;

  -- Retirement reads the outstanding count as registered. The count starts
  -- when the engines take a window, so the window register is checked too.
  if r_seq != a_seq then
    if outstanding[r_seq % RING] = 0 & !(win.valid & win.m.slot = r_seq % RING) then
      n_r := (r_seq + 1) % SEQ;
      undefine ring[r_seq % RING];
    end;
  end;

  -- Outstanding counts: increment when the engines take a window, decrement
  -- one cycle after its done report
  if take then
    outstanding[win.m.slot] := outstanding[win.m.slot] + 1;
  end;
  if done_q.valid then
    assert outstanding[done_q.slot] > 0 "done without an outstanding window";
    outstanding[done_q.slot] := outstanding[done_q.slot] - 1;
  end;

  -- Engines: take the window register, report one window done
  if done_pick > 0 then
    done_q.valid := true;
    done_q.slot := engine[done_pick - 1].m.slot;
    engine[done_pick - 1].valid := false;
    undefine engine[done_pick - 1].m;
  else
    done_q.valid := false;
    undefine done_q.slot;
  end;
  if take then
    assert !flush_sent[win.m.b] "window reaches the engines after its frame's flush";
    free := SLOTS;
    for i := SLOTS - 1 to 0 by -1 do
      if !engine[i].valid & !(done_pick = i + 1) then free := i; end;
    end;
    engine[free].valid := true;
    engine[free].m := win.m;
  end;

  -- Flush: frame control asks for it once no window of the frame is in the
  -- window register
  for b: BufId do
    n_flush[b] := flush_sent[b];
    if kill[b] & !flush_sent[b] then
      if !(win.valid & win.m.b = b) then n_flush[b] := true; end;
    end;
  end;

  -- Band reader: one step a cycle when its reads allow
  if reader_moves & reader.band < NBAND then
    switch reader.phase
    case P_IDLE:
      if kill[band_buf(reader.band)] then
        reader.band := reader.band + 1;
      elsif used < TABLE then
        table[(head + used) % TABLE].band := reader.band;
        table[(head + used) % TABLE].start := wr_seq;
        table[(head + used) % TABLE].ncols := band_cols(reader.band);
        used := used + 1;
        reader.phase := P_STARTED;
        reader.chunk := 0;
      end;
    case P_STARTED, P_RESERVED:
      if kill[band_buf(reader.band)] then
        -- abort: drop the reservation and cut the band at what was written
        n_wr := w_seq;
        for i := 0 to TABLE - 1 do
          if i < used then
            if table[(head + i) % TABLE].band = reader.band then
              table[(head + i) % TABLE].ncols := dist(w_seq, table[(head + i) % TABLE].start);
            end;
          end;
        end;
        reader.band := reader.band + 1;
        reader.phase := P_IDLE;
        undefine reader.chunk;
        undefine reader.col;
      else
        cols := band_cols(reader.band) - reader.chunk * CHUNK;
        if cols > CHUNK then cols := CHUNK; end;
        if reader.phase = P_STARTED then
          if dist(wr_seq, r_seq) + cols <= RING then
            n_wr := (wr_seq + cols) % SEQ;
            reader.phase := P_RESERVED;
            reader.col := 0;
          end;
        elsif reader.col < cols then
          s := (w_seq + reader.col) % RING;
          assert !in_use(s) "ring column rewritten while in use";
          ring[s].band := reader.band;
          ring[s].col := reader.chunk * CHUNK + reader.col;
          reader.col := reader.col + 1;
        else
          n_w := (w_seq + cols) % SEQ;
          undefine reader.col;
          if (reader.chunk + 1) * CHUNK >= band_cols(reader.band) then
            reader.band := reader.band + 1;
            reader.phase := P_IDLE;
            undefine reader.chunk;
          else
            reader.chunk := reader.chunk + 1;
            reader.phase := P_STARTED;
          end;
        end;
      end;
    end;
  end;

  -- Window register
  if load then
    win.valid := true;
    win.m := nw;
  elsif take then
    win.valid := false;
    undefine win.m;
  end;

  -- Band table head
  if pop then
    undefine table[head];
    head := (head + 1) % TABLE;
    used := used - 1;
    n_row := 0;
  end;

  a_seq := n_a;
  a_row := n_row;
  w_seq := n_w;
  wr_seq := n_wr;
  r_seq := n_r;
  for b: BufId do flush_sent[b] := n_flush[b]; end;
  if kill_pick > 0 then kill[kill_pick - 1] := true; end;
end;
end;

------------------------------------------------------------------------------
-- Properties

invariant "pointers in ring order"
  dist(a_seq, r_seq) <= dist(w_seq, r_seq) & dist(w_seq, r_seq) <= dist(wr_seq, r_seq)
  & dist(wr_seq, r_seq) <= RING;

invariant "every engine window is counted at its first column"
  forall s: Slot do
    outstanding[s] = (done_q.valid & done_q.slot = s ? 1 : 0)
      + (engine[0].valid & engine[0].m.slot = s ? 1 : 0)
      + (engine[1].valid & engine[1].m.slot = s ? 1 : 0)
  end;

invariant "a flushed frame leaves the engines"
  forall b: BufId do
    flush_sent[b] -> !(win.valid & win.m.b = b)
  end;

-- The clock rule always fires, so a deadlock shows as a state from which
-- the end of the run cannot be reached.
liveness "every run can finish"
  reader.band = NBAND & used = 0 & !win.valid & !done_q.valid
  & a_seq = w_seq & r_seq = w_seq & wr_seq = w_seq
  & forall i: 0..SLOTS-1 do !engine[i].valid end;
