const
  QPS: 2;
  POLLS: 1;
  CHUNKS: 1;
  CHUNK_CAP: 1;
  RESIDENT: 1;
  CHUNK_WQES: 1;
  WORK: 1;
  REQ_CREDITS: 2;

type
  qp_t: 0..QPS-1;
  poll_t: 0..POLLS-1;
  chunk_t: 0..CHUNKS-1;
  entry_t: 0..RESIDENT-1;
  work_t: 0..WORK;
  op_kind_t: enum { SWEEP, POLL_DONE, ADVANCE, ERROR_UPDATE, REG_WRITE };

  ctx_t: record
    enable: boolean;
    poll_out: boolean;
    failed: boolean;
    waiting: boolean;
    seen: work_t;
  end;

  op_t: record
    kind: op_kind_t;
    qp: qp_t;
    found: work_t;
    status_error: boolean;
    enable: boolean;
  end;

  chunk_state_t: enum { FREE, GRANTED, HELD };

  chunk_rec_t: record
    state: chunk_state_t;
    owner: qp_t;
  end;

  poll_rec_t: record
    busy: boolean;
    owner: qp_t;
    answered: boolean;
  end;

  entry_rec_t: record
    busy: boolean;
    owner: qp_t;
  end;

  -- one input event a cycle
  event_t: enum { NONE, POST, POLL_ANSWER, CHUNK_DONE, CREDIT, TICK,
                  READ_ERROR, REGISTER, DRAIN };

var
  sram: array [qp_t] of ctx_t;
  ghost: array [qp_t] of ctx_t;
  data: ctx_t;
  write_next: boolean;
  current: op_t;

  poll: array [poll_t] of poll_rec_t;
  poll_queue: array [0..POLLS-1] of op_t;
  poll_count: 0..POLLS;
  error_pending: array [qp_t] of boolean;
  advance_pending: array [qp_t] of boolean;
  reg_pending: boolean;
  reg_op: op_t;
  sweep_pending: boolean;
  sweep_qp: qp_t;

  chunk: array [chunk_t] of chunk_rec_t;
  entry: array [entry_t] of entry_rec_t;
  wait_set: array [qp_t] of boolean;
  wait_last: qp_t;
  credits: 0..REQ_CREDITS;
  in_top: 0..REQ_CREDITS;

  unseen: array [qp_t] of work_t;
  drain: boolean;

-- table queries

function held(q: qp_t): 0..CHUNKS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if chunk[c].state != FREE & chunk[c].owner = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function resident(q: qp_t): boolean;
begin
  for e: entry_t do
    if entry[e].busy & entry[e].owner = q then
      return true;
    end;
  end;
  return false;
end;

function entry_free(): boolean;
begin
  for e: entry_t do
    if !entry[e].busy then
      return true;
    end;
  end;
  return false;
end;

function chunk_free(): boolean;
begin
  for c: chunk_t do
    if chunk[c].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function can_take(q: qp_t): boolean;
begin
  return chunk_free() & held(q) < CHUNK_CAP & (resident(q) | entry_free());
end;

function anyone_waits(): boolean;
begin
  for q: qp_t do
    if wait_set[q] then
      return true;
    end;
  end;
  return false;
end;

procedure take_entry(q: qp_t);
var done: boolean;
begin
  if !resident(q) then
    done := false;
    for e: entry_t do
      if !done & !entry[e].busy then
        entry[e].busy := true;
        entry[e].owner := q;
        done := true;
      end;
    end;
    assert done "no resident entry to take";
  end;
end;

procedure take_chunk(q: qp_t; s: chunk_state_t);
var done: boolean;
begin
  done := false;
  for c: chunk_t do
    if !done & chunk[c].state = FREE then
      chunk[c].state := s;
      chunk[c].owner := q;
      done := true;
    end;
  end;
  assert done "no chunk to take";
  take_entry(q);
end;

-- a queue pair leaves the resident table when its chunk list empties
procedure release_entry(q: qp_t);
begin
  if held(q) = 0 then
    for e: entry_t do
      if entry[e].busy & entry[e].owner = q then
        undefine entry[e];
        entry[e].busy := false;
      end;
    end;
  end;
end;

procedure give_back(q: qp_t);
var done: boolean;
begin
  done := false;
  for c: chunk_t do
    if !done & chunk[c].state = GRANTED & chunk[c].owner = q then
      undefine chunk[c];
      chunk[c].state := FREE;
      done := true;
    end;
  end;
  assert done "advance without a granted chunk";
  release_entry(q);
end;

procedure use_granted(q: qp_t);
var done: boolean;
begin
  done := false;
  for c: chunk_t do
    if !done & chunk[c].state = GRANTED & chunk[c].owner = q then
      chunk[c].state := HELD;
      done := true;
    end;
  end;
  assert done "advance without a granted chunk";
end;

-- serial effect of one operation, applied to a context word
procedure apply(var x: ctx_t; op: op_t; var fetched: work_t; var polled: boolean;
                var must_wait: boolean; var release: boolean; may_take: boolean;
                has_grant: boolean; slot_free: boolean);
begin
  fetched := 0;
  polled := false;
  must_wait := false;
  release := false;
  switch op.kind
  case SWEEP:
    if x.enable & !x.failed & !x.poll_out then
      if slot_free then
        x.poll_out := true;
        polled := true;
      end;
    end;
  case POLL_DONE:
    x.poll_out := false;
    if op.status_error then
      x.failed := true;
      x.waiting := false;
    else
      x.seen := x.seen + op.found;
    end;
    if x.enable & !x.failed & x.seen > 0 & !x.waiting then
      if may_take then
        fetched := (x.seen < CHUNK_WQES) ? x.seen : CHUNK_WQES;
        x.seen := x.seen - fetched;
      end;
      if x.seen > 0 then
        x.waiting := true;
        must_wait := true;
      end;
    end;
  case ADVANCE:
    if has_grant & x.waiting & x.enable & !x.failed & x.seen > 0 then
      fetched := (x.seen < CHUNK_WQES) ? x.seen : CHUNK_WQES;
      x.seen := x.seen - fetched;
      if x.seen > 0 then
        must_wait := true;
      else
        x.waiting := false;
      end;
    else
      release := has_grant;
      x.waiting := false;
    end;
  case ERROR_UPDATE:
    x.failed := true;
    x.waiting := false;
  case REG_WRITE:
    -- the block owns poll_out and waiting, so a write keeps them
    x.enable := op.enable;
    x.failed := false;
  end;
end;

-- start state: every context cleared by the slice, then enabled by software

startstate "after initialisation"
begin
  for q: qp_t do
    sram[q].enable := true;
    sram[q].poll_out := false;
    sram[q].failed := false;
    sram[q].waiting := false;
    sram[q].seen := 0;
    unseen[q] := 0;
    error_pending[q] := false;
    advance_pending[q] := false;
    wait_set[q] := false;
  end;
  ghost := sram;
  undefine data;
  write_next := false;
  undefine current;
  for p: poll_t do
    undefine poll[p];
    poll[p].busy := false;
  end;
  undefine poll_queue;
  poll_count := 0;
  reg_pending := false;
  undefine reg_op;
  sweep_pending := false;
  sweep_qp := 0;
  for c: chunk_t do
    undefine chunk[c];
    chunk[c].state := FREE;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].busy := false;
  end;
  wait_last := QPS - 1;
  credits := REQ_CREDITS;
  in_top := 0;
  drain := false;
end;

-- one clock cycle

procedure write_cycle();
var x: ctx_t;
    g: ctx_t;
    q: qp_t;
    fetched: work_t;
    polled: boolean;
    must_wait: boolean;
    release: boolean;
    g_fetched: work_t;
    g_polled: boolean;
    g_wait: boolean;
    g_release: boolean;
    may_take: boolean;
    has_grant: boolean;
    slot_free: boolean;
begin
  q := current.qp;
  x := data;
  if x != ghost[q] then
    error "operation read a context word without the previous write";
  end;

  slot_free := credits > 0 & exists p: poll_t do !poll[p].busy end;
  may_take := can_take(q) & !anyone_waits() & credits > 0;
  has_grant := exists c: chunk_t do chunk[c].state = GRANTED & chunk[c].owner = q end;
  if current.kind = POLL_DONE & !x.poll_out then
    error "poll completion for a queue pair without a poll outstanding";
  end;
  apply(x, current, fetched, polled, must_wait, release, may_take, has_grant, slot_free);
  g := ghost[q];
  apply(g, current, g_fetched, g_polled, g_wait, g_release, may_take, has_grant, slot_free);
  ghost[q] := g;
  sram[q] := x;

  if polled then
    if !x.enable | x.failed then
      error "poll for a queue pair that is disabled or in error";
    end;
    for p: poll_t do
      if polled & !poll[p].busy then
        poll[p].busy := true;
        poll[p].owner := q;
        poll[p].answered := false;
        polled := false;
      end;
    end;
    credits := credits - 1;
    in_top := in_top + 1;
  end;
  if current.kind = POLL_DONE then
    for p: poll_t do
      if poll[p].busy & poll[p].owner = q & poll[p].answered then
        undefine poll[p];
        poll[p].busy := false;
      end;
    end;
  end;

  if fetched > 0 then
    if !x.enable | x.failed then
      error "read request for a queue pair that is disabled or in error";
    end;
    if current.kind = ADVANCE then
      use_granted(q);
    else
      take_chunk(q, HELD);
      credits := credits - 1;
    end;
    in_top := in_top + 1;
  end;
  if release then
    give_back(q);
    credits := credits + 1;
  end;
  if current.kind = ADVANCE then
    advance_pending[q] := false;
  end;
  switch current.kind
  case POLL_DONE:
    if must_wait then
      wait_set[q] := true;
    end;
    if current.status_error then
      wait_set[q] := false;
    end;
  case ADVANCE:
    wait_set[q] := must_wait;
  case ERROR_UPDATE:
    wait_set[q] := false;
  end;
  undefine data;
  undefine current;
  write_next := false;
end;

-- the next operation is chosen in a cycle without a write, in the order
-- error update, poll completion, prefetch advance, register, sweep visit
procedure read_cycle();
var chosen: boolean;
begin
  chosen := false;
  for q: qp_t do
    if !chosen & error_pending[q] then
      current.kind := ERROR_UPDATE;
      current.qp := q;
      error_pending[q] := false;
      chosen := true;
    end;
  end;
  if !chosen & poll_count > 0 then
    current := poll_queue[0];
    for i := 0 to POLLS-1 do
      if i + 1 < poll_count then
        poll_queue[i] := poll_queue[i+1];
      end;
    end;
    undefine poll_queue[poll_count-1];
    poll_count := poll_count - 1;
    chosen := true;
  end;
  for q: qp_t do
    if !chosen & advance_pending[q] then
      current.kind := ADVANCE;
      current.qp := q;
      chosen := true;
    end;
  end;
  if !chosen & reg_pending then
    current := reg_op;
    reg_pending := false;
    undefine reg_op;
    chosen := true;
  end;
  if !chosen & sweep_pending then
    current.kind := SWEEP;
    current.qp := sweep_qp;
    sweep_pending := false;
    sweep_qp := (sweep_qp + 1) % QPS;
    chosen := true;
  end;
  if chosen then
    data := sram[current.qp];
    write_next := true;
  end;
end;

-- a free chunk goes to the next waiting queue pair in round-robin order,
-- together with a request place; no grant is made in a cycle in which the
-- pipeline writes
procedure grant_cycle();
var q: qp_t;
    done: boolean;
begin
  done := false;
  for i := 1 to QPS do
    q := (wait_last + i) % QPS;
    if !done & wait_set[q] & !advance_pending[q] & can_take(q) & credits > 0 then
      take_chunk(q, GRANTED);
      credits := credits - 1;
      advance_pending[q] := true;
      wait_set[q] := false;
      wait_last := q;
      done := true;
    end;
  end;
end;

procedure input(ev: event_t; a: 0..1; b: 0..1);
var q: qp_t;
begin
  switch ev
  case POST:
    unseen[a] := unseen[a] + 1;
  case POLL_ANSWER:
    q := poll[a].owner;
    poll[a].answered := true;
    poll_queue[poll_count].kind := POLL_DONE;
    poll_queue[poll_count].qp := q;
    poll_queue[poll_count].status_error := b = 1;
    if b = 1 then
      poll_queue[poll_count].found := 0;
    else
      poll_queue[poll_count].found := unseen[q];
      unseen[q] := 0;
    end;
    poll_count := poll_count + 1;
  case CHUNK_DONE:
    q := chunk[a].owner;
    undefine chunk[a];
    chunk[a].state := FREE;
    release_entry(q);
  case CREDIT:
    credits := credits + 1;
    in_top := in_top - 1;
  case TICK:
    sweep_pending := true;
  case READ_ERROR:
    error_pending[a] := true;
  case REGISTER:
    reg_pending := true;
    reg_op.kind := REG_WRITE;
    reg_op.qp := a;
    reg_op.enable := b = 1;
  case DRAIN:
    drain := true;
  end;
end;

-- work posted and not yet fetched, wherever it is recorded
function work_left(q: qp_t): 0..3*WORK;
var n: 0..3*WORK;
begin
  n := unseen[q] + sram[q].seen;
  for i := 0 to POLLS-1 do
    if i < poll_count then
      if poll_queue[i].qp = q then
        n := n + poll_queue[i].found;
      end;
    end;
  end;
  if write_next & current.qp = q & current.kind = POLL_DONE then
    n := n + current.found;
  end;
  return n;
end;

function input_allowed(ev: event_t; a: 0..1; b: 0..1): boolean;
begin
  switch ev
  case NONE:
    return a = 0 & b = 0;
  case POST:
    return !drain & a < QPS & b = 0 & work_left(a) < WORK;
  case POLL_ANSWER:
    return a < POLLS & b <= (drain ? 0 : 1) & poll[a].busy & !poll[a].answered
           & poll_count < POLLS;
  case CHUNK_DONE:
    return a < CHUNKS & b = 0 & chunk[a].state = HELD;
  case CREDIT:
    return a = 0 & b = 0 & in_top > 0;
  case TICK:
    return a = 0 & b = 0 & !sweep_pending;
  case READ_ERROR:
    return !drain & a < QPS & b = 0 & held(a) > 0 & !error_pending[a];
  case REGISTER:
    -- software clears enable only before draining, and sets it to recover
    return a < QPS & !reg_pending & (b = 1 | !drain);
  case DRAIN:
    return a = 0 & b = 0 & !drain;
  end;
  return false;
end;

ruleset ev: event_t; a: 0..1; b: 0..1 do
  rule "cycle"
    input_allowed(ev, a, b)
  ==>
  begin
    if write_next then
      write_cycle();
    else
      read_cycle();
      grant_cycle();
    end;
    input(ev, a, b);
  end;
end;

-- properties

invariant "poll_out matches the poll slots"
  forall q: qp_t do
    (ghost[q].poll_out = sram[q].poll_out)
    & (sram[q].poll_out = exists p: poll_t do poll[p].busy & poll[p].owner = q end)
  end;

invariant "waiting matches the waiting set and the grants"
  forall q: qp_t do
    (write_next & current.qp = q) |
    ((wait_set[q] -> sram[q].waiting) & (sram[q].waiting -> (wait_set[q] | advance_pending[q])))
  end;

invariant "a granted chunk has its advance pending"
  forall c: chunk_t do
    chunk[c].state = GRANTED -> advance_pending[chunk[c].owner]
  end
  & forall q: qp_t do
    advance_pending[q] -> exists c: chunk_t do chunk[c].state = GRANTED & chunk[c].owner = q end
  end;

invariant "chunks within the cap and held by resident queue pairs"
  forall q: qp_t do
    held(q) <= CHUNK_CAP & (held(q) > 0 -> resident(q))
  end
  & forall e: entry_t do
    entry[e].busy -> held(entry[e].owner) > 0
  end;

invariant "a queue pair in error holds no waiting place"
  forall q: qp_t do
    (sram[q].failed & !(write_next & current.qp = q)) -> !wait_set[q]
  end;

-- once software stops posting and reads stop failing, every queue pair that
-- software has enabled gets all its work fetched
liveness "all work fetched"
  forall q: qp_t do
    (sram[q].enable & !sram[q].failed) -> (unseen[q] = 0 & sram[q].seen = 0 & !sram[q].waiting)
  end;
