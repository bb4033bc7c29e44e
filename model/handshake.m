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
  ANSWER_KEPT_IN_RESET: true;

type
  access_id: 0..ACCESS_IDS-1;
  access_kind: enum { READ, WRITE, UNMAPPED, MISALIGNED };
  register_value: 0..ACCESS_IDS;

  -- a level through a synchronizer: edges still in flight alternate
  wire: record
    driven: boolean;
    pending: 0..WIRE_DEPTH;
  end;

  slave_phase: enum { SLAVE_IDLE, SLAVE_HOLD, SLAVE_WAIT };
  target_phase: enum { TARGET_RESET, TARGET_STRETCH, TARGET_IDLE, TARGET_PERFORM, TARGET_ANSWER };

var
  -- slave, fabric domain
  slave_state: slave_phase;
  slave_id: access_id;
  slave_kind: access_kind;
  next_id: access_id;
  quiet: boolean;
  fabric_resets: 0..FABRIC_RESETS;

  -- request registers, no reset
  request_address_id: access_id;
  request_data_id: access_id;
  request_kind: access_kind;

  -- register target, core domain
  target_state: target_phase;
  target_id: access_id;
  target_kind: access_kind;
  dropped: boolean;
  core_register: register_value;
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

procedure slave_answer(okay: boolean);
begin
  if !okay then
    quiet := false;
  endif;
  if okay & calm then
    progress := true;
  endif;
  slave_state := SLAVE_IDLE;
  undefine slave_id;
  undefine slave_kind;
end;

procedure slave_refuse();
begin
  refused[slave_id] := true;
  assert core_register != slave_id "write refused after reset still held";
  slave_answer(false);
end;

procedure target_start();
begin
  assert request_address_id = request_data_id "request registers hold two accesses";
  target_id := request_address_id;
  target_kind := request_kind;
  dropped := false;
  target_state := TARGET_PERFORM;
  if target_kind = WRITE then
    assert !refused[target_id] "write answered with ERROR takes effect";
    core_register := target_id;
  endif;
end;

startstate
begin
  slave_state := SLAVE_IDLE;
  undefine slave_id;
  undefine slave_kind;
  next_id := 0;
  quiet := false;
  fabric_resets := 0;
  undefine request_address_id;
  undefine request_data_id;
  undefine request_kind;
  target_state := TARGET_STRETCH;
  undefine target_id;
  undefine target_kind;
  dropped := false;
  core_register := ACCESS_IDS;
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

-- slave: address phase

ruleset kind: access_kind do
  rule "address phase"
    slave_state = SLAVE_IDLE
  ==>
  begin
    slave_id := next_id;
    slave_kind := kind;
    next_id := (next_id + 1) % ACCESS_IDS;
    refused[slave_id] := false;
    if !LOAD_REQUEST_AT_RAISE & kind != MISALIGNED then
      request_address_id := slave_id;
      request_kind := kind;
    endif;
    if kind = MISALIGNED then
      slave_answer(false);
    else
      slave_state := SLAVE_HOLD;
    endif;
  end;
endruleset;

-- slave: raise and refuse

rule "raise request"
  slave_state = SLAVE_HOLD & quiet & !seen(acknowledge) & !seen(status)
==>
begin
  if LOAD_REQUEST_AT_RAISE then
    request_address_id := slave_id;
    request_kind := slave_kind;
  endif;
  request_data_id := slave_id;
  drive(request, true);
  slave_state := SLAVE_WAIT;
end;

-- An access that finds the status already high waits a bounded time for it
-- to fall, because the core may have left reset just before.
rule "refuse after waiting for the core"
  slave_state = SLAVE_HOLD & seen(status)
==>
begin
  slave_refuse();
end;

-- Four quiet hclk cycles are taken to mean that the core has seen the drop
-- and that an acknowledge raised before that has arrived.
rule "quiet window ends"
  !quiet & !request.driven & request.pending = 0 & !seen(acknowledge)
  & (acknowledge.pending = 0 | !QUIET_WAITS_FOR_ACK)
==>
begin
  quiet := true;
end;

-- slave: synchronized acknowledge and status

rule "acknowledge edge at fabric"
  acknowledge.pending > 0
==>
var
  rising: boolean;
begin
  rising := !seen(acknowledge);
  acknowledge.pending := acknowledge.pending - 1;
  if rising then
    if slave_state = SLAVE_WAIT then
      assert answer_id = slave_id & answer_kind = slave_kind "answer taken for another access";
      drive(request, false);
      slave_answer(answer_kind != UNMAPPED);
    else
      assert !quiet "acknowledge rose with no request";
    endif;
  else
    assert slave_state != SLAVE_WAIT "acknowledge fell under a request";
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
  if rising & slave_state = SLAVE_WAIT then
    drive(request, false);
    slave_refuse();
  elsif rising & slave_state = SLAVE_HOLD then
    slave_refuse();
  endif;
end;

-- target: synchronized request

rule "request edge at core"
  request.pending > 0
==>
var
  rising: boolean;
begin
  rising := !seen(request);
  request.pending := request.pending - 1;
  switch target_state
  case TARGET_PERFORM:
    if !rising then
      dropped := true;
    endif;
  case TARGET_ANSWER:
    assert !rising "request rose under an acknowledge";
    drive(acknowledge, false);
    target_state := TARGET_IDLE;
    undefine target_id;
    undefine target_kind;
  else
  endswitch;
end;

rule "start request"
  target_state = TARGET_IDLE & seen(request)
==>
begin
  target_start();
end;

rule "finish request"
  target_state = TARGET_PERFORM
==>
begin
  if dropped & ACK_ONLY_WITHOUT_DROP then
    target_state := TARGET_IDLE;
    undefine target_id;
    undefine target_kind;
  else
    answer_id := target_id;
    answer_kind := target_kind;
    drive(acknowledge, true);
    target_state := TARGET_ANSWER;
  endif;
  dropped := false;
end;

-- resets

rule "fabric reset"
  !calm & fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  drive(request, false);
  slave_state := SLAVE_IDLE;
  undefine slave_id;
  undefine slave_kind;
  quiet := false;
end;

rule "core reset"
  !calm & core_resets < CORE_RESETS
==>
begin
  core_resets := core_resets + 1;
  drive(acknowledge, false);
  drive(status, true);
  target_state := TARGET_RESET;
  undefine target_id;
  undefine target_kind;
  dropped := false;
  core_register := ACCESS_IDS;
  if !ANSWER_KEPT_IN_RESET then
    undefine answer_id;
    undefine answer_kind;
  endif;
end;

rule "core reset released"
  target_state = TARGET_RESET
==>
begin
  target_state := TARGET_STRETCH;
end;

-- The status stays high long enough for the fabric to see it and for the
-- core to see the request drop that follows.
rule "core ready"
  target_state = TARGET_STRETCH
  & ((status.pending = 0 & request.pending = 0) | !CORE_READY_AFTER_STATUS)
==>
begin
  drive(status, false);
  target_state := TARGET_IDLE;
end;

-- liveness once resets stop

rule "resets stop"
  !calm
==>
begin
  calm := true;
end;

invariant "request high only while waiting"
  (slave_state = SLAVE_WAIT) = request.driven;

liveness "an access completes with OKAY after the last reset"
  !calm | progress;
