-- Bank, writeback and backing store messages

const
  REQUESTS: 2;
  ENTRIES: 2;
  EVICT_DEPTH: 3;
  ENV_DEPTH: 1;
  OP_DEPTH: 2;
  PARK_SHARE: 1;
  STAGE_DEPTH: 1;

  -- Lines A and C sit in set 0 of bank 0. P sits in bank 1 and shares
  -- the backing word of A. C's partner is never used.
  LINE_A: 0;
  LINE_C: 1;
  LINE_P: 2;

type
  inst_t: 0..1;
  line_t: 0..2;
  set_line_t: 0..1;
  way_t: 0..1;
  pair_t: 0..1;
  half_t: 0..1;
  bank_t: 0..1;
  req_t: scalarset(REQUESTS);
  entry_t: scalarset(ENTRIES);

  -- each instance keeps its own backing copy of a line
  word_t: array[inst_t] of array[half_t] of boolean;

  request_state_t: enum { RQ_IDLE, RQ_QUEUED, RQ_SLOT, RQ_JOINED, RQ_PARKED };
  request_t: record
    state: request_state_t;
    inst: inst_t;
    line: set_line_t;
    write: boolean;
  end;

  way_state_t: record
    valid: boolean;
    dirty: boolean;
    owner: inst_t;
    line: set_line_t;
    data: boolean;
    pinned: boolean;
  end;

  entry_state_t: enum { EN_FREE, EN_WAIT, EN_ARRIVED, EN_ABORTED };
  fill_entry_t: record
    state: entry_state_t;
    inst: inst_t;
    line: set_line_t;
    install: boolean;
    way: way_t;
    data: boolean;
    waiters: array[0..REQUESTS-1] of req_t;
    count: 0..REQUESTS;
  end;

  -- PARK data is the write data, or the expected value of a read
  evict_kind_t: enum { EV_FETCH, EV_WRITEBACK, EV_WRITE, EV_PARK, EV_MARKER };
  evict_t: record
    kind: evict_kind_t;
    line: line_t;
    inst: inst_t;
    data: boolean;
    entry: entry_t;
    way: way_t;
    read: boolean;
    req: req_t;
  end;

  evict_queue_t: record
    msg: array[0..EVICT_DEPTH-1] of evict_t;
    count: 0..EVICT_DEPTH;
  end;

  op_kind_t: enum { OP_FLUSH, OP_REPLAY };
  op_t: record
    kind: op_kind_t;
    inst: inst_t;
    park: evict_t;
  end;

  slot_t: record
    busy: boolean;
    req: req_t;
    finish: boolean;
    parked: boolean;
    credit: boolean;
    out: array[0..1] of evict_t;
    count: 0..2;
  end;

  rmw_state_t: enum { RMW_IDLE, RMW_READING, RMW_MERGE };
  rmw_t: record
    state: rmw_state_t;
    bank: bank_t;
    half: half_t;
    inst: inst_t;
    data: boolean;
    word: word_t;
  end;

  tag_kind_t: enum { TAG_FETCH, TAG_RMW };
  backing_t: record
    write: boolean;
    tag: tag_kind_t;
    pair: pair_t;
    bank: bank_t;
    entry: entry_t;
    inst: inst_t;
    half: half_t;
    data: boolean;
    word: word_t;
  end;

  walk_state_t: enum { WK_IDLE, WK_FLUSH, WK_HOLD, WK_MARKERS };

var
  mem: array[pair_t] of word_t;
  enabled: array[inst_t] of boolean;

  -- bank 0
  request: array[req_t] of request_t;
  input: array[0..REQUESTS-1] of req_t;
  input_count: 0..REQUESTS;
  way: array[way_t] of way_state_t;
  entry: array[entry_t] of fill_entry_t;
  slot: slot_t;
  op: array[0..OP_DEPTH-1] of op_t;
  op_count: 0..OP_DEPTH;
  clearing: boolean;
  clear_inst: inst_t;
  hold: boolean;
  marker_sent: boolean;
  park_used: 0..PARK_SHARE;

  -- bank 1, reduced to line P traffic of instance 0
  env_hold: boolean;
  env_marker: boolean;

  -- evict channels, bank b into intake slice b
  evq: array[bank_t] of evict_queue_t;

  -- writeback partition and backing store
  rmw: array[pair_t] of rmw_t;
  bs_req: array[0..STAGE_DEPTH-1] of backing_t;
  bs_req_count: 0..STAGE_DEPTH;
  bs_rsp: array[0..STAGE_DEPTH-1] of backing_t;
  bs_rsp_count: 0..STAGE_DEPTH;
  walk: walk_state_t;
  walk_inst: inst_t;
  markers: array[bank_t] of boolean;
  park: array[0..PARK_SHARE-1] of evict_t;
  park_count: 0..PARK_SHARE;

-- Line functions

function pair_of(l: line_t): pair_t;
begin
  if l = LINE_C then
    return 1;
  end;
  return 0;
end;

function half_of(l: line_t): half_t;
begin
  if l = LINE_P then
    return 1;
  end;
  return 0;
end;

-- Queue functions

procedure push_evict(b: bank_t; m: evict_t);
begin
  assert "evict channel overflow" evq[b].count < EVICT_DEPTH;
  evq[b].msg[evq[b].count] := m;
  evq[b].count := evq[b].count + 1;
end;

procedure pop_evict(b: bank_t);
begin
  for k: 0..EVICT_DEPTH-1 do
    if k + 1 < evq[b].count then
      evq[b].msg[k] := evq[b].msg[k + 1];
    end;
  end;
  evq[b].count := evq[b].count - 1;
  undefine evq[b].msg[evq[b].count];
end;

function evict_room(b: bank_t): 0..EVICT_DEPTH;
begin
  return EVICT_DEPTH - evq[b].count;
end;

procedure push_backing(m: backing_t);
begin
  assert "backing request overflow" bs_req_count < STAGE_DEPTH;
  bs_req[bs_req_count] := m;
  bs_req_count := bs_req_count + 1;
end;

procedure pop_backing();
begin
  for k: 0..STAGE_DEPTH-1 do
    if k + 1 < bs_req_count then
      bs_req[k] := bs_req[k + 1];
    end;
  end;
  bs_req_count := bs_req_count - 1;
  undefine bs_req[bs_req_count];
end;

procedure pop_response();
begin
  for k: 0..STAGE_DEPTH-1 do
    if k + 1 < bs_rsp_count then
      bs_rsp[k] := bs_rsp[k + 1];
    end;
  end;
  bs_rsp_count := bs_rsp_count - 1;
  undefine bs_rsp[bs_rsp_count];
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

procedure invalidate(w: way_t);
begin
  undefine way[w];
  way[w].valid := false;
  way[w].pinned := false;
end;

-- Bank state queries

function reserved(w: way_t): boolean;
begin
  return exists e: entry_t do
    (entry[e].state = EN_WAIT | entry[e].state = EN_ARRIVED) &
    entry[e].install & entry[e].way = w
  end;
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

function free_entry_exists(): boolean;
begin
  return exists e: entry_t do entry[e].state = EN_FREE end;
end;

function fill_waiting(): boolean;
begin
  return exists e: entry_t do entry[e].state = EN_ARRIVED end;
end;

function flush_queued(): boolean;
begin
  return exists k: 0..OP_DEPTH-1 do k < op_count & op[k].kind = OP_FLUSH end;
end;

function flush_beats(d: inst_t): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for w: way_t do
    if way[w].valid then
      if way[w].owner = d & way[w].dirty then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function parked_total(): 0..4;
var
  n: 0..4;
begin
  n := park_count;
  for k: 0..EVICT_DEPTH-1 do
    if k < evq[0].count then
      if evq[0].msg[k].kind = EV_PARK then
        n := n + 1;
      end;
    end;
  end;
  for k: 0..OP_DEPTH-1 do
    if k < op_count then
      if op[k].kind = OP_REPLAY then
        n := n + 1;
      end;
    end;
  end;
  if slot.busy then
    if slot.parked then
      n := n + 1;
    end;
  end;
  return n;
end;

function bank0_rmw_busy(): boolean;
begin
  return exists p: pair_t do rmw[p].state != RMW_IDLE & rmw[p].bank = 0 end;
end;

-- value the backing store will hold once its queued writes are done
function landed(i: inst_t; l: line_t): boolean;
var
  value: boolean;
begin
  value := mem[pair_of(l)][i][half_of(l)];
  for k: 0..STAGE_DEPTH-1 do
    if k < bs_req_count then
      if bs_req[k].write & bs_req[k].pair = pair_of(l) then
        value := bs_req[k].word[i][half_of(l)];
      end;
    end;
  end;
  return value;
end;

-- Data is held relative to the latest write of its instance and line:
-- false is current, true is stale. A write flips every copy of its line
-- and then stores false, so a read checks only that it returns false.

function copy_of(m: evict_t; i: inst_t; l: line_t): boolean;
begin
  return (m.kind = EV_WRITEBACK | m.kind = EV_WRITE | m.kind = EV_PARK) &
    m.inst = i & m.line = l;
end;

procedure supersede(i: inst_t; l: line_t);
var
  p: pair_t;
  h: half_t;
begin
  p := pair_of(l);
  h := half_of(l);
  mem[p][i][h] := !mem[p][i][h];

  for w: way_t do
    if way[w].valid then
      if way[w].owner = i & way[w].line = l then
        way[w].data := !way[w].data;
      end;
    end;
  end;
  for e: entry_t do
    if entry[e].state = EN_ARRIVED then
      if entry[e].inst = i & entry[e].line = l then
        entry[e].data := !entry[e].data;
      end;
    end;
  end;

  if slot.busy then
    for k: 0..1 do
      if k < slot.count then
        if copy_of(slot.out[k], i, l) then
          slot.out[k].data := !slot.out[k].data;
        end;
      end;
    end;
  end;
  for b: bank_t do
    for k: 0..EVICT_DEPTH-1 do
      if k < evq[b].count then
        if copy_of(evq[b].msg[k], i, l) then
          evq[b].msg[k].data := !evq[b].msg[k].data;
        end;
      end;
    end;
  end;
  for k: 0..OP_DEPTH-1 do
    if k < op_count then
      if op[k].kind = OP_REPLAY then
        if copy_of(op[k].park, i, l) then
          op[k].park.data := !op[k].park.data;
        end;
      end;
    end;
  end;
  for k: 0..PARK_SHARE-1 do
    if k < park_count then
      if copy_of(park[k], i, l) then
        park[k].data := !park[k].data;
      end;
    end;
  end;

  if rmw[p].state != RMW_IDLE then
    if rmw[p].inst = i & rmw[p].half = h then
      rmw[p].data := !rmw[p].data;
    end;
    if rmw[p].state = RMW_MERGE then
      rmw[p].word[i][h] := !rmw[p].word[i][h];
    end;
  end;
  for k: 0..STAGE_DEPTH-1 do
    if k < bs_req_count then
      if bs_req[k].write & bs_req[k].pair = p then
        bs_req[k].word[i][h] := !bs_req[k].word[i][h];
      end;
    end;
    if k < bs_rsp_count then
      if bs_rsp[k].pair = p then
        if bs_rsp[k].tag = TAG_RMW then
          bs_rsp[k].word[i][h] := !bs_rsp[k].word[i][h];
        elsif bs_rsp[k].inst = i & bs_rsp[k].half = h then
          bs_rsp[k].data := !bs_rsp[k].data;
        end;
      end;
    end;
  end;
end;

-- Rule guards

function can_lookup(): boolean;
begin
  return input_count > 0 & !slot.busy & op_count = 0 & !fill_waiting() & !hold &
    evict_room(0) >= 2 & free_entry_exists() &
    (clearing -> park_used < PARK_SHARE);
end;

function can_install(e: entry_t): boolean;
begin
  return entry[e].state = EN_ARRIVED & !slot.busy &
    (!entry[e].install -> evict_room(0) >= 1);
end;

function can_flush(): boolean;
begin
  return op_count > 0 & op[0].kind = OP_FLUSH & !slot.busy &
    evict_room(0) >= flush_beats(op[0].inst);
end;

function can_replay(): boolean;
begin
  return op_count > 0 & op[0].kind = OP_REPLAY & !slot.busy;
end;

function can_marker(): boolean;
begin
  return hold & !marker_sent & !slot.busy & !flush_queued() & evict_room(0) >= 1;
end;

function can_env_marker(): boolean;
begin
  return env_hold & !env_marker & evq[1].count < ENV_DEPTH;
end;

function can_intake(b: bank_t): boolean;
begin
  return evq[b].count > 0 &
    (evq[b].msg[0].kind = EV_FETCH ->
       rmw[pair_of(evq[b].msg[0].line)].state = RMW_IDLE & bs_req_count < STAGE_DEPTH) &
    ((evq[b].msg[0].kind = EV_WRITEBACK | evq[b].msg[0].kind = EV_WRITE) ->
       rmw[pair_of(evq[b].msg[0].line)].state = RMW_IDLE & bs_req_count < STAGE_DEPTH);
end;

function can_store(): boolean;
begin
  return bs_req_count > 0 & (bs_req[0].write | bs_rsp_count < STAGE_DEPTH);
end;

function can_rmw_write(p: pair_t): boolean;
begin
  return rmw[p].state = RMW_MERGE & bs_req_count < STAGE_DEPTH;
end;

function can_walk_flush(): boolean;
begin
  return walk = WK_FLUSH & op_count < OP_DEPTH;
end;

function can_walk_replay(): boolean;
begin
  return walk = WK_MARKERS & markers[0] & markers[1] & park_count > 0 & op_count < OP_DEPTH;
end;

function can_walk_release(): boolean;
begin
  return walk = WK_MARKERS & markers[0] & markers[1] & park_count = 0 & op_count = 0 &
    !bank0_rmw_busy();
end;

-- Progress: whenever work is outstanding, a step other than a new
-- request, a table write or a bank 1 write can be taken.

function work_pending(): boolean;
begin
  return (exists r: req_t do request[r].state != RQ_IDLE end) |
    (exists e: entry_t do entry[e].state != EN_FREE end) |
    walk != WK_IDLE | slot.busy | op_count > 0 |
    evq[0].count > 0 | evq[1].count > 0 |
    (exists p: pair_t do rmw[p].state != RMW_IDLE end) |
    bs_req_count > 0 | bs_rsp_count > 0;
end;

function progress_possible(): boolean;
begin
  return can_lookup() | slot.busy |
    (exists e: entry_t do can_install(e) end) |
    can_flush() | can_replay() | can_marker() | can_env_marker() |
    (exists b: bank_t do can_intake(b) end) |
    can_store() | bs_rsp_count > 0 |
    (exists p: pair_t do can_rmw_write(p) end) |
    can_walk_flush() | walk = WK_HOLD | can_walk_replay() | can_walk_release();
end;

-- Fill bus, received by the banks

procedure receive_fill(e: entry_t; data: boolean);
begin
    switch entry[e].state
    case EN_WAIT:
      entry[e].state := EN_ARRIVED;
      entry[e].data := data;
    case EN_ABORTED:
      free_entry(e);
    else
      error "fill for an entry that is not waiting";
    end;
end;

procedure receive_clear_begin(d: inst_t);
begin
  if clearing then
    error "CLEAR_BEGIN during a clear";
  end;
  clearing := true;
  clear_inst := d;

  -- drop the instance's outstanding fills, the entry stays until its FILL
  for e: entry_t do
    if (entry[e].state = EN_WAIT | entry[e].state = EN_ARRIVED) & entry[e].inst = d then
      for k: 0..REQUESTS-1 do
        if k < entry[e].count then
          finish_request(entry[e].waiters[k]);
        end;
      end;
      if entry[e].state = EN_WAIT then
        entry[e].state := EN_ABORTED;
        undefine entry[e].inst;
        undefine entry[e].line;
        undefine entry[e].install;
        undefine entry[e].way;
        undefine entry[e].waiters;
        entry[e].count := 0;
      else
        free_entry(e);
      end;
    end;
  end;
end;

procedure receive_hold();
begin
  if !clearing | hold then
    error "HOLD outside a walk";
  end;
  hold := true;
  env_hold := true;
end;

procedure receive_release();
begin
  if !hold | !marker_sent | !env_marker then
    error "RELEASE before the markers";
  end;
  for w: way_t do
    way[w].pinned := false;
  end;
  clearing := false;
  undefine clear_inst;
  hold := false;
  marker_sent := false;
  park_used := 0;
  env_hold := false;
  env_marker := false;
end;

startstate "reset"
begin
  for i: inst_t do
    enabled[i] := true;
  end;
  for p: pair_t do
    for i: inst_t do
      for h: half_t do
        mem[p][i][h] := false;
      end;
    end;
    undefine rmw[p];
    rmw[p].state := RMW_IDLE;
  end;

  for r: req_t do
    finish_request(r);
  end;
  undefine input;
  input_count := 0;
  for w: way_t do
    invalidate(w);
  end;
  for e: entry_t do
    free_entry(e);
  end;
  undefine slot;
  slot.busy := false;
  undefine op;
  op_count := 0;
  clearing := false;
  undefine clear_inst;
  hold := false;
  marker_sent := false;
  park_used := 0;

  env_hold := false;
  env_marker := false;

  for b: bank_t do
    undefine evq[b].msg;
    evq[b].count := 0;
    markers[b] := false;
  end;
  undefine bs_req;
  bs_req_count := 0;
  undefine bs_rsp;
  bs_rsp_count := 0;
  walk := WK_IDLE;
  undefine walk_inst;
  undefine park;
  park_count := 0;
end;

-- Instance table and clear command

ruleset i: 1..1 do
  rule "disable instance"
    enabled[i]
  ==>
  begin
    enabled[i] := false;
  end;

  rule "enable instance"
    !enabled[i] & walk = WK_IDLE
  ==>
  begin
    enabled[i] := true;
  end;

  rule "start clear"
    !enabled[i] & walk = WK_IDLE
  ==>
  begin
    walk := WK_FLUSH;
    walk_inst := i;
    receive_clear_begin(i);
  end;
end;

-- Requests into bank 0

-- A write stores the complement of the value it replaces, so a lost
-- write always shows in a later read.
ruleset i: inst_t; l: set_line_t; write: boolean do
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

-- Lookup, the victim candidate v is a free choice of the pseudo-LRU

ruleset v: way_t do
  rule "lookup"
    can_lookup()
  ==>
  var
    r: req_t;
    i: inst_t;
    l: set_line_t;
    hit: boolean;
    hit_way: way_t;
    matched: boolean;
    match_entry: entry_t;
    e: entry_t;
    m: evict_t;
  begin
    r := input[0];
    for k: 0..REQUESTS-1 do
      if k + 1 < input_count then
        input[k] := input[k + 1];
      end;
    end;
    input_count := input_count - 1;
    undefine input[input_count];
    i := request[r].inst;
    l := request[r].line;

    if clearing & clear_inst = i then
      assume v = 0;
      finish_request(r);
    elsif !enabled[i] then
      assume v = 0;
      finish_request(r);
    else
      undefine slot;
      slot.busy := true;
      slot.req := r;
      slot.finish := false;
      slot.parked := false;
      slot.credit := clearing;
      slot.count := 0;
      if clearing then
        park_used := park_used + 1;
      end;
      request[r].state := RQ_SLOT;

      -- owner and tag compare
      hit := false;
      for w: way_t do
        if way[w].valid then
          if way[w].owner = i & way[w].line = l then
            assert "line present in two ways" !hit;
            hit := true;
            hit_way := w;
          end;
        end;
      end;
      matched := false;
      for k: entry_t do
        if entry[k].state = EN_WAIT then
          if entry[k].inst = i & entry[k].line = l then
            assert "line has two fill entries" !matched;
            matched := true;
            match_entry := k;
          end;
        end;
      end;
      assert "line both present and being filled" !(hit & matched);

      if hit then
        assume v = 0;
        alias x: way[hit_way] do
          if !request[r].write then
            if x.pinned then
              -- read behind a parked write
              undefine m;
              m.kind := EV_PARK;
              m.line := l;
              m.inst := i;
              m.data := false;
              m.way := hit_way;
              m.read := true;
              m.req := r;
              slot.out[0] := m;
              slot.count := 1;
              slot.parked := true;
            else
              assert "hit returns a stale value" !x.data;
              slot.finish := true;
            end;
          elsif clearing then
            supersede(i, l);
            undefine m;
            m.kind := EV_PARK;
            m.line := l;
            m.inst := i;
            m.data := false;
            m.way := hit_way;
            m.read := false;
            m.req := r;
            slot.out[0] := m;
            slot.count := 1;
            slot.parked := true;
            slot.finish := true;
            x.pinned := true;
          else
            assert "hit returns a stale value" !x.data;
            supersede(i, l);
            x.data := false;
            x.dirty := true;
            slot.finish := true;
          end;
        end;

      elsif matched then
        assume v = 0;
        alias x: entry[match_entry] do
          assert "fill entry waiter list full" x.count < REQUESTS;
          x.waiters[x.count] := r;
          x.count := x.count + 1;
        end;
        request[r].state := RQ_JOINED;

      elsif exists w: way_t do replaceable(w, i) end then
        assume replaceable(v, i);
        if way[v].valid & way[v].dirty then
          undefine m;
          m.kind := EV_WRITEBACK;
          m.line := way[v].line;
          m.inst := way[v].owner;
          m.data := way[v].data;
          slot.out[0] := m;
          slot.count := 1;
        end;
        invalidate(v);
        for k: entry_t do
          if entry[k].state = EN_FREE then
            e := k;
          end;
        end;
        entry[e].state := EN_WAIT;
        entry[e].inst := i;
        entry[e].line := l;
        entry[e].install := true;
        entry[e].way := v;
        entry[e].waiters[0] := r;
        entry[e].count := 1;
        request[r].state := RQ_JOINED;
        undefine m;
        m.kind := EV_FETCH;
        m.line := l;
        m.inst := i;
        m.entry := e;
        slot.out[slot.count] := m;
        slot.count := slot.count + 1;

      elsif !request[r].write then
        -- no replaceable way: the fill answers the read and installs nothing
        assume v = 0;
        for k: entry_t do
          if entry[k].state = EN_FREE then
            e := k;
          end;
        end;
        entry[e].state := EN_WAIT;
        entry[e].inst := i;
        entry[e].line := l;
        entry[e].install := false;
        entry[e].waiters[0] := r;
        entry[e].count := 1;
        request[r].state := RQ_JOINED;
        undefine m;
        m.kind := EV_FETCH;
        m.line := l;
        m.inst := i;
        m.entry := e;
        slot.out[0] := m;
        slot.count := 1;

      else
        assume v = 0;
        supersede(i, l);
        undefine m;
        m.kind := EV_WRITE;
        m.line := l;
        m.inst := i;
        m.data := false;
        slot.out[0] := m;
        slot.count := 1;
        slot.finish := true;
      end;
    end;
  end;
end;

-- Cycle 5: queue the pass's messages and answer

rule "emit"
  slot.busy
==>
begin
  for k: 0..1 do
    if k < slot.count then
      push_evict(0, slot.out[k]);
    end;
  end;
  if slot.finish then
    finish_request(slot.req);
  elsif slot.parked then
    request[slot.req].state := RQ_PARKED;
  end;
  if slot.credit & !slot.parked then
    park_used := park_used - 1;
  end;
  undefine slot;
  slot.busy := false;
end;

-- Install a fill, applying its waiters in arrival order

ruleset e: entry_t do
  rule "install"
    can_install(e)
  ==>
  var
    value: boolean;
    written: boolean;
    r: req_t;
    i: inst_t;
    l: set_line_t;
    m: evict_t;
  begin
    i := entry[e].inst;
    l := entry[e].line;
    value := entry[e].data;
    written := false;
    for k: 0..REQUESTS-1 do
      if k < entry[e].count then
        r := entry[e].waiters[k];
        assert "waiter not joined" request[r].state = RQ_JOINED;
        assert "fill returns a stale value" !value;
        if request[r].write then
          supersede(i, l);
          value := false;
          written := true;
        end;
        finish_request(r);
      end;
    end;

    if entry[e].install then
      alias x: way[entry[e].way] do
        assert "install into a valid way" !x.valid;
        x.valid := true;
        x.dirty := written;
        x.owner := i;
        x.line := l;
        x.data := value;
        x.pinned := false;
      end;
    elsif written then
      -- writes that joined a fill with no way go back as a writeback
      undefine m;
      m.kind := EV_WRITEBACK;
      m.line := l;
      m.inst := i;
      m.data := value;
      push_evict(0, m);
    end;
    free_entry(e);
  end;
end;

-- Walker operations in bank 0

rule "flush"
  can_flush()
==>
var
  d: inst_t;
  m: evict_t;
begin
  d := op[0].inst;
  if !clearing | clear_inst != d then
    error "FLUSH outside the instance's clear";
  end;
  for w: way_t do
    if way[w].valid then
      if way[w].owner = d then
        assert "pinned line of the cleared instance" !way[w].pinned;
        if way[w].dirty then
          undefine m;
          m.kind := EV_WRITEBACK;
          m.line := way[w].line;
          m.inst := d;
          m.data := way[w].data;
          push_evict(0, m);
        end;
        invalidate(w);
      end;
    end;
  end;
  pop_op();
end;

rule "replay"
  can_replay()
==>
begin
  alias rec: op[0].park do
    alias x: way[rec.way] do
      if !x.valid | !x.pinned then
        error "REPLAY into a way that is not pinned";
      end;
      assert "replay into another line" x.owner = rec.inst & x.line = rec.line;
      if rec.read then
        assert "replayed read returns a stale value" x.data = rec.data;
        assert "replayed read was not parked" request[rec.req].state = RQ_PARKED;
        finish_request(rec.req);
      else
        x.data := rec.data;
        x.dirty := true;
      end;
    end;
  end;
  pop_op();
end;

rule "marker"
  can_marker()
==>
var
  m: evict_t;
begin
  undefine m;
  m.kind := EV_MARKER;
  push_evict(0, m);
  marker_sent := true;
end;

-- Bank 1 traffic on line P

rule "bank 1 write"
  !env_hold & evq[1].count < ENV_DEPTH
==>
var
  m: evict_t;
begin
  supersede(0, LINE_P);
  undefine m;
  m.kind := EV_WRITE;
  m.line := LINE_P;
  m.inst := 0;
  m.data := false;
  push_evict(1, m);
end;

rule "bank 1 marker"
  can_env_marker()
==>
var
  m: evict_t;
begin
  undefine m;
  m.kind := EV_MARKER;
  push_evict(1, m);
  env_marker := true;
end;

-- Writeback intake, one slice per bank

ruleset b: bank_t do
  rule "intake"
    can_intake(b)
  ==>
  var
    t: backing_t;
  begin
    alias m: evq[b].msg[0] do
      switch m.kind
      case EV_FETCH:
        undefine t;
        t.write := false;
        t.tag := TAG_FETCH;
        t.pair := pair_of(m.line);
        t.bank := b;
        if b = 0 then
          t.entry := m.entry;
        end;
        t.inst := m.inst;
        t.half := half_of(m.line);
        push_backing(t);

      case EV_WRITEBACK, EV_WRITE:
        undefine t;
        t.write := false;
        t.tag := TAG_RMW;
        t.pair := pair_of(m.line);
        push_backing(t);
        alias x: rmw[pair_of(m.line)] do
          x.state := RMW_READING;
          x.bank := b;
          x.half := half_of(m.line);
          x.inst := m.inst;
          x.data := m.data;
        end;

      case EV_PARK:
        if walk = WK_IDLE | markers[b] then
          error "PARK outside a walk";
        end;
        if park_count = PARK_SHARE then
          error "park buffer overflow";
        end;
        park[park_count] := m;
        park_count := park_count + 1;

      case EV_MARKER:
        if walk != WK_MARKERS | markers[b] then
          error "MARKER that no HOLD asked for";
        end;
        markers[b] := true;
      end;
    end;
    pop_evict(b);
  end;
end;

-- Backing store, in order

rule "backing store"
  can_store()
==>
var
  t: backing_t;
begin
  t := bs_req[0];
  if t.write then
    mem[t.pair] := t.word;
  else
    if t.tag = TAG_FETCH then
      t.data := mem[t.pair][t.inst][t.half];
    else
      t.word := mem[t.pair];
    end;
    bs_rsp[bs_rsp_count] := t;
    bs_rsp_count := bs_rsp_count + 1;
  end;
  pop_backing();
end;

-- Backing responses: fills out on the fill bus, RMW data into its slot

rule "response"
  bs_rsp_count > 0
==>
begin
  alias t: bs_rsp[0] do
    if t.tag = TAG_FETCH then
      receive_fill(t.entry, t.data);
    else
      if rmw[t.pair].state != RMW_READING then
        error "RMW data with no read outstanding";
      end;
      rmw[t.pair].state := RMW_MERGE;
      rmw[t.pair].word := t.word;
    end;
  end;
  pop_response();
end;

ruleset p: pair_t do
  rule "rmw write"
    can_rmw_write(p)
  ==>
  var
    t: backing_t;
  begin
    undefine t;
    t.write := true;
    t.tag := TAG_RMW;
    t.pair := p;
    t.word := rmw[p].word;
    t.word[rmw[p].inst][rmw[p].half] := rmw[p].data;
    push_backing(t);
    undefine rmw[p];
    rmw[p].state := RMW_IDLE;
  end;
end;

-- Walker

rule "walk flush"
  can_walk_flush()
==>
var
  o: op_t;
begin
  undefine o;
  o.kind := OP_FLUSH;
  o.inst := walk_inst;
  push_op(o);
  walk := WK_HOLD;
end;

rule "walk hold"
  walk = WK_HOLD
==>
begin
  receive_hold();
  walk := WK_MARKERS;
end;

rule "walk replay"
  can_walk_replay()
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

rule "walk release"
  can_walk_release()
==>
var
  d: inst_t;
begin
  d := walk_inst;
  for w: way_t do
    assert "cleared instance still holds a line" !(way[w].valid & way[w].owner = d);
  end;
  for l: set_line_t do
    assert "cleared instance's write not in the backing store" !landed(d, l);
  end;
  receive_release();
  walk := WK_IDLE;
  undefine walk_inst;
  for b: bank_t do
    markers[b] := false;
  end;
end;

-- Properties

-- Line P has no cache in the model, so the backing word must hold its
-- latest write whenever none is on its way.
invariant "write to the partner line lost"
  ((!exists k: 0..EVICT_DEPTH-1 do k < evq[1].count & evq[1].msg[k].kind = EV_WRITE end) &
   !(rmw[0].state != RMW_IDLE & rmw[0].bank = 1)) ->
  (!landed(0, LINE_P) &
   (rmw[0].state = RMW_MERGE -> !rmw[0].word[0][1]) &
   (forall k: 0..STAGE_DEPTH-1 do
      (k < bs_rsp_count & bs_rsp[k].tag = TAG_RMW & bs_rsp[k].pair = 0) ->
        !bs_rsp[k].word[0][1]
    end));

invariant "pinned line is valid and inside a clear"
  forall w: way_t do way[w].pinned -> (way[w].valid & clearing) end;

invariant "reserved way is invalid"
  forall w: way_t do reserved(w) -> !way[w].valid end;

invariant "one copy of a line per instance"
  forall w: way_t do forall u: way_t do
    (w != u & way[w].valid & way[u].valid) ->
      !(way[w].owner = way[u].owner & way[w].line = way[u].line)
  end end;

invariant "parked operations fit the share"
  parked_total() <= PARK_SHARE;

invariant "no progress with work outstanding"
  work_pending() -> progress_possible();
