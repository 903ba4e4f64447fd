-- Requests are atomic at READ, except that the valid clear of a PUT hit may land after one commit step.

const
  KEYS: 3;
  FILTER_ENTRIES: 2;
  LAST_VERSION: 2;                     -- at most two PUTs per key
  QUEUE_DEPTH: 3;

  -- ASSUMPTIONS, true only to show what breaks without them
  SERVER_REORDERS: false;              -- the server path may deliver out of order
  OTHER_OP_WRITES: false;              -- a forwarded non-PUT request may change a value
  CPU_FETCHES_BEFORE_ARM: false;       -- the CPU may fetch before it arms

  -- RULE SWITCHES
  BUG_NO_READ_BYPASS: false;
  BUG_NO_ARMED_PUT: false;
  BUG_CLEAR_KEEPS_ARM: false;          -- the clear drops the armed-PUT flag but keeps the arm
  BUG_NO_CLEAR_SUPPRESS: false;

type
  Key: scalarset(KEYS);
  Way: 0..1;
  Version: 0..LAST_VERSION;
  Kind: enum { FORWARD_PUT, FORWARD_GET, FORWARD_FETCH, FORWARD_OTHER };
  Message: record
    kind: Kind;
    key: Key;
    version: Version;                  -- PUT value, or the value a GET must be answered with
  end;
  Response: enum { DONE, NOT_ARMED, REFUSED };
  EnginePhase: enum { ENGINE_IDLE, LOOKUP_WAIT, WRITE_WAIT };
  CpuPhase: enum { CPU_IDLE, CPU_FETCHING, CPU_FETCHED, CPU_ARMING, CPU_COMMITTING, CPU_CLEARING };

var
  -- SWITCH
  valid: array [Way] of boolean;
  stored_key: array [Way] of Key;
  stored_version: array [Way] of Version;
  victim: Way;
  in_filter: array [Key] of boolean;
  overflow: boolean;
  armed: boolean;
  armed_put: boolean;
  armed_key: Key;
  engine: EnginePhase;
  commit_way: Way;

  -- Valid clear of the last PUT hit, still to land
  pending: boolean;
  pending_way: Way;
  pending_key: Key;
  pending_steps: 0..1;                 -- commit steps taken since the PUT's lookup
  pending_suppressed: boolean;

  -- Latest value of each key in switch order, which the server holds once it catches up
  ordered: array [Key] of Version;

  -- SERVER PATH AND SERVER
  queue: array [0..QUEUE_DEPTH-1] of Message;
  queue_count: 0..QUEUE_DEPTH;
  server: array [Key] of Version;

  -- CPU
  cpu: CpuPhase;
  cpu_key: Key;
  cpu_version: Version;
  fetch_answer: boolean;               -- answer to the CPU is in flight
  fetch_answer_version: Version;
  write_response: boolean;
  write_response_kind: Response;

function filter_count(): 0..KEYS;
var n: 0..KEYS;
begin
  n := 0;
  for k: Key do
    if in_filter[k] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function hit_way(k: Key; w: Way): boolean;
begin
  if valid[w] then
    return stored_key[w] = k;
  endif;
  return false;
end;

procedure send(kind: Kind; k: Key; v: Version);
begin
  assert queue_count < QUEUE_DEPTH "server queue too small for the model";
  queue[queue_count].kind := kind;
  queue[queue_count].key := k;
  queue[queue_count].version := v;
  queue_count := queue_count + 1;
end;

procedure respond(r: Response);
begin
  assert !write_response "second write response";
  write_response := true;
  write_response_kind := r;
end;

procedure disarm();
begin
  armed := false;
  armed_put := false;
  undefine armed_key;
end;

-- Bypass 1 and the request spacing keep every lookup after the clear of the PUT before it.
function lookup_allowed(): boolean;
begin
  return !pending | BUG_NO_READ_BYPASS;
end;

-- CLIENT REQUESTS
ruleset k: Key do
  rule "GET"
    lookup_allowed() & queue_count < QUEUE_DEPTH
  ==>
  var hit: boolean;
  begin
    hit := false;
    for w: Way do
      if hit_way(k, w) then
        hit := true;
        if isundefined(stored_version[w]) then
          error "GET hit returns a stale value";
        endif;
        assert stored_version[w] = ordered[k] "GET hit returns a stale value";
        victim := 1 - w;
      endif;
    endfor;
    if !hit then
      send(FORWARD_GET, k, ordered[k]);
    endif;
  end;

  rule "PUT"
    lookup_allowed() & !pending & ordered[k] < LAST_VERSION & queue_count < QUEUE_DEPTH
  ==>
  begin
    ordered[k] := ordered[k] + 1;
    if armed & !BUG_NO_ARMED_PUT then
      if armed_key = k then
        armed_put := true;
      endif;
    endif;
    for w: Way do
      if hit_way(k, w) then
        pending := true;
        pending_way := w;
        pending_key := k;
        pending_steps := 0;
        pending_suppressed := false;
      endif;
    endfor;
    send(FORWARD_PUT, k, ordered[k]);
  end;

  rule "other request"
    OTHER_OP_WRITES & lookup_allowed() & !pending & ordered[k] < LAST_VERSION & queue_count < QUEUE_DEPTH
  ==>
  begin
    ordered[k] := ordered[k] + 1;
    send(FORWARD_OTHER, k, ordered[k]);
  end;
end;

rule "PUT clear lands"
  pending
==>
begin
  if !pending_suppressed then
    if valid[pending_way] then
      assert stored_key[pending_way] = pending_key "PUT clears the entry of another key";
    endif;
    valid[pending_way] := false;
    undefine stored_key[pending_way];
    undefine stored_version[pending_way];
  endif;
  if !in_filter[pending_key] then
    if filter_count() < FILTER_ENTRIES then
      in_filter[pending_key] := true;
    else
      overflow := true;
    endif;
  endif;
  pending := false;
  undefine pending_way;
  undefine pending_key;
  undefine pending_steps;
  undefine pending_suppressed;
end;

-- COMMIT ENGINE
rule "commit lookup"
  engine = LOOKUP_WAIT & (!pending | pending_steps = 0)
==>
var chosen: boolean;
begin
  chosen := false;
  for w: Way do
    if !chosen & hit_way(cpu_key, w) then
      commit_way := w;
      chosen := true;
    endif;
  endfor;
  for w: Way do
    if !chosen & !valid[w] then
      commit_way := w;
      chosen := true;
    endif;
  endfor;
  if !chosen then
    commit_way := victim;
  endif;
  if pending then
    pending_steps := 1;
  endif;
  engine := WRITE_WAIT;
end;

rule "commit write"
  engine = WRITE_WAIT & (!pending | pending_steps = 0)
==>
begin
  if armed_put | in_filter[cpu_key] | overflow then
    respond(REFUSED);
  else
    assert cpu_version = ordered[cpu_key] "commit installs a stale value";
    stored_key[commit_way] := cpu_key;
    stored_version[commit_way] := cpu_version;
    valid[commit_way] := true;
    victim := 1 - commit_way;
    respond(DONE);
  endif;
  if pending then
    pending_steps := 1;
    if pending_way = commit_way & !BUG_NO_CLEAR_SUPPRESS & !(armed_put | in_filter[cpu_key] | overflow) then
      pending_suppressed := true;
    endif;
  endif;
  disarm();
  engine := ENGINE_IDLE;
  undefine commit_way;
end;

-- SERVER
ruleset i: 0..QUEUE_DEPTH-1 do
  rule "server takes a message"
    i < queue_count & (i = 0 | SERVER_REORDERS)
  ==>
  var m: Message;
  begin
    m := queue[i];
    for j: 0..QUEUE_DEPTH-2 do
      if j >= i then
        queue[j] := queue[j + 1];
      endif;
    endfor;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
    switch m.kind
    case FORWARD_PUT, FORWARD_OTHER:
      assert m.version = server[m.key] + 1 "server applies PUTs out of order";
      server[m.key] := m.version;
    case FORWARD_GET:
      assert server[m.key] = m.version "server answers a GET out of order";
    case FORWARD_FETCH:
      assert !fetch_answer "second fetch answer";
      fetch_answer := true;
      fetch_answer_version := server[m.key];
    endswitch;
  end;
end;

-- CPU
ruleset k: Key do
  rule "CPU arms"
    cpu = CPU_IDLE & !write_response & queue_count < QUEUE_DEPTH
  ==>
  begin
    cpu_key := k;
    if CPU_FETCHES_BEFORE_ARM then
      send(FORWARD_FETCH, k, ordered[k]);
      cpu := CPU_FETCHING;
    else
      armed := true;
      armed_put := false;
      armed_key := k;
      cpu := CPU_ARMING;
    endif;
  end;
end;

rule "CPU fetches"
  cpu = CPU_ARMING & !CPU_FETCHES_BEFORE_ARM & lookup_allowed() & queue_count < QUEUE_DEPTH
==>
var hit: boolean;
begin
  hit := false;
  for w: Way do
    if hit_way(cpu_key, w) then
      hit := true;
      assert stored_version[w] = ordered[cpu_key] "GET hit returns a stale value";
      fetch_answer := true;
      fetch_answer_version := stored_version[w];
    endif;
  endfor;
  if !hit then
    send(FORWARD_FETCH, cpu_key, ordered[cpu_key]);
  endif;
  cpu := CPU_FETCHING;
end;

rule "CPU takes the fetch answer"
  fetch_answer
==>
begin
  assert cpu = CPU_FETCHING "unexpected fetch answer";
  cpu_version := fetch_answer_version;
  fetch_answer := false;
  undefine fetch_answer_version;
  if CPU_FETCHES_BEFORE_ARM then
    armed := true;
    armed_put := false;
    armed_key := cpu_key;
  endif;
  cpu := CPU_FETCHED;
end;

rule "CPU commits"
  cpu = CPU_FETCHED & !write_response
==>
begin
  assert engine = ENGINE_IDLE "COMMIT while the engine is busy";
  if armed then
    engine := LOOKUP_WAIT;
  else
    respond(NOT_ARMED);
  endif;
  cpu := CPU_COMMITTING;
end;

rule "CPU clears the filter"
  (cpu = CPU_IDLE | cpu = CPU_FETCHING | cpu = CPU_FETCHED) & !write_response
==>
begin
  for k: Key do
    in_filter[k] := false;
  endfor;
  overflow := false;
  armed_put := false;
  if !BUG_CLEAR_KEEPS_ARM then
    disarm();
  endif;
  respond(DONE);
end;

rule "CPU takes a write response"
  write_response
==>
begin
  assert cpu = CPU_COMMITTING | cpu = CPU_IDLE | cpu = CPU_FETCHING | cpu = CPU_FETCHED "unexpected write response";
  if cpu = CPU_COMMITTING then
    cpu := CPU_IDLE;
    undefine cpu_key;
    undefine cpu_version;
  endif;
  write_response := false;
  undefine write_response_kind;
end;

startstate
begin
  for w: Way do
    valid[w] := false;
    undefine stored_key[w];
    undefine stored_version[w];
  endfor;
  victim := 0;
  for k: Key do
    in_filter[k] := false;
    ordered[k] := 0;
    server[k] := 0;
  endfor;
  overflow := false;
  disarm();
  engine := ENGINE_IDLE;
  undefine commit_way;
  pending := false;
  undefine pending_way;
  undefine pending_key;
  undefine pending_steps;
  undefine pending_suppressed;
  undefine queue;
  queue_count := 0;
  cpu := CPU_IDLE;
  undefine cpu_key;
  undefine cpu_version;
  fetch_answer := false;
  undefine fetch_answer_version;
  write_response := false;
  undefine write_response_kind;
end;

-- PROPERTIES
invariant "one valid entry per key"
  !(valid[0] & valid[1] & stored_key[0] = stored_key[1]);

liveness "commit ends"
  engine = ENGINE_IDLE;

liveness "CPU returns to idle"
  cpu = CPU_IDLE;
