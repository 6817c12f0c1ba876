-- Host-state pipeline of one bank, one clock cycle per rule firing.
--
-- One bank with two hosts is enough. A lane whose head wants another bank
-- looks to this bank like a lane that presents nothing, and forwarding
-- compares hosts, so results of other banks never match.
--
-- A record is modelled by its lag, the number of granted updates of its host
-- that it does not yet carry. A grant of an update or a software write adds
-- one to every copy of its host, so an access must start from a record whose
-- lag equals its own expected lag. Lags saturate at LAG_LIMIT, which no
-- correct input can reach.
--
-- Cut: the host access gets priority after 2 lost cycles instead of 16, and
-- the bound checked is that count plus three eviction cycles. This only adds
-- behaviour, because the same access arriving 14 cycles later gives every
-- trace of the 16-cycle rule. It does not hold if blocked cycles are not
-- counted as losses (BLOCK_COUNTS_AS_LOSS = 0).

const
  HOSTS: 2;
  LAG_LIMIT: 5;

  -- bank rules
  PRIORITY_LOSSES: 2;
  HOST_WAIT_LIMIT: PRIORITY_LOSSES + 3;
  LANE_WAIT_LIMIT: 7;                   -- smallest that holds
  SKIP_WINDOW: 3;
  HISTORY_DEPTH: 2;
  EVICTION_BLOCK: 1;
  SELECT_SNAPSHOT: 1;

  -- implementation choices
  SNAPSHOT_NEEDS_DIRTY: 1;
  READ_RESULT_TO_BUFFER: 1;
  BLOCK_COUNTS_AS_LOSS: 1;

type
  host_t: 0..HOSTS - 1;
  lag_t: 0..LAG_LIMIT;
  source_t: 0..2;
  lane_t: 0..1;
  stage_t: 1..4;
  depth_t: 1..HISTORY_DEPTH;
  kind_t: enum { UPDATE, READ, WRITE };

  access_t: record
    valid: boolean;
    host: host_t;
    kind: kind_t;
    skip: boolean;
    expect: lag_t;
    data: lag_t;
    snap: lag_t;
  end;

  result_t: record
    valid: boolean;
    host: host_t;
    lag: lag_t;
  end;

  buffer_t: record
    dirty: boolean;
    host: host_t;
    lag: lag_t;
  end;

  head_t: record
    valid: boolean;
    host: host_t;
    kind: kind_t;
  end;

-- Sources 0 and 1 are the lanes, source 2 is the software host access. Stage
-- k of a source holds the access granted k cycles ago. The bank gives one
-- result a cycle, so the result history of the three sources keeps a single
-- entry per cycle here (entry 1 was registered at the last edge).

var
  macro: array[host_t] of lag_t;
  buffer: buffer_t;
  pipe: array[source_t] of array[stage_t] of access_t;
  history: array[depth_t] of result_t;
  head: array[source_t] of head_t;
  last_winner: lane_t;
  losses: 0..PRIORITY_LOSSES;
  lane_wait: array[lane_t] of 0..LANE_WAIT_LIMIT;
  host_wait: 0..HOST_WAIT_LIMIT;

function Older(lag: lag_t): lag_t;
begin
  if lag < LAG_LIMIT then
    return lag + 1;
  end;
  return LAG_LIMIT;
end;

procedure ClearAccess(var entry: access_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearResult(var entry: result_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearHead(var entry: head_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure CleanBuffer();
begin
  buffer.dirty := false;
  if SNAPSHOT_NEEDS_DIRTY = 1 then
    undefine buffer.host;
    undefine buffer.lag;
  end;
end;

-- A grant of an update or write makes every copy of its host one update older
procedure AgeHost(h: host_t);
begin
  macro[h] := Older(macro[h]);

  if !isundefined(buffer.host) then
    if buffer.host = h then
      buffer.lag := Older(buffer.lag);
    end;
  end;

  for d: depth_t do
    if history[d].valid & history[d].host = h then
      history[d].lag := Older(history[d].lag);
    end;
  end;

  for s: source_t do
    for k: stage_t do
      if pipe[s][k].valid & pipe[s][k].host = h then
        pipe[s][k].expect := Older(pipe[s][k].expect);
        if !isundefined(pipe[s][k].data) then
          pipe[s][k].data := Older(pipe[s][k].data);
        end;
        if !isundefined(pipe[s][k].snap) then
          pipe[s][k].snap := Older(pipe[s][k].snap);
        end;
      end;
    end;
  end;
end;

-- Select stage: youngest history match, then snapshot, then macro data. A
-- skipped read whose newer result is still one cycle away selects nothing,
-- and the one-cycle loop fills it at update.
procedure Select(var entry: access_t);
var
  found: boolean;
begin
  found := false;
  for d: depth_t do
    if !found & history[d].valid & history[d].host = entry.host then
      found := true;
      entry.data := history[d].lag;
    end;
  end;

  if !found & SELECT_SNAPSHOT = 1 & !isundefined(entry.snap) then
    entry.data := entry.snap;
  end;
  undefine entry.snap;
end;

procedure Cycle();
var
  block: boolean;
  priority: boolean;
  granted: array[source_t] of boolean;
  grants: 0..3;
  winner: source_t;
  skip: boolean;
  read: boolean;
  evict: boolean;
  write: boolean;
  result: result_t;
  merge: boolean;
  input: lag_t;
begin
  -- eviction block
  block := false;
  for s: source_t do
    if pipe[s][3].valid then
      for t: source_t do
        if pipe[t][4].valid & pipe[t][4].host != pipe[s][3].host then
          block := true;
        end;
      end;
      if buffer.dirty & buffer.host != pipe[s][3].host then
        block := true;
      end;
    end;
  end;
  if EVICTION_BLOCK = 0 then
    block := false;
  end;

  -- arbitration
  priority := head[2].valid & losses >= PRIORITY_LOSSES;
  granted[0] := !block & head[0].valid & !priority & (!head[1].valid | last_winner = 1);
  granted[1] := !block & head[1].valid & !priority & (!head[0].valid | last_winner = 0);
  granted[2] := !block & head[2].valid & (priority | (!head[0].valid & !head[1].valid));

  grants := 0;
  for s: source_t do
    if granted[s] then
      grants := grants + 1;
      winner := s;
    end;
  end;
  assert grants <= 1 "two grants for the bank in one cycle";

  if head[0].valid & head[1].valid & (granted[0] | granted[1]) then
    last_winner := (granted[0] ? 0 : 1);
  end;

  -- skipped read
  if grants = 1 then
    skip := false;
    for s: source_t do
      for k: stage_t do
        if k <= SKIP_WINDOW & pipe[s][k].valid & pipe[s][k].host = head[winner].host then
          skip := true;
        end;
      end;
    end;
  end;

  -- macro read
  read := false;
  for s: source_t do
    if pipe[s][1].valid & !pipe[s][1].skip then
      read := true;
    end;
  end;

  -- update stage
  ClearResult(result);
  for s: source_t do
    if pipe[s][4].valid then
      alias entry: pipe[s][4] do
        assert !result.valid "two results for the bank in one cycle";

        if history[1].valid & history[1].host = entry.host then
          input := history[1].lag;
        else
          assert !isundefined(entry.data) "skipped read has no newer result to forward";
          input := entry.data;
        end;
        assert input = entry.expect "update starts from a stale record";

        for k: stage_t do
          if s != 2 & k < 4 & pipe[s][k].valid & pipe[s][k].host = entry.host then
            assert pipe[s][k].expect < entry.expect "lane updates out of order";
          end;
        end;

        result.valid := true;
        result.host := entry.host;
        if entry.kind = READ then
          result.lag := entry.expect;
        else
          result.lag := entry.expect - 1;
        end;
        merge := entry.kind != READ | READ_RESULT_TO_BUFFER = 1;
      end;
    end;
  end;
  if !result.valid then
    merge := false;
  end;

  -- write buffer
  evict := merge & buffer.dirty & buffer.host != result.host;
  assert !(evict & read) "eviction meets a macro read";
  write := buffer.dirty & !read;

  -- select, bank out and access stages
  for s: source_t do
    pipe[s][4] := pipe[s][3];
    if pipe[s][4].valid then
      Select(pipe[s][4]);
    end;

    pipe[s][3] := pipe[s][2];

    pipe[s][2] := pipe[s][1];
    if pipe[s][2].valid then
      alias entry: pipe[s][2] do
        if !entry.skip then
          entry.data := macro[entry.host];
        end;
        if (buffer.dirty | SNAPSHOT_NEEDS_DIRTY = 0) & buffer.host = entry.host then
          entry.snap := buffer.lag;
        end;
        undefine entry.skip;
      end;
    end;

    ClearAccess(pipe[s][1]);
  end;

  if write then
    macro[buffer.host] := buffer.lag;
  end;
  if merge then
    buffer.dirty := true;
    buffer.host := result.host;
    buffer.lag := result.lag;
  elsif write then
    CleanBuffer();
  end;

  for d: depth_t do
    if d < HISTORY_DEPTH then
      history[HISTORY_DEPTH + 1 - d] := history[HISTORY_DEPTH - d];
    end;
  end;
  history[1] := result;

  -- grant
  if grants = 1 then
    alias entry: pipe[winner][1] do
      entry.valid := true;
      entry.host := head[winner].host;
      entry.kind := head[winner].kind;
      entry.skip := skip;
      entry.expect := 0;
      if entry.kind != READ then
        AgeHost(entry.host);
      end;
    end;
  end;

  -- waiting requesters
  for l: lane_t do
    if granted[l] then
      lane_wait[l] := 0;
    elsif head[l].valid then
      assert lane_wait[l] < LANE_WAIT_LIMIT "lane head not granted within the bound";
      lane_wait[l] := lane_wait[l] + 1;
    end;
  end;

  if granted[2] then
    host_wait := 0;
  elsif head[2].valid then
    assert host_wait < HOST_WAIT_LIMIT "host access not granted within the bound";
    host_wait := host_wait + 1;
  end;

  if granted[2] | !head[2].valid then
    losses := 0;
  elsif (!block | BLOCK_COUNTS_AS_LOSS = 1) & losses < PRIORITY_LOSSES then
    losses := losses + 1;
  end;

  for s: source_t do
    if granted[s] then
      ClearHead(head[s]);
    end;
  end;
end;

-- Each firing is one clock cycle. A lane or the host interface without a
-- waiting request may present a new one for any host (value h + 1), or
-- nothing (value 0). Software values above HOSTS are writes.

ruleset lane0: 0..HOSTS; lane1: 0..HOSTS; software: 0..2 * HOSTS do
  rule "cycle"
    (lane0 = 0 | !head[0].valid) &
    (lane1 = 0 | !head[1].valid) &
    (software = 0 | !head[2].valid)
  ==>
  begin
    if lane0 != 0 then
      head[0].valid := true;
      head[0].host := lane0 - 1;
      head[0].kind := UPDATE;
    end;
    if lane1 != 0 then
      head[1].valid := true;
      head[1].host := lane1 - 1;
      head[1].kind := UPDATE;
    end;
    if software != 0 then
      head[2].valid := true;
      head[2].host := (software - 1) % HOSTS;
      head[2].kind := (software <= HOSTS ? READ : WRITE);
    end;
    Cycle();
  end;
end;

ruleset garbage: host_t do
  startstate
  begin
    for h: host_t do
      macro[h] := 0;
    end;

    -- the buffer's data registers are not reset
    buffer.dirty := false;
    buffer.host := garbage;
    buffer.lag := LAG_LIMIT;
    if SNAPSHOT_NEEDS_DIRTY = 1 then
      CleanBuffer();
    end;

    for s: source_t do
      for k: stage_t do
        ClearAccess(pipe[s][k]);
      end;
      ClearHead(head[s]);
    end;
    for d: depth_t do
      ClearResult(history[d]);
    end;
    last_winner := 1;
    losses := 0;
    for l: lane_t do
      lane_wait[l] := 0;
    end;
    host_wait := 0;
  end;
end;

-- Once no access of a host is in flight, the buffer or the macro carries all
-- of its updates.
invariant "latest record stored"
  forall h: host_t do
    (forall s: source_t do
       forall k: stage_t do
         !(pipe[s][k].valid & pipe[s][k].host = h)
       end
     end)
    ->
    ((buffer.dirty & buffer.host = h) ? buffer.lag = 0 : macro[h] = 0)
  end;
