-- Bank pipeline, cycle by cycle

const
  REQUESTS: 2;
  ENTRIES: 2;
  WB_ENTRIES: 1;
  AGE_LIMIT: 1;
  OP_DEPTH: 2;
  PARK_SHARE: 1;

  -- lines A and C share set 0, instance 1 uses only A
  LINE_A: 0;

type
  inst_t: 0..1;
  line_t: 0..1;
  way_t: 0..1;
  req_t: scalarset(REQUESTS);
  entry_t: scalarset(ENTRIES);

  request_state_t: enum { RQ_IDLE, RQ_QUEUED, RQ_PIPE, RQ_JOINED, RQ_PARKED };
  request_t: record
    state: request_state_t;
    inst: inst_t;
    line: line_t;
    write: boolean;
  end;

  -- tag macro word and the valid, dirty and pin flops of one way
  way_state_t: record
    owner: inst_t;
    line: line_t;
    valid: boolean;
    dirty: boolean;
    pinned: boolean;
  end;

  entry_state_t: enum { EN_FREE, EN_WAIT, EN_ARRIVED, EN_INSTALL, EN_ABORTED };
  fill_entry_t: record
    state: entry_state_t;
    inst: inst_t;
    line: line_t;
    install: boolean;
    way: way_t;
    data: boolean;
    waiters: array[0..REQUESTS-1] of req_t;
    count: 0..REQUESTS;
  end;

  buffer_entry_t: record
    way: way_t;
    data: boolean;
    age: 0..AGE_LIMIT;
    owner: inst_t;
    line: line_t;
  end;

  park_t: record
    way: way_t;
    inst: inst_t;
    line: line_t;
    read: boolean;
    data: boolean;
    req: req_t;
  end;

  op_kind_t: enum { OP_FLUSH, OP_REPLAY };
  op_t: record
    kind: op_kind_t;
    inst: inst_t;
    park: park_t;
  end;

  stage_kind_t: enum { SK_NONE, SK_REQUEST, SK_INSTALL, SK_FLUSH, SK_REPLAY };
  outcome_t: enum { OC_NONE, OC_ERROR, OC_HIT, OC_PARK, OC_JOIN, OC_MISS, OC_WRITE_OUT,
                    OC_INSTALL, OC_DROP };
  stage_t: record
    kind: stage_kind_t;
    req: req_t;
    entry: entry_t;
    way: way_t;
    inst: inst_t;
    line: line_t;
    write: boolean;
    credit: boolean;
    outcome: outcome_t;
    evict: boolean;
    victim_owner: inst_t;
    victim_line: line_t;
    new_entry: entry_t;
    install: boolean;
    data: boolean;
    waiters: array[0..REQUESTS-1] of req_t;
    count: 0..REQUESTS;
    park: park_t;
  end;

  fetch_t: record
    entry: entry_t;
    data: boolean;
  end;

  walk_state_t: enum { WK_IDLE, WK_FLUSH, WK_HOLD, WK_MARKER, WK_REPLAY };

var
  -- reference: latest acknowledged write of each instance and line
  ref: array[inst_t] of array[line_t] of boolean;
  mem: array[inst_t] of array[line_t] of boolean;
  enabled: array[inst_t] of boolean;

  request: array[req_t] of request_t;
  input: array[0..REQUESTS-1] of req_t;
  input_count: 0..REQUESTS;

  way: array[way_t] of way_state_t;
  data: array[way_t] of boolean;
  entry: array[entry_t] of fill_entry_t;
  buffer: array[0..WB_ENTRIES-1] of buffer_entry_t;
  buffer_count: 0..WB_ENTRIES;
  s2: stage_t;
  s3: stage_t;
  s4: stage_t;
  s5: stage_t;
  flush_way: way_t;

  op: array[0..OP_DEPTH-1] of op_t;
  op_count: 0..OP_DEPTH;
  clearing: boolean;
  clear_inst: inst_t;
  hold: boolean;
  marker_sent: boolean;
  park_used: 0..PARK_SHARE;
  parked_in_clear: 0..PARK_SHARE;

  -- writeback partition, reduced to ordered fetches and the park buffer
  fetch: array[0..ENTRIES-1] of fetch_t;
  fetch_count: 0..ENTRIES;
  park: array[0..PARK_SHARE-1] of park_t;
  park_count: 0..PARK_SHARE;
  walk: walk_state_t;

  -- word that left the buffer in this cycle, still seen by the forward
  drained: boolean;
  drained_way: way_t;
  drained_data: boolean;

-- Functions

procedure finish_request(r: req_t);
begin
  undefine request[r];
  request[r].state := RQ_IDLE;
end;

procedure free_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := EN_FREE;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.kind := SK_NONE;
end;

function entry_active(e: entry_t): boolean;
begin
  return entry[e].state = EN_WAIT | entry[e].state = EN_ARRIVED | entry[e].state = EN_INSTALL;
end;

function reserved(w: way_t): boolean;
begin
  return exists e: entry_t do entry_active(e) & entry[e].install & entry[e].way = w end;
end;

function replaceable(w: way_t; i: inst_t): boolean;
begin
  if reserved(w) then
    return false;
  end;
  if !way[w].valid then
    return true;
  end;
  if exists v: way_t do !way[v].valid & !reserved(v) end then
    return false;
  end;
  return way[w].owner = i & !way[w].pinned;
end;

function free_entries(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if entry[e].state = EN_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function buffer_old(): boolean;
begin
  return exists k: 0..WB_ENTRIES-1 do k < buffer_count & buffer[k].age = AGE_LIMIT end;
end;

function request_in(s: stage_t): boolean;
begin
  return s.kind = SK_REQUEST;
end;

function requests_in_pipe(): boolean;
begin
  return request_in(s2) | request_in(s3) | request_in(s4) | request_in(s5);
end;

-- sector 0 of a line in way w of set 0 lives in macro w
function macro_of(w: way_t): way_t;
begin
  return w;
end;

-- Data macro use in cycle 4: a line read or install uses both macros
function c4_uses(m: way_t): boolean;
begin
  switch s4.kind
  case SK_NONE:
    return false;
  case SK_REQUEST:
    if s4.outcome = OC_HIT then
      return macro_of(s4.way) = m;
    end;
    return s4.evict;
  case SK_INSTALL:
    return s4.outcome = OC_INSTALL & s4.install;
  case SK_FLUSH:
    return s4.evict;
  case SK_REPLAY:
    return macro_of(s4.way) = m;
  end;
  return false;
end;

procedure push_op(o: op_t);
begin
  assert "op queue overflow" op_count < OP_DEPTH;
  op[op_count] := o;
  op_count := op_count + 1;
end;

procedure pop_op();
begin
  for k: 0..OP_DEPTH-1 do
    if k + 1 < op_count then
      op[k] := op[k + 1];
    end;
  end;
  op_count := op_count - 1;
  undefine op[op_count];
end;

procedure send_fetch(e: entry_t; i: inst_t; l: line_t);
begin
  assert "fetch list overflow" fetch_count < ENTRIES;
  fetch[fetch_count].entry := e;
  fetch[fetch_count].data := mem[i][l];
  fetch_count := fetch_count + 1;
end;

procedure send_park(p: park_t);
begin
  if park_count = PARK_SHARE | parked_in_clear = PARK_SHARE then
    error "park share exceeded";
  end;
  park[park_count] := p;
  park_count := park_count + 1;
  parked_in_clear := parked_in_clear + 1;
end;

-- Cycle 3: owner and tag compare against the flops, fill-buffer match
-- (an entry allocated by the pass ahead is already in the register),
-- victim choice. v is the pseudo-LRU's free choice.

procedure cycle3_request(var s: stage_t; v: way_t; var chosen: boolean; var reject: boolean);
var
  i: inst_t;
  l: line_t;
  hit: boolean;
  matched: boolean;
  k: entry_t;
  e: entry_t;
begin
  i := s.inst;
  l := s.line;
  chosen := false;
  reject := false;

  if clearing & clear_inst = i then
    s.outcome := OC_ERROR;
    return;
  end;
  if !enabled[i] then
    s.outcome := OC_ERROR;
    return;
  end;

  hit := false;
  for w: way_t do
    if way[w].valid then
      if way[w].owner = i & way[w].line = l then
        assert "DR-1: line installed twice in the set" !hit;
        hit := true;
        s.way := w;
      end;
    end;
  end;
  matched := false;
  for n: entry_t do
    if entry_active(n) then
      if entry[n].inst = i & entry[n].line = l then
        assert "DR-1: two fill entries for one line" !matched;
        matched := true;
        k := n;
      end;
    end;
  end;
  assert "DR-1: line both present and being filled" !(hit & matched);

  if hit then
    s.outcome := OC_HIT;
    -- only a request that entered cycle 2 with a park credit parks
    if way[s.way].pinned then
      assert "request without a park credit hits a pinned line" s.credit;
      s.outcome := OC_PARK;
    elsif s.write & s.credit then
      s.outcome := OC_PARK;
      way[s.way].pinned := true;
    end;
    if s.outcome = OC_HIT & s.write then
      way[s.way].dirty := true;
    end;

  elsif matched then
    assert "fill entry waiter list full" entry[k].count < REQUESTS;
    entry[k].waiters[entry[k].count] := s.req;
    entry[k].count := entry[k].count + 1;
    s.outcome := OC_JOIN;

  else
    if free_entries() = 0 then
      error "request in cycle 3 finds no free fill entry";
    end;
    for n: entry_t do
      if entry[n].state = EN_FREE then
        e := n;
      end;
    end;
    if exists w: way_t do replaceable(w, i) end then
      chosen := true;
      if !replaceable(v, i) then
        reject := true;
        return;
      end;
      s.outcome := OC_MISS;
      s.way := v;
      s.evict := way[v].valid & way[v].dirty;
      if s.evict then
        s.victim_owner := way[v].owner;
        s.victim_line := way[v].line;
      end;
      way[v].valid := false;
      way[v].dirty := false;
      entry[e].install := true;
      entry[e].way := v;
    elsif s.write then
      s.outcome := OC_WRITE_OUT;
      return;
    else
      s.outcome := OC_MISS;
      entry[e].install := false;
    end;
    entry[e].state := EN_WAIT;
    entry[e].inst := i;
    entry[e].line := l;
    entry[e].waiters[0] := s.req;
    entry[e].count := 1;
    s.new_entry := e;
  end;
end;

procedure cycle3_install(var s: stage_t);
var
  e: entry_t;
begin
  e := s.entry;
  assert "install pass for an entry not installing" entry[e].state = EN_INSTALL;
  s.inst := entry[e].inst;
  s.line := entry[e].line;
  s.install := entry[e].install;
  s.data := entry[e].data;
  s.waiters := entry[e].waiters;
  s.count := entry[e].count;
  if clearing & clear_inst = s.inst then
    s.outcome := OC_DROP;
  else
    s.outcome := OC_INSTALL;
    if s.install then
      s.way := entry[e].way;
      assert "install into a valid way" !way[s.way].valid;
      way[s.way].owner := s.inst;
      way[s.way].line := s.line;
      way[s.way].valid := true;
      way[s.way].dirty := exists k: 0..REQUESTS-1 do
        k < s.count & request[s.waiters[k]].write end;
      way[s.way].pinned := false;
    end;
  end;
  -- released once the tag and valid bit are visible to the next lookup
  free_entry(e);
end;

procedure cycle3_flush(var s: stage_t);
begin
  s.outcome := OC_NONE;
  s.evict := false;
  if way[s.way].valid then
    if way[s.way].owner = s.inst then
      assert "cleared instance holds a pinned line" !way[s.way].pinned;
      s.outcome := OC_DROP;
      s.evict := way[s.way].dirty;
      s.victim_owner := way[s.way].owner;
      s.victim_line := way[s.way].line;
      way[s.way].valid := false;
      way[s.way].dirty := false;
    end;
  end;
end;

procedure cycle3_replay(var s: stage_t);
begin
  alias x: way[s.way] do
    if !x.valid | !x.pinned then
      error "REPLAY into a way that is not pinned";
    end;
    assert "replay into another line" x.owner = s.park.inst & x.line = s.park.line;
    if !s.park.read then
      x.dirty := true;
    end;
  end;
end;

-- Cycle 5: write-buffer forward, merge, answer, queue evict messages

function forward(w: way_t; read: boolean): boolean;
var
  value: boolean;
begin
  value := read;
  if drained then
    if drained_way = w then
      value := drained_data;
    end;
  end;
  for k: 0..WB_ENTRIES-1 do
    if k < buffer_count then
      if buffer[k].way = w then
        value := buffer[k].data;
      end;
    end;
  end;
  return value;
end;

procedure buffer_write(w: way_t; value: boolean; i: inst_t; l: line_t);
var
  found: boolean;
begin
  found := false;
  for k: 0..WB_ENTRIES-1 do
    if k < buffer_count then
      if buffer[k].way = w then
        buffer[k].data := value;
        found := true;
      end;
    end;
  end;
  if !found then
    if buffer_count = WB_ENTRIES then
      error "write buffer overflow";
    end;
    buffer[buffer_count].way := w;
    buffer[buffer_count].data := value;
    buffer[buffer_count].age := 0;
    buffer[buffer_count].owner := i;
    buffer[buffer_count].line := l;
    buffer_count := buffer_count + 1;
  end;
end;

procedure buffer_drop(w: way_t);
var
  k: 0..WB_ENTRIES;
begin
  k := 0;
  while k < buffer_count do
    if buffer[k].way = w then
      for j: 0..WB_ENTRIES-1 do
        if j >= k & j + 1 < buffer_count then
          buffer[j] := buffer[j + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
    else
      k := k + 1;
    end;
  end;
end;

procedure cycle5(var s: stage_t);
var
  value: boolean;
  written: boolean;
  r: req_t;
  p: park_t;
begin
  switch s.kind
  case SK_NONE:

  case SK_REQUEST:
    r := s.req;
    switch s.outcome
    case OC_ERROR:
      finish_request(r);

    case OC_HIT:
      value := forward(s.way, s.data);
      assert "hit returns a stale value" value = ref[s.inst][s.line];
      if s.write then
        ref[s.inst][s.line] := !value;
        buffer_write(s.way, !value, s.inst, s.line);
      end;
      finish_request(r);

    case OC_PARK:
      undefine p;
      p.way := s.way;
      p.inst := s.inst;
      p.line := s.line;
      p.read := !s.write;
      p.req := r;
      if s.write then
        ref[s.inst][s.line] := !ref[s.inst][s.line];
        finish_request(r);
      else
        request[r].state := RQ_PARKED;
      end;
      p.data := ref[s.inst][s.line];
      send_park(p);

    case OC_JOIN:
      if request[r].state = RQ_PIPE then
        request[r].state := RQ_JOINED;
      end;

    case OC_MISS:
      if s.evict then
        value := forward(s.way, s.data);
        assert "DR-2: evicted line misses an acknowledged write"
          value = ref[s.victim_owner][s.victim_line];
        mem[s.victim_owner][s.victim_line] := value;
        buffer_drop(s.way);
      end;
      -- a clear may already have answered the request
      if request[r].state = RQ_PIPE then
        request[r].state := RQ_JOINED;
      end;
      send_fetch(s.new_entry, s.inst, s.line);

    case OC_WRITE_OUT:
      ref[s.inst][s.line] := !ref[s.inst][s.line];
      mem[s.inst][s.line] := ref[s.inst][s.line];
      finish_request(r);
    end;
    if s.credit & s.outcome != OC_PARK then
      park_used := park_used - 1;
    end;

  case SK_INSTALL:
    -- waiters in arrival order, each read sees the line as it joined
    value := s.data;
    written := false;
    for k: 0..REQUESTS-1 do
      if k < s.count then
        r := s.waiters[k];
        if s.outcome = OC_INSTALL then
          assert "fill returns a stale value" value = ref[s.inst][s.line];
          if request[r].write then
            value := !value;
            written := true;
            ref[s.inst][s.line] := value;
          end;
        end;
        finish_request(r);
      end;
    end;
    -- writes that joined a fill with no way go back as a writeback
    if s.outcome = OC_INSTALL & !s.install & written then
      mem[s.inst][s.line] := value;
    end;

  case SK_FLUSH:
    if s.outcome = OC_DROP then
      if s.evict then
        value := forward(s.way, s.data);
        assert "flushed line misses an acknowledged write"
          value = ref[s.victim_owner][s.victim_line];
        mem[s.victim_owner][s.victim_line] := value;
      end;
      buffer_drop(s.way);
    end;

  case SK_REPLAY:
    value := forward(s.way, s.data);
    if s.park.read then
      assert "replayed read returns a stale value" value = s.park.data;
      assert "replayed read was not parked" request[s.park.req].state = RQ_PARKED;
      finish_request(s.park.req);
    else
      buffer_write(s.way, s.park.data, s.park.inst, s.park.line);
    end;
  end;
end;

-- Cycle 4: data macro read, install write

procedure cycle4(var s: stage_t);
var
  value: boolean;
begin
  switch s.kind
  case SK_REQUEST:
    if s.outcome = OC_HIT | s.evict then
      s.data := data[s.way];
    end;
  case SK_INSTALL:
    if s.outcome = OC_INSTALL & s.install then
      value := s.data;
      for k: 0..REQUESTS-1 do
        if k < s.count then
          if request[s.waiters[k]].write then
            value := !value;
          end;
        end;
      end;
      data[s.way] := value;
    end;
  case SK_FLUSH:
    if s.evict then
      s.data := data[s.way];
    end;
  case SK_REPLAY:
    s.data := data[s.way];
  else
  end;
end;

startstate "reset"
begin
  for i: inst_t do
    for l: line_t do
      ref[i][l] := false;
      mem[i][l] := false;
    end;
    enabled[i] := true;
  end;
  for r: req_t do
    finish_request(r);
  end;
  undefine input;
  input_count := 0;
  for w: way_t do
    undefine way[w];
    way[w].valid := false;
    way[w].dirty := false;
    way[w].pinned := false;
    undefine data[w];
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine buffer;
  buffer_count := 0;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_stage(s5);
  flush_way := 0;
  undefine op;
  op_count := 0;
  clearing := false;
  undefine clear_inst;
  hold := false;
  marker_sent := false;
  park_used := 0;
  parked_in_clear := 0;
  undefine fetch;
  fetch_count := 0;
  undefine park;
  park_count := 0;
  walk := WK_IDLE;
  drained := false;
  undefine drained_way;
  undefine drained_data;
end;

-- Clock edge

function install_ready(): boolean;
begin
  return exists e: entry_t do entry[e].state = EN_ARRIVED end;
end;

-- passes that may still put a word into the buffer
function buffer_writer(s: stage_t): boolean;
begin
  return (s.kind = SK_REQUEST & s.write) | (s.kind = SK_REPLAY & !s.park.read);
end;

function buffer_claimed(): 0..WB_ENTRIES + 3;
var
  n: 0..WB_ENTRIES + 3;
begin
  n := buffer_count;
  if buffer_writer(s2) then
    n := n + 1;
  end;
  if buffer_writer(s3) then
    n := n + 1;
  end;
  if buffer_writer(s4) then
    n := n + 1;
  end;
  return n;
end;

function request_may_enter(): boolean;
var
  allocating: 0..1;
begin
  if input_count = 0 | hold then
    return false;
  end;
  -- forced drain: hold the request for a cycle
  if buffer_count = WB_ENTRIES | buffer_old() then
    return false;
  end;
  -- a write also needs an entry left after every write ahead of it
  if request[input[0]].write & buffer_claimed() >= WB_ENTRIES then
    return false;
  end;
  if clearing & park_used = PARK_SHARE then
    return false;
  end;
  -- the pass in cycle 3 has already allocated, the one in cycle 2 may
  allocating := 0;
  if request_in(s2) then
    allocating := allocating + 1;
  end;
  return free_entries() > allocating;
end;

function marker_due(): boolean;
begin
  return hold & !marker_sent & !requests_in_pipe() &
    !(exists k: 0..OP_DEPTH-1 do k < op_count & op[k].kind = OP_FLUSH end) &
    s2.kind != SK_FLUSH & s3.kind != SK_FLUSH & s4.kind != SK_FLUSH & s5.kind != SK_FLUSH;
end;

function pipe_busy(): boolean;
begin
  return s2.kind != SK_NONE | s3.kind != SK_NONE | s4.kind != SK_NONE | s5.kind != SK_NONE;
end;

function work_pending(): boolean;
begin
  return (exists r: req_t do request[r].state != RQ_IDLE end) |
    (exists e: entry_t do entry[e].state != EN_FREE end) |
    walk != WK_IDLE | op_count > 0 | buffer_count > 0 | pipe_busy();
end;

function environment_can_act(): boolean;
begin
  return fetch_count > 0 |
    (walk = WK_FLUSH & op_count < OP_DEPTH) | walk = WK_HOLD |
    (walk = WK_MARKER & marker_sent) |
    (walk = WK_REPLAY & park_count > 0 & op_count < OP_DEPTH) |
    (walk = WK_REPLAY & park_count = 0 & op_count = 0 &
     s2.kind != SK_REPLAY & s3.kind != SK_REPLAY & s4.kind != SK_REPLAY & s5.kind != SK_REPLAY);
end;

ruleset v: way_t do
  rule "clock"
    true
  ==>
  var
    drain: 0..WB_ENTRIES;
    chosen: boolean;
    reject: boolean;
    progress: boolean;
    entering: stage_t;
    r: req_t;
  begin
    progress := pipe_busy();

    -- pick the oldest buffered word whose macro is idle in cycle 4
    drain := WB_ENTRIES;
    for k: 0..WB_ENTRIES-1 do
      if drain = WB_ENTRIES & k < buffer_count then
        if !c4_uses(macro_of(buffer[k].way)) then
          drain := k;
        end;
      end;
    end;

    -- DR-3: a buffered word never drains into another line
    drained := false;
    undefine drained_way;
    undefine drained_data;
    if drain < WB_ENTRIES then
      alias b: buffer[drain] do
        assert "DR-3: buffered word drains into a way that lost its line"
          (way[b.way].valid & way[b.way].owner = b.owner & way[b.way].line = b.line) |
          ((s5.kind = SK_FLUSH | s5.kind = SK_REQUEST) & s5.evict & s5.way = b.way);
        data[b.way] := b.data;
        drained := true;
        drained_way := b.way;
        drained_data := b.data;
      end;
      for j: 0..WB_ENTRIES-1 do
        if j >= drain & j + 1 < buffer_count then
          buffer[j] := buffer[j + 1];
        end;
      end;
      buffer_count := buffer_count - 1;
      undefine buffer[buffer_count];
      progress := true;
    end;
    for k: 0..WB_ENTRIES-1 do
      if k < buffer_count then
        if buffer[k].age < AGE_LIMIT then
          buffer[k].age := buffer[k].age + 1;
        end;
      end;
    end;

    -- the drain's macro write and cycle 5 both act on the end-of-cycle state
    cycle5(s5);
    cycle4(s4);

    chosen := false;
    reject := false;
    switch s3.kind
    case SK_REQUEST:
      cycle3_request(s3, v, chosen, reject);
    case SK_INSTALL:
      cycle3_install(s3);
    case SK_FLUSH:
      cycle3_flush(s3);
    case SK_REPLAY:
      cycle3_replay(s3);
    else
    end;
    -- v is a free choice only where a victim is chosen
    assume !reject;
    assume chosen | v = 0;

    -- cycle 2: ops, then installs, then requests
    undefine entering;
    entering.kind := SK_NONE;
    if op_count > 0 & !(op[0].kind = OP_REPLAY & !op[0].park.read &
                        buffer_claimed() >= WB_ENTRIES) then
      if op[0].kind = OP_FLUSH then
        entering.kind := SK_FLUSH;
        entering.inst := op[0].inst;
        entering.way := flush_way;
        if flush_way = 1 then
          flush_way := 0;
          pop_op();
        else
          flush_way := 1;
        end;
      else
        entering.kind := SK_REPLAY;
        entering.way := op[0].park.way;
        entering.park := op[0].park;
        pop_op();
      end;
    elsif install_ready() then
      entering.kind := SK_INSTALL;
      for e: entry_t do
        if entering.kind = SK_INSTALL & isundefined(entering.entry) then
          if entry[e].state = EN_ARRIVED then
            entering.entry := e;
          end;
        end;
      end;
      entry[entering.entry].state := EN_INSTALL;
    elsif request_may_enter() then
      r := input[0];
      for k: 0..REQUESTS-1 do
        if k + 1 < input_count then
          input[k] := input[k + 1];
        end;
      end;
      input_count := input_count - 1;
      undefine input[input_count];
      entering.kind := SK_REQUEST;
      entering.req := r;
      entering.inst := request[r].inst;
      entering.line := request[r].line;
      entering.write := request[r].write;
      entering.credit := clearing;
      entering.evict := false;
      if clearing then
        park_used := park_used + 1;
      end;
      request[r].state := RQ_PIPE;
    end;
    if entering.kind != SK_NONE then
      progress := true;
    end;

    -- MARKER behind every request already in the pipeline
    if marker_due() then
      marker_sent := true;
      progress := true;
    end;

    s5 := s4;
    s4 := s3;
    s3 := s2;
    s2 := entering;

    drained := false;
    undefine drained_way;
    undefine drained_data;

    if work_pending() & !progress & !environment_can_act() then
      error "no progress with work outstanding";
    end;
  end;
end;

-- Requests from the crossbar

ruleset i: inst_t; l: line_t; write: boolean do
  rule "request"
    (i = 0 | l = LINE_A) & enabled[i] & input_count < REQUESTS &
    exists r: req_t do request[r].state = RQ_IDLE end
  ==>
  var
    n: req_t;
  begin
    for r: req_t do
      if request[r].state = RQ_IDLE then
        n := r;
      end;
    end;
    request[n].state := RQ_QUEUED;
    request[n].inst := i;
    request[n].line := l;
    request[n].write := write;
    input[input_count] := n;
    input_count := input_count + 1;
  end;
end;

-- Fill bus

rule "fill"
  fetch_count > 0
==>
var
  e: entry_t;
begin
  e := fetch[0].entry;
  switch entry[e].state
  case EN_WAIT:
    entry[e].state := EN_ARRIVED;
    entry[e].data := fetch[0].data;
  case EN_ABORTED:
    free_entry(e);
  else
    error "fill for an entry that is not waiting";
  end;
  for k: 0..ENTRIES-1 do
    if k + 1 < fetch_count then
      fetch[k] := fetch[k + 1];
    end;
  end;
  fetch_count := fetch_count - 1;
  undefine fetch[fetch_count];
end;

-- Instance table and clear, instance 1 only

rule "disable instance"
  enabled[1]
==>
begin
  enabled[1] := false;
end;

rule "enable instance"
  !enabled[1] & walk = WK_IDLE
==>
begin
  enabled[1] := true;
end;

rule "clear begin"
  !enabled[1] & walk = WK_IDLE
==>
begin
  assert "CLEAR_BEGIN during a clear" !clearing;
  clearing := true;
  clear_inst := 1;
  parked_in_clear := 0;
  for e: entry_t do
    if (entry[e].state = EN_WAIT | entry[e].state = EN_ARRIVED) & entry[e].inst = 1 then
      for k: 0..REQUESTS-1 do
        if k < entry[e].count then
          finish_request(entry[e].waiters[k]);
        end;
      end;
      if entry[e].state = EN_WAIT then
        undefine entry[e];
        entry[e].state := EN_ABORTED;
      else
        free_entry(e);
      end;
    end;
  end;
  walk := WK_FLUSH;
end;

rule "walk flush"
  walk = WK_FLUSH & op_count < OP_DEPTH
==>
var
  o: op_t;
begin
  undefine o;
  o.kind := OP_FLUSH;
  o.inst := 1;
  push_op(o);
  walk := WK_HOLD;
end;

rule "walk hold"
  walk = WK_HOLD
==>
begin
  hold := true;
  walk := WK_MARKER;
end;

rule "walk marker"
  walk = WK_MARKER & marker_sent
==>
begin
  walk := WK_REPLAY;
end;

rule "walk replay"
  walk = WK_REPLAY & park_count > 0 & op_count < OP_DEPTH
==>
var
  o: op_t;
begin
  undefine o;
  o.kind := OP_REPLAY;
  o.park := park[0];
  push_op(o);
  for k: 0..PARK_SHARE-1 do
    if k + 1 < park_count then
      park[k] := park[k + 1];
    end;
  end;
  park_count := park_count - 1;
  undefine park[park_count];
end;

-- The bank takes RELEASE only once no replay is left in cycles 2 to 5.
rule "walk release"
  walk = WK_REPLAY & park_count = 0 & op_count = 0 &
  s2.kind != SK_REPLAY & s3.kind != SK_REPLAY & s4.kind != SK_REPLAY & s5.kind != SK_REPLAY
==>
begin
  for w: way_t do
    way[w].pinned := false;
  end;
  clearing := false;
  undefine clear_inst;
  hold := false;
  marker_sent := false;
  park_used := 0;
  walk := WK_IDLE;
end;

-- Properties

invariant "DR-1: one copy of a line per instance"
  forall w: way_t do forall u: way_t do
    (w != u & way[w].valid & way[u].valid) ->
      !(way[w].owner = way[u].owner & way[w].line = way[u].line)
  end end;

invariant "DR-3: no buffered word for an invalid way outside its eviction"
  forall k: 0..WB_ENTRIES-1 do
    k < buffer_count ->
      ((way[buffer[k].way].valid & way[buffer[k].way].owner = buffer[k].owner &
        way[buffer[k].way].line = buffer[k].line) |
       ((s4.kind = SK_FLUSH | s4.kind = SK_REQUEST) & s4.evict & s4.way = buffer[k].way) |
       ((s5.kind = SK_FLUSH | s5.kind = SK_REQUEST) & s5.evict & s5.way = buffer[k].way))
  end;

invariant "reserved way is invalid"
  forall w: way_t do reserved(w) -> !way[w].valid end;

invariant "pinned line is valid and inside a clear"
  forall w: way_t do way[w].pinned -> (way[w].valid & clearing) end;
