-- Roraima-SEQ message protocol

const
  SLOTS: 2;
  PLANES: 2;
  WORDS: 2;
  CELLS: 3;
  SESSIONS: 2;
  GENS: 2;
  LIFE: 2;
  CREDITS: 1;
  COUNT_MOD: 3;

  -- Protocol rules, each turned off by one counterexample run
  GEN_CHECK: true;
  ACK_CANCELS_PENDING: true;
  TIMEOUT_AFTER_LAST_WORD: true;
  SESSION_IN_HEADER: true;
  SESSION_IN_FLITS: true;
  SENT_COUNT: true;
  ACK_DUPLICATES: true;

type
  slot_t: 0..SLOTS-1;
  plane_t: 0..PLANES-1;
  word_t: 0..WORDS-1;
  gen_t: 0..GENS-1;
  seq_t: 0..CELLS-1;
  next_t: 0..CELLS;
  session_t: 0..SESSIONS-1;
  age_t: 0..LIFE-1;
  count_t: 0..COUNT_MOD-1;
  tag_t: 0..SESSIONS*CELLS-1;

  slot_state_t: enum { FREE, WRITING, HELD };
  frame_kind_t: enum { NO_FRAME, CELL, SYNC };
  flit_kind_t: enum { NO_FLIT, ACK, NACK, CREDIT };

  slot_rec: record
    state: slot_state_t;
    gen: gen_t;
    seq: seq_t;
    plane: plane_t;
    pending: boolean;
  end;

  -- Cell copy or sync frame, from the transmit buffer to the far end
  frame_rec: record
    kind: frame_kind_t;
    session: session_t;
    count: count_t;
    seq: seq_t;
    slot: slot_t;
    gen: gen_t;
    data: array [word_t] of tag_t;
    age: age_t;
  end;

  -- Flit on the receive lanes
  flit_rec: record
    kind: flit_kind_t;
    session: session_t;
    slot: slot_t;
    gen: gen_t;
    credit: count_t;
    age: age_t;
  end;

var
  -- Top
  session: session_t;
  next_seq: next_t;
  slot: array [slot_t] of slot_rec;
  replay: array [slot_t] of array [word_t] of tag_t;
  sent: array [plane_t] of count_t;
  freed_seen: array [plane_t] of count_t;

  -- Planes
  link: array [plane_t] of frame_rec;
  back: array [plane_t] of flit_rec;

  -- Far end
  far_session: session_t;
  far_expected: next_t;
  far_held: boolean;
  far_received: array [plane_t] of count_t;
  far_freed: array [plane_t] of count_t;

function tag(s: session_t; q: seq_t): tag_t;
begin
  return s * CELLS + q;
end;

function credit_used(p: plane_t): count_t;
begin
  return (sent[p] + COUNT_MOD - freed_seen[p]) % COUNT_MOD;
end;

function plane_open(p: plane_t): boolean;
begin
  return exists s: slot_t do slot[s].state = WRITING & slot[s].plane = p endexists;
end;

function healthy(p: plane_t): boolean;
begin
  return credit_used(p) < CREDITS & link[p].kind = NO_FRAME & !plane_open(p);
end;

-- Pick the next healthy plane after the recorded one
function resend_plane_ok(s: slot_t; q: plane_t): boolean;
var p: plane_t;
begin
  -- A free slot gets here only when a rule run leaves it pending, so let its
  -- resend start and fail its data check.
  if isundefined(slot[s].plane) then
    return healthy(q);
  end;
  for k: 1..PLANES do
    p := (slot[s].plane + k) % PLANES;
    if healthy(p) then
      return p = q;
    end;
  end;
  return false;
end;

function accepted(q: seq_t): boolean;
begin
  if far_session != session then
    return false;
  end;
  return q < far_expected | (far_held & q = far_expected + 1);
end;

procedure clear_frame(var f: frame_rec);
begin
  undefine f;
  f.kind := NO_FRAME;
end;

procedure clear_flit(var f: flit_rec);
begin
  undefine f;
  f.kind := NO_FLIT;
end;

procedure send_flit(var f: flit_rec; kind: flit_kind_t; s: slot_t; g: gen_t; a: age_t);
begin
  f.kind := kind;
  f.session := far_session;
  f.slot := s;
  f.gen := g;
  f.age := a;
end;

procedure send_copy(s: slot_t; q: plane_t);
begin
  link[q].kind := CELL;
  link[q].session := session;
  link[q].count := sent[q];
  link[q].seq := slot[s].seq;
  link[q].slot := s;
  link[q].gen := slot[s].gen;
  for w: word_t do
    link[q].data[w] := replay[s][w];
  end;
  link[q].age := 0;
end;

-- Age every message of a slot at its reallocation
-- A copy and the flits made from it die at age LIFE, which stands for the copy
-- lifetime plus the round trip counted in reallocations of the slot.
procedure age_slot(s: slot_t);
begin
  for p: plane_t do
    if link[p].kind = CELL & link[p].slot = s then
      if link[p].age + 1 = LIFE then
        clear_frame(link[p]);
      else
        link[p].age := link[p].age + 1;
      end;
    end;

    if (back[p].kind = ACK | back[p].kind = NACK) & back[p].slot = s then
      if back[p].age + 1 = LIFE then
        clear_flit(back[p]);
      else
        back[p].age := back[p].age + 1;
      end;
    end;
  end;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := FREE;
  undefine slot[s].seq;
  undefine slot[s].plane;
  undefine replay[s];
end;

procedure reset_top();
begin
  next_seq := 0;
  for s: slot_t do
    clear_slot(s);
    slot[s].gen := 0;
    slot[s].pending := false;
  end;
  for p: plane_t do
    sent[p] := 0;
    freed_seen[p] := 0;
  end;
end;

startstate
begin
  session := 0;
  reset_top();
  for p: plane_t do
    clear_frame(link[p]);
    clear_flit(back[p]);
    far_received[p] := 0;
    far_freed[p] := 0;
  end;
  far_session := 0;
  far_expected := 0;
  far_held := false;
end;

-- Allocate a slot and a plane on the first word
ruleset s: slot_t; q: plane_t do
  rule "allocate"
    next_seq < CELLS & slot[s].state = FREE & healthy(q)
  ==>
  begin
    age_slot(s);
    slot[s].state := WRITING;
    slot[s].gen := (slot[s].gen + 1) % GENS;
    slot[s].seq := next_seq;
    slot[s].plane := q;
    replay[s][0] := tag(session, next_seq);
    sent[q] := (sent[q] + 1) % COUNT_MOD;
    next_seq := next_seq + 1;
  end;
endruleset;

-- Write the last word and send the whole cell
ruleset s: slot_t do
  rule "last word"
    slot[s].state = WRITING
  ==>
  begin
    replay[s][WORDS - 1] := tag(session, slot[s].seq);
    slot[s].state := HELD;
    send_copy(s, slot[s].plane);
  end;
endruleset;

-- Send a sync frame on an idle plane
ruleset p: plane_t do
  rule "sync"
    SENT_COUNT & link[p].kind = NO_FRAME & !plane_open(p) & credit_used(p) > 0
  ==>
  begin
    link[p].kind := SYNC;
    link[p].session := session;
    link[p].count := sent[p];
  end;
endruleset;

-- Lose a frame or a flit (lane reset, realignment, full NACK FIFO, lifetime end)
ruleset p: plane_t do
  rule "lose frame"
    link[p].kind != NO_FRAME
  ==>
  begin
    clear_frame(link[p]);
  end;

  rule "lose flit"
    back[p].kind != NO_FLIT
  ==>
  begin
    clear_flit(back[p]);
  end;
endruleset;

-- Receive one frame at the far end, answer on plane r
ruleset p: plane_t; r: plane_t do
  rule "far end receive"
    link[p].kind != NO_FRAME & back[r].kind = NO_FLIT
  ==>
  var f: frame_rec;
  begin
    f := link[p];
    clear_frame(link[p]);

    -- Drop older sessions, adopt a newer one
    if SESSION_IN_HEADER then
      if f.session < far_session then
        return;
      end;
      if f.session > far_session then
        far_session := f.session;
        far_expected := 0;
        far_held := false;
        for k: plane_t do
          far_received[k] := 0;
          far_freed[k] := 0;
        end;
      end;
    end;

    -- Refuse a frame that the block cannot have sent
    if f.kind = CELL & f.session = session then
      assert f.seq < next_seq "frame of a cell never stamped";
    end;
    if SENT_COUNT & f.session = far_session then
      assert (f.count + COUNT_MOD - far_received[p]) % COUNT_MOD <= CREDITS "sent count out of range";
    end;

    -- Free this cell's buffer and those of cells lost before it
    if SENT_COUNT then
      far_freed[p] := (far_freed[p] + f.count + COUNT_MOD - far_received[p]) % COUNT_MOD;
      far_received[p] := f.count;
    elsif f.kind = CELL then
      far_freed[p] := (far_freed[p] + 1) % COUNT_MOD;
    end;

    if f.kind = SYNC then
      return;
    end;

    -- ACK a duplicate, accept inside the window, NACK beyond it
    if f.seq < far_expected | (far_held & f.seq = far_expected + 1) then
      if ACK_DUPLICATES then
        send_flit(back[r], ACK, f.slot, f.gen, f.age);
      end;
    elsif f.seq <= far_expected + 1 then
      for w: word_t do
        assert f.data[w] = tag(f.session, f.seq) "far end accepted a mixed or wrong cell";
      end;
      if f.seq = far_expected then
        far_expected := far_expected + 1;
        if far_held then
          far_expected := far_expected + 1;
          far_held := false;
        end;
      else
        far_held := true;
      end;
      send_flit(back[r], ACK, f.slot, f.gen, f.age);
    else
      send_flit(back[r], NACK, f.slot, f.gen, f.age);
    end;
  end;
endruleset;

-- Return the far end's running count of freed buffers
ruleset p: plane_t do
  rule "far end credit"
    back[p].kind = NO_FLIT & far_freed[p] != freed_seen[p]
  ==>
  begin
    back[p].kind := CREDIT;
    back[p].session := far_session;
    back[p].credit := far_freed[p];
  end;
endruleset;

-- Release on ACK, mark on NACK, take credit
ruleset p: plane_t do
  rule "top receive"
    back[p].kind != NO_FLIT
  ==>
  var f: flit_rec;
  var s: slot_t;
  begin
    f := back[p];
    clear_flit(back[p]);

    if SESSION_IN_FLITS & f.session != session then
      return;
    end;

    if f.kind = CREDIT then
      assert (sent[p] + COUNT_MOD - f.credit) % COUNT_MOD <= CREDITS "credit for cells never sent";
      freed_seen[p] := f.credit;
      return;
    end;

    -- Ignore a stale ACK or NACK, refuse one for a cell still being written
    s := f.slot;
    switch slot[s].state
    case FREE:
      return;
    case WRITING:
      if slot[s].gen = f.gen | !GEN_CHECK then
        error "ACK or NACK for a cell still being written";
      end;
      return;
    case HELD:
      if slot[s].gen != f.gen & GEN_CHECK then
        return;
      end;
    endswitch;

    if f.kind = ACK then
      assert accepted(slot[s].seq) "slot freed before its cell was delivered";
      clear_slot(s);
      if ACK_CANCELS_PENDING then
        slot[s].pending := false;
      end;
    else
      slot[s].pending := true;
    end;
  end;
endruleset;

-- Time out a complete cell
ruleset s: slot_t do
  rule "replay timeout"
    !slot[s].pending
    & (slot[s].state = HELD | (slot[s].state = WRITING & !TIMEOUT_AFTER_LAST_WORD))
  ==>
  begin
    slot[s].pending := true;
  end;
endruleset;

-- Resend on the next healthy plane
ruleset s: slot_t; q: plane_t do
  rule "resend"
    slot[s].pending & resend_plane_ok(s, q)
  ==>
  begin
    for w: word_t do
      assert !isundefined(slot[s].seq) & !isundefined(replay[s][w])
             "resend of a slot that holds no complete cell";
      assert replay[s][w] = tag(session, slot[s].seq) "resend carries another cell's data";
    end;
    sent[q] := (sent[q] + 1) % COUNT_MOD;
    send_copy(s, q);
    slot[s].plane := q;
    slot[s].pending := false;
  end;
endruleset;

-- Reset the core, then the host writes a new session
rule "core reset"
  session < SESSIONS - 1
==>
begin
  session := session + 1;
  reset_top();
end;

-- Checks
invariant "credit never overdrawn"
  forall p: plane_t do credit_used(p) <= CREDITS endforall;

invariant "far end never ahead of the stamper"
  far_session != session | far_expected <= next_seq;

liveness "every cell delivered"
  next_seq = CELLS & far_session = session & far_expected = CELLS
  & forall s: slot_t do slot[s].state = FREE endforall;
