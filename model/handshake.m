-- four-phase configuration handshake between the AHB slave (fabric) and
-- the register target (core), with either reset at any point

const
  ACCESS_IDS: 4;
  WIRE_DEPTH: 5;
  FABRIC_RESETS: 2;
  CORE_RESETS: 2;

  -- design decisions, each false setting gives a counterexample
  QUIET_WAITS_FOR_ACK: true;
  ACK_ONLY_WITHOUT_DROP: true;
  CORE_READY_AFTER_STATUS: true;
  LOAD_REQUEST_AT_RAISE: true;

type
  access_id: 0..ACCESS_IDS-1;
  access_kind: enum { READ, WRITE, UNMAPPED, MISALIGNED };
  register_value: 0..ACCESS_IDS;

  -- a level through a synchronizer: edges still in flight alternate
  wire: record
    driven: boolean;
    pending: 0..WIRE_DEPTH;
  end;

  fabric_state: enum { F_IDLE, F_HOLD, F_WAIT };
  core_state: enum { T_RESET, T_STRETCH, T_IDLE, T_EXECUTE, T_ACK };

var
  -- fabric side
  f_state: fabric_state;
  f_id: access_id;
  f_kind: access_kind;
  f_next: access_id;
  f_quiet: boolean;
  fabric_resets: 0..FABRIC_RESETS;

  -- request registers, no reset
  request_address_id: access_id;
  request_data_id: access_id;
  request_kind: access_kind;

  -- core side
  t_state: core_state;
  t_id: access_id;
  t_kind: access_kind;
  t_dropped: boolean;
  t_register: register_value;
  core_resets: 0..CORE_RESETS;

  -- answer registers, no reset
  answer_id: access_id;
  answer_kind: access_kind;

  -- crossing levels
  request: wire;
  acknowledge: wire;
  status: wire;

  -- observers
  refused: array [access_id] of boolean;
  calm: boolean;
  progress: boolean;

function seen(w: wire): boolean;
begin
  if w.pending % 2 = 0 then
    return w.driven;
  else
    return !w.driven;
  endif;
end;

procedure drive(var w: wire; level: boolean);
begin
  if w.driven != level then
    w.driven := level;
    w.pending := w.pending + 1;
  endif;
end;

procedure fabric_answer(okay: boolean);
begin
  if !okay then
    f_quiet := false;
  endif;
  if okay & calm then
    progress := true;
  endif;
  f_state := F_IDLE;
  undefine f_id;
  undefine f_kind;
end;

procedure fabric_refuse();
begin
  refused[f_id] := true;
  assert t_register != f_id "write refused after reset still held";
  fabric_answer(false);
end;

procedure core_start();
begin
  assert request_address_id = request_data_id "request registers hold two accesses";
  t_id := request_address_id;
  t_kind := request_kind;
  t_dropped := false;
  t_state := T_EXECUTE;
  if t_kind = WRITE then
    assert !refused[t_id] "write answered with ERROR takes effect";
    t_register := t_id;
  endif;
end;

startstate
begin
  f_state := F_IDLE;
  undefine f_id;
  undefine f_kind;
  f_next := 0;
  f_quiet := false;
  fabric_resets := 0;
  undefine request_address_id;
  undefine request_data_id;
  undefine request_kind;
  t_state := T_STRETCH;
  undefine t_id;
  undefine t_kind;
  t_dropped := false;
  t_register := ACCESS_IDS;
  core_resets := 0;
  undefine answer_id;
  undefine answer_kind;
  request.driven := false;
  request.pending := 0;
  acknowledge.driven := false;
  acknowledge.pending := 0;
  status.driven := true;
  status.pending := 0;
  for k: access_id do
    refused[k] := false;
  endfor;
  calm := false;
  progress := false;
end;

-- fabric: address phase

ruleset kind: access_kind do
  rule "address phase"
    f_state = F_IDLE
  ==>
  begin
    f_id := f_next;
    f_kind := kind;
    f_next := (f_next + 1) % ACCESS_IDS;
    refused[f_id] := false;
    if !LOAD_REQUEST_AT_RAISE & kind != MISALIGNED then
      request_address_id := f_id;
      request_kind := kind;
    endif;
    if kind = MISALIGNED | seen(status) then
      fabric_answer(false);
    else
      f_state := F_HOLD;
    endif;
  end;
endruleset;

-- fabric: raise and refuse

rule "raise request"
  f_state = F_HOLD & f_quiet & !seen(acknowledge) & !seen(status)
==>
begin
  if LOAD_REQUEST_AT_RAISE then
    request_address_id := f_id;
    request_kind := f_kind;
  endif;
  request_data_id := f_id;
  drive(request, true);
  f_state := F_WAIT;
end;

rule "refuse while core in reset"
  f_state = F_HOLD & seen(status)
==>
begin
  fabric_refuse();
end;

-- Four quiet hclk cycles are taken to mean that the core has seen the drop
-- and that an acknowledge raised before that has arrived.
rule "quiet window ends"
  !f_quiet & !request.driven & request.pending = 0 & !seen(acknowledge)
  & (acknowledge.pending = 0 | !QUIET_WAITS_FOR_ACK)
==>
begin
  f_quiet := true;
end;

-- fabric: synchronized acknowledge and status

rule "acknowledge edge at fabric"
  acknowledge.pending > 0
==>
var
  rising: boolean;
begin
  rising := !seen(acknowledge);
  acknowledge.pending := acknowledge.pending - 1;
  if rising then
    if f_state = F_WAIT then
      assert answer_id = f_id & answer_kind = f_kind "answer taken for another access";
      drive(request, false);
      fabric_answer(answer_kind != UNMAPPED);
    else
      assert !f_quiet "acknowledge rose with no request";
    endif;
  else
    assert f_state != F_WAIT "acknowledge fell under a request";
  endif;
end;

rule "short acknowledge pulse lost"
  acknowledge.pending >= 2 & !seen(acknowledge)
==>
begin
  acknowledge.pending := acknowledge.pending - 2;
end;

-- only a status that is not stretched can be missed
rule "short status pulse lost"
  !CORE_READY_AFTER_STATUS & status.pending >= 2 & !seen(status)
==>
begin
  status.pending := status.pending - 2;
end;

rule "status edge at fabric"
  status.pending > 0
==>
var
  rising: boolean;
begin
  rising := !seen(status);
  status.pending := status.pending - 1;
  if rising & f_state = F_WAIT then
    drive(request, false);
    fabric_refuse();
  endif;
end;

-- core: synchronized request

rule "request edge at core"
  request.pending > 0
==>
var
  rising: boolean;
begin
  rising := !seen(request);
  request.pending := request.pending - 1;
  switch t_state
  case T_EXECUTE:
    if !rising then
      t_dropped := true;
    endif;
  case T_ACK:
    assert !rising "request rose under an acknowledge";
    drive(acknowledge, false);
    t_state := T_IDLE;
    undefine t_id;
    undefine t_kind;
  else
  endswitch;
end;

rule "start request"
  t_state = T_IDLE & seen(request)
==>
begin
  core_start();
end;

rule "finish request"
  t_state = T_EXECUTE
==>
begin
  if t_dropped & ACK_ONLY_WITHOUT_DROP then
    t_state := T_IDLE;
    undefine t_id;
    undefine t_kind;
  else
    answer_id := t_id;
    answer_kind := t_kind;
    drive(acknowledge, true);
    t_state := T_ACK;
  endif;
  t_dropped := false;
end;

-- resets

rule "fabric reset"
  !calm & fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  drive(request, false);
  f_state := F_IDLE;
  undefine f_id;
  undefine f_kind;
  f_quiet := false;
end;

rule "core reset"
  !calm & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  drive(acknowledge, false);
  drive(status, true);
  t_state := T_RESET;
  undefine t_id;
  undefine t_kind;
  t_dropped := false;
  t_register := ACCESS_IDS;
end;

rule "core reset released"
  t_state = T_RESET
==>
begin
  t_state := T_STRETCH;
end;

-- The status stays high long enough for the fabric to see it and for the
-- core to see the request drop that follows.
rule "core ready"
  t_state = T_STRETCH
  & ((status.pending = 0 & request.pending = 0) | !CORE_READY_AFTER_STATUS)
==>
begin
  drive(status, false);
  t_state := T_IDLE;
end;

-- liveness once resets stop

rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

invariant "request high only while waiting"
  (f_state = F_WAIT) = request.driven;

liveness "an access completes with OKAY after the last reset"
  !calm | progress;
