const
  TAGS: 2;
  WALKERS: 5;
  -- 1 lets a drain end while reads from before the reset are still in memory
  SHORT_DRAIN: 0;
  -- 1 judges a response by the free-tag bitmap when the state store is read,
  -- instead of by the issued bit at the response transfer
  STRAY_BY_BITMAP: 0;
  SLOTS: TAGS * (1 + SHORT_DRAIN);
  -- the environment's budget of core resets and stray responses, so that
  -- the deadlock and liveness checks cannot lean on either
  RESETS: 2;
  STRAYS: 2;

type
  Port: enum { ROW, COLUMN };
  Tag: 0 .. TAGS - 1;
  Walker: scalarset(WALKERS);
  Slot: scalarset(SLOTS);
  Phase: enum { IDLE, ROW_READ, COLUMN_WANTED, COLUMN_READ };

  -- walker, old and stray are ghost fields that the checks read
  Read: record
    valid: boolean;
    tag: Tag;
    expected: boolean;
    walker: Walker;
    old: boolean;
    stray: boolean;
  end;

  WalkerState: record
    phase: Phase;
    tag: Tag;
  end;

  Lane: record
    free: array [Tag] of boolean;
    issued: array [Tag] of boolean;
    store: array [Tag] of Walker;
    request: Read;
    response: Read;
  end;

var
  lane: array [Port] of Lane;
  memory: array [Port] of array [Slot] of Read;
  walkers: array [Walker] of WalkerState;
  draining: boolean;
  unexpected: 0 .. 2;
  resets: 0 .. RESETS;
  strays: 0 .. STRAYS;

function wanted_port(phase: Phase): Port;
begin
  if phase = IDLE then return ROW; else return COLUMN; end;
end;

function in_flight(phase: Phase; port: Port): boolean;
begin
  return (port = ROW & phase = ROW_READ) | (port = COLUMN & phase = COLUMN_READ);
end;

function owns(w: Walker; port: Port; tag: Tag): boolean;
begin
  return in_flight(walkers[w].phase, port) & walkers[w].tag = tag;
end;

function any_free(port: Port): boolean;
begin
  return exists t: Tag do lane[port].free[t] endexists;
end;

function lowest_free(port: Port): Tag;
begin
  for t: Tag do
    if lane[port].free[t] then return t; end;
  end;
  error "no free tag";
end;

function outstanding(port: Port; tag: Tag): boolean;
begin
  return exists s: Slot do memory[port][s].valid & memory[port][s].tag = tag endexists;
end;

function current_outstanding(port: Port; tag: Tag): boolean;
begin
  return exists s: Slot do
           memory[port][s].valid & !memory[port][s].old & memory[port][s].tag = tag
         endexists;
end;

function old_reads_left(): boolean;
begin
  return exists p: Port do
           (exists s: Slot do memory[p][s].valid & memory[p][s].old endexists)
           | (lane[p].response.valid & lane[p].response.old)
         endexists;
end;

procedure clear_read(var read: Read);
begin
  undefine read;
  read.valid := false;
end;

procedure take_response(port: Port; read: Read);
begin
  lane[port].response := read;
  lane[port].response.expected := lane[port].issued[read.tag];
  lane[port].issued[read.tag] := false;
end;

procedure core_reset();
begin
  for p: Port do
    for t: Tag do
      lane[p].free[t] := true;
      lane[p].issued[t] := false;
    end;
    undefine lane[p].store;
    clear_read(lane[p].request);
    clear_read(lane[p].response);
    for s: Slot do
      if memory[p][s].valid then memory[p][s].old := true; end;
    end;
  end;
  for w: Walker do
    walkers[w].phase := IDLE;
    undefine walkers[w].tag;
  end;
  draining := true;
  unexpected := 0;
end;

startstate
begin
  for p: Port do
    for s: Slot do
      clear_read(memory[p][s]);
    end;
  end;
  core_reset();
  draining := false;
  resets := 0;
  strays := 0;
end;

-- requester
ruleset w: Walker do
  rule "allocate tag and issue request"
    !draining
    & (walkers[w].phase = IDLE | walkers[w].phase = COLUMN_WANTED)
    & !lane[wanted_port(walkers[w].phase)].request.valid
    & any_free(wanted_port(walkers[w].phase))
  ==>
  var port: Port; tag: Tag;
  begin
    port := wanted_port(walkers[w].phase);
    tag := lowest_free(port);
    for v: Walker do
      assert !owns(v, port, tag) "tag handed out twice";
    end;
    lane[port].free[tag] := false;
    lane[port].store[tag] := w;
    lane[port].request.valid := true;
    lane[port].request.tag := tag;
    lane[port].request.walker := w;
    lane[port].request.old := false;
    lane[port].request.stray := false;
    walkers[w].tag := tag;
    if port = ROW then walkers[w].phase := ROW_READ; else walkers[w].phase := COLUMN_READ; end;
  end;
end;

-- memory
ruleset p: Port; s: Slot do
  rule "memory takes request"
    lane[p].request.valid & !memory[p][s].valid
  ==>
  begin
    assert !current_outstanding(p, lane[p].request.tag) "request for a tag already outstanding";
    memory[p][s] := lane[p].request;
    lane[p].issued[lane[p].request.tag] := true;
    clear_read(lane[p].request);
  end;

  rule "memory answers"
    memory[p][s].valid & !lane[p].response.valid
  ==>
  begin
    take_response(p, memory[p][s]);
    clear_read(memory[p][s]);
  end;
end;

-- a faulty memory can answer any tag that it has no read for
ruleset p: Port; t: Tag do
  rule "memory sends a stray tag"
    strays < STRAYS & !outstanding(p, t) & !lane[p].response.valid
  ==>
  var read: Read;
  begin
    strays := strays + 1;
    undefine read;
    read.valid := true;
    read.tag := t;
    read.old := false;
    read.stray := true;
    take_response(p, read);
  end;
end;

-- response handling
ruleset p: Port do
  rule "drop response while draining"
    draining & lane[p].response.valid
  ==>
  begin
    assert lane[p].response.old | lane[p].response.stray "current read dropped in the drain";
    clear_read(lane[p].response);
  end;

  rule "handle response"
    !draining & lane[p].response.valid
  ==>
  var tag: Tag; expected: boolean; w: Walker;
  begin
    tag := lane[p].response.tag;
    if STRAY_BY_BITMAP = 0 then
      expected := lane[p].response.expected;
    else
      expected := !lane[p].free[tag];
    end;

    if !expected then
      assert lane[p].response.stray | lane[p].response.old "answer to a current read dropped as unexpected";
      if unexpected < 2 then unexpected := unexpected + 1; end;
      clear_read(lane[p].response);
    else
      assert !lane[p].response.stray "stray response taken as data";
      assert !lane[p].response.old "response from before the reset taken as data";
      w := lane[p].store[tag];
      assert w = lane[p].response.walker "response matched to the wrong walker";
      lane[p].free[tag] := true;
      undefine lane[p].store[tag];
      clear_read(lane[p].response);
      undefine walkers[w].tag;
      if p = ROW then walkers[w].phase := COLUMN_WANTED; else walkers[w].phase := IDLE; end;
    end;
  end;
end;

-- reset
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  core_reset();
end;

rule "drain ends"
  draining & (SHORT_DRAIN = 1 | !old_reads_left())
==>
begin
  draining := false;
end;

-- ownership
invariant "a busy tag has exactly one owner"
  forall p: Port do
    forall t: Tag do
      lane[p].free[t]
      | ((exists w: Walker do owns(w, p, t) endexists)
         & (forall v: Walker do
              forall u: Walker do
                !(owns(v, p, t) & owns(u, p, t) & v != u)
              endforall
            endforall))
    endforall
  endforall;

invariant "a walker in flight holds a busy tag"
  forall w: Walker do
    forall p: Port do
      !in_flight(walkers[w].phase, p) | !lane[p].free[walkers[w].tag]
    endforall
  endforall;

invariant "an issued tag is busy"
  forall p: Port do
    forall t: Tag do
      !lane[p].issued[t] | !lane[p].free[t]
    endforall
  endforall;

liveness "the lane can always go idle"
  !draining & forall w: Walker do walkers[w].phase = IDLE endforall;
