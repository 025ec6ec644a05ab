const
  TAGS: 2;
  WALKER_LIMIT: 4;
  LENGTH: 2;
  PATH_SLOTS: 2;
  -- 0 leaves out degree-0 ends
  ABNORMAL: 1;
  -- 0 takes a record from the path buffer in every cycle
  OUTPUT_STALLS: 1;
  -- 1 keeps a hit that cannot enter the sampler in R2 instead of sending it out as a miss
  HIT_WAITS: 0;
  -- 0 skips the liveness pass, which is slow on large state spaces
  CHECK_LIVENESS: 1;

type
  Walker: scalarset(WALKER_LIMIT);
  Tag: 0 .. TAGS - 1;
  Steps: 0 .. LENGTH;
  -- memory answer c is tag c mod TAGS with data bit c div TAGS; the top value is no answer
  RowAnswer: 0 .. TAGS * (1 + ABNORMAL);
  ColumnAnswer: 0 .. 2 * TAGS;
  -- miss, hit, and with ABNORMAL a hit on degree 0
  Lookup: 0 .. 1 + ABNORMAL;

  -- query queue and R1
  Stage: record
    valid: boolean;
    walker: Walker;
    remaining: Steps;
  end;

  -- finished marks a walker that ends abnormally
  Compare: record
    valid: boolean;
    walker: Walker;
    remaining: Steps;
    hit: boolean;
    finished: boolean;
  end;

  RowRead: record
    valid: boolean;
    walker: Walker;
    remaining: Steps;
    finished: boolean;
  end;

  Sampler: record
    valid: boolean;
    walker: Walker;
    remaining: Steps;
    finished: boolean;
    tag: Tag;
  end;

  -- owner is a ghost field that the memory carries for the checks
  Response: record
    valid: boolean;
    tag: Tag;
    data: boolean;
    owner: Walker;
  end;

  ColumnRead: record
    valid: boolean;
    walker: Walker;
    remaining: Steps;
    accept: boolean;
    tag: Tag;
  end;

  Word: record
    walker: Walker;
    remaining: Steps;
  end;

  Outstanding: record
    pending: boolean;
    owner: Walker;
  end;

  Ghost: record
    alive: boolean;
    remaining: Steps;
  end;

  -- moves of one cycle, a function of the registers alone
  Plan: record
    sampler_writes: boolean;
    sampler_free: boolean;
    retry: boolean;
    column_last: boolean;
    column_continue: boolean;
    column_leaves: boolean;
    hit_enters: boolean;
    row_read_enters: boolean;
    r2_issues: boolean;
    r2_free: boolean;
    r1_leaves: boolean;
    r1_free: boolean;
    queue_enters: boolean;
    row_moves: boolean;
    row_ready: boolean;
    column_moves: boolean;
    column_ready: boolean;
    admission: boolean;
  end;

var
  queue: Stage;
  r1: Stage;
  r2: Compare;
  row_free: array [Tag] of boolean;
  row_store: array [Tag] of Word;
  row_memory: array [Tag] of Outstanding;
  row_response: Response;
  row_read: RowRead;
  sampler: Sampler;
  column_free: array [Tag] of boolean;
  column_store: array [Tag] of Word;
  column_memory: array [Tag] of Outstanding;
  column_response: Response;
  column_read: ColumnRead;
  path_count: 0 .. PATH_SLOTS;
  ghost: array [Walker] of Ghost;
  -- copies of the next plan, so that rule guards stay cheap
  row_ready: boolean;
  column_ready: boolean;
  lookup_moves: boolean;
  admission: boolean;

function live_count(): 0 .. WALKER_LIMIT;
var count: 0 .. WALKER_LIMIT;
begin
  count := 0;
  for w: Walker do
    if ghost[w].alive then count := count + 1; end;
  end;
  return count;
end;

function any_row_free(): boolean;
begin
  return exists t: Tag do row_free[t] endexists;
end;

function any_column_free(): boolean;
begin
  return exists t: Tag do column_free[t] endexists;
end;

function lowest_row_free(): Tag;
begin
  for t: Tag do
    if row_free[t] then return t; end;
  end;
  error "no free row tag";
end;

function lowest_column_free(): Tag;
begin
  for t: Tag do
    if column_free[t] then return t; end;
  end;
  error "no free column tag";
end;

function plan(): Plan;
var
  p: Plan;
  room: boolean;
  write_ok: boolean;
  wants_merger: boolean;
begin
  -- write port: abnormal ends first
  room := path_count < PATH_SLOTS;
  p.sampler_writes := false;
  p.sampler_free := !sampler.valid;
  if sampler.valid then
    p.sampler_writes := sampler.finished & room;
    p.sampler_free := !sampler.finished | p.sampler_writes;
  end;
  write_ok := room & !p.sampler_writes;

  -- column response decision
  p.retry := false;
  p.column_last := false;
  wants_merger := false;
  if column_read.valid then
    if !column_read.accept then
      p.retry := p.sampler_free;
    elsif column_read.remaining = 1 then
      p.column_last := write_ok;
    else
      wants_merger := write_ok;
    end;
  end;

  -- sampler entry: retries, then hits, then row responses
  p.hit_enters := false;
  if r2.valid & r2.hit & !p.retry & p.sampler_free then
    p.hit_enters := r2.finished | any_column_free();
  end;
  p.row_read_enters := false;
  if row_read.valid & !p.retry & !p.hit_enters & p.sampler_free then
    p.row_read_enters := row_read.finished | any_column_free();
  end;

  -- R2 and the merger
  p.r2_issues := false;
  if r2.valid & !p.hit_enters & (HIT_WAITS = 0 | !r2.hit) then
    p.r2_issues := any_row_free();
  end;
  p.r2_free := !r2.valid | p.hit_enters | p.r2_issues;
  p.r1_leaves := r1.valid & p.r2_free;
  p.r1_free := !r1.valid | p.r1_leaves;
  p.column_continue := wants_merger & p.r1_free;
  p.column_leaves := p.retry | p.column_last | p.column_continue;
  p.queue_enters := queue.valid & p.r1_free & !p.column_continue;

  -- response pin registers
  p.row_moves := row_response.valid & (!row_read.valid | p.row_read_enters);
  p.row_ready := !row_response.valid | p.row_moves;
  p.column_moves := column_response.valid & (!column_read.valid | p.column_leaves);
  p.column_ready := (!column_response.valid | p.column_moves) & room & !p.sampler_writes;
  p.admission := (!queue.valid | p.queue_enters) & live_count() < WALKER_LIMIT;
  return p;
end;

procedure write_record(w: Walker; remaining: Steps; abnormal: boolean);
begin
  if abnormal then
    assert remaining = ghost[w].remaining "abnormal record out of order";
    ghost[w].alive := false;
    undefine ghost[w].remaining;
  else
    assert ghost[w].remaining > 0 & remaining = ghost[w].remaining - 1 "record out of order";
    if remaining = 0 then
      ghost[w].alive := false;
      undefine ghost[w].remaining;
    else
      ghost[w].remaining := remaining;
    end;
  end;
end;

procedure clock(row_answer: RowAnswer; column_answer: ColumnAnswer; lookup: Lookup;
                output: boolean; arrival: boolean);
var
  p: Plan;
  next: Plan;
  column_tag: Tag;
  row_tag: Tag;
  writes: 0 .. 1;
  entering: Sampler;
  returning: Stage;
  fresh: Walker;
begin
  p := plan();
  if any_column_free() then column_tag := lowest_column_free(); end;
  if p.r2_issues then row_tag := lowest_row_free(); end;

  -- sampler issue or abnormal end
  writes := 0;
  if sampler.valid then
    if sampler.finished then
      if p.sampler_writes then
        write_record(sampler.walker, sampler.remaining, true);
        writes := 1;
      end;
    else
      column_store[sampler.tag].walker := sampler.walker;
      column_store[sampler.tag].remaining := sampler.remaining;
      column_memory[sampler.tag].pending := true;
      column_memory[sampler.tag].owner := sampler.walker;
    end;
  end;

  -- sampler entry
  undefine entering;
  entering.valid := false;
  if p.retry then
    entering.valid := true;
    entering.walker := column_read.walker;
    entering.remaining := column_read.remaining;
    entering.finished := false;
    entering.tag := column_read.tag;
  elsif p.hit_enters then
    entering.valid := true;
    entering.walker := r2.walker;
    entering.remaining := r2.remaining;
    entering.finished := r2.finished;
  elsif p.row_read_enters then
    entering.valid := true;
    entering.walker := row_read.walker;
    entering.remaining := row_read.remaining;
    entering.finished := row_read.finished;
  end;
  if entering.valid & !entering.finished & !p.retry then
    assert column_free[column_tag] "column tag handed out while busy";
    column_free[column_tag] := false;
    entering.tag := column_tag;
  end;
  if p.sampler_free then sampler := entering; end;

  -- column response stage
  undefine returning;
  returning.valid := false;
  if p.column_last | p.column_continue then
    write_record(column_read.walker, column_read.remaining - 1, false);
    writes := 1;
    column_free[column_read.tag] := true;
    undefine column_store[column_read.tag];
    if p.column_continue then
      returning.valid := true;
      returning.walker := column_read.walker;
      returning.remaining := column_read.remaining - 1;
    end;
  end;
  if p.column_leaves then
    undefine column_read;
    column_read.valid := false;
  end;
  if p.column_moves then
    assert column_store[column_response.tag].walker = column_response.owner
           & column_store[column_response.tag].remaining = ghost[column_response.owner].remaining
           "column state of another walker";
    column_read.valid := true;
    column_read.walker := column_store[column_response.tag].walker;
    column_read.remaining := column_store[column_response.tag].remaining;
    column_read.accept := column_response.data;
    column_read.tag := column_response.tag;
    undefine column_response;
    column_response.valid := false;
  end;
  if column_answer < 2 * TAGS & p.column_ready then
    column_response.valid := true;
    column_response.tag := column_answer % TAGS;
    column_response.data := column_answer < TAGS;
    column_response.owner := column_memory[column_answer % TAGS].owner;
    undefine column_memory[column_answer % TAGS];
    column_memory[column_answer % TAGS].pending := false;
  end;

  -- R2
  if p.r2_issues then
    assert row_free[row_tag] "row tag handed out while busy";
    row_free[row_tag] := false;
    row_store[row_tag].walker := r2.walker;
    row_store[row_tag].remaining := r2.remaining;
    row_memory[row_tag].pending := true;
    row_memory[row_tag].owner := r2.walker;
  end;
  if p.r2_free then
    undefine r2;
    r2.valid := false;
    if p.r1_leaves then
      r2.valid := true;
      r2.walker := r1.walker;
      r2.remaining := r1.remaining;
      r2.hit := lookup != 0;
      r2.finished := lookup = 2;
    end;
  end;

  -- merger: a returning walker wins over the queue
  if p.r1_free then
    if p.column_continue then
      r1 := returning;
    elsif p.queue_enters then
      r1 := queue;
    else
      undefine r1;
      r1.valid := false;
    end;
  end;

  -- query queue
  if p.queue_enters then
    undefine queue;
    queue.valid := false;
  end;
  if arrival & p.admission then
    for w: Walker do
      if !ghost[w].alive then fresh := w; end;
    end;
    ghost[fresh].alive := true;
    ghost[fresh].remaining := LENGTH;
    queue.valid := true;
    queue.walker := fresh;
    queue.remaining := LENGTH;
  end;

  -- row response stage
  if p.row_read_enters then
    undefine row_read;
    row_read.valid := false;
  end;
  if p.row_moves then
    assert row_store[row_response.tag].walker = row_response.owner
           & row_store[row_response.tag].remaining = ghost[row_response.owner].remaining
           "row state of another walker";
    row_read.valid := true;
    row_read.walker := row_store[row_response.tag].walker;
    row_read.remaining := row_store[row_response.tag].remaining;
    row_read.finished := row_response.data;
    row_free[row_response.tag] := true;
    undefine row_store[row_response.tag];
    undefine row_response;
    row_response.valid := false;
  end;
  if row_answer < TAGS * (1 + ABNORMAL) & p.row_ready then
    row_response.valid := true;
    row_response.tag := row_answer % TAGS;
    row_response.data := row_answer >= TAGS;
    row_response.owner := row_memory[row_answer % TAGS].owner;
    undefine row_memory[row_answer % TAGS];
    row_memory[row_answer % TAGS].pending := false;
  end;

  -- path buffer
  if output & path_count > 0 then path_count := path_count - 1; end;
  path_count := path_count + writes;

  next := plan();
  row_ready := next.row_ready;
  column_ready := next.column_ready;
  lookup_moves := next.r1_leaves;
  admission := next.admission;
end;

startstate
begin
  undefine queue;
  queue.valid := false;
  undefine r1;
  r1.valid := false;
  undefine r2;
  r2.valid := false;
  undefine row_response;
  row_response.valid := false;
  undefine row_read;
  row_read.valid := false;
  undefine sampler;
  sampler.valid := false;
  undefine column_response;
  column_response.valid := false;
  undefine column_read;
  column_read.valid := false;
  for t: Tag do
    row_free[t] := true;
    column_free[t] := true;
    undefine row_store[t];
    undefine column_store[t];
    undefine row_memory[t];
    row_memory[t].pending := false;
    undefine column_memory[t];
    column_memory[t].pending := false;
  end;
  path_count := 0;
  for w: Walker do
    ghost[w].alive := false;
    undefine ghost[w].remaining;
  end;
  row_ready := true;
  column_ready := true;
  lookup_moves := false;
  admission := WALKER_LIMIT > 0;
end;

-- One rule is one clock cycle. A choice that cannot matter in a state is
-- allowed one value only, so that no successor is generated twice.
ruleset row_answer: RowAnswer; column_answer: ColumnAnswer; lookup: Lookup;
        output: boolean; arrival: boolean do
  rule "cycle"
    (row_answer = TAGS * (1 + ABNORMAL) | row_ready & row_memory[row_answer % TAGS].pending)
    & (column_answer = 2 * TAGS | column_ready & column_memory[column_answer % TAGS].pending)
    & (lookup = 0 | lookup_moves)
    & (output = (path_count > 0) | OUTPUT_STALLS = 1 & !output)
    & (!arrival | admission)
  ==>
  begin
    clock(row_answer, column_answer, lookup, output, arrival);
  end;
end;

-- ownership
invariant "a busy row tag is held exactly once"
  forall t: Tag do
    row_free[t] = (!row_memory[t].pending & !(row_response.valid & row_response.tag = t))
    & !(row_memory[t].pending & row_response.valid & row_response.tag = t)
  endforall;

invariant "a busy column tag is held exactly once"
  forall t: Tag do
    (  (sampler.valid & !sampler.finished & sampler.tag = t ? 1 : 0)
     + (column_memory[t].pending ? 1 : 0)
     + (column_response.valid & column_response.tag = t ? 1 : 0)
     + (column_read.valid & column_read.tag = t ? 1 : 0))
    = (column_free[t] ? 0 : 1)
  endforall;

-- walker data
invariant "every live walker is in exactly one place"
  forall w: Walker do
    (  (queue.valid & queue.walker = w ? 1 : 0)
     + (r1.valid & r1.walker = w ? 1 : 0)
     + (r2.valid & r2.walker = w ? 1 : 0)
     + (exists t: Tag do row_memory[t].pending & row_memory[t].owner = w endexists ? 1 : 0)
     + (row_response.valid & row_response.owner = w ? 1 : 0)
     + (row_read.valid & row_read.walker = w ? 1 : 0)
     + (sampler.valid & sampler.walker = w ? 1 : 0)
     + (exists t: Tag do column_memory[t].pending & column_memory[t].owner = w endexists ? 1 : 0)
     + (column_response.valid & column_response.owner = w ? 1 : 0)
     + (column_read.valid & column_read.walker = w ? 1 : 0))
    = (ghost[w].alive ? 1 : 0)
  endforall;

invariant "every stage carries its walker's step count"
  (!queue.valid | queue.remaining = ghost[queue.walker].remaining)
  & (!r1.valid | r1.remaining = ghost[r1.walker].remaining)
  & (!r2.valid | r2.remaining = ghost[r2.walker].remaining)
  & (!row_read.valid | row_read.remaining = ghost[row_read.walker].remaining)
  & (!sampler.valid | sampler.remaining = ghost[sampler.walker].remaining)
  & (!column_read.valid | column_read.remaining = ghost[column_read.walker].remaining);

liveness "every walk can finish"
  CHECK_LIVENESS = 0 | forall w: Walker do !ghost[w].alive endforall;
