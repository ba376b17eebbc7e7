..
   ===========================================================================
   protocol_models.rst : model checking of the memcache protocol
   ===========================================================================

===============================
Memcache Protocol Model Results
===============================

The coherence protocol of ``memcache`` is checked with two Murphi models
before the bank and table RTL is written. ``models/messages.m`` holds the
messages between the slice, the L1s and external memory. ``models/pipeline.m``
holds one bank pipeline cycle by cycle. Both are run by ``make model`` with
rumur, outside CI (``models/model.mk``).

1 Message model
===============

1.1 Contents
------------

The model holds two L1s, two lines that map to one way of the slice, a
transaction table of two entries, the wait buffer and external memory. The
request, response and coherence networks are unordered. Acknowledgments and
cleanups of one L1 stay in order on ``coh_ack_`` (interface specification,
rule 5 of 4.2). An L1 has one request outstanding at a time, may evict a copy
at any time and follows rules 1 to 7 of 4.2, with rule 3 changed as rule M1
of section 3 states. A message that its receiver does
not expect in its state stops the run with an error.

The checked properties are given in the following table.

=============== ===============================================================
Property        Check
=============== ===============================================================
Data            The slice's line is the last write in the slice's order.
                Memory holds the last write of a clean or absent line. Every
                L1 copy is the last write, or a message of a live entry to
                that L1 for that line is on its way.
Order           Requests to one line are performed in acceptance order, so
                a read returns the last write accepted before it.
Counts          In pointer mode each pointer count per L1 equals that L1's
                copies, read answers on their way and cleanups on their way
                or parked. In broadcast mode the count equals their sum. An
                invalidation waits for exactly that sum. An absent line has
                none.
Deadlock        From every state, a state is reachable in which every request
                is answered, every entry has retired and the wait buffer is
                empty. No state is without a successor.
=============== ===============================================================

1.2 Sizes and what is left out
------------------------------

Two L1s suffice, because duplicate pointers (3.2 of the interface
specification) let one L1 hold a copy and have a cleanup on its way at the same
time. A count of three is then reached with two L1s. The pointer limit is two
instead of four, so a third sharer sets broadcast mode. This is the same path
as the fifth sharer in the design. Instruction reads reach broadcast mode
directly.

The following are left out:

- LL and SC, which are decided at the ingress and reach the bank as a write
  or a no-op (the pipeline model covers the order they rely on)
- error requests, resets and the epoch bit
- the bank queue: a request is looked up when it is accepted
- data values: a write marks every other value of its line stale, which is
  the same check with fewer states
- a second entry in use at once: with one way, a miss cannot take a victim
  that a live write names, so the second entry is never live at this size
- a second invalidation of a line while an earlier one to the same L1 is
  still in the network (the slice holds the lookup, as a low ``coh_ready``
  would)

1.3 Results
-----------

The run with the rules of section 3 is given in the following table. It used
4 threads.

================================ ============== ==============
Model                            States         Run time
================================ ============== ==============
``messages.m``                   1,591,101      77 s
================================ ============== ==============

All nine cover statements are reached, among them a victim invalidated while a
read answer is on its way, a late broadcast that reaches a new copy, and a
cleanup parked behind a write.

2 Pipeline model
================

2.1 Contents
------------

The model holds one bank with one set of two ways, three lines, the two-entry
bank queue, a wait buffer of three, and a transaction table of two entries.
Every step is one clock cycle. In each cycle a request may arrive, and one
entry may move on (acknowledgments in, write-back done, refill data in). The
stages are those of the specification: issue in B0, compare and busy check in
B1 with the pending row of the lookup in B3, new row in B2 and row write in
B3. Data reads are at B2 and data writes at B3.

The pipeline has only the stalls and bypasses that the specification states:

- B0 issues only while B1 and B3 are empty
- refills and evictions from the table win at B0 over the wait buffer, and the
  wait buffer wins over the queue
- B1 takes the pending row of the lookup in B3
- a busy line, or a lookup that needs an entry and has none, goes to the wait
  buffer, and later requests to a line with a parked request follow it
- victim choice takes an invalid way, else one without sharers, skipping ways
  that a live entry names

The checks are the order of requests to one line, fresh data at every read, a
directory row that equals a reference row changed in issue order (no update
lost through the bypass), no two live entries on one way (R4 of the
specification's review), memory current for every clean line, and the same
reachability of an empty state as in 1.1.

2.2 Sizes and what is left out
------------------------------

With cleanups and two-bit sharer counts, the model had not finished its
states after 280 s on one thread. Without them but with LL, SC and the
reservation table, it explored about 3.97 million states in 112 s on 4
threads, and its deadlock check then proved about 450 states per second with
3.97 million left, far past five minutes. These were therefore taken out:

- the reservation table, LL and SC. The table is looked up and changed at the
  ingress in acceptance order and never touches the directory row, so its
  results follow from the order property that this model checks.
- cleanups as bank operations. Their row change is a sharer decrement, the
  mirror of the read's increment, and their matching against entries is in
  the message model.
- sharer counts above one: the row holds one sharer bit.
- the response FIFO, data beats and the ingress.

2.3 Results
-----------

The run is given in the following table. It used 4 threads.

================================ ============== ==============
Model                            States         Run time
================================ ============== ==============
``pipeline.m``                   191,492        20 s
================================ ============== ==============

All five cover statements are reached, among them a lookup two cycles behind
another that takes the pending row, a replay that parks again for want of an
entry, both entries live, and three requests waiting.

3 Rules decided for the specification
=====================================

The models needed the following rules, which the specification and the
interface specification must state. Rule M1 changes rule 3 of the L1
obligations (4.2 of the interface specification), and rule M2 changes its
section on cleanups (4.3).

==== ==========================================================================
Rule Statement
==== ==========================================================================
M1   An L1 answers an invalidate or a broadcast only when it holds the line. It
     drops the line and answers with a cleanup, not an acknowledgment.
     Acknowledgments answer updates only.
M2   A cleanup of a line whose invalidation (multicast or broadcast) is
     pending counts as one answer of that invalidation. An invalidation waits
     for the line's count of answers.
M3   A cleanup is matched against the live entries when it arrives and each
     time it could replay. A parked cleanup whose line comes under
     invalidation is counted at once, ahead of the parked requests of that
     line. Otherwise it waits only for its line's entry to retire, and later
     requests of its line wait behind it.
M4   With M1 and M2, a cleanup never meets a line that is absent, has no
     sharers, or (in pointer mode) has no pointer naming its L1, except after
     a core reset. The slice drops such a cleanup and leaves the count
     unchanged.
M5   The line answer of a performed read leaves the slice without waiting for
     any entry, and an L1 accepts it without waiting for any coherence message,
     because an invalidation may wait for the cleanup that follows that answer.
P1   Victim choice skips every way that a live entry names, including an
     invalid way that a live miss is filling. Entries of writes waiting for
     acknowledgments name their way too.
P2   Every lookup writes its row back in B3, also when its request parks, so
     the pending row in B3 is always the newest row of the set.
P3   A replayed request keeps its wait-buffer slot until its lookup leaves B1
     without parking again, and parks again in that slot, so requests to one
     line stay in arrival order.
P4   B0 issues a request from the queue only when the wait buffer has a free
     slot, so that a lookup that must park always has one.
P5   A miss lookup clears the victim's sharers in the row and records the
     victim line and its dirty bit in the entry. The victim line is busy until
     the refill's row write in B3.
==== ==========================================================================

Note that the B0 hold of a request whose line equals that of the lookup in B1
never acts, because B0 issues only while B1 is empty. The model therefore has
no separate hold. The busy check in B1 sees an entry granted two cycles
earlier, so order is kept without it.

4 Counterexamples and bench tests
=================================

Each counterexample below was found by a model run with one rule removed. The
rule that fixed it is named, and each must become a directed bench test. Lines
X and Y map to the same set.

4.1 Late broadcast acknowledged (fixed by M1)
---------------------------------------------

With the L1 obligations as first written, one L1 is enough:

1. L1 A reads X as instructions. The line is fetched, A is its only sharer and
   X is a code line.
2. A writes X. The slice sends a broadcast invalidate to every L1 and waits
   for one answer.
3. A evicts X before the broadcast reaches it. Its cleanup counts as its
   answer, the write retires and is answered.
4. A reads X again and gets a copy. The broadcast to A, still in the
   network, arrives now. A holds X, drops it and acknowledges with the
   retired entry's ``tid``.

The slice then meets an acknowledgment that no entry expects, or counts it
for a new transaction in the same entry. The pointer added in step 4 stays
while A holds nothing, so the next broadcast of X waits forever.

Bench test: L1 A sends READ_INS X, then WRITE X. The coherence port model holds
the broadcast to A. A sends a cleanup of X, receives the write answer, sends
READ X and receives the line. The held broadcast is then delivered. A must
answer it with a cleanup of X. Then L1 B writes X, which must be answered with
no coherence message and with status 0.

4.2 Stray cleanup after a victim invalidate (fixed by M1 and M2)
----------------------------------------------------------------

1. L1 B reads Y. Y is fetched and B added; the line answer is delayed.
2. L1 A reads X, which misses and takes Y as victim. The slice sends an
   invalidate to B.
3. B has a read of Y outstanding, so it acknowledges and marks the read to be
   used once (rule 4 of 4.2). The acknowledgment ends the invalidation, Y is
   evicted and X fetched.
4. The answer to B arrives, is used once, and B sends a cleanup of Y.
5. B reads Y again. Y is fetched, evicting X, and B is added.
6. The cleanup of step 4 arrives and removes B's new pointer.
7. The answer of step 5 arrives. B holds Y with no pointer. B writes Y. The
   line has no sharers, no update is sent, and B's copy is stale.

Bench test: hold the line answer of B's READ Y, then let A's READ X evict Y.
With M1, B must not answer the invalidate, and the eviction must wait for
B's cleanup after the held answer is delivered. Then B reads Y again and
writes Y, and B must receive one update of Y.

4.3 Parked cleanup not counted (fixed by M3)
--------------------------------------------

1. L1 B reads Y (a miss) and L1 A's WRITE Y parks behind it. After the refill,
   B is added, and A's write sends B an update.
2. B, with its read answer not yet delivered, acknowledges the update. The
   answer then arrives, is used once, and B sends a cleanup of Y.
3. The cleanup arrives while the write's entry is still live and parks.
4. The write retires. B's new READ Y parks behind the cleanup.
5. A reads X, which takes Y as victim. Y still names B, so B gets an
   invalidate. B holds nothing and sends nothing. The invalidation waits for
   the parked cleanup, which waits for Y to be free, and the slice deadlocks.

Bench test: the sequence above, with the cleanup made to arrive between the
last acknowledgment of A's write and its retirement. The miss to X must
complete, and B's READ Y must be answered afterwards.

4.4 Lost refill through the pipeline (fixed by the B3 bypass)
-------------------------------------------------------------

1. READ X is accepted in cycle 0, and WRITE X and a second READ X follow.
2. READ X misses in cycle 2, takes an entry and parks. External memory answers
   at once, and the refill issues at B0 in cycle 3.
3. WRITE X issues at B0 in cycle 5, two cycles behind the refill. Its tag read
   comes before the refill's row write, so without the pending row it parks
   on the old row and writes that row back in B3, without the refilled tag.

Bench test: external memory with its shortest answer latency, READ X to an
empty set, then WRITE X and READ X in the next cycles. The second read must hit
(``READ_HITS`` counts one), return the written word, and X must cause no
second line read on ``ext_req_``.

4.5 Two misses on one invalid way (fixed by P1)
-----------------------------------------------

1. READ Y and WRITE X, lines of one set, arrive in consecutive cycles with the
   set empty.
2. READ Y misses and its entry takes way 0, which stays invalid in the row
   until the refill.
3. WRITE X misses two cycles later. Way 0 is still invalid, so without P1 it is
   taken again, and both refills write way 0.

Bench test: on an empty set, nine misses to different lines of one set in
consecutive cycles, with external memory slow. Eight must take eight
different ways, the ninth must wait, and every later read of the nine lines
must return its own data.

5 Running the models
====================

``make model`` generates C with rumur, compiles it with ``cc -O2 -mcx16``, and
runs each verifier on 4 threads for at most 300 s. It fails on an error trace,
an unreached cover statement, a missing summary or a time-out. Traces and
logs are written to ``build/protocol_models``. The rules removed for section 4
are constants at the top of each model (``INVALIDATE_CLEANUP``,
``BROADCAST_CLEANUP``, ``BYPASS`` and ``SKIP_LIVE``). With
``INVALIDATE_CLEANUP`` false, the count check fails first, at step 3 of 4.2,
and ``CHECK_COUNTS`` false lets the run reach the stale copy of step 7. The run
of 4.3 changes the replay condition of parked cleanups.
