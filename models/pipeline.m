-- ============================================================================
-- pipeline.m : one bank pipeline, cycle by cycle
-- ============================================================================

const
  WAYS        : 2;
  QUEUE       : 2;      -- bank queue
  WAITS       : 3;      -- wait buffer
  ENTRIES     : 2;      -- transaction table
  REQUESTS    : 3;      -- requests in the bank at once
  BYPASS      : true;   -- B1 takes the pending row of the lookup in B3
  SKIP_LIVE   : true;   -- victim choice skips ways named by live entries

type
  Line    : scalarset(3);
  Way     : 0..WAYS-1;
  Entry   : 0..ENTRIES-1;
  Slot    : 0..WAITS-1;
  Id      : scalarset(REQUESTS);
  Sharers : 0..1;

  Kind    : enum { READ, WRITE, REFILL, EVICT };
  Reason  : enum { FOR_LINE, FOR_ENTRY };
  Phase   : enum { FREE, ACKING, INVALIDATING, EVICT_READY, EVICTING,
                   FETCHING, REFILL_READY, REFILLING };

  Tag : record
    valid   : boolean;
    line    : Line;
    dirty   : boolean;
    sharers : Sharers;
  end;

  Row : array [Way] of Tag;

  -- perform: the request takes effect here; otherwise the lookup only
  -- rewrites the row it read
  Op : record
    valid   : boolean;
    kind    : Kind;
    line    : Line;
    id      : Id;
    replay  : boolean;
    slot    : Slot;
    entry   : Entry;
    way     : Way;
    perform : boolean;
    acking  : boolean;
  end;

  Parked : record
    kind      : Kind;
    line      : Line;
    id        : Id;
    reason    : Reason;
    replaying : boolean;
  end;

  Transaction : record
    phase   : Phase;
    line    : Line;
    way     : Way;
    victim  : Line;
    dirty   : boolean;
    id      : Id;
    written : boolean;
  end;

  Pending : record
    kind : Kind;
    line : Line;
    id   : Id;
  end;

var
  -- macros
  macro     : Row;
  data      : array [Way] of boolean;
  memory    : array [Line] of boolean;

  -- stages
  b1        : Op;
  b2        : Op;
  b3        : Op;
  row2      : Row;
  row3      : Row;

  -- queue, wait buffer and table
  queue     : array [0..QUEUE-1] of Pending;
  queued    : 0..QUEUE;
  waits     : array [Slot] of Parked;
  waiting   : 0..WAITS;
  table     : array [Entry] of Transaction;

  -- reference
  in_use    : array [Id] of boolean;
  order     : array [Line] of array [0..REQUESTS-1] of Id;
  ordered   : array [Line] of 0..REQUESTS;
  reference : Row;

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
               | (!isundefined(table[e].victim) & table[e].victim = a))
  end;
end;

function named(w : Way) : boolean;
begin
  return exists e : Entry do live(e) & table[e].way = w end;
end;

function free_entry() : boolean;
begin
  return exists e : Entry do !live(e) end;
end;

function first_free() : Entry;
begin
  for e : Entry do
    if !live(e) then
      return e;
    end;
  end;
  error "no free entry";
end;

-- Parked request of the line ahead of this one
function parked_ahead(a : Line; replay : boolean; s : Slot) : boolean;
begin
  return exists j : Slot do
    j < waiting & waits[j].line = a & (!replay | j < s)
  end;
end;

function hit_way(r : Row; a : Line) : Way;
begin
  for w : Way do
    if r[w].valid & r[w].line = a then
      return w;
    end;
  end;
  error "no hit";
end;

function hits(r : Row; a : Line) : boolean;
begin
  return exists w : Way do r[w].valid & r[w].line = a end;
end;

-- Invalid way, else fewest sharers, skipping ways that a live entry names
function victim_found(r : Row) : boolean;
begin
  return exists w : Way do !SKIP_LIVE | !named(w) end;
end;

function victim_way(r : Row) : Way;
var best : Way;
    found : boolean;
begin
  found := false;
  for w : Way do
    if !found & (!SKIP_LIVE | !named(w)) & !r[w].valid then
      best := w;
      found := true;
    end;
  end;
  for w : Way do
    if (!SKIP_LIVE | !named(w)) & r[w].valid then
      if !found then
        best := w;
        found := true;
      elsif r[best].valid & r[w].sharers < r[best].sharers then
        best := w;
      end;
    end;
  end;
  assert found "no victim way";
  return best;
end;

procedure retire_id(a : Line; i : Id);
begin
  assert ordered[a] > 0 & order[a][0] = i "request performed out of acceptance order";
  for j : 0..REQUESTS-2 do
    if j + 1 < ordered[a] then
      order[a][j] := order[a][j+1];
    end;
  end;
  undefine order[a][ordered[a]-1];
  ordered[a] := ordered[a] - 1;
end;

procedure answer(i : Id);
begin
  in_use[i] := false;
end;

procedure park(op : Op; why : Reason);
begin
  assert waiting < WAITS "wait buffer overflow";
  undefine waits[waiting];
  waits[waiting].kind := op.kind;
  waits[waiting].line := op.line;
  waits[waiting].id := op.id;
  waits[waiting].reason := why;
  waits[waiting].replaying := false;
  waiting := waiting + 1;
end;

procedure unpark(s : Slot);
begin
  undefine waits[s];
  for j : 0..WAITS-2 do
    if j >= s & j + 1 < waiting then
      waits[j] := waits[j+1];
      undefine waits[j+1];
    end;
  end;
  waiting := waiting - 1;
end;

-- ============================================================================
-- B1: compare, busy check, entry grant, new row
-- ============================================================================

-- The pipeline applies each change to the row seen in B1, and the reference
-- applies it to its own row at the same time. A lost update shows as a
-- difference between the two.
procedure change(var r : Row; op : Op);
var w : Way;
begin
  if op.kind = REFILL then
    w := table[op.entry].way;
    r[w].valid := true;
    r[w].line := table[op.entry].line;
    r[w].dirty := false;
    r[w].sharers := 0;
  elsif op.perform then
    w := op.way;
    if op.kind = READ then
      r[w].sharers := 1;
    else
      r[w].dirty := true;
    end;
  end;
end;

procedure wait_again(var op : Op; why : Reason);
begin
  if op.replay then
    waits[op.slot].replaying := false;
    waits[op.slot].reason := why;
  else
    park(op, why);
  end;
end;

-- Lookup in B1; the op always goes on to write its row back in B3
procedure lookup(var op : Op; var out : Row);
var r : Row;
    a : Line;
    w : Way;
    e : Entry;
begin
  if BYPASS & b3.valid then
    r := row3;
  else
    r := macro;
  end;
  a := op.line;
  op.perform := false;
  op.acking := false;

  if op.kind = REFILL | op.kind = EVICT then
    -- from the table
  elsif busy(a) | parked_ahead(a, op.replay, op.slot) then
    wait_again(op, FOR_LINE);
  elsif hits(r, a) then
    w := hit_way(r, a);
    op.way := w;
    if op.kind = WRITE & r[w].sharers > 0 then
      if free_entry() then
        e := first_free();
        undefine table[e];
        table[e].phase := ACKING;
        table[e].line := a;
        table[e].way := w;
        table[e].id := op.id;
        table[e].written := false;
        op.perform := true;
        op.acking := true;
        op.entry := e;
      else
        wait_again(op, FOR_ENTRY);
      end;
    else
      op.perform := true;
    end;
  elsif free_entry() & victim_found(r) then
    -- miss: entry and victim, the request waits for the refill
    e := first_free();
    w := victim_way(r);
    if SKIP_LIVE then
      assert !named(w) "victim way owned by a live entry";
    end;
    undefine table[e];
    table[e].line := a;
    table[e].way := w;
    table[e].written := false;
    table[e].phase := FETCHING;
    if r[w].valid then
      table[e].victim := r[w].line;
      table[e].dirty := r[w].dirty;
      if r[w].sharers > 0 then
        table[e].phase := INVALIDATING;
      elsif r[w].dirty then
        table[e].phase := EVICT_READY;
      end;
      r[w].sharers := 0;
      reference[w].sharers := 0;
    end;
    wait_again(op, FOR_LINE);
  else
    wait_again(op, FOR_ENTRY);
  end;

  if op.replay & waits[op.slot].replaying then
    unpark(op.slot);
  end;

  if op.perform then
    retire_id(a, op.id);
  end;
  change(r, op);
  change(reference, op);
  assert r = reference "directory row lost an update";
  out := r;
end;

-- ============================================================================
-- Cycle
-- ============================================================================

-- B0 issue: the table first, then the wait buffer, then the queue
procedure issue(var op : Op);
var chosen : boolean;
begin
  chosen := false;
  for e : Entry do
    if !chosen & (table[e].phase = REFILL_READY | table[e].phase = EVICT_READY) then
      op.valid := true;
      op.entry := e;
      op.replay := false;
      if table[e].phase = REFILL_READY then
        op.kind := REFILL;
        op.line := table[e].line;
        table[e].phase := REFILLING;
      else
        op.kind := EVICT;
        op.line := table[e].victim;
        table[e].phase := EVICTING;
      end;
      chosen := true;
    end;
  end;

  for s : Slot do
    if !chosen & s < waiting & !waits[s].replaying
       & !busy(waits[s].line) & !parked_ahead(waits[s].line, true, s)
       & (waits[s].reason = FOR_LINE | free_entry()) then
      op.valid := true;
      op.kind := waits[s].kind;
      op.line := waits[s].line;
      op.id := waits[s].id;
      op.replay := true;
      op.slot := s;
      waits[s].replaying := true;
      chosen := true;
    end;
  end;

  -- a lookup from the queue needs a free slot in case it must wait
  if !chosen & queued > 0 & waiting < WAITS then
    op.valid := true;
    op.kind := queue[0].kind;
    op.line := queue[0].line;
    op.id := queue[0].id;
    op.replay := false;
    undefine queue[0];
    if queued > 1 then
      queue[0] := queue[1];
      undefine queue[1];
    end;
    queued := queued - 1;
  end;
end;

-- B2: first data access; line answers leave from here
procedure stage2(op : Op);
begin
  if !op.valid then
    return;
  end;
  if !op.perform then
    return;
  end;
  if op.kind = READ then
    assert data[op.way] "read answered with a stale line";
    answer(op.id);
  else
    data[op.way] := false;
    memory[op.line] := false;
  end;
end;

-- B3: row write-back and second data access
procedure stage3(op : Op);
var e : Entry;
begin
  macro := row3;
  if op.kind = REFILL then
    e := op.entry;
    assert memory[table[e].line] "refill of a stale line";
    data[table[e].way] := true;
    undefine table[e];
    table[e].phase := FREE;
  elsif op.kind = EVICT then
    e := op.entry;
    memory[table[e].victim] := data[table[e].way];
    table[e].phase := FETCHING;
  elsif op.perform & op.kind = WRITE then
    data[op.way] := true;
    if op.acking then
      table[op.entry].written := true;
    else
      answer(op.id);
    end;
  end;
end;

-- Acceptance of one request
procedure accept(k : Kind; a : Line; i : Id);
begin
  assert !in_use[i] "request number in use";
  in_use[i] := true;
  order[a][ordered[a]] := i;
  ordered[a] := ordered[a] + 1;
  undefine queue[queued];
  queue[queued].kind := k;
  queue[queued].line := a;
  queue[queued].id := i;
  queued := queued + 1;
end;

function requests() : 0..REQUESTS;
var n : 0..REQUESTS;
begin
  n := 0;
  for i : Id do
    if in_use[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function may_arrive(k : Kind) : boolean;
begin
  return queued < QUEUE & requests() < REQUESTS & (k = READ | k = WRITE);
end;

procedure cycle(arrive : boolean; k : Kind; a : Line; i : Id; progress : 0..ENTRIES);
var next1 : Op;
    next2 : Op;
    out   : Row;
    start : boolean;
begin
  -- B0 only issues with B1 and B3 empty: one lookup in two cycles, and no
  -- tag read at the edge where B3 writes
  start := !b1.valid & !b3.valid;

  undefine next2;
  next2.valid := false;
  undefine out;
  if b1.valid then
    next2 := b1;
    lookup(next2, out);
  end;

  stage2(b2);
  if b3.valid then
    stage3(b3);
  end;

  undefine next1;
  next1.valid := false;
  if start then
    issue(next1);
  end;

  undefine b3;
  b3 := b2;
  undefine row3;
  row3 := row2;
  undefine b2;
  b2 := next2;
  undefine row2;
  if next2.valid then
    row2 := out;
  end;
  undefine b1;
  b1 := next1;

  -- far side of the table: acknowledgments, write-back and memory
  if progress < ENTRIES then
    if table[progress].phase = ACKING & table[progress].written then
      answer(table[progress].id);
      undefine table[progress];
      table[progress].phase := FREE;
    elsif table[progress].phase = INVALIDATING then
      if table[progress].dirty then
        table[progress].phase := EVICT_READY;
      else
        table[progress].phase := FETCHING;
      end;
    elsif table[progress].phase = FETCHING then
      table[progress].phase := REFILL_READY;
    end;
  end;

  if arrive then
    accept(k, a, i);
  end;
end;

ruleset k : Kind; a : Line; i : Id; p : 0..ENTRIES do
  rule "cycle with a request"
    !in_use[i] & may_arrive(k)
  ==>
  begin
    cycle(true, k, a, i, p);
  end;
end;

ruleset p : 0..ENTRIES do
  rule "cycle"
    true
  ==>
  var k : Kind;
      a : Line;
      i : Id;
  begin
    undefine k;
    undefine a;
    undefine i;
    cycle(false, k, a, i, p);
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine macro;
  undefine b1;
  undefine b2;
  undefine b3;
  undefine row2;
  undefine row3;
  undefine queue;
  undefine waits;
  undefine table;
  undefine order;
  undefine reference;
  for w : Way do
    macro[w].valid := false;
    macro[w].dirty := false;
    macro[w].sharers := 0;
    data[w] := false;
  end;
  reference := macro;
  for a : Line do
    memory[a] := true;
    ordered[a] := 0;
  end;
  b1.valid := false;
  b2.valid := false;
  b3.valid := false;
  queued := 0;
  waiting := 0;
  for e : Entry do
    table[e].phase := FREE;
  end;
  for i : Id do
    in_use[i] := false;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no two live entries own one way"
  forall e : Entry do forall f : Entry do
    (e != f & live(e) & live(f)) -> table[e].way != table[f].way
  end end;

invariant "idle row equals the reference"
  (!b1.valid & !b2.valid & !b3.valid) -> macro = reference;

invariant "a clean line is current in memory"
  forall w : Way do
    (reference[w].valid & !reference[w].dirty
     & !exists e : Entry do table[e].phase = REFILLING & table[e].way = w end)
    -> memory[reference[w].line]
  end;

liveness "every request is answered and every entry retires"
  forall i : Id do !in_use[i] end
  & forall e : Entry do !live(e) end
  & waiting = 0 & queued = 0;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "lookup two cycles behind takes the pending row"
  b1.valid & b3.valid;

cover "replay parks again"
  exists s : Slot do s < waiting & waits[s].reason = FOR_ENTRY end;

cover "both entries live"
  forall e : Entry do live(e) end;

cover "dirty victim evicted"
  exists e : Entry do table[e].phase = EVICTING end;

cover "three requests waiting"
  waiting = 3;
