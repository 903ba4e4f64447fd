-- One rule firing is one clock edge. Three keys share the set, so a commit can evict a valid key.

const
  KEYS: 3;
  FILTER_ENTRIES: 2;
  COMMIT_BOUND: 8;                     -- edges from the COMMIT write to the value write

  CLEAR_KEEPS_SAME_EDGE_ENTRY: true;   -- a filter entry written on the clear edge survives it

  -- RULE SWITCHES
  -- Each is set true only to show the counterexample of its rule.
  BUG_NO_READ_BYPASS: false;           -- bypass 1 off
  BUG_NO_ARMED_PUT: false;             -- armed-PUT flag never set
  BUG_EARLY_DECISION: false;           -- refusal taken from the state after t-2
  BUG_DISARM_AT_COMMIT_WRITE: false;   -- arm consumed on the COMMIT write, not at t
  BUG_CLEAR_KEEPS_ARM: false;          -- filter clear drops the armed-PUT flag but leaves the arm
  BUG_NO_CLEAR_SUPPRESS: false;        -- rule 2 off
  BUG_NO_FILTER_CHECK: false;          -- commit ignores the filter and the overflow flag

type
  Key: scalarset(KEYS);
  Way: 0..1;
  Arrival: enum { NO_REQUEST, GET_REQUEST, PUT_REQUEST, FETCH_REQUEST };
  Action: enum { NO_WRITE, ARM_WRITE, CLEAR_WRITE, COMMIT_WRITE };
  Stage: enum { EMPTY, TAG_NEXT, VALUE_NEXT };
  EnginePhase: enum { ENGINE_IDLE, LOOKUP_WAIT, LOOKUP_GAP, WRITE_WAIT, VALUE_WRITE };
  CpuPhase: enum { CPU_IDLE, CPU_ARMED, CPU_FETCHING, CPU_FETCHED, CPU_COMMITTING };

  Request: record
    stage: Stage;
    is_put: boolean;
    is_fetch: boolean;
    key: Key;
    hit: boolean;
    way: Way;
    suppress: boolean;                 -- a commit wrote its way on its TAG edge
    fresh: boolean;                    -- fetch only, the value it will return is current
  end;

var
  -- KEY AND VALUE STORE
  valid: array [Way] of boolean;
  stored_key: array [Way] of Key;
  current: array [Way] of boolean;     -- stored value equals the server value of the key
  victim: Way;

  -- FILTER
  -- Held as a set of signatures, because entries are only ever emptied together.
  in_filter: array [Key] of boolean;
  overflow: boolean;

  -- INSERTION REGISTERS
  armed: boolean;
  armed_put: boolean;
  armed_key: Key;
  previous_armed_put: boolean;         -- used only by BUG_EARLY_DECISION

  -- COMMIT ENGINE
  engine: EnginePhase;
  commit_way: Way;
  commit_edges: 0..COMMIT_BOUND;

  -- PIPELINE
  -- Requests are two edges apart, so after any edge at most one sits between READ and VALUE.
  request: Request;

  -- CPU
  cpu: CpuPhase;
  cpu_key: Key;
  cpu_current: boolean;                -- fetched value equals the server value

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

function filter_new_entry(k: Key): boolean;
begin
  return !in_filter[k] & filter_count() < FILTER_ENTRIES;
end;

procedure filter_enter(k: Key);
begin
  if !in_filter[k] then
    if filter_count() < FILTER_ENTRIES then
      in_filter[k] := true;
    else
      overflow := true;
    endif;
  endif;
end;

procedure disarm();
begin
  armed := false;
  armed_put := false;
  undefine armed_key;
end;

procedure finish_commit();
begin
  engine := ENGINE_IDLE;
  undefine commit_way;
  commit_edges := 0;
  cpu := CPU_IDLE;
  undefine cpu_key;
  undefine cpu_current;
end;

function lookup_hit(seen: array [Way] of boolean; keys: array [Way] of Key; k: Key; w: Way): boolean;
begin
  if seen[w] then
    return keys[w] = k;
  endif;
  return false;
end;

ruleset arrival: Arrival; request_key: Key; action: Action; arm_key: Key do
rule "edge"
  (arrival = NO_REQUEST | request.stage != TAG_NEXT) &
  (arrival != FETCH_REQUEST | (cpu = CPU_ARMED & action = NO_WRITE)) &
  (action != ARM_WRITE | cpu = CPU_IDLE | cpu = CPU_ARMED | cpu = CPU_FETCHED) &
  (action != CLEAR_WRITE | cpu != CPU_COMMITTING) &
  (action != COMMIT_WRITE | cpu = CPU_FETCHED)
==>
var
  read_valid: array [Way] of boolean;
  read_key: array [Way] of Key;
  old_armed: boolean;
  old_armed_put: boolean;
  clear_valid: boolean;
  clear_way: Way;
  clear_key: Key;
  install: boolean;
  refuse: boolean;
  new_entry: boolean;
  new_entry_key: Key;
  chosen: boolean;
begin
  read_valid := valid;
  read_key := stored_key;
  old_armed := armed;
  old_armed_put := armed_put;
  clear_valid := false;
  new_entry := false;
  undefine new_entry_key;

  -- COMMIT DECISION AT t
  install := false;
  if engine = WRITE_WAIT & arrival = NO_REQUEST then
    if BUG_EARLY_DECISION then
      refuse := previous_armed_put;
    else
      refuse := armed_put;
    endif;
    if !BUG_NO_FILTER_CHECK then
      refuse := refuse | in_filter[cpu_key] | overflow;
    endif;
    cover "refused for an armed PUT" armed_put;
    cover "refused for the filter" !armed_put & in_filter[cpu_key];
    cover "refused for overflow" !armed_put & !in_filter[cpu_key] & overflow;
    if refuse then
      disarm();
      finish_commit();
    else
      assert cpu_current "commit installs a stale value";
      cover "commit evicts a valid key" valid[commit_way];
      install := true;
    endif;
  endif;

  -- TAG STAGE
  if request.stage = TAG_NEXT then
    if request.hit then
      if !request.is_put then
        assert !isundefined(current[request.way]) & current[request.way] "GET hit returns a stale value";
        cover "GET hits a committed entry" !request.is_fetch;
        if request.is_fetch then
          request.fresh := current[request.way];
        endif;
      endif;
      if install & !BUG_NO_CLEAR_SUPPRESS then
        if commit_way = request.way then
          request.suppress := true;
          cover "clear suppressed by rule 2" request.is_put;
        endif;
      endif;
    endif;
    request.stage := VALUE_NEXT;

  -- VALUE STAGE
  elsif request.stage = VALUE_NEXT then
    -- A request at VALUE on t would have read at t-2 and left t-1 free for the write, so this never happens.
    assert !install "request at VALUE on the write slot";
    if request.hit & request.is_put then
      clear_valid := !request.suppress;
      new_entry := filter_new_entry(request.key);
      if new_entry then
        new_entry_key := request.key;
      endif;
      filter_enter(request.key);
    endif;
    if request.hit & !request.is_put & !install then
      victim := 1 - request.way;
    endif;
    if request.is_fetch then
      cpu := CPU_FETCHED;
      cpu_current := request.fresh;
    endif;
    if clear_valid then
      clear_way := request.way;
      clear_key := request.key;
      if valid[request.way] then
        assert stored_key[request.way] = request.key "PUT clears the entry of another key";
      endif;
      valid[request.way] := false;
      undefine stored_key[request.way];
      undefine current[request.way];

      -- Bypass 1 makes a clear on this edge visible to a lookup on this edge.
      if !BUG_NO_READ_BYPASS then
        read_valid[request.way] := false;
      endif;
      cover "clear on a READ edge" arrival != NO_REQUEST;
    endif;
    undefine request;
    request.stage := EMPTY;
  endif;

  -- READ STAGE
  if arrival != NO_REQUEST then
    request.stage := TAG_NEXT;
    request.is_put := arrival = PUT_REQUEST;
    request.is_fetch := arrival = FETCH_REQUEST;
    if arrival = FETCH_REQUEST then
      request.key := cpu_key;
      cpu := CPU_FETCHING;
    else
      request.key := request_key;
    endif;
    request.hit := false;
    for w: Way do
      if lookup_hit(read_valid, read_key, request.key, w) then
        request.hit := true;
        request.way := w;
      endif;
    endfor;
    request.suppress := false;
    if request.is_fetch then
      request.fresh := true;
    else
      undefine request.fresh;
    endif;

    -- A PUT makes every held copy of its key stale.
    if request.is_put then
      for w: Way do
        if lookup_hit(valid, stored_key, request.key, w) then
          current[w] := false;
        endif;
      endfor;
      if cpu = CPU_FETCHED | cpu = CPU_COMMITTING then
        if cpu_key = request.key then
          cpu_current := false;
        endif;
      endif;
      if old_armed & !BUG_NO_ARMED_PUT then
        if armed_key = request.key then
          armed_put := true;
          cover "armed PUT on t-1" engine = WRITE_WAIT;
        endif;
      endif;
    endif;
  endif;

  -- COMMIT ENGINE
  if install then
    stored_key[commit_way] := cpu_key;
    valid[commit_way] := true;
    victim := 1 - commit_way;
    if clear_valid then
      if clear_way = commit_way then
        assert cpu_key = clear_key "PUT clears the entry of another key";
        valid[commit_way] := false;
      endif;
    endif;
    disarm();
    engine := VALUE_WRITE;
  elsif engine = VALUE_WRITE then
    current[commit_way] := cpu_current;
    finish_commit();
  elsif engine = LOOKUP_GAP then
    engine := WRITE_WAIT;
  elsif engine = LOOKUP_WAIT & arrival = NO_REQUEST then
    chosen := false;
    for w: Way do
      if !chosen & lookup_hit(read_valid, read_key, cpu_key, w) then
        commit_way := w;
        chosen := true;
      endif;
    endfor;
    for w: Way do
      if !chosen & !read_valid[w] then
        commit_way := w;
        chosen := true;
      endif;
    endfor;
    if !chosen then
      commit_way := victim;
    endif;
    engine := LOOKUP_GAP;
  endif;
  if engine != ENGINE_IDLE then
    assert commit_edges < COMMIT_BOUND "commit does not finish";
    commit_edges := commit_edges + 1;
  endif;

  -- REGISTER WRITE FROM THE CPU
  if action = ARM_WRITE then
    armed := true;
    armed_put := false;
    armed_key := arm_key;
    cpu := CPU_ARMED;
    cpu_key := arm_key;
    undefine cpu_current;
  elsif action = CLEAR_WRITE then
    for k: Key do
      in_filter[k] := false;
    endfor;
    if CLEAR_KEEPS_SAME_EDGE_ENTRY & new_entry then
      in_filter[new_entry_key] := true;
    endif;
    overflow := false;
    armed_put := false;
    if !BUG_CLEAR_KEEPS_ARM then
      disarm();
    endif;
  elsif action = COMMIT_WRITE then
    if armed then
      engine := LOOKUP_WAIT;
      cpu := CPU_COMMITTING;
      commit_edges := 0;
      if BUG_DISARM_AT_COMMIT_WRITE then
        armed := false;
        undefine armed_key;
      endif;
    else
      cover "refused, not armed" true;
      cpu := CPU_IDLE;
      undefine cpu_key;
      undefine cpu_current;
    endif;
  endif;

  if BUG_EARLY_DECISION then
    previous_armed_put := old_armed_put;
  endif;
end;
end;

startstate
begin
  for w: Way do
    valid[w] := false;
    undefine stored_key[w];
    undefine current[w];
  endfor;
  victim := 0;
  for k: Key do
    in_filter[k] := false;
  endfor;
  overflow := false;
  disarm();
  previous_armed_put := false;
  engine := ENGINE_IDLE;
  undefine commit_way;
  commit_edges := 0;
  undefine request;
  request.stage := EMPTY;
  cpu := CPU_IDLE;
  undefine cpu_key;
  undefine cpu_current;
end;

-- PROPERTIES
invariant "one valid entry per key"
  !(valid[0] & valid[1] & stored_key[0] = stored_key[1]);

invariant "valid entry holds a value"
  forall w: Way do
    (valid[w] & !(engine = VALUE_WRITE & commit_way = w)) -> !isundefined(current[w])
  endforall;
