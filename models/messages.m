-- ============================================================================
-- messages.m : coherence messages of one memcache set
-- ============================================================================

const
  POINTERS           : 2;      -- sharer pointers before broadcast mode
  WAITS              : 4;      -- wait buffer
  ACKQ               : 2;      -- coh_ack_ channel of each L1
  INVALIDATE_CLEANUP : true;   -- a holder answers an invalidate with a cleanup
  BROADCAST_CLEANUP  : true;   -- and a broadcast too
  CHECK_COUNTS       : true;

type
  Node    : scalarset(2);
  Line    : scalarset(2);
  Entry   : 0..1;
  Count   : 0..7;
  Kind    : enum { READ, READ_INS, WRITE };
  Copy    : enum { INVALID, SHARED, PENDING, PENDING_DROP };
  AckKind : enum { ACK, CLEANUP };
  Phase   : enum { FREE, UPDATING, BROADCASTING, INVALIDATING, WRITING_BACK,
                   FETCHING };

  Request : record
    valid    : boolean;
    accepted : boolean;
    kind     : Kind;
    line     : Line;
  end;

  Answer : record
    valid : boolean;
    line  : Line;
    fresh : boolean;
  end;

  -- an update acknowledgment names its entry, any other answer its line
  AckMessage : record
    kind  : AckKind;
    entry : Entry;
    line  : Line;
  end;

  Parked : record
    cleanup : boolean;
    node    : Node;
    line    : Line;
  end;

  Way : record
    valid    : boolean;
    line     : Line;
    fresh    : boolean;
    dirty    : boolean;
    code     : boolean;
    count    : Count;
    pointers : array [Node] of 0..POINTERS;
  end;

  Transaction : record
    phase     : Phase;
    line      : Line;
    node      : Node;
    fresh     : boolean;
    victim    : Line;
    broadcast : boolean;
    need      : Count;
  end;

var
  -- L1s
  request   : array [Node] of Request;
  copy      : array [Node] of array [Line] of Copy;
  held      : array [Node] of array [Line] of boolean;

  -- networks
  updates     : array [Node] of array [Entry] of 0..POINTERS;
  invalidates : array [Node] of array [Line] of 0..POINTERS;
  broadcasts  : array [Node] of array [Line] of 0..1;
  answer      : array [Node] of Answer;
  done        : array [Node] of boolean;
  acks        : array [Node] of array [0..ACKQ-1] of AckMessage;
  acked       : array [Node] of 0..ACKQ;

  -- slice
  way       : Way;
  table     : array [Entry] of Transaction;
  waits     : array [0..WAITS-1] of Parked;
  waiting   : 0..WAITS;
  memory    : array [Line] of boolean;

  -- reference
  order     : array [Line] of array [0..1] of Node;
  ordered   : array [Line] of 0..2;

-- ============================================================================
-- Helpers
-- ============================================================================

function live(e : Entry) : boolean;
begin
  return table[e].phase != FREE;
end;

function busy(a : Line) : boolean;
begin
  return exists e : Entry do
    live(e) & (table[e].line = a
               | (table[e].phase = INVALIDATING & table[e].victim = a)
               | (table[e].phase = WRITING_BACK & table[e].victim = a)
               | (table[e].phase = FETCHING & way.valid & way.line = a))
  end;
end;

function invalidating(a : Line) : boolean;
begin
  return exists e : Entry do
    (table[e].phase = BROADCASTING & table[e].line = a)
    | (table[e].phase = INVALIDATING & table[e].victim = a)
  end;
end;

function hit(a : Line) : boolean;
begin
  return way.valid & way.line = a;
end;

function free_entry() : boolean;
begin
  return exists e : Entry do table[e].phase = FREE end;
end;

function parked_before(a : Line; i : 0..WAITS) : boolean;
begin
  return exists j : 0..WAITS-1 do j < i & j < waiting & waits[j].line = a end;
end;

-- Invalidations that nobody answers stay in the network for a while. A new
-- invalidation of the line waits until they are delivered, as if coh_ready
-- were low.
function room(a : Line) : boolean;
begin
  return forall m : Node do
    invalidates[m][a] = 0 & broadcasts[m][a] = 0
  end;
end;

function filling() : boolean;
begin
  return exists e : Entry do
    table[e].phase = INVALIDATING | table[e].phase = WRITING_BACK
    | table[e].phase = FETCHING
  end;
end;

-- A lookup can go ahead when its line is free and, if it needs an entry,
-- one is free and the way is named by no live entry.
function can_perform(n : Node) : boolean;
var a : Line;
    k : Kind;
begin
  a := request[n].line;
  k := request[n].kind;
  if busy(a) then
    return false;
  end;
  if hit(a) then
    return k != WRITE | way.count = 0 | (free_entry() & room(a));
  end;
  return free_entry() & !filling()
         & (!way.valid | (!busy(way.line) & room(way.line)));
end;

function tokens(n : Node; a : Line) : Count;
var t : 0..15;
begin
  t := 0;
  if copy[n][a] = SHARED then
    t := t + 1;
  end;
  if answer[n].valid & answer[n].line = a then
    t := t + 1;
  end;
  for i : 0..ACKQ-1 do
    if i < acked[n] & acks[n][i].kind = CLEANUP & acks[n][i].line = a then
      t := t + 1;
    end;
  end;
  for i : 0..WAITS-1 do
    if i < waiting & waits[i].cleanup & waits[i].node = n & waits[i].line = a then
      t := t + 1;
    end;
  end;
  return t;
end;

function all_tokens(a : Line) : Count;
var t : 0..15;
begin
  t := 0;
  for n : Node do
    t := t + tokens(n, a);
  end;
  return t;
end;

function pointer_sum() : Count;
var t : 0..15;
begin
  t := 0;
  for n : Node do
    t := t + way.pointers[n];
  end;
  return t;
end;

procedure send_ack(n : Node; e : Entry);
begin
  assert acked[n] < ACKQ "coh_ack_ channel overflow";
  undefine acks[n][acked[n]];
  acks[n][acked[n]].kind := ACK;
  acks[n][acked[n]].entry := e;
  acked[n] := acked[n] + 1;
end;

procedure send_invalidate_ack(n : Node; a : Line);
begin
  assert acked[n] < ACKQ "coh_ack_ channel overflow";
  undefine acks[n][acked[n]];
  acks[n][acked[n]].kind := ACK;
  acks[n][acked[n]].line := a;
  acked[n] := acked[n] + 1;
end;

procedure send_cleanup(n : Node; a : Line);
begin
  assert acked[n] < ACKQ "coh_ack_ channel overflow";
  undefine acks[n][acked[n]];
  acks[n][acked[n]].kind := CLEANUP;
  acks[n][acked[n]].line := a;
  acked[n] := acked[n] + 1;
end;

procedure pop_ack(n : Node);
begin
  undefine acks[n][0];
  for i : 0..ACKQ-2 do
    if i + 1 < acked[n] then
      acks[n][i] := acks[n][i+1];
      undefine acks[n][i+1];
    end;
  end;
  undefine acks[n][ACKQ-1];
  acked[n] := acked[n] - 1;
end;

procedure park(cleanup : boolean; n : Node; a : Line);
begin
  assert waiting < WAITS "wait buffer overflow";
  waits[waiting].cleanup := cleanup;
  waits[waiting].node := n;
  waits[waiting].line := a;
  waiting := waiting + 1;
end;

procedure unpark(i : 0..WAITS-1);
begin
  undefine waits[i];
  for j : 0..WAITS-2 do
    if j >= i & j + 1 < waiting then
      waits[j] := waits[j+1];
      undefine waits[j+1];
    end;
  end;
  undefine waits[WAITS-1];
  waiting := waiting - 1;
end;

-- A write makes every other value of its line stale. Values are kept as
-- this flag rather than as data, which is the same check with fewer states.
procedure older_than_write(a : Line);
begin
  memory[a] := false;
  for n : Node do
    if copy[n][a] = SHARED then
      held[n][a] := false;
    end;
    if answer[n].valid & answer[n].line = a then
      answer[n].fresh := false;
    end;
  end;
  for e : Entry do
    if table[e].phase = UPDATING & table[e].line = a then
      table[e].fresh := false;
    end;
  end;
end;

procedure clear_sharers();
begin
  way.count := 0;
  way.code := false;
  for n : Node do
    way.pointers[n] := 0;
  end;
end;

procedure free(e : Entry);
begin
  undefine table[e];
  table[e].phase := FREE;
end;

-- ============================================================================
-- Slice
-- ============================================================================

-- Hit or miss of a request that can go ahead
procedure perform(n : Node);
var a : Line;
    k : Kind;
    e : Entry;
begin
  e := 0;
  if table[0].phase != FREE then
    e := 1;
  end;
  a := request[n].line;
  k := request[n].kind;

  if !hit(a) then
    -- miss: victim, write-back and fetch, the request stays parked
    undefine table[e];
    table[e].line := a;
    table[e].node := n;
    table[e].phase := FETCHING;
    if way.valid then
      table[e].victim := way.line;
      if way.count > 0 then
        table[e].phase := INVALIDATING;
        table[e].broadcast := way.code;
        table[e].need := way.count;
        for m : Node do
          if way.code then
            broadcasts[m][way.line] := broadcasts[m][way.line] + 1;
          else
            invalidates[m][way.line] := invalidates[m][way.line] + way.pointers[m];
          end;
        end;
        clear_sharers();
      elsif way.dirty then
        table[e].phase := WRITING_BACK;
      end;
    end;
    return;
  end;

  assert ordered[a] > 0 & order[a][0] = n "request performed out of acceptance order";
  undefine order[a][0];
  if ordered[a] > 1 then
    order[a][0] := order[a][1];
    undefine order[a][1];
  end;
  ordered[a] := ordered[a] - 1;
  assert way.fresh "slice holds a stale line";

  if k != WRITE then
    answer[n].valid := true;
    answer[n].line := a;
    answer[n].fresh := true;
    way.count := way.count + 1;
    if k = READ_INS then
      way.code := true;
    end;
    if way.count > POINTERS then
      way.code := true;
    end;
    if way.code then
      for m : Node do
        way.pointers[m] := 0;
      end;
    else
      way.pointers[n] := way.pointers[n] + 1;
    end;
    return;
  end;

  way.dirty := true;
  older_than_write(a);
  if way.count = 0 then
    done[n] := true;
    return;
  end;

  undefine table[e];
  table[e].line := a;
  table[e].node := n;
  table[e].fresh := true;
  table[e].need := way.count;
  if way.code then
    table[e].phase := BROADCASTING;
    for m : Node do
      broadcasts[m][a] := broadcasts[m][a] + 1;
    end;
    clear_sharers();
  else
    table[e].phase := UPDATING;
    table[e].need := pointer_sum();
    for m : Node do
      assert updates[m][e] = 0 "update of a retired entry still on its way";
      updates[m][e] := way.pointers[m];
    end;
  end;
end;

-- Cleanup at a lookup: counted, dropped or applied to the row
procedure cleanup(n : Node; a : Line);
var counted : boolean;
begin
  counted := false;
  for e : Entry do
    if !counted & table[e].phase = BROADCASTING & table[e].line = a then
      assert table[e].need > 0 "cleanup beyond the broadcast count";
      table[e].need := table[e].need - 1;
      counted := true;
    end;
    if !counted & table[e].phase = INVALIDATING & table[e].victim = a then
      if INVALIDATE_CLEANUP | table[e].broadcast then
        assert table[e].need > 0 "cleanup beyond the invalidation count";
        table[e].need := table[e].need - 1;
      end;
      counted := true;
    end;
  end;
  if counted then
    return;
  end;

  if !hit(a) then
    assert !INVALIDATE_CLEANUP | !BROADCAST_CLEANUP "cleanup of a line that is not held";
    return;
  end;
  if way.count = 0 then
    assert !INVALIDATE_CLEANUP | !BROADCAST_CLEANUP "cleanup of a line without sharers";
    return;
  end;
  if !way.code then
    if way.pointers[n] > 0 then
      way.pointers[n] := way.pointers[n] - 1;
    else
      assert !INVALIDATE_CLEANUP | !BROADCAST_CLEANUP "cleanup names no pointer";
    end;
  end;
  way.count := way.count - 1;
  if way.count = 0 then
    way.code := false;
  end;
end;

-- Acceptance and lookup in one step, so the bank queue is not modeled
ruleset n : Node do
  rule "accept and look up"
    request[n].valid & !request[n].accepted
  ==>
  var a : Line;
  begin
    a := request[n].line;
    request[n].accepted := true;
    order[a][ordered[a]] := n;
    ordered[a] := ordered[a] + 1;
    if can_perform(n) & !parked_before(a, WAITS) then
      if !hit(a) then
        park(false, n, a);
      end;
      perform(n);
    else
      park(false, n, a);
    end;
  end;
end;

-- Replay of a parked request, oldest of its line first
ruleset i : 0..WAITS-1 do
  rule "replay request"
    i < waiting & !waits[i].cleanup
    & !parked_before(waits[i].line, i) & can_perform(waits[i].node)
  ==>
  var n : Node;
  begin
    n := waits[i].node;
    if hit(waits[i].line) then
      unpark(i);
    end;
    perform(n);
  end;
end;

-- A parked cleanup replays when its line is free, or at once when an
-- invalidation of its line is waiting for it. It never waits behind requests.
ruleset i : 0..WAITS-1 do
  rule "replay cleanup"
    i < waiting & waits[i].cleanup
    & (invalidating(waits[i].line) | !busy(waits[i].line))
  ==>
  var n : Node;
      a : Line;
  begin
    n := waits[i].node;
    a := waits[i].line;
    unpark(i);
    cleanup(n, a);
  end;
end;

-- coh_ack_ head of one L1
ruleset n : Node do
  rule "acknowledgment"
    acked[n] > 0 & acks[n][0].kind = ACK
  ==>
  var e : Entry;
      a : Line;
      counted : boolean;
  begin
    if isundefined(acks[n][0].entry) then
      a := acks[n][0].line;
      pop_ack(n);
      counted := false;
      for f : Entry do
        if !counted
           & ((table[f].phase = BROADCASTING & table[f].line = a)
              | (table[f].phase = INVALIDATING & table[f].victim = a))
           & table[f].need > 0 then
          table[f].need := table[f].need - 1;
          counted := true;
        end;
      end;
      if !counted then
        error "invalidation acknowledgment that no entry expects";
      end;
    else
      e := acks[n][0].entry;
      pop_ack(n);
      if table[e].phase = UPDATING & table[e].need > 0 then
        table[e].need := table[e].need - 1;
      else
        error "update acknowledgment that no entry expects";
      end;
    end;
  end;

  rule "cleanup"
    acked[n] > 0 & acks[n][0].kind = CLEANUP
  ==>
  var a : Line;
  begin
    a := acks[n][0].line;
    pop_ack(n);
    if !invalidating(a) & busy(a) then
      park(true, n, a);
    else
      cleanup(n, a);
    end;
  end;
end;

-- Transaction table
ruleset e : Entry do
  rule "write retires"
    (table[e].phase = UPDATING | table[e].phase = BROADCASTING) & table[e].need = 0
  ==>
  begin
    done[table[e].node] := true;
    free(e);
  end;

  rule "victim invalidated"
    table[e].phase = INVALIDATING & table[e].need = 0
  ==>
  begin
    if way.dirty then
      table[e].phase := WRITING_BACK;
    else
      table[e].phase := FETCHING;
    end;
  end;

  rule "victim written back"
    table[e].phase = WRITING_BACK
  ==>
  begin
    memory[table[e].victim] := way.fresh;
    way.dirty := false;
    table[e].phase := FETCHING;
  end;

  rule "line fetched and refilled"
    table[e].phase = FETCHING
  ==>
  begin
    way.valid := true;
    way.line := table[e].line;
    way.fresh := memory[table[e].line];
    way.dirty := false;
    clear_sharers();
    free(e);
  end;
end;

-- ============================================================================
-- L1s
-- ============================================================================

ruleset n : Node; a : Line; k : Kind do
  rule "issue"
    !request[n].valid & (k = WRITE | copy[n][a] = INVALID)
  ==>
  begin
    request[n].valid := true;
    request[n].accepted := false;
    request[n].kind := k;
    request[n].line := a;
    if k != WRITE then
      copy[n][a] := PENDING;
    end;
  end;
end;

ruleset n : Node; a : Line do
  rule "evict"
    copy[n][a] = SHARED & acked[n] < ACKQ
  ==>
  begin
    copy[n][a] := INVALID;
    undefine held[n][a];
    send_cleanup(n, a);
  end;
end;

ruleset n : Node; e : Entry do
  rule "update arrives"
    updates[n][e] > 0 & acked[n] < ACKQ
  ==>
  var a : Line;
  begin
    a := table[e].line;
    updates[n][e] := updates[n][e] - 1;
    if copy[n][a] = SHARED then
      held[n][a] := table[e].fresh;
    elsif copy[n][a] = PENDING then
      copy[n][a] := PENDING_DROP;
    end;
    send_ack(n, e);
  end;
end;

ruleset n : Node; a : Line do
  rule "invalidate arrives"
    invalidates[n][a] > 0 & acked[n] < ACKQ
  ==>
  begin
    invalidates[n][a] := invalidates[n][a] - 1;
    if INVALIDATE_CLEANUP then
      if copy[n][a] = SHARED then
        send_cleanup(n, a);
      end;
    else
      send_invalidate_ack(n, a);
    end;
    if copy[n][a] = SHARED then
      copy[n][a] := INVALID;
      undefine held[n][a];
    elsif copy[n][a] = PENDING then
      copy[n][a] := PENDING_DROP;
    end;
  end;

  rule "broadcast arrives"
    broadcasts[n][a] > 0 & acked[n] < ACKQ
  ==>
  begin
    broadcasts[n][a] := broadcasts[n][a] - 1;
    if copy[n][a] = SHARED then
      if BROADCAST_CLEANUP then
        send_cleanup(n, a);
      else
        send_invalidate_ack(n, a);
      end;
      copy[n][a] := INVALID;
      undefine held[n][a];
    elsif copy[n][a] = PENDING then
      copy[n][a] := PENDING_DROP;
    end;
  end;
end;

ruleset n : Node do
  rule "line answer arrives"
    answer[n].valid & (copy[n][answer[n].line] = PENDING | acked[n] < ACKQ)
  ==>
  var a : Line;
  begin
    a := answer[n].line;
    assert copy[n][a] = PENDING | copy[n][a] = PENDING_DROP "line answer without a read";
    if copy[n][a] = PENDING then
      copy[n][a] := SHARED;
      held[n][a] := answer[n].fresh;
    else
      -- used once, not kept
      copy[n][a] := INVALID;
      send_cleanup(n, a);
    end;
    undefine answer[n];
    answer[n].valid := false;
    undefine request[n];
    request[n].valid := false;
  end;

  rule "write answer arrives"
    done[n]
  ==>
  begin
    assert request[n].valid & request[n].kind = WRITE "write answer without a write";
    done[n] := false;
    undefine request[n];
    request[n].valid := false;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine request;
  undefine held;
  undefine answer;
  undefine acks;
  undefine way;
  undefine table;
  undefine waits;
  undefine order;
  for n : Node do
    request[n].valid := false;
    answer[n].valid := false;
    done[n] := false;
    acked[n] := 0;
    for a : Line do
      copy[n][a] := INVALID;
      invalidates[n][a] := 0;
      broadcasts[n][a] := 0;
    end;
    for e : Entry do
      updates[n][e] := 0;
    end;
  end;
  way.valid := false;
  way.dirty := false;
  clear_sharers();
  for e : Entry do
    table[e].phase := FREE;
  end;
  waiting := 0;
  for a : Line do
    memory[a] := true;
    ordered[a] := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slice data is the last write"
  way.valid -> way.fresh;

invariant "memory is the last write of a clean or absent line"
  forall a : Line do
    (hit(a) & way.dirty) | memory[a]
  end;

invariant "every copy is the last write or has a message on its way"
  forall n : Node do forall a : Line do
    copy[n][a] = SHARED & !held[n][a]
    -> exists e : Entry do
         live(e) & (updates[n][e] > 0 & table[e].line = a
                    | (invalidates[n][a] > 0 | broadcasts[n][a] > 0)
                      & (table[e].line = a
                         | (!isundefined(table[e].victim) & table[e].victim = a)))
       end
  end end;

invariant "pointers match copies, reads in flight and cleanups"
  CHECK_COUNTS ->
  forall a : Line do
    (hit(a) & !invalidating(a)) ->
      (way.code -> way.count = all_tokens(a))
      & (!way.code -> way.count = pointer_sum()
                      & forall n : Node do way.pointers[n] = tokens(n, a) end)
  end;

invariant "an invalidation waits for exactly the copies left"
  (CHECK_COUNTS & INVALIDATE_CLEANUP & BROADCAST_CLEANUP) ->
  forall e : Entry do
    (table[e].phase = BROADCASTING -> table[e].need = all_tokens(table[e].line))
    & (table[e].phase = INVALIDATING -> table[e].need = all_tokens(table[e].victim))
  end;

invariant "an absent line has no copies"
  (CHECK_COUNTS & INVALIDATE_CLEANUP & BROADCAST_CLEANUP) ->
  forall a : Line do
    (!hit(a) & !invalidating(a)) -> all_tokens(a) = 0
  end;

liveness "every request is answered and every entry retires"
  forall n : Node do !request[n].valid end
  & forall e : Entry do table[e].phase = FREE end
  & waiting = 0;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "line in broadcast mode by count"
  way.valid & way.count > POINTERS;

cover "duplicate pointer"
  exists n : Node do way.pointers[n] = 2 end;

cover "victim invalidated by broadcast"
  exists e : Entry do table[e].phase = INVALIDATING & table[e].broadcast end;

cover "victim invalidated while a read answer is on its way"
  exists e : Entry do exists n : Node do
    table[e].phase = INVALIDATING & !table[e].broadcast
    & answer[n].valid & answer[n].line = table[e].victim
  end end;

cover "dirty victim written back"
  exists e : Entry do table[e].phase = WRITING_BACK end;

cover "broadcast write waits for a read answer on its way"
  exists e : Entry do exists n : Node do
    table[e].phase = BROADCASTING & answer[n].valid & answer[n].line = table[e].line
  end end;

cover "cleanup parked behind a write"
  exists i : 0..WAITS-1 do i < waiting & waits[i].cleanup end;

cover "late broadcast reaches a new copy"
  exists n : Node do exists a : Line do
    broadcasts[n][a] > 0 & copy[n][a] = SHARED & !invalidating(a)
  end end;

cover "update reaches a read in flight"
  exists n : Node do exists a : Line do exists e : Entry do
    updates[n][e] > 0 & table[e].line = a & copy[n][a] = PENDING
  end end end;
