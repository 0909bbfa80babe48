-- Pyramid buffer ownership protocol

const
  NCAM: 1;          -- cameras
  NROW: 1;          -- cell rows of a frame, and bands (band n reads row n)
  ARBCAP: 2;        -- arbiter command queue
  STREAMCAP: 3;     -- cells between channel unit and writer
  LINKCAP: 2;       -- pulse links into frame control
  FRAMES: 3;        -- frames each camera sends
  LOSSES: 1;        -- clock losses of each camera
  RESETS: 1;        -- SDRAM resets

type
  Cam: 0..NCAM-1;
  Buf: 0..2*NCAM-1;
  Fno: 0..3;
  Row: 0..NROW-1;
  RowCount: 0..NROW;
  Status: enum {ST_GOOD, ST_PARTIAL, ST_BAD, ST_LOST};
  BufState: enum {B_FREE, B_OPEN, B_KILLED, B_CLOSED};

  CapState: enum {C_IDLE, C_FRAME, C_LOST};
  CapEvent: enum {EV_START, EV_END_GOOD, EV_END_BAD, EV_LOST, EV_RECOVERED};
  CapMsg: record kind: CapEvent; f: Fno; end;
  StreamKind: enum {S_START, S_ROW};
  StreamMsg: record kind: StreamKind; f: Fno; r: Row; end;

  WriterKind: enum {W_ROW_DONE, W_WRITTEN};
  WriterMsg: record kind: WriterKind; f: Fno; r: Row; end;

  CmdKind: enum {A_WRITE, A_READ};
  Cmd: record kind: CmdKind; b: Buf; f: Fno; r: Row; end;
  Word: record valid: boolean; f: Fno; r: Row; end;

var
  -- capture and channel unit of each camera
  cap: array[Cam] of record st: CapState; f: Fno; rows: RowCount; next: Fno; end;
  frames_left: array[Cam] of 0..FRAMES;
  losses_left: array[Cam] of 0..LOSSES;
  cap_link: array[Cam] of record n: 0..LINKCAP; q: array[0..LINKCAP-1] of CapMsg; end;
  stream: array[Cam] of record n: 0..STREAMCAP; q: array[0..STREAMCAP-1] of StreamMsg; end;

  -- pyramid writer
  writer: array[Cam] of record active: boolean; f: Fno; end;
  writer_link: array[Cam] of record n: 0..LINKCAP; q: array[0..LINKCAP-1] of WriterMsg; end;

  -- arbiter queue and SDRAM
  arb: record n: 0..ARBCAP; q: array[0..ARBCAP-1] of Cmd; end;
  mem: array[Buf] of array[Row] of Word;
  resets_left: 0..RESETS;
  reset_seen: boolean;

  -- band reader
  reader: record
    busy: boolean; b: Buf; f: Fno; band: Row;
    issued: boolean; pending: boolean; failed: boolean; wrong: boolean;
  end;

  -- engines, as bands of windows in flight for each buffer
  windows: array[Buf] of 0..NROW;

  -- frame control
  fc: array[Buf] of record
    st: BufState; f: Fno; ended: boolean; written: boolean;
    rows: RowCount; next_band: RowCount; bands_done: RowCount;
    status: Status; flushing: boolean; sent: boolean; later: boolean;
  end;
  unsettled: array[Buf] of boolean;
  fc_cam: array[Cam] of record lost: boolean; capturing: boolean; f: Fno; taken: boolean; end;

  -- close receiver
  expect: array[Buf] of record open: boolean; f: Fno; bad_data: boolean; later: boolean; end;

------------------------------------------------------------------------------
-- Functions

function buf_of(c: Cam; f: Fno): Buf;
begin
  return 2 * c + (f % 2);
end;

function cam_of(b: Buf): Cam;
begin
  return b / 2;
end;

-- the other buffer of the same camera
function pair_of(b: Buf): Buf;
begin
  return 2 * (b / 2) + 1 - b % 2;
end;

-- drop_buffer[b]
function drop(b: Buf): boolean;
begin
  return !(fc[b].st = B_OPEN & !fc[b].written);
end;

function killed(b: Buf): boolean;
begin
  return fc[b].st != B_OPEN;
end;

procedure kill(b: Buf; s: Status);
begin
  fc[b].st := B_KILLED;
  fc[b].status := s;
  fc[b].flushing := windows[b] > 0;
  if !fc[b].written then unsettled[b] := true; end;
end;

-- close_valid has no ready, so the receiver takes the close when it is sent
procedure send_close(b: Buf);
var s: Status;
begin
  s := fc[b].status;
  assert expect[b].open & expect[b].f = fc[b].f "close of a frame that is not open";
  assert !expect[b].later "close before the close of an earlier frame of its camera";
  if s = ST_GOOD | s = ST_PARTIAL then
    assert !expect[b].bad_data "frame published from wrong cells";
  end;
  expect[b].open := false;
  undefine expect[b].f;
  undefine expect[b].bad_data;
  undefine expect[b].later;
  if expect[pair_of(b)].open then expect[pair_of(b)].later := false; end;
  fc[b].sent := true;
  if fc[pair_of(b)].st != B_FREE then fc[pair_of(b)].later := false; end;
end;

-- The frame is closed at once. Its close is sent in the same step unless an earlier frame of its
-- camera has not sent its own, which keeps the states of the other closes as they were.
procedure close(b: Buf; s: Status);
begin
  assert windows[b] = 0 "close before every window is done";
  fc[b].st := B_CLOSED;
  fc[b].status := s;
  fc[b].sent := false;
  if !fc[b].later then send_close(b); end;
end;

procedure clear_buffer(b: Buf);
begin
  fc[b].st := B_FREE;
  undefine fc[b].f;
  undefine fc[b].ended;
  undefine fc[b].written;
  undefine fc[b].rows;
  undefine fc[b].next_band;
  undefine fc[b].bands_done;
  undefine fc[b].status;
  undefine fc[b].flushing;
  undefine fc[b].sent;
  undefine fc[b].later;
end;

procedure pop_cap(c: Cam);
begin
  for i := 0 to LINKCAP - 2 do
    if i + 1 < cap_link[c].n then cap_link[c].q[i] := cap_link[c].q[i + 1]; end;
  end;
  undefine cap_link[c].q[cap_link[c].n - 1];
  cap_link[c].n := cap_link[c].n - 1;
end;

procedure push_cap(c: Cam; k: CapEvent; f: Fno);
begin
  cap_link[c].q[cap_link[c].n].kind := k;
  if k = EV_LOST | k = EV_RECOVERED then
    undefine cap_link[c].q[cap_link[c].n].f;
  else
    cap_link[c].q[cap_link[c].n].f := f;
  end;
  cap_link[c].n := cap_link[c].n + 1;
end;

procedure push_stream(c: Cam; k: StreamKind; f: Fno; r: Row);
begin
  stream[c].q[stream[c].n].kind := k;
  stream[c].q[stream[c].n].f := f;
  if k = S_ROW then
    stream[c].q[stream[c].n].r := r;
  else
    undefine stream[c].q[stream[c].n].r;
  end;
  stream[c].n := stream[c].n + 1;
end;

procedure pop_stream(c: Cam);
begin
  for i := 0 to STREAMCAP - 2 do
    if i + 1 < stream[c].n then stream[c].q[i] := stream[c].q[i + 1]; end;
  end;
  undefine stream[c].q[stream[c].n - 1];
  stream[c].n := stream[c].n - 1;
end;

procedure push_writer(c: Cam; k: WriterKind; f: Fno; r: Row);
begin
  writer_link[c].q[writer_link[c].n].kind := k;
  writer_link[c].q[writer_link[c].n].f := f;
  if k = W_ROW_DONE then
    writer_link[c].q[writer_link[c].n].r := r;
  else
    undefine writer_link[c].q[writer_link[c].n].r;
  end;
  writer_link[c].n := writer_link[c].n + 1;
end;

procedure pop_writer(c: Cam);
begin
  for i := 0 to LINKCAP - 2 do
    if i + 1 < writer_link[c].n then writer_link[c].q[i] := writer_link[c].q[i + 1]; end;
  end;
  undefine writer_link[c].q[writer_link[c].n - 1];
  writer_link[c].n := writer_link[c].n - 1;
end;

procedure push_arb(k: CmdKind; b: Buf; f: Fno; r: Row);
begin
  arb.q[arb.n].kind := k;
  arb.q[arb.n].b := b;
  arb.q[arb.n].f := f;
  arb.q[arb.n].r := r;
  arb.n := arb.n + 1;
end;

procedure pop_arb();
begin
  for i := 0 to ARBCAP - 2 do
    if i + 1 < arb.n then arb.q[i] := arb.q[i + 1]; end;
  end;
  undefine arb.q[arb.n - 1];
  arb.n := arb.n - 1;
end;

startstate
begin
  undefine cap;
  undefine cap_link;
  undefine stream;
  undefine writer;
  undefine writer_link;
  undefine fc_cam;
  for c: Cam do
    cap[c].st := C_IDLE;
    cap[c].next := 0;
    frames_left[c] := FRAMES;
    losses_left[c] := LOSSES;
    cap_link[c].n := 0;
    stream[c].n := 0;
    writer[c].active := false;
    writer_link[c].n := 0;
    fc_cam[c].lost := false;
    fc_cam[c].capturing := false;
  end;
  undefine arb;
  arb.n := 0;
  undefine mem;
  undefine expect;
  for b: Buf do
    for r: Row do mem[b][r].valid := false; end;
    windows[b] := 0;
    clear_buffer(b);
    unsettled[b] := false;
    expect[b].open := false;
  end;
  resets_left := RESETS;
  reset_seen := false;
  undefine reader;
  reader.busy := false;
end;

------------------------------------------------------------------------------
-- Capture and channel unit

ruleset c: Cam do

  rule "capture frame start"
    cap[c].st = C_IDLE & frames_left[c] > 0 & cap_link[c].n < LINKCAP & stream[c].n < STREAMCAP
  ==>
  begin
    frames_left[c] := frames_left[c] - 1;
    push_cap(c, EV_START, cap[c].next);
    push_stream(c, S_START, cap[c].next, 0);
    cap[c].st := C_FRAME;
    cap[c].f := cap[c].next;
    cap[c].rows := 0;
    cap[c].next := (cap[c].next + 1) % 4;
  end;

  rule "capture row"
    cap[c].st = C_FRAME & cap[c].rows < NROW & stream[c].n < STREAMCAP
  ==>
  begin
    push_stream(c, S_ROW, cap[c].f, cap[c].rows);
    cap[c].rows := cap[c].rows + 1;
  end;

  rule "capture end good"
    cap[c].st = C_FRAME & cap[c].rows = NROW & cap_link[c].n < LINKCAP
  ==>
  begin
    push_cap(c, EV_END_GOOD, cap[c].f);
    cap[c].st := C_IDLE;
    undefine cap[c].f;
    undefine cap[c].rows;
  end;

  rule "capture end bad"
    cap[c].st = C_FRAME & cap_link[c].n < LINKCAP
  ==>
  begin
    push_cap(c, EV_END_BAD, cap[c].f);
    cap[c].st := C_IDLE;
    undefine cap[c].f;
    undefine cap[c].rows;
  end;

  -- The clock monitor flags a loss 100 us after the last edge, so the
  -- channel unit has taken every word that came before it.
  rule "capture clock lost"
    cap[c].st != C_LOST & losses_left[c] > 0 & cap_link[c].n < LINKCAP
  ==>
  begin
    losses_left[c] := losses_left[c] - 1;
    push_cap(c, EV_LOST, 0);
    cap[c].st := C_LOST;
    undefine cap[c].f;
    undefine cap[c].rows;
  end;

  -- The monitor waits for 1 ms of steady clock, far longer than any cell or
  -- report takes to leave the flushed pipeline.
  rule "capture clock recovered"
    cap[c].st = C_LOST & cap_link[c].n < LINKCAP & stream[c].n = 0 & writer_link[c].n = 0
  ==>
  begin
    push_cap(c, EV_RECOVERED, 0);
    cap[c].st := C_IDLE;
    cap[c].next := 0;
  end;

------------------------------------------------------------------------------
-- Pyramid writer

  -- Frame control acts on frame_start within two cycles, while the first cell
  -- of a frame leaves the channel unit four lines after the start word.
  rule "writer takes frame start"
    stream[c].n > 0 & stream[c].q[0].kind = S_START
    & forall i: 0..LINKCAP-1 do i < cap_link[c].n -> cap_link[c].q[i].kind != EV_START end
  ==>
  begin
    writer[c].active := true;
    writer[c].f := stream[c].q[0].f;
    pop_stream(c);
  end;

  rule "writer takes row"
    stream[c].n > 0 & stream[c].q[0].kind = S_ROW
    & arb.n < ARBCAP & writer_link[c].n + 2 <= LINKCAP
  ==>
  var b: Buf; f: Fno; r: Row;
  begin
    f := stream[c].q[0].f;
    r := stream[c].q[0].r;
    b := buf_of(c, f);
    assert writer[c].active & writer[c].f = f "row outside its frame";
    if !drop(b) then
      assert fc[b].f = f "write into a buffer owned by another frame";
      assert !(reader.busy & reader.b = b & reader.f != f & reader.pending)
        "buffer written while read by another frame";
      -- the grant is the enqueue, which orders every later read behind it
      push_arb(A_WRITE, b, f, r);
      push_writer(c, W_ROW_DONE, f, r);
      if r = NROW - 1 then push_writer(c, W_WRITTEN, f, 0); end;
    end;
    if r = NROW - 1 then
      writer[c].active := false;
      undefine writer[c].f;
    end;
    pop_stream(c);
  end;

------------------------------------------------------------------------------
-- Frame control: camera events and writer reports

  rule "frame control takes capture event"
    cap_link[c].n > 0
  ==>
  var m: CapMsg; b: Buf;
  begin
    m := cap_link[c].q[0];
    switch m.kind
    case EV_START:
      assert !fc_cam[c].lost "frame start while lost";
      assert !fc_cam[c].capturing "frame start inside a frame";
      b := buf_of(c, m.f);
      fc_cam[c].capturing := true;
      fc_cam[c].f := m.f;
      if fc[b].st = B_FREE & !unsettled[b] then
        fc[b].st := B_OPEN;
        fc[b].f := m.f;
        fc[b].ended := false;
        fc[b].written := false;
        fc[b].rows := 0;
        fc[b].next_band := 0;
        fc[b].bands_done := 0;
        fc[b].flushing := false;
        fc[b].later := fc[pair_of(b)].st != B_FREE & !(fc[pair_of(b)].st = B_CLOSED & fc[pair_of(b)].sent);
        fc_cam[c].taken := true;
        expect[b].open := true;
        expect[b].f := m.f;
        expect[b].bad_data := false;
        expect[b].later := expect[pair_of(b)].open;
      else
        -- dropped: its cells may still pass the writer after this buffer frees
        fc_cam[c].taken := false;
        unsettled[b] := true;
      end;
    case EV_END_GOOD, EV_END_BAD:
      assert fc_cam[c].capturing & fc_cam[c].f = m.f "frame end of a frame not in capture";
      b := buf_of(c, m.f);
      if fc_cam[c].taken & fc[b].st != B_FREE then
        assert fc[b].f = m.f "frame end for a buffer owned by another frame";
        if fc[b].st = B_OPEN then
          if m.kind = EV_END_GOOD then
            fc[b].ended := true;
          else
            kill(b, ST_BAD);
          end;
        end;
      end;
      fc_cam[c].capturing := false;
      undefine fc_cam[c].f;
      undefine fc_cam[c].taken;
    case EV_LOST:
      assert !fc_cam[c].lost "loss while lost";
      fc_cam[c].lost := true;
      if fc_cam[c].capturing then
        b := buf_of(c, fc_cam[c].f);
        if fc_cam[c].taken & fc[b].st = B_OPEN then
          if fc[b].f = fc_cam[c].f then kill(b, ST_LOST); end;
        end;
        -- channel flush: the frame in progress leaves the stream and the writer
        for i := STREAMCAP - 1 to 0 by -1 do
          if i = stream[c].n - 1 then
            if stream[c].q[i].f = fc_cam[c].f then
              undefine stream[c].q[i];
              stream[c].n := stream[c].n - 1;
            end;
          end;
        end;
        if writer[c].active then
          if writer[c].f = fc_cam[c].f then
            writer[c].active := false;
            undefine writer[c].f;
          end;
        end;
      end;
      fc_cam[c].capturing := false;
      undefine fc_cam[c].f;
      undefine fc_cam[c].taken;
    case EV_RECOVERED:
      assert fc_cam[c].lost "recovery without loss";
      fc_cam[c].lost := false;
    end;
    pop_cap(c);
  end;

  rule "frame control takes writer report"
    writer_link[c].n > 0
  ==>
  var m: WriterMsg; b: Buf;
  begin
    m := writer_link[c].q[0];
    b := buf_of(c, m.f);
    -- a report of a frame closed early can arrive after its buffer is released
    if fc[b].st != B_FREE then
      assert fc[b].f = m.f "writer report for a buffer owned by another frame";
    end;
    if fc[b].st = B_OPEN then
      if m.kind = W_ROW_DONE then
        assert fc[b].rows = m.r "rows out of order";
        fc[b].rows := fc[b].rows + 1;
      else
        assert fc[b].rows = NROW "frame written before its last row";
        fc[b].written := true;
      end;
    end;
    pop_writer(c);
  end;

end;

------------------------------------------------------------------------------
-- Frame control: scheduler, close and release

ruleset b: Buf do

  -- band start is taken by the reader in the cycle it is raised
  rule "scheduler starts band"
    !reader.busy & fc[b].st = B_OPEN
    & fc[b].next_band < NROW & fc[b].rows > fc[b].next_band
  ==>
  begin
    reader.busy := true;
    reader.b := b;
    reader.f := fc[b].f;
    reader.band := fc[b].next_band;
    reader.issued := false;
    reader.pending := false;
    reader.failed := false;
    reader.wrong := false;
    fc[b].next_band := fc[b].next_band + 1;
  end;

  rule "close timer fires"
    fc[b].st = B_OPEN & fc[b].ended
  ==>
  begin
    kill(b, ST_PARTIAL);
  end;

  rule "close when last window done"
    fc[b].st = B_OPEN & fc[b].ended & fc[b].written & fc[b].bands_done = NROW & windows[b] = 0
  ==>
  begin
    close(b, ST_GOOD);
  end;

  rule "close killed frame"
    fc[b].st = B_KILLED & !fc[b].flushing & windows[b] = 0
  ==>
  begin
    close(b, fc[b].status);
  end;

  rule "send close in frame order"
    fc[b].st = B_CLOSED & !fc[b].sent & !fc[b].later
  ==>
  begin
    send_close(b);
  end;

  -- The cells left in a released buffer are of no use to anyone, so they are
  -- marked invalid, which any read of them before a new write will notice.
  rule "release buffer when reads drain"
    fc[b].st = B_CLOSED & fc[b].sent & !(reader.busy & reader.b = b)
  ==>
  begin
    clear_buffer(b);
    for r: Row do
      if mem[b][r].valid then
        mem[b][r].valid := false;
        undefine mem[b][r].f;
        undefine mem[b][r].r;
      end;
    end;
  end;

  -- The drain timer runs for longer than the channel unit, resamplers and
  -- writer take to pass the last cell of a frame after its end.
  rule "drain time passes after frame end"
    unsettled[b]
    & !(fc_cam[cam_of(b)].capturing & buf_of(cam_of(b), fc_cam[cam_of(b)].f) = b)
    & forall i: 0..STREAMCAP-1 do
        i < stream[cam_of(b)].n -> buf_of(cam_of(b), stream[cam_of(b)].q[i].f) != b end
    & forall i: 0..LINKCAP-1 do
        i < writer_link[cam_of(b)].n -> buf_of(cam_of(b), writer_link[cam_of(b)].q[i].f) != b end
  ==>
  begin
    unsettled[b] := false;
  end;

------------------------------------------------------------------------------
-- Engines

  rule "engine finishes windows"
    windows[b] > 0 & !fc[b].flushing
  ==>
  begin
    windows[b] := windows[b] - 1;
  end;

  -- every abandoned window is reported done, then flush_done
  rule "engine flushes frame"
    fc[b].st = B_KILLED & fc[b].flushing
  ==>
  begin
    windows[b] := 0;
    fc[b].flushing := false;
  end;

end;

rule "frame control takes SDRAM reset"
  reset_seen
==>
begin
  for b: Buf do
    if fc[b].st = B_OPEN then kill(b, ST_BAD); end;
  end;
  reset_seen := false;
end;

------------------------------------------------------------------------------
-- Band reader

-- port_up stays low after an SDRAM reset until the memory is initialized
-- again, long after frame control has taken sdram_reset_seen.
rule "reader issues read"
  reader.busy & !reader.issued & !killed(reader.b) & arb.n < ARBCAP & !reset_seen
==>
begin
  push_arb(A_READ, reader.b, reader.f, reader.band);
  reader.issued := true;
  reader.pending := true;
end;

-- band end is taken by frame control in the cycle it is raised
rule "reader ends band"
  reader.busy & !reader.pending & (reader.issued | killed(reader.b))
==>
var b: Buf;
begin
  b := reader.b;
  if fc[b].st = B_OPEN then
    if reader.failed then
      kill(b, ST_BAD);
    else
      assert reader.issued "aborted band of an open frame";
      fc[b].bands_done := fc[b].bands_done + 1;
      windows[b] := windows[b] + 1;
      -- the band's windows are scored on what was read
      if reader.wrong then expect[b].bad_data := true; end;
    end;
  end;
  undefine reader;
  reader.busy := false;
end;

------------------------------------------------------------------------------
-- Arbiter queue and SDRAM

rule "arbiter executes command"
  arb.n > 0
==>
var m: Cmd;
begin
  m := arb.q[0];
  if m.kind = A_WRITE then
    mem[m.b][m.r].valid := true;
    mem[m.b][m.r].f := m.f;
    mem[m.b][m.r].r := m.r;
  else
    assert reader.busy & reader.pending & reader.b = m.b "read data not expected";
    if !(mem[m.b][m.r].valid & mem[m.b][m.r].f = reader.f & mem[m.b][m.r].r = reader.band) then
      reader.wrong := true;
    end;
    reader.pending := false;
  end;
  pop_arb();
end;

-- Queued reads complete with an error, queued writes are lost and the
-- memory contents are gone.
rule "SDRAM reset"
  !reset_seen & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for i := 0 to ARBCAP - 1 do
    if i < arb.n then
      if arb.q[i].kind = A_READ then
        reader.failed := true;
        reader.pending := false;
      end;
    end;
  end;
  undefine arb;
  arb.n := 0;
  undefine mem;
  for b: Buf do
    for r: Row do mem[b][r].valid := false; end;
  end;
  reset_seen := true;
end;

------------------------------------------------------------------------------
-- Properties

invariant "frame control and receiver agree on open frames"
  forall b: Buf do
    (fc[b].st = B_OPEN | fc[b].st = B_KILLED) -> (expect[b].open & expect[b].f = fc[b].f)
  end;

invariant "reader works on a frame that holds its buffer"
  reader.busy -> (fc[reader.b].st != B_FREE & fc[reader.b].f = reader.f);

-- The environment is bounded and no rule undoes progress, so every run is
-- finite. It must end here, and any other state without a successor is a
-- deadlock that leaves a buffer held.
rule "everything settled"
  (forall b: Buf do fc[b].st = B_FREE end) & arb.n = 0 & !reader.busy
  & (forall c: Cam do stream[c].n = 0 & cap_link[c].n = 0 & writer_link[c].n = 0 end)
==>
begin
end;
