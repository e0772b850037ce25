-- Roraima-SEQ resend pipeline

const
  SLOTS: 2;
  PLANES: 2;
  WORDS: 2;
  GENS: 2;

  -- Pipeline rules, each turned off by one counterexample run
  COMPARE_CURRENT: true;
  RELEASE_BYPASS: true;
  START_CHECK: true;
  CANCEL_ON_RELEASE: true;
  RELEASE_NOT_DURING_READ: true;
  SINGLE_RELEASE: true;
  OPEN_LOCK: true;
  COMPLETE_CHECK: true;
  DESC_PORT_PRIORITY: true;
  STAMPER_HOLD: true;

type
  slot_t: 0..SLOTS-1;
  plane_t: 0..PLANES-1;
  word_t: 0..WORDS-1;
  gen_t: 0..GENS-1;
  fifo_depth_t: 0..SLOTS;
  requester_t: 0..PLANES;
  event_t: 0..18;

  event_kind_t: enum { NO_EVENT, ACK, DOUBLE_ACK, NACK, TIMEOUT };
  resend_plane_t: enum { WAIT, NEXT_PLANE, SAME_PLANE };
  stamper_input_t: enum { NO_WORD, WORD_PLANE0, WORD_PLANE1 };

  -- NACK or timeout request, and the grant register (cycle 3)
  request_rec: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    seen_valid: boolean;
    seen_complete: boolean;
    seen_gen: gen_t;
  end;

  -- Compare stage (cycle 4), descriptor read data beside the request
  compare_rec: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    tag: gen_t;
    seen_valid: boolean;
    seen_complete: boolean;
    seen_gen: gen_t;
  end;

  resend_entry_rec: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    tag: gen_t;
  end;

  resend_rec: record
    active: boolean;
    slot: slot_t;
    gen: gen_t;
    tag: gen_t;
    plane: plane_t;
    word: word_t;
  end;

  stamper_rec: record
    busy: boolean;
    slot: slot_t;
    plane: plane_t;
    tag: gen_t;
  end;

  -- Partition view of the cell open on its plane
  plane_cell_rec: record
    active: boolean;
    slot: slot_t;
    gen: gen_t;
    tag: gen_t;
    word: word_t;
  end;

  bus_rec: record
    valid: boolean;
    plane: plane_t;
    slot: slot_t;
    gen: gen_t;
    tag: gen_t;
    word: word_t;
    data: gen_t;
  end;

var
  -- cell_alloc and nack_arb flop tables
  valid: array [slot_t] of boolean;
  complete: array [slot_t] of boolean;
  gen: array [slot_t] of gen_t;
  pending: array [slot_t] of boolean;
  last_plane: array [slot_t] of plane_t;
  free_depth: fifo_depth_t;
  free_list: array [slot_t] of slot_t;

  -- Macros
  descriptor: array [slot_t] of gen_t;
  replay: array [slot_t] of array [word_t] of gen_t;

  -- Stamper
  stamper: stamper_rec;

  -- NACK path
  nack_queue: array [plane_t] of request_rec;
  timeout_request: request_rec;
  grant: request_rec;
  compare: compare_rec;
  resend_queue: resend_entry_rec;
  resend: resend_rec;

  -- Partitions and checks
  plane_cell: array [plane_t] of plane_cell_rec;
  alive: array [slot_t] of array [gen_t] of boolean;

function previous_gen(g: gen_t): gen_t;
begin
  return (g + GENS - 1) % GENS;
end;

function plane_open(q: plane_t): boolean;
begin
  return (stamper.busy & stamper.plane = q) | (resend.active & resend.plane = q);
end;

function eligible(s: slot_t): boolean;
begin
  return valid[s] & (complete[s] | !COMPLETE_CHECK);
end;

function requester_present(r: requester_t): boolean;
begin
  if r = PLANES then
    return timeout_request.valid;
  end;
  return nack_queue[r].valid;
end;

-- Decode the event of one cycle (none, ACK, two ACKs, NACK on a plane, timeout hit)
function event_kind(e: event_t): event_kind_t;
begin
  if e = 0 then
    return NO_EVENT;
  elsif e <= 4 then
    return ACK;
  elsif e <= 8 then
    return DOUBLE_ACK;
  elsif e <= 16 then
    return NACK;
  end;
  return TIMEOUT;
end;

function event_slot(e: event_t): slot_t;
begin
  if e >= 17 then
    return e - 17;
  elsif e >= 9 then
    return ((e - 9) / 2) % 2;
  end;
  return ((e - 1) % 4) / 2;
end;

function event_plane(e: event_t): plane_t;
begin
  return ((e - 9) / 4) % PLANES;
end;

-- Name the current or the previous generation of the event's slot
function event_gen(e: event_t): gen_t;
var s: slot_t;
begin
  s := event_slot(e);
  if (e >= 9 & (e - 9) % 2 = 1) | (e < 9 & (e - 1) % 2 = 1) then
    return previous_gen(gen[s]);
  end;
  return gen[s];
end;

function event_ok(e: event_t): boolean;
var s: slot_t;
begin
  if e = 0 then
    return true;
  end;
  s := event_slot(e);
  switch event_kind(e)
  case TIMEOUT:
    return !timeout_request.valid & eligible(s) & !pending[s];
  case NACK:
    return alive[s][event_gen(e)] & !nack_queue[event_plane(e)].valid;
  else
    return alive[s][event_gen(e)];
  endswitch;
end;

-- Grant in fixed priority (plane 0, plane 1, timeout)
function granted(): requester_t;
begin
  for r: requester_t do
    if requester_present(r) then
      return r;
    end;
  end;
  return 0;
end;

function in_free_list(s: slot_t): boolean;
begin
  return exists i: slot_t do i < free_depth & free_list[i] = s endexists;
end;

procedure clear_request(var r: request_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure take_request(var r: request_rec; s: slot_t; g: gen_t);
begin
  r.valid := true;
  r.slot := s;
  r.gen := g;
end;

-- Check one pipe word at its partition
procedure receive_word(b: bus_rec);
begin
  assert !isundefined(b.data) & b.data = b.tag "word carries another cell's data";

  if b.word = 0 then
    assert !plane_cell[b.plane].active "two cells open on one plane";
    plane_cell[b.plane].active := true;
    plane_cell[b.plane].slot := b.slot;
    plane_cell[b.plane].gen := b.gen;
    plane_cell[b.plane].tag := b.tag;
    plane_cell[b.plane].word := 0;
  else
    assert plane_cell[b.plane].active
           & plane_cell[b.plane].slot = b.slot & plane_cell[b.plane].gen = b.gen
           & plane_cell[b.plane].word + 1 = b.word "mixed cell on one plane";
    plane_cell[b.plane].word := b.word;
  end;

  if b.word = WORDS - 1 then
    assert b.gen = gen[b.slot] | b.gen = previous_gen(gen[b.slot]) "copy of a dead generation";
    assert b.tag = b.gen "copy carries another cell's sequence";
    alive[b.slot][b.gen] := true;
    undefine plane_cell[b.plane];
    plane_cell[b.plane].active := false;
  end;
end;

startstate
begin
  for s: slot_t do
    valid[s] := false;
    complete[s] := false;
    gen[s] := 0;
    pending[s] := false;
    undefine last_plane[s];
    free_list[s] := s;
    undefine descriptor[s];
    undefine replay[s];
    for g: gen_t do
      alive[s][g] := false;
    end;
  end;
  free_depth := SLOTS;
  undefine stamper;
  stamper.busy := false;
  for p: plane_t do
    clear_request(nack_queue[p]);
    undefine plane_cell[p];
    plane_cell[p].active := false;
  end;
  clear_request(timeout_request);
  clear_request(grant);
  undefine compare;
  compare.valid := false;
  undefine resend_queue;
  resend_queue.valid := false;
  undefine resend;
  resend.active := false;
end;

-- Advance one core cycle
ruleset event: event_t; resend_plane: resend_plane_t; word_in: stamper_input_t do
  rule "cycle"
    event_ok(event)

    -- Choose the resend plane freely, WAIT when no start is possible
    & (resend_plane != WAIT -> !resend.active & resend_queue.valid)

    -- Keep a second word on its plane, give a first word a free slot
    & (word_in = WORD_PLANE0 -> (stamper.busy -> stamper.plane = 0))
    & (word_in = WORD_PLANE1 -> (stamper.busy -> stamper.plane = 1))
    & (word_in != NO_WORD & !stamper.busy -> free_depth > 0)
  ==>
  var bus: bus_rec;
  var stamper_bus: bus_rec;
  var reading: array [slot_t] of boolean;
  var released: array [slot_t] of boolean;
  var old_valid: array [slot_t] of boolean;
  var old_complete: array [slot_t] of boolean;
  var old_gen: array [slot_t] of gen_t;
  var old_pending: array [slot_t] of boolean;
  var start_ok: boolean;
  var match: boolean;
  var q: plane_t;
  var s: slot_t;
  var new_gen: gen_t;
  var descriptor_read: boolean;
  var next_grant: request_rec;
  var kind: event_kind_t;
  var event_s: slot_t;
  var event_g: gen_t;
  var pick: requester_t;
  begin
    kind := event_kind(event);
    if kind != NO_EVENT then
      event_s := event_slot(event);
      event_g := event_gen(event);
    end;
    old_valid := valid;
    old_complete := complete;
    old_gen := gen;
    old_pending := pending;
    undefine bus;
    bus.valid := false;
    undefine stamper_bus;
    stamper_bus.valid := false;
    for i: slot_t do
      reading[i] := false;
      released[i] := false;
    end;
    descriptor_read := grant.valid;

    -- Continue the resend, or start the queue head (cycle 5 at the earliest)
    if resend.active then
      s := resend.slot;
      resend.word := resend.word + 1;
      reading[s] := true;
      bus.valid := true;
      bus.plane := resend.plane;
      bus.slot := s;
      bus.gen := resend.gen;
      bus.tag := resend.tag;
      bus.word := resend.word;
      if !isundefined(replay[s][resend.word]) then
        bus.data := replay[s][resend.word];
      end;
    elsif resend_queue.valid then
      s := resend_queue.slot;
      start_ok := !START_CHECK
                  | (old_valid[s] & old_pending[s] & old_gen[s] = resend_queue.gen);
      if !start_ok then
        undefine resend_queue;
        resend_queue.valid := false;
      elsif resend_plane != WAIT then
        if resend_plane = NEXT_PLANE then
          q := (last_plane[s] + 1) % PLANES;
        else
          q := last_plane[s];
        end;
        if !plane_open(q) | !OPEN_LOCK then
          resend.active := true;
          resend.slot := s;
          resend.gen := resend_queue.gen;
          resend.tag := resend_queue.tag;
          resend.plane := q;
          resend.word := 0;
          reading[s] := true;
          bus.valid := true;
          bus.plane := q;
          bus.slot := s;
          bus.gen := resend_queue.gen;
          bus.tag := resend_queue.tag;
          bus.word := 0;
          if !isundefined(replay[s][0]) then
            bus.data := replay[s][0];
          end;
          pending[s] := false;
          last_plane[s] := q;
          undefine resend_queue;
          resend_queue.valid := false;
        end;
      end;
    end;

    -- Release on ACK in cell_alloc
    if kind = ACK | kind = DOUBLE_ACK then
      s := event_s;
      if eligible(s) & old_gen[s] = event_g & !(reading[s] & RELEASE_NOT_DURING_READ) then
        assert alive[s][old_gen[s]] "slot freed before its cell was delivered";
        released[s] := true;
        valid[s] := false;
        complete[s] := false;
        if CANCEL_ON_RELEASE then
          pending[s] := false;
        end;
      end;
    end;

    -- Compare with the tables (cycle 4)
    if compare.valid then
      s := compare.slot;
      if COMPARE_CURRENT then
        match := old_valid[s] & (old_complete[s] | !COMPLETE_CHECK) & old_gen[s] = compare.gen;
      else
        match := compare.seen_valid & (compare.seen_complete | !COMPLETE_CHECK)
                 & compare.seen_gen = compare.gen;
      end;
      if RELEASE_BYPASS & released[s] then
        match := false;
      end;
      if match & !old_pending[s] & !resend_queue.valid then
        resend_queue.valid := true;
        resend_queue.slot := s;
        resend_queue.gen := compare.gen;
        resend_queue.tag := compare.tag;
        pending[s] := true;
      end;
    end;

    -- Read the descriptor (cycle 3)
    if grant.valid then
      compare.valid := true;
      compare.slot := grant.slot;
      compare.gen := grant.gen;
      compare.tag := descriptor[grant.slot];
      if !COMPARE_CURRENT then
        compare.seen_valid := grant.seen_valid;
        compare.seen_complete := grant.seen_complete;
        compare.seen_gen := grant.seen_gen;
      end;
    else
      undefine compare;
      compare.valid := false;
    end;

    -- Take a stamper word unless a resend holds the pipe
    if word_in != NO_WORD & (!bus.valid | !STAMPER_HOLD) then
      if stamper.busy then
        s := stamper.slot;
        replay[s][WORDS - 1] := stamper.tag;
        complete[s] := true;
        stamper_bus.valid := true;
        stamper_bus.plane := stamper.plane;
        stamper_bus.slot := s;
        stamper_bus.gen := gen[s];
        stamper_bus.tag := stamper.tag;
        stamper_bus.word := WORDS - 1;
        stamper_bus.data := stamper.tag;
        undefine stamper;
        stamper.busy := false;
      elsif !descriptor_read | !DESC_PORT_PRIORITY then
        assert !descriptor_read "descriptor port read and written in one cycle";
        if word_in = WORD_PLANE0 then
          q := 0;
        else
          q := 1;
        end;
        s := free_list[0];
        for i: slot_t do
          if i + 1 < free_depth then
            free_list[i] := free_list[i + 1];
          end;
        end;
        free_depth := free_depth - 1;
        undefine free_list[free_depth];
        assert !old_valid[s] & !old_pending[s] "slot allocated while in use";
        new_gen := (gen[s] + 1) % GENS;
        for g: gen_t do
          if g != gen[s] then
            alive[s][g] := false;
          end;
        end;
        valid[s] := true;
        complete[s] := false;
        gen[s] := new_gen;
        descriptor[s] := new_gen;
        replay[s][0] := new_gen;
        last_plane[s] := q;
        stamper.busy := true;
        stamper.slot := s;
        stamper.plane := q;
        stamper.tag := new_gen;
        stamper_bus.valid := true;
        stamper_bus.plane := q;
        stamper_bus.slot := s;
        stamper_bus.gen := new_gen;
        stamper_bus.tag := stamper.tag;
        stamper_bus.word := 0;
        stamper_bus.data := stamper.tag;
      end;
    end;

    -- Put each released slot on the free list once
    for i: slot_t do
      if released[i] then
        assert !in_free_list(i) & free_depth < SLOTS "slot freed twice";
        free_list[free_depth] := i;
        free_depth := free_depth + 1;
        if kind = DOUBLE_ACK & !SINGLE_RELEASE then
          assert !in_free_list(i) & free_depth < SLOTS "slot freed twice";
          free_list[free_depth] := i;
          free_depth := free_depth + 1;
        end;
      end;
    end;

    -- Grant one request (cycle 2)
    undefine next_grant;
    next_grant.valid := false;
    pick := granted();
    if requester_present(pick) then
      if pick = PLANES then
        next_grant := timeout_request;
        clear_request(timeout_request);
      else
        next_grant := nack_queue[pick];
        clear_request(nack_queue[pick]);
      end;
      if !COMPARE_CURRENT then
        next_grant.seen_valid := old_valid[next_grant.slot];
        next_grant.seen_complete := old_complete[next_grant.slot];
        next_grant.seen_gen := old_gen[next_grant.slot];
      end;
    end;
    grant := next_grant;

    -- Take a timeout hit and a NACK
    if kind = TIMEOUT then
      take_request(timeout_request, event_s, event_g);
    end;
    if kind = NACK then
      take_request(nack_queue[event_plane(event)], event_s, event_g);
    end;

    -- Deliver the pipe words to the partitions
    assert !(bus.valid & stamper_bus.valid) "two words on the pipe in one cycle";
    if bus.valid then
      receive_word(bus);
    end;
    if stamper_bus.valid then
      receive_word(stamper_bus);
    end;

    if resend.active & resend.word = WORDS - 1 then
      undefine resend;
      resend.active := false;
    end;
  end;
endruleset;

-- Checks
invariant "pending only on a valid slot"
  forall s: slot_t do pending[s] -> valid[s] endforall;

liveness "every cell released and every resend done"
  forall s: slot_t do !valid[s] & !pending[s] endforall
  & !resend_queue.valid & !resend.active & !compare.valid & !grant.valid
  & !timeout_request.valid
  & forall p: plane_t do !nack_queue[p].valid endforall;
