const
  KEYS: 3;
  COUNT_MOD: 2;
  KICK_LIMIT: 1;
  KEY_BUFFER_SIZE: 2;
  STATE_BUFFER_SIZE: 2;

  -- 0 reproduces the counterexample of each change
  P2_SEES_P7_WRITES: 1;
  CANCEL_ON_ANY_READ: 1;
  HOLD_COUNTS_DECIDED_WRITES: 1;

  DRAIN_BOUND: 40;
  HOLD_BOUND: 16;

  STASH: 4;
  TRANSIT: 5;
  NOWHERE: 6;

type
  key_t: 0..KEYS;
  flow_t: 1..KEYS;
  count_t: 0..COUNT_MOD - 1;
  way_t: 0..1;
  table_t: 0..3;
  loc_t: 0..6;
  scan_t: 0..5;
  stage_t: 0..7;
  kicks_t: 0..KICK_LIMIT;
  key_slot_t: 0..KEY_BUFFER_SIZE - 1;
  state_slot_t: 0..STATE_BUFFER_SIZE - 1;
  op_t: enum { LOOKUP, KICK, RETRY, SCAN };
  source_t: enum { FROM_NEW, FROM_A_PLUS_ONE, FROM_A, FROM_B };

  write_t: record
    loc: loc_t;
    key: key_t;
    source: source_t;
    entry: boolean;
    value: count_t;
  end;

  op_rec: record
    busy: boolean;
    op: op_t;
    key: key_t;
    target: scan_t;
    sample_valid: array [table_t] of boolean;
    sample_stash: key_t;
    sample_transit: key_t;
    write_count: 0..2;
    writes: array [0..1] of write_t;
    read_count: 0..2;
    read_a: loc_t;
    read_b: loc_t;
    value_a: count_t;
    value_b: count_t;
    claim: loc_t;
    transit_from: way_t;
    transit_kicks: kicks_t;
    export: boolean;
    result_loc: loc_t;
    result_new: boolean;
  end;

  view_t: array [loc_t] of key_t;

  key_entry_t: record
    loc: table_t;
    key: key_t;
  end;

  state_entry_t: record
    loc: table_t;
    value: count_t;
  end;

var
  valid: array [table_t] of boolean;
  key_store: array [table_t] of key_t;
  state_store: array [table_t] of count_t;
  key_buffer: array [key_slot_t] of key_entry_t;
  key_used: 0..KEY_BUFFER_SIZE;
  state_buffer: array [state_slot_t] of state_entry_t;
  state_used: 0..STATE_BUFFER_SIZE;
  stash_key: key_t;
  stash_count: count_t;
  transit_key: key_t;
  transit_count: count_t;
  transit_from: way_t;
  transit_kicks: kicks_t;
  victim_way: way_t;
  ready: boolean;
  scan_ok: boolean;
  idle_run: 0..DRAIN_BOUND;
  hold_run: 0..HOLD_BOUND;
  pipe: array [stage_t] of op_rec;
  live: array [flow_t] of boolean;
  expected: array [flow_t] of count_t;

function home(k: flow_t; w: way_t): table_t;
begin
  if w = 0 then
    return (k - 1) / 2;
  else
    return 2 + (k - 1) % 2;
  end;
end;

function way_of(l: table_t): way_t;
begin
  return l / 2;
end;

-- store lookups

function key_buffered(l: table_t): boolean;
begin
  for i: key_slot_t do
    if i < key_used then
      if key_buffer[i].loc = l then return true; end;
    end;
  end;
  return false;
end;

function table_key(l: table_t): key_t;
begin
  for i: key_slot_t do
    if i < key_used then
      if key_buffer[i].loc = l then return key_buffer[i].key; end;
    end;
  end;
  return key_store[l];
end;

function state_buffered(l: table_t): boolean;
begin
  for i: state_slot_t do
    if i < state_used then
      if state_buffer[i].loc = l then return true; end;
    end;
  end;
  return false;
end;

function table_count(l: table_t): count_t;
begin
  for i: state_slot_t do
    if i < state_used then
      if state_buffer[i].loc = l then return state_buffer[i].value; end;
    end;
  end;
  return state_store[l];
end;

function writes_loc(s: stage_t; l: loc_t): boolean;
begin
  if !pipe[s].busy then return false; end;
  for i := 0 to 1 do
    if i < pipe[s].write_count then
      if pipe[s].writes[i].loc = l then return true; end;
    end;
  end;
  return false;
end;

function written_value(s: stage_t; l: loc_t): count_t;
begin
  for i := 0 to 1 do
    if i < pipe[s].write_count then
      if pipe[s].writes[i].loc = l then
        assert pipe[s].writes[i].key != 0 "read of a location that an older operation clears";
        return pipe[s].writes[i].value;
      end;
    end;
  end;
  error "no write to forward";
end;

function committed_loc(k: flow_t): loc_t;
begin
  for l: table_t do
    if valid[l] then
      if table_key(l) = k then return l; end;
    end;
  end;
  if stash_key = k then return STASH; end;
  if transit_key = k then return TRANSIT; end;
  return NOWHERE;
end;

function committed_count(l: loc_t): count_t;
begin
  if l = STASH then return stash_count; end;
  if l = TRANSIT then return transit_count; end;
  return table_count(l);
end;

-- views of the table

procedure overlay(var v: view_t; s: stage_t);
begin
  if pipe[s].busy then
    for i := 0 to 1 do
      if i < pipe[s].write_count then
        v[pipe[s].writes[i].loc] := pipe[s].writes[i].key;
      end;
    end;
  end;
end;

procedure p3_view(var v: view_t);
begin
  for l: table_t do
    if pipe[3].sample_valid[l] then
      v[l] := table_key(l);
    else
      v[l] := 0;
    end;
  end;
  v[STASH] := pipe[3].sample_stash;
  v[TRANSIT] := pipe[3].sample_transit;
  v[NOWHERE] := 0;
  for s := 7 to 4 by -1 do
    overlay(v, s);
  end;
end;

procedure full_view(var v: view_t);
begin
  for l: table_t do
    if valid[l] then
      v[l] := table_key(l);
    else
      v[l] := 0;
    end;
  end;
  v[STASH] := stash_key;
  v[TRANSIT] := transit_key;
  v[NOWHERE] := 0;
  for s := 7 to 4 by -1 do
    overlay(v, s);
  end;
end;

function first_empty(v: view_t; k: flow_t): loc_t;
begin
  for w: way_t do
    if v[home(k, w)] = 0 then return home(k, w); end;
  end;
  return NOWHERE;
end;

procedure add_write(l: loc_t; k: key_t; source: source_t; entry: boolean);
var n: 0..1;
begin
  n := pipe[3].write_count;
  pipe[3].writes[n].loc := l;
  pipe[3].writes[n].key := k;
  pipe[3].writes[n].entry := entry;
  if k != 0 then
    pipe[3].writes[n].source := source;
  end;
  pipe[3].write_count := n + 1;
end;

procedure add_read(l: loc_t);
begin
  if pipe[3].read_count = 0 then
    pipe[3].read_a := l;
  else
    pipe[3].read_b := l;
  end;
  pipe[3].read_count := pipe[3].read_count + 1;
end;

-- P3 decision

procedure decide(target_choice: scan_t);
var
  v: view_t;
  k: flow_t;
  hit: loc_t;
  empty: loc_t;
  target: loc_t;
  away: way_t;
begin
  p3_view(v);
  pipe[3].write_count := 0;
  pipe[3].read_count := 0;
  pipe[3].claim := NOWHERE;
  pipe[3].export := false;

  switch pipe[3].op

  case LOOKUP:
    k := pipe[3].key;
    hit := NOWHERE;
    for w: way_t do
      if hit = NOWHERE & v[home(k, w)] = k then hit := home(k, w); end;
    end;
    if hit = NOWHERE & v[STASH] = k then hit := STASH; end;
    if hit = NOWHERE & v[TRANSIT] = k then hit := TRANSIT; end;
    pipe[3].result_new := hit = NOWHERE;

    if hit != NOWHERE then
      add_read(hit);
      add_write(hit, k, FROM_A_PLUS_ONE, false);
      pipe[3].claim := hit;
      pipe[3].result_loc := hit;
    else
      empty := first_empty(v, k);
      if empty != NOWHERE then
        add_write(empty, k, FROM_NEW, true);
        pipe[3].result_loc := empty;
      elsif v[TRANSIT] = 0 then
        target := home(k, victim_way);
        add_read(target);
        add_write(target, k, FROM_NEW, true);
        add_write(TRANSIT, v[target], FROM_A, false);
        pipe[3].transit_from := victim_way;
        pipe[3].transit_kicks := 0;
        pipe[3].claim := target;
        pipe[3].result_loc := target;
        victim_way := 1 - victim_way;
      elsif v[STASH] = 0 then
        add_write(STASH, k, FROM_NEW, false);
        pipe[3].result_loc := STASH;
      else
        pipe[3].result_loc := NOWHERE;
      end;
    end;

  case KICK:
    k := pipe[3].key;
    assert v[TRANSIT] = k "transit entry changed under a KICK";
    empty := first_empty(v, k);
    add_read(TRANSIT);
    if empty != NOWHERE then
      add_write(empty, k, FROM_A, true);
      add_write(TRANSIT, 0, FROM_A, false);
    elsif transit_kicks < KICK_LIMIT then
      away := 1 - transit_from;
      target := home(k, away);
      add_read(target);
      add_write(target, k, FROM_A, true);
      add_write(TRANSIT, v[target], FROM_B, false);
      pipe[3].transit_from := away;
      pipe[3].transit_kicks := transit_kicks + 1;
      pipe[3].claim := target;
    elsif v[STASH] = 0 then
      add_write(STASH, k, FROM_A, false);
      add_write(TRANSIT, 0, FROM_A, false);
    else
      add_write(TRANSIT, 0, FROM_A, false);
      pipe[3].export := true;
    end;

  case RETRY:
    k := pipe[3].key;
    if v[STASH] = k then
      empty := first_empty(v, k);
      if empty != NOWHERE then
        add_read(STASH);
        add_write(empty, k, FROM_A, true);
        add_write(STASH, 0, FROM_A, false);
      end;
    end;

  case SCAN:
    pipe[3].key := v[target_choice];
    if pipe[3].key != 0 then
      pipe[3].target := target_choice;
      add_read(target_choice);
    else
      undefine pipe[3];
      pipe[3].busy := false;
      return;
    end;

  end;

  undefine pipe[3].sample_valid;
  undefine pipe[3].sample_stash;
  undefine pipe[3].sample_transit;
end;

-- count reads in P4 to P6

procedure fetch(s: stage_t; var state_read: array [way_t] of boolean);
var
  l: loc_t;
  value: count_t;
  found: boolean;
  newer: boolean;
begin
  for r := 0 to 1 do
    if r < pipe[s].read_count then
      if r = 0 then l := pipe[s].read_a; else l := pipe[s].read_b; end;
      found := true;
      newer := false;
      for n: stage_t do
        if n > s & n < 7 then
          if writes_loc(n, l) then newer := true; end;
        end;
      end;
      if newer then
        found := false;
      elsif writes_loc(7, l) then
        value := written_value(7, l);
      elsif s != 4 then
        found := false;
      elsif l = STASH then
        assert stash_key != 0 "read of an empty stash slot";
        value := stash_count;
      elsif l = TRANSIT then
        assert transit_key != 0 "read of an empty transit register";
        value := transit_count;
      else
        value := table_count(l);
        if !state_buffered(l) then
          state_read[way_of(l)] := true;
        end;
      end;
      if found then
        if r = 0 then pipe[s].value_a := value; else pipe[s].value_b := value; end;
      end;
    end;
  end;
end;

procedure compute_writes();
begin
  for i := 0 to 1 do
    if i < pipe[6].write_count then
      if pipe[6].writes[i].key != 0 then
        switch pipe[6].writes[i].source
        case FROM_NEW:
          pipe[6].writes[i].value := 1;
        case FROM_A_PLUS_ONE:
          pipe[6].writes[i].value := (pipe[6].value_a + 1) % COUNT_MOD;
        case FROM_A:
          pipe[6].writes[i].value := pipe[6].value_a;
        case FROM_B:
          pipe[6].writes[i].value := pipe[6].value_b;
        end;
      end;
    end;
  end;
end;

-- write buffers

procedure post_key(l: table_t; k: key_t);
begin
  for i: key_slot_t do
    if i < key_used then
      if key_buffer[i].loc = l then
        key_buffer[i].key := k;
        return;
      end;
    end;
  end;
  assert key_used < KEY_BUFFER_SIZE "key write buffer overflow";
  key_buffer[key_used].loc := l;
  key_buffer[key_used].key := k;
  key_used := key_used + 1;
end;

procedure post_state(l: table_t; value: count_t);
begin
  for i: state_slot_t do
    if i < state_used then
      if state_buffer[i].loc = l then
        state_buffer[i].value := value;
        return;
      end;
    end;
  end;
  assert state_used < STATE_BUFFER_SIZE "state write buffer overflow";
  state_buffer[state_used].loc := l;
  state_buffer[state_used].value := value;
  state_used := state_used + 1;
end;

procedure drain_keys(key_read: array [way_t] of boolean);
var
  done: array [way_t] of boolean;
  n: 0..KEY_BUFFER_SIZE;
begin
  for w: way_t do done[w] := key_read[w]; end;
  n := 0;
  for i: key_slot_t do
    if i < key_used then
      if !done[way_of(key_buffer[i].loc)] then
        done[way_of(key_buffer[i].loc)] := true;
        key_store[key_buffer[i].loc] := key_buffer[i].key;
      else
        key_buffer[n] := key_buffer[i];
        n := n + 1;
      end;
    end;
  end;
  for i: key_slot_t do
    if i >= n then undefine key_buffer[i]; end;
  end;
  key_used := n;
end;

procedure drain_states(state_read: array [way_t] of boolean);
var
  done: array [way_t] of boolean;
  n: 0..STATE_BUFFER_SIZE;
begin
  for w: way_t do done[w] := state_read[w]; end;
  n := 0;
  for i: state_slot_t do
    if i < state_used then
      if !done[way_of(state_buffer[i].loc)] then
        done[way_of(state_buffer[i].loc)] := true;
        state_store[state_buffer[i].loc] := state_buffer[i].value;
      else
        state_buffer[n] := state_buffer[i];
        n := n + 1;
      end;
    end;
  end;
  for i: state_slot_t do
    if i >= n then undefine state_buffer[i]; end;
  end;
  state_used := n;
end;

-- P7 commit

procedure apply_writes();
var l: loc_t;
begin
  for i := 0 to 1 do
    if i < pipe[7].write_count then
      l := pipe[7].writes[i].loc;
      if l = STASH then
        stash_key := pipe[7].writes[i].key;
        if stash_key = 0 then
          undefine stash_count;
        else
          stash_count := pipe[7].writes[i].value;
        end;
      elsif l = TRANSIT then
        transit_key := pipe[7].writes[i].key;
        if transit_key = 0 then
          undefine transit_count;
          undefine transit_from;
          undefine transit_kicks;
        else
          transit_count := pipe[7].writes[i].value;
          if pipe[7].op != LOOKUP | pipe[7].claim != TRANSIT then
            transit_from := pipe[7].transit_from;
            transit_kicks := pipe[7].transit_kicks;
          end;
        end;
      else
        assert pipe[7].writes[i].key != 0 "table entries are cleared only by SCAN";
        if pipe[7].writes[i].entry then
          valid[l] := true;
          post_key(l, pipe[7].writes[i].key);
        end;
        post_state(l, pipe[7].writes[i].value);
      end;
    end;
  end;
end;

function claims(s: stage_t; l: loc_t): boolean;
begin
  if !pipe[s].busy then return false; end;
  if CANCEL_ON_ANY_READ = 1 then
    if pipe[s].read_count >= 1 & pipe[s].read_a = l then return true; end;
    if pipe[s].read_count = 2 & pipe[s].read_b = l then return true; end;
    return false;
  else
    return pipe[s].claim = l;
  end;
end;

procedure remove(k: flow_t; l: loc_t);
begin
  assert live[k] "SCAN removes a flow that is not tracked";
  assert committed_loc(k) = l "SCAN removes a flow that has moved";
  assert pipe[7].value_a = expected[k] "timed-out record has a wrong count";
  live[k] := false;
  expected[k] := 0;
  if l = STASH then
    stash_key := 0;
    undefine stash_count;
  else
    valid[l] := false;
  end;
end;

procedure commit();
var
  k: flow_t;
  cancel: boolean;
begin
  switch pipe[7].op

  case LOOKUP:
    k := pipe[7].key;
    assert pipe[7].result_new = !live[k] "result new flag disagrees with the flow's history";
    apply_writes();
    if pipe[7].result_loc != NOWHERE then
      assert pipe[7].writes[0].value = (expected[k] + 1) % COUNT_MOD "lost or repeated update";
      expected[k] := pipe[7].writes[0].value;
      live[k] := true;
    end;
    assert committed_loc(k) = pipe[7].result_loc "result location disagrees with the table";

  case KICK:
    if pipe[7].export then
      k := pipe[7].key;
      assert live[k] "evicted flow is not tracked";
      assert pipe[7].value_a = expected[k] "evicted record has a wrong count";
      live[k] := false;
      expected[k] := 0;
    end;
    apply_writes();

  case RETRY:
    apply_writes();

  case SCAN:
    if pipe[7].key != 0 then
      cancel := false;
      for s := 3 to 6 do
        if claims(s, pipe[7].target) then cancel := true; end;
      end;
      if !cancel then
        remove(pipe[7].key, pipe[7].target);
      end;
    end;

  end;
end;

-- P0 entry

function relocation_busy(): boolean;
begin
  for s := 0 to 6 do
    if pipe[s].busy then
      if pipe[s].op = KICK | pipe[s].op = RETRY then return true; end;
    end;
  end;
  return false;
end;

function scan_busy(): boolean;
begin
  for s := 0 to 6 do
    if pipe[s].busy then
      if pipe[s].op = SCAN then return true; end;
    end;
  end;
  return false;
end;

function lookups_in(first: stage_t; last: stage_t): boolean;
begin
  for s := first to last do
    if pipe[s].busy then
      if pipe[s].op = LOOKUP then return true; end;
    end;
  end;
  return false;
end;

function key_writes_decided(): 0..8;
var n: 0..8;
begin
  n := 0;
  for s := 4 to 7 do
    if pipe[s].busy then
      for i := 0 to 1 do
        if i < pipe[s].write_count then
          if pipe[s].writes[i].entry then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function state_writes_decided(): 0..8;
var n: 0..8;
begin
  n := 0;
  for s := 4 to 7 do
    if pipe[s].busy then
      for i := 0 to 1 do
        if i < pipe[s].write_count then
          if pipe[s].writes[i].loc < STASH then n := n + 1; end;
        end;
      end;
    end;
  end;
  return n;
end;

function hold(): boolean;
begin
  if HOLD_COUNTS_DECIDED_WRITES = 1 then
    return key_used + key_writes_decided() >= KEY_BUFFER_SIZE
         | state_used + state_writes_decided() >= STATE_BUFFER_SIZE;
  else
    return key_used = KEY_BUFFER_SIZE | state_used = STATE_BUFFER_SIZE;
  end;
end;

function pipe_empty(): boolean;
begin
  for s: stage_t do
    if pipe[s].busy then return false; end;
  end;
  return true;
end;

function single_copies(decided: boolean): boolean;
var
  v: view_t;
  seen: array [flow_t] of boolean;
begin
  if decided then
    full_view(v);
  else
    for l: table_t do
      if valid[l] then v[l] := table_key(l); else v[l] := 0; end;
    end;
    v[STASH] := stash_key;
    v[TRANSIT] := transit_key;
  end;
  for k: flow_t do seen[k] := false; end;
  for l: loc_t do
    if l != NOWHERE then
      if v[l] != 0 then
        if seen[v[l]] then return false; end;
        seen[v[l]] := true;
      end;
    end;
  end;
  return true;
end;

function retry_wanted(): boolean;
begin
  if stash_key = 0 then return false; end;
  return !valid[home(stash_key, 0)] | !valid[home(stash_key, 1)];
end;

function drained(): boolean;
begin
  return pipe_empty() & key_used = 0 & state_used = 0 & transit_key = 0;
end;

procedure sample(s: stage_t);
begin
  for l: table_t do pipe[s].sample_valid[l] := valid[l]; end;
  pipe[s].sample_stash := stash_key;
  pipe[s].sample_transit := transit_key;
end;

-- zero the macro words that no read can reach, so that equivalent states compare equal
procedure canonicalize();
begin
  for l: table_t do
    if key_buffered(l) | !valid[l] then key_store[l] := 0; end;
    if state_buffered(l) | !valid[l] then state_store[l] := 0; end;
  end;
end;

-- one core clock cycle

procedure cycle(input: key_t; scan: boolean; target: scan_t);
var
  key_read: array [way_t] of boolean;
  state_read: array [way_t] of boolean;
  transfer: boolean;
  idle_slot: boolean;
  relocating: boolean;
  fresh: op_rec;
begin
  transfer := ready & input != 0;
  idle_slot := !transfer & ready;
  relocating := relocation_busy();

  for w: way_t do
    key_read[w] := false;
    state_read[w] := false;
  end;

  -- macro reads in P2
  if pipe[2].busy then
    key_read[0] := true;
    key_read[1] := true;
  end;

  if P2_SEES_P7_WRITES = 0 & pipe[2].busy then
    sample(2);
  end;

  if pipe[3].busy then decide(target); end;

  for s := 4 to 6 do
    if pipe[s].busy then fetch(s, state_read); end;
  end;
  if pipe[6].busy then compute_writes(); end;

  -- write buffers drain, then P7 posts
  drain_keys(key_read);
  drain_states(state_read);
  if pipe[7].busy then commit(); end;

  if P2_SEES_P7_WRITES = 1 & pipe[2].busy then
    sample(2);
  end;

  -- advance
  for s := 7 to 1 by -1 do
    pipe[s] := pipe[s - 1];
  end;

  undefine fresh;
  fresh.busy := false;
  if transfer then
    fresh.busy := true;
    fresh.op := LOOKUP;
    fresh.key := input;
  elsif idle_slot & !relocating & transit_key != 0 then
    fresh.busy := true;
    fresh.op := KICK;
    fresh.key := transit_key;
  elsif idle_slot & !relocating & retry_wanted() then
    fresh.busy := true;
    fresh.op := RETRY;
    fresh.key := stash_key;
  elsif idle_slot & scan then
    fresh.busy := true;
    fresh.op := SCAN;
  end;
  pipe[0] := fresh;

  canonicalize();

  -- bounded progress
  if drained() then
    idle_run := 0;
  elsif input = 0 & !scan then
    assert idle_run + 1 < DRAIN_BOUND "pipeline does not drain with idle input";
    idle_run := idle_run + 1;
  else
    idle_run := 0;
  end;
  if !ready then
    assert hold_run + 1 < HOLD_BOUND "in_ready stays low";
    hold_run := hold_run + 1;
  else
    hold_run := 0;
  end;

  ready := !hold();
  -- a scan waits for three cycles without a lookup, which keeps the run under five minutes
  scan_ok := ready & !scan_busy() & !lookups_in(0, 2)
           & (relocation_busy() | (transit_key = 0 & !retry_wanted()));
end;

function scan_allowed(input: key_t): boolean;
begin
  if !scan_ok then return false; end;
  return !ready | input = 0;
end;

function scan_target_allowed(target: scan_t): boolean;
begin
  if !pipe[3].busy then return target = 5; end;
  if pipe[3].op != SCAN then return target = 5; end;
  return target != 5;
end;

ruleset input: key_t; scan: boolean; target: scan_t do
  rule "cycle"
    (input = 0 | ready)
    & (!scan | scan_allowed(input))
    & scan_target_allowed(target)
  ==>
  begin
    cycle(input, scan, target);
  end;
end;

startstate
begin
  for l: table_t do
    valid[l] := false;
    key_store[l] := 0;
    state_store[l] := 0;
  end;
  undefine key_buffer;
  key_used := 0;
  undefine state_buffer;
  state_used := 0;
  stash_key := 0;
  undefine stash_count;
  transit_key := 0;
  undefine transit_count;
  undefine transit_from;
  undefine transit_kicks;
  victim_way := 0;
  ready := true;
  scan_ok := true;
  idle_run := 0;
  hold_run := 0;
  for s: stage_t do
    undefine pipe[s];
    pipe[s].busy := false;
  end;
  for k: flow_t do
    live[k] := false;
    expected[k] := 0;
  end;
end;

-- properties

invariant "a flow is held in one place"
  single_copies(false);

invariant "a flow is held in one place, counting decided operations"
  single_copies(true);

invariant "an empty pipeline holds every tracked count"
  pipe_empty() ->
    forall k: flow_t do
      (live[k] -> committed_loc(k) != NOWHERE & committed_count(committed_loc(k)) = expected[k])
      & (!live[k] -> committed_loc(k) = NOWHERE)
    end;
