const
  QPS: 2;
  CHUNKS: 2;
  POLLS: 1;
  SLOTS: 4;
  RING: 4;
  MOD: 8;
  CHUNK_CAP: 2;
  UNRET_MAX: 2;
  REQ_DEPTH: 2;
  WQE_DEPTH: 2;
  RET_DEPTH: 1;
  STALE_MAX: 4;
  SLICE_RESET: true;
  FIRST_POSTS: 5;
  FIRST_READS: false;
  LIGHT_POSTS: 2;

type
  qp_t: 0..QPS-1;
  chunk_t: 0..CHUNKS-1;
  poll_t: 0..POLLS-1;
  tag_t: 0..CHUNKS+POLLS-1;
  slot_t: 0..SLOTS-1;
  ring_t: 0..RING-1;
  idx_t: 0..MOD-1;
  kind_t: enum { SEND, READ, FENCE };

  wqe_t: record
    seq: idx_t;
    kind: kind_t;
  end;

  slot_state_t: enum { EMPTY, FULL, FAILED };

  slot_rec_t: record
    state: slot_state_t;
    wqe: wqe_t;
  end;

  chunk_rec_t: record
    busy: boolean;
    owner: qp_t;
    base: idx_t;
    len: 1..SLOTS;
    slot: array [slot_t] of slot_rec_t;
    done: boolean;
    discard: 0..SLOTS;
  end;

  qp_rec_t: record
    enable: boolean;
    failed: boolean;
    poll_out: boolean;
    last_pi: idx_t;
    fetch_idx: idx_t;
    list: array [0..CHUNKS-1] of chunk_t;
    held: 0..CHUNKS;
    head_pos: slot_t;
    unret: 0..UNRET_MAX;
  end;

  poll_rec_t: record
    busy: boolean;
    owner: qp_t;
  end;

  tag_rec_t: record
    out: boolean;
    stale: boolean;
    qp: qp_t;
    base: idx_t;
    len: 1..SLOTS;
    sent: array [slot_t] of boolean;
  end;

  leave_rec_t: record
    qp: qp_t;
    wqe: wqe_t;
  end;

  retire_rec_t: record
    qp: qp_t;
    count: 1..UNRET_MAX;
  end;

  host_qp_t: record
    prod: idx_t;
    ring: array [ring_t] of wqe_t;
    next: idx_t;
    unret: 0..UNRET_MAX;
    posts: 0..MOD;
    failed_at: idx_t;
  end;

var
  qp: array [qp_t] of qp_rec_t;
  chunk: array [chunk_t] of chunk_rec_t;
  poll: array [poll_t] of poll_rec_t;
  req_queue: array [0..REQ_DEPTH-1] of tag_t;
  req_count: 0..REQ_DEPTH;
  wqe_queue: array [0..WQE_DEPTH-1] of leave_rec_t;
  wqe_count: 0..WQE_DEPTH;
  tag: array [tag_t] of tag_rec_t;
  ret_queue: array [0..RET_DEPTH-1] of retire_rec_t;
  ret_count: 0..RET_DEPTH;
  top_unret: 0..STALE_MAX;
  stale_ret: 0..STALE_MAX;
  host: array [qp_t] of host_qp_t;
  drain: boolean;

-- helpers

function distance(first: idx_t; last: idx_t): idx_t;
begin
  return (last + MOD - first) % MOD;
end;

function draining(): boolean;
begin
  if stale_ret > 0 then
    return true;
  end;
  for t: tag_t do
    if tag[t].stale then
      return true;
    end;
  end;
  return false;
end;

function head_waits_on_fence(q: qp_t): boolean;
var c: chunk_t;
begin
  if qp[q].held = 0 then
    return false;
  end;
  c := qp[q].list[0];
  if qp[q].head_pos >= chunk[c].discard then
    return false;
  end;
  if chunk[c].slot[qp[q].head_pos].state != FULL then
    return false;
  end;
  return chunk[c].slot[qp[q].head_pos].wqe.kind = FENCE & qp[q].unret > 0;
end;

procedure clear_chunk(c: chunk_t);
begin
  undefine chunk[c];
  chunk[c].busy := false;
end;

procedure pop_chunk(q: qp_t);
var c: chunk_t;
begin
  c := qp[q].list[0];
  for i := 0 to CHUNKS-1 do
    if i + 1 < qp[q].held then
      qp[q].list[i] := qp[q].list[i+1];
    end;
  end;
  undefine qp[q].list[qp[q].held-1];
  qp[q].held := qp[q].held - 1;
  qp[q].head_pos := 0;
  clear_chunk(c);
end;

procedure push_request(t: tag_t);
begin
  req_queue[req_count] := t;
  req_count := req_count + 1;
end;

procedure clear_tag(t: tag_t);
begin
  undefine tag[t];
  tag[t].out := false;
  tag[t].stale := false;
end;

procedure clear_qp(q: qp_t);
begin
  undefine qp[q];
  qp[q].enable := false;
  qp[q].failed := false;
  qp[q].poll_out := false;
  qp[q].held := 0;
  qp[q].head_pos := 0;
  qp[q].unret := 0;
end;

procedure clear_slice();
begin
  for q: qp_t do
    clear_qp(q);
  end;
  for c: chunk_t do
    clear_chunk(c);
  end;
  for p: poll_t do
    undefine poll[p];
    poll[p].busy := false;
  end;
end;

-- error beat on a chunk: the first undelivered WQE fails, and it and every
-- later WQE of the queue pair already fetched are discarded
procedure fail_chunk(c: chunk_t);
var q: qp_t;
    first: 0..SLOTS;
    found: boolean;
begin
  q := chunk[c].owner;
  first := chunk[c].len;
  for k: slot_t do
    if k < chunk[c].len & chunk[c].slot[k].state = EMPTY then
      chunk[c].slot[k].state := FAILED;
      if k < first then
        first := k;
      end;
    end;
  end;
  if first < chunk[c].discard then
    chunk[c].discard := first;
  end;
  found := false;
  for i := 0 to CHUNKS-1 do
    if i < qp[q].held then
      if found then
        chunk[qp[q].list[i]].discard := 0;
      end;
      if qp[q].list[i] = c then
        found := true;
      end;
    end;
  end;
  qp[q].failed := true;
end;

-- the host keeps the first WQE of each queue pair that it has failed
procedure record_failure(t: tag_t);
var q: qp_t;
    i: idx_t;
begin
  q := tag[t].qp;
  for k: slot_t do
    if k < tag[t].len & !tag[t].sent[k] then
      i := (tag[t].base + k) % MOD;
      if isundefined(host[q].failed_at) then
        host[q].failed_at := i;
      elsif distance(host[q].next, i) < distance(host[q].next, host[q].failed_at) then
        host[q].failed_at := i;
      end;
    end;
  end;
end;

function before_failure(q: qp_t; i: idx_t): boolean;
begin
  if isundefined(host[q].failed_at) then
    return true;
  end;
  return distance(host[q].next, i) < distance(host[q].next, host[q].failed_at);
end;

-- start state

startstate "reset"
begin
  clear_slice();
  for q: qp_t do
    qp[q].enable := true;
    qp[q].last_pi := 0;
    qp[q].fetch_idx := 0;
    host[q].prod := 0;
    host[q].next := 0;
    host[q].unret := 0;
    host[q].posts := 0;
    undefine host[q].failed_at;
    undefine host[q].ring;
  end;
  for t: tag_t do
    clear_tag(t);
  end;
  undefine req_queue;
  req_count := 0;
  undefine wqe_queue;
  wqe_count := 0;
  undefine ret_queue;
  ret_count := 0;
  top_unret := 0;
  stale_ret := 0;
  drain := false;
end;

-- software posts a WQE; a ring slot is reused only after its WQE has left

-- queue pair 0 posts a fixed pattern of kinds by ring index (a read ahead of
-- a fence inside a chunk and across chunks), or only sends when FIRST_READS
-- is false, and at most FIRST_POSTS WQEs unless that is 0. Queue pair 1
-- posts LIGHT_POSTS sends. The bounds keep the state count within the run
-- time limit.
function posted_kind(q: qp_t; i: idx_t; k: kind_t): boolean;
begin
  if q = 0 & FIRST_READS then
    switch i
      case 1, 3, 6: return k = READ;
      case 2, 4: return k = FENCE;
    else
      return k = SEND;
    end;
  end;
  return k = SEND;
end;

ruleset q: qp_t; k: kind_t do
  rule "post"
    !drain & distance(host[q].next, host[q].prod) < RING & posted_kind(q, host[q].prod, k)
    & (q = 0 -> (FIRST_POSTS = 0 | host[q].posts < FIRST_POSTS))
    & (q != 0 -> host[q].posts < LIGHT_POSTS)
  ==>
  begin
    if q != 0 | FIRST_POSTS != 0 then
      host[q].posts := host[q].posts + 1;
    end;
    host[q].ring[host[q].prod % RING].seq := host[q].prod;
    host[q].ring[host[q].prod % RING].kind := k;
    host[q].prod := (host[q].prod + 1) % MOD;
  end;
end;

-- slice: poll a queue pair

ruleset q: qp_t; p: poll_t do
  rule "poll request"
    qp[q].enable & !qp[q].failed & !qp[q].poll_out & !poll[p].busy
    & req_count < REQ_DEPTH & (!drain | qp[q].last_pi != host[q].prod)
  ==>
  begin
    qp[q].poll_out := true;
    poll[p].busy := true;
    poll[p].owner := q;
    push_request(CHUNKS + p);
  end;
end;

-- slice: prefetch advance

ruleset q: qp_t; c: chunk_t do
  rule "read request"
    qp[q].enable & !qp[q].failed & qp[q].last_pi != qp[q].fetch_idx
    & !chunk[c].busy & qp[q].held < CHUNK_CAP & !head_waits_on_fence(q)
    & req_count < REQ_DEPTH
  ==>
  var n: 1..SLOTS;
      new_work: idx_t;
  begin
    new_work := distance(qp[q].fetch_idx, qp[q].last_pi);
    assert new_work <= RING "new work above the ring size";
    n := SLOTS - (qp[q].fetch_idx % SLOTS);
    if new_work < n then
      n := new_work;
    end;
    chunk[c].busy := true;
    chunk[c].owner := q;
    chunk[c].base := qp[q].fetch_idx;
    chunk[c].len := n;
    for k: slot_t do
      chunk[c].slot[k].state := EMPTY;
    end;
    chunk[c].done := false;
    chunk[c].discard := SLOTS;
    qp[q].list[qp[q].held] := c;
    qp[q].held := qp[q].held + 1;
    qp[q].fetch_idx := (qp[q].fetch_idx + n) % MOD;
    push_request(c);
  end;
end;

-- top: request arbiter takes the oldest request and writes the tag table

rule "forward request"
  req_count > 0 & !draining()
==>
var t: tag_t;
begin
  t := req_queue[0];
  assert !tag[t].out "tag reused while outstanding";
  tag[t].out := true;
  tag[t].stale := false;
  for k: slot_t do
    tag[t].sent[k] := false;
  end;
  if t < CHUNKS then
    assert chunk[t].busy "read request for a free chunk";
    tag[t].qp := chunk[t].owner;
    tag[t].base := chunk[t].base;
    tag[t].len := chunk[t].len;
  else
    assert poll[t - CHUNKS].busy "poll request for a free slot";
    tag[t].qp := poll[t - CHUNKS].owner;
    tag[t].len := 1;
  end;
  for i := 0 to REQ_DEPTH-1 do
    if i + 1 < req_count then
      req_queue[i] := req_queue[i+1];
    end;
  end;
  undefine req_queue[req_count-1];
  req_count := req_count - 1;
end;

-- slice: fill a chunk slot from a routed beat

procedure slice_wqe_beat(c: chunk_t; k: slot_t; w: wqe_t; last: boolean);
begin
  if !chunk[c].busy then
    error "WQE beat for a chunk that the slice does not hold";
  end;
  if chunk[c].done then
    error "WQE beat after the last beat";
  end;
  if k >= chunk[c].len | chunk[c].slot[k].state != EMPTY then
    error "WQE beat for a slot that does not expect it";
  end;
  chunk[c].slot[k].state := FULL;
  chunk[c].slot[k].wqe := w;
  if last then
    for i: slot_t do
      if i < chunk[c].len & chunk[c].slot[i].state = EMPTY then
        error "last beat with slots still empty";
      end;
    end;
    chunk[c].done := true;
  end;
end;

procedure slice_poll_beat(p: poll_t; q: qp_t; pi: idx_t; failed: boolean);
begin
  if !poll[p].busy | poll[p].owner != q | !qp[q].poll_out then
    error "poll completion that the slice does not expect";
  end;
  qp[q].poll_out := false;
  undefine poll[p];
  poll[p].busy := false;
  if failed then
    qp[q].failed := true;
  else
    qp[q].last_pi := pi;
  end;
end;

-- host: one success beat of a WQE read, any line, any order

ruleset t: tag_t; k: slot_t do
  rule "WQE beat"
    t < CHUNKS & tag[t].out & k < tag[t].len & !tag[t].sent[k]
  ==>
  var left: 0..SLOTS;
      q: qp_t;
      w: wqe_t;
  begin
    q := tag[t].qp;
    tag[t].sent[k] := true;
    left := 0;
    for i: slot_t do
      if i < tag[t].len & !tag[t].sent[i] then
        left := left + 1;
      end;
    end;
    w := host[q].ring[(tag[t].base + k) % RING];
    if isundefined(w.seq) then
      error "host read of a ring slot that holds no live WQE";
    end;
    if !tag[t].stale then
      slice_wqe_beat(t, k, w, left = 0);
    end;
    if left = 0 then
      clear_tag(t);
    end;
  end;
end;

-- host: error completion, one beat with the last flag

ruleset t: tag_t do
  rule "error beat"
    !drain & tag[t].out
  ==>
  var q: qp_t;
      stale: boolean;
  begin
    q := tag[t].qp;
    stale := tag[t].stale;
    if !stale & t < CHUNKS then
      record_failure(t);
    end;
    clear_tag(t);
    if !stale then
      if t < CHUNKS then
        if !chunk[t].busy | chunk[t].done then
          error "error beat that the slice does not expect";
        end;
        chunk[t].done := true;
        fail_chunk(t);
      else
        slice_poll_beat(t - CHUNKS, q, 0, true);
      end;
    end;
  end;
end;

ruleset t: tag_t do
  rule "poll beat"
    t >= CHUNKS & tag[t].out
  ==>
  var q: qp_t;
      stale: boolean;
  begin
    q := tag[t].qp;
    stale := tag[t].stale;
    clear_tag(t);
    if !stale then
      slice_poll_beat(t - CHUNKS, q, host[q].prod, false);
    end;
  end;
end;

-- slice: issue picker

function can_pick(q: qp_t): boolean;
var c: chunk_t;
    pos: slot_t;
    kind: kind_t;
begin
  if qp[q].held = 0 then
    return false;
  end;
  c := qp[q].list[0];
  pos := qp[q].head_pos;
  if pos >= chunk[c].discard | chunk[c].slot[pos].state != FULL then
    return false;
  end;
  kind := chunk[c].slot[pos].wqe.kind;
  if kind = FENCE then
    return qp[q].unret = 0;
  end;
  if kind = READ then
    return qp[q].unret < UNRET_MAX;
  end;
  return true;
end;

ruleset q: qp_t do
  rule "pick"
    can_pick(q) & wqe_count < WQE_DEPTH
  ==>
  var c: chunk_t;
      pos: slot_t;
      w: wqe_t;
  begin
    c := qp[q].list[0];
    pos := qp[q].head_pos;
    w := chunk[c].slot[pos].wqe;
    if w.kind = READ then
      qp[q].unret := qp[q].unret + 1;
    end;
    wqe_queue[wqe_count].qp := q;
    wqe_queue[wqe_count].wqe := w;
    wqe_count := wqe_count + 1;
    if pos + 1 = chunk[c].len then
      pop_chunk(q);
    else
      qp[q].head_pos := pos + 1;
    end;
  end;
end;

-- slice: a discarded chunk is freed once its read has completed

ruleset q: qp_t do
  rule "discard"
    qp[q].held > 0
    & qp[q].head_pos >= chunk[qp[q].list[0]].discard
    & chunk[qp[q].list[0]].done
  ==>
  var c: chunk_t;
  begin
    c := qp[q].list[0];
    assert !tag[c].out "chunk freed while its tag is outstanding";
    assert !before_failure(q, (chunk[c].base + qp[q].head_pos) % MOD)
      "WQE ahead of the failed one discarded";
    pop_chunk(q);
  end;
end;

-- top: WQE leaves the block

rule "WQE leaves"
  wqe_count > 0 & !draining()
==>
var q: qp_t;
    w: wqe_t;
begin
  q := wqe_queue[0].qp;
  w := wqe_queue[0].wqe;
  if w.seq != host[q].next then
    error "WQE left out of ring order, twice, or with another index's data";
  end;
  if !before_failure(q, w.seq) then
    error "failed WQE or a later one left";
  end;
  if w.kind = FENCE & host[q].unret != 0 then
    error "fenced WQE left with reads or atomics unretired";
  end;
  if w.kind = READ then
    host[q].unret := host[q].unret + 1;
    top_unret := top_unret + 1;
  end;
  undefine host[q].ring[host[q].next % RING];
  host[q].next := (host[q].next + 1) % MOD;
  for i := 0 to WQE_DEPTH-1 do
    if i + 1 < wqe_count then
      wqe_queue[i] := wqe_queue[i+1];
    end;
  end;
  undefine wqe_queue[wqe_count-1];
  wqe_count := wqe_count - 1;
end;

-- transmit pipeline retires reads and atomics

ruleset q: qp_t; n: 1..UNRET_MAX do
  rule "retire"
    n <= host[q].unret & ret_count < RET_DEPTH
  ==>
  begin
    host[q].unret := host[q].unret - n;
    ret_queue[ret_count].qp := q;
    ret_queue[ret_count].count := n;
    ret_count := ret_count + 1;
  end;
end;

-- top: retire router; retires are dropped against the stale count while
-- the slice drains

rule "route retire"
  ret_count > 0
==>
var q: qp_t;
    n: 1..UNRET_MAX;
begin
  q := ret_queue[0].qp;
  n := ret_queue[0].count;
  if stale_ret > 0 then
    if n > stale_ret then
      error "retire above the stale count";
    end;
    stale_ret := stale_ret - n;
  else
    if n > top_unret then
      error "retire above the reads and atomics out";
    end;
    top_unret := top_unret - n;
    if n > qp[q].unret then
      qp[q].unret := 0;
    else
      qp[q].unret := qp[q].unret - n;
    end;
  end;
  for i := 0 to RET_DEPTH-1 do
    if i + 1 < ret_count then
      ret_queue[i] := ret_queue[i+1];
    end;
  end;
  undefine ret_queue[ret_count-1];
  ret_count := ret_count - 1;
end;

-- software rewrites a context from the index that the transmit pipeline
-- has seen, after an error or a slice reset

ruleset q: qp_t do
  rule "context rewrite"
    (!qp[q].enable | qp[q].failed) & !qp[q].poll_out
    & qp[q].held = 0 & wqe_count = 0
  ==>
  begin
    qp[q].enable := true;
    qp[q].failed := false;
    qp[q].last_pi := host[q].next;
    qp[q].fetch_idx := host[q].next;
    undefine host[q].failed_at;
  end;
end;

-- slice reset: outstanding tags become stale, reads and atomics out become
-- stale retires, the slice's requests and WQEs in the top are flushed

rule "slice reset"
  SLICE_RESET & !drain
==>
begin
  clear_slice();
  for q: qp_t do
    undefine host[q].failed_at;
  end;
  for t: tag_t do
    if tag[t].out then
      tag[t].stale := true;
    end;
  end;
  stale_ret := stale_ret + top_unret;
  top_unret := 0;
  undefine req_queue;
  req_count := 0;
  undefine wqe_queue;
  wqe_count := 0;
end;

-- properties

invariant "a chunk is owned by one queue pair list"
  forall c: chunk_t do
    chunk[c].busy ->
      (exists i: 0..CHUNKS-1 do
         i < qp[chunk[c].owner].held & qp[chunk[c].owner].list[i] = c
       end)
  end;

invariant "a chunk appears once in all lists"
  forall q: qp_t do
    forall i: 0..CHUNKS-1 do
      i < qp[q].held ->
        (chunk[qp[q].list[i]].busy & chunk[qp[q].list[i]].owner = q
         & forall r: qp_t do
             forall j: 0..CHUNKS-1 do
               (j < qp[r].held & qp[r].list[j] = qp[q].list[i]) -> (r = q & j = i)
             end
           end)
    end
  end;

invariant "a poll slot is owned by the queue pair that polls"
  forall p: poll_t do
    poll[p].busy -> qp[poll[p].owner].poll_out
  end
  & forall q: qp_t do
    qp[q].poll_out -> exists p: poll_t do poll[p].busy & poll[p].owner = q end
  end;

invariant "a live tag belongs to its owner"
  forall t: tag_t do
    (tag[t].out & !tag[t].stale) ->
      (t < CHUNKS -> (chunk[t].busy & chunk[t].owner = tag[t].qp & !chunk[t].done))
      & (t >= CHUNKS -> (poll[t - CHUNKS].busy & poll[t - CHUNKS].owner = tag[t].qp))
  end;

invariant "the slice count covers the reads out"
  stale_ret = 0 -> forall q: qp_t do qp[q].unret >= host[q].unret end;

invariant "chunks follow the fetch index"
  forall q: qp_t do
    (qp[q].enable & !qp[q].failed) ->
      (qp[q].held > 0 ->
         (chunk[qp[q].list[qp[q].held - 1]].base + chunk[qp[q].list[qp[q].held - 1]].len) % MOD
         = qp[q].fetch_idx)
  end;

-- progress: once software stops posting and the host stops failing reads,
-- every path ends with all WQEs out and every tag, chunk and retire freed;
-- the checker reports any other state without an enabled rule as a deadlock

function quiescent(): boolean;
begin
  for q: qp_t do
    if host[q].next != host[q].prod | host[q].unret != 0 | qp[q].held != 0
       | qp[q].poll_out then
      return false;
    end;
  end;
  for t: tag_t do
    if tag[t].out then
      return false;
    end;
  end;
  return req_count = 0 & wqe_count = 0 & ret_count = 0 & stale_ret = 0;
end;

rule "start drain"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & quiescent()
==>
begin
end;
