..
   ===========================================================================
   specification.rst : design, floorplan and clocking of memcache
   ===========================================================================

================================
Memory-Cache Slice Specification
================================

1 Overview
==========

``memcache`` is the 128 KB memory cache of one four-core cluster of a
256-core server processor. The processor has 64 clusters with one slice
each. A slice is the home of one fixed segment of the 40-bit physical address
space. The slice keeps the write-through L1 caches coherent with the
DHCCP protocol, which sends multicast updates to the sharers of a data line
and broadcast invalidates for instruction lines. It also serves LL/SC and is
write-back towards external memory. The protocol, its three networks and the
LL/SC mechanism follow the TSAR Shared Memory Architecture Specification,
section "General Principles", parts 1.4 to 1.6.

The cache is 8-way set-associative with 64-byte lines. It is split into two
set-interleaved banks, each with its tag-and-directory macros and data
macros. Because a bank starts a lookup every second cycle, the two banks
offer one lookup per cycle and sustain at least 0.88 requests per cycle at
spread addresses, with at most half of the requests being line reads. The block is
implemented flat as one level, ``memcache``, in the ASAP7 PDK with 24 SRAM
macros, and is to close at 820 MHz. A timing ECO on the routed database then
raises the clock to 850 MHz (section 13).

The ports, transfers, ordering rules and registers are given in the
Memory-Cache Slice Interface Specification. This document gives the design
behind them.

1.1 Address map
---------------

The slice answers the addresses whose bits [39:34] equal its static
``segment`` input. A segment is 16 GB, and the 64 segments cover the 1 TB
space. The fields of an address are given in the following table, for
two banks.

======= ======= ===========================================================
Bits    Field   Use
======= ======= ===========================================================
[39:34] segment compared with ``segment``, an error on mismatch
[33:14] tag     20 bits, held in the directory entry
[13:7]  set     set within the bank, 128 sets, bit [13] selecting the tag
                group
[6]     bank    bank select
[5]     beat    beat of the line
[4:3]   lane    64-bit word within the beat
[2:0]   byte    ignored by all commands
======= ======= ===========================================================

The parameter ``BANKS`` (2 or 4) sets the number of banks. ``BANKS`` is 2,
the value whose synthesis came nearest the size estimated before the RTL
(section 12.7). Each bank then divides its sets into two tag groups of 64
sets by bit [13], and has eight data macros and four tag macros. With four
banks, bits [7:6] select the bank and bits [13:8] the set, and each bank has
one tag group of four data macros and two tag macros. The macro count and
the cache size do not change with ``BANKS``.

2 Units
=======

The RTL holds one module per file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``data_sram``, ``tag_sram``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. Port registers and skid
stages are instances of ``skid_buffer``. The units are given in the following
table.

=================== ===========================================================
Unit                Function
=================== ===========================================================
request_ingress     two-register skid of ``req_``, segment check, command
                    decode, LL/SC lookup and update, steering into the queue
                    of the addressed bank
reservation_table   16 LL/SC reservations in age order, each a line address
                    and a 32-bit key from one counter of the slice
bank (x ``BANKS``)  request queue, cleanup register, tag-and-directory read
                    and rewrite on every lookup, same-set bypass, hit and
                    victim choice, directory update, data read, partial-write
                    merge, refill and victim read, wait buffer, response and
                    answer FIFOs
transaction_table   eight entries for misses and for writes waiting for
                    acknowledgments, the entry arbiter, the refill sequencer
                    and the epoch bit
coherence_sender    job FIFO, multicast updates and invalidates to the sharer
                    pointers, broadcast invalidates, intake of ``coh_ack_``
response_return     return mux of the banks onto the line channel, arbitration
                    of the acknowledgment channel, output registers
external_port       one 512-bit line buffer per entry, write-backs and line
                    reads on ``ext_req_``, intake of ``ext_rsp_``
apb_bridge          APB slave in the ``pclk`` domain, four-phase handshake
                    towards the registers
control_registers   identification, status, error log and event counters, in
                    the ``clk`` domain
=================== ===========================================================

The ingress takes a request from its skid in the cycle after the transfer,
decodes it, looks up and changes the reservation table, and steers it to its
bank. An SC leaves the ingress as a write of four bytes or as a no-op that is
answered as failed, and an LL carries its key to the bank in ``data[63:32]``.
The ingress stalls at its head while the queue of the addressed bank is full.

3 Directory and memories
========================

3.1 Directory entry
-------------------

Each line of the cache has a 64-bit directory entry, kept beside its tag.
The fields are given in the following table. Their order within the entry is
internal to the bank.

======== ==== ================================================================
Field    Bits Meaning
======== ==== ================================================================
tag      20   address bits [33:14] of the line
valid    1    the way holds a line
dirty    1    the line differs from external memory
code     1    the line is handled by broadcast (section 5.4)
count    9    number of L1 copies, duplicates included, at most 511
pointer  4x8  L1 numbers (``srcid``) of up to four sharers
======== ==== ================================================================

The L1s end every copy with a cleanup, which keeps the count exact. A READ
or READ_INS that finds the count of its line at 511 is not performed. It
parks until a cleanup of that line has passed the bank (section 4.4, rule 5),
so the count never saturates. The pointers are exact while the count is four
or less and ``code`` is clear.
The 64 bits are fully used, which is why the broadcast mode of an overflowed
line shares the ``code`` bit with instruction lines rather than taking a
separate bit.

3.2 Memories
------------

The memories are given in the following table. Both macros have their pins
on the west edge on M4, no write mask and a single port.

=================== ===== ======== ============== ==========================
Macro               Count Per bank Size (um)      Organization
=================== ===== ======== ============== ==========================
fakeram7_256x256    16    8        33.25 x 84.0   macro m holds ways
                                                  2 (m mod 4) and
                                                  2 (m mod 4) + 1 of tag
                                                  group m / 4, at row
                                                  {addr[12:7], way[0],
                                                  beat}
fakeram7_64x256     8     4        33.25 x 46.8   two per tag group, ways 0
                                                  to 3 in one macro, 4 to 7
                                                  in the other, one row per
                                                  set
=================== ===== ======== ============== ==========================

The data macros hold 16 x 256 rows of 32 bytes, which is 128 KB. A row is one
beat. A line occupies two consecutive rows of one macro, and a read enables
one macro per beat. The data are read after the tag compare, when the hit way
is known, which costs a cycle of latency but enables two data macros per
line read instead of sixteen. The two tag macros of a tag group hold a set's
eight entries, four in one row of each. A lookup reads the full set from the
two tag macros of its group in one access and compares all eight ways at
once.

Because there is no write mask, a partial write reads the 256-bit row and
writes it back merged. The power-up contents of the macros are unknown, and
the banks sweep their tag rows to invalid after each core reset (section
9.2). The data macros are not cleared, because a data row is read only from a
way whose line has been refilled. The Liberty views of both macros are
typical only. They carry a 10% derate, and the figures in this document that
depend on them are estimates.

4 Bank pipeline
===============

4.1 Queues and buffers
----------------------

Every bank has the queues and buffers given in the following table.

================== ======== ===================================================
Buffer             Depth    Holds
================== ======== ===================================================
request queue      2        requests from the ingress, in arrival order
cleanup register   1        one cleanup from ``coh_ack_``
wait buffer        4 slots  requests that found their line busy or had no
                            entry, in arrival order
response FIFO      6 beats  line beats for ``rsp_`` and victim beats for the
                            external port
answer FIFO        3        answers for ``rsp_ack_``
================== ======== ===================================================

B0 reserves room at issue, so that no lookup ever waits for a FIFO after it
has started. A request that can return a line, or that can miss and read a
dirty victim, reserves two beats of the response FIFO. A request answered on
``rsp_ack_`` reserves one answer. What the lookup does not use is returned
after the decision in B2. A WRITE, LL or SC whose lookup hits in B2 reads no
victim, so the queue may take its two beats in that cycle, one edge before
the count of free beats gets them back.

4.2 Stages
----------

A lookup that starts at edge e reads its tag row at e and writes it back at
e+3. It owns the data-macro accesses at e+2 and e+3. The stages are given in
the following table.

===== ========================================================================
Stage Work
===== ========================================================================
B0    Issue. A refill wins over a replay from the wait buffer, a replay over
      the cleanup register, and the cleanup register over the queue. The
      issue mux drives the tag macros' address, so the tag read is at the
      end of B0.
B1    Tag row from the macros, or the pending row of the lookup in B3 when
      the set matches. Tag compare of the eight ways and hit way. In
      parallel, the line is checked against the bank's copy of its live
      entries (busy line, cleanup action, ways in use) and the victim is
      chosen.
B2    Every decision (hit, park, allocation, coherence work, cleanup) and the
      new directory entry. Data access 1 at its end (beat 0 read, merge
      read, victim beat 0 read or refill beat 0 write).
B3    Tag write-back into the tag macro that holds the changed way. Data
      access 2 (beat 1 read, merged row write, victim beat 1 read or refill
      beat 1 write). Beat 0 into the response FIFO, and answers into the
      answer FIFO.
B4    Beat 1 into the response FIFO.
===== ========================================================================

The data macros' address in B2 depends on registered state only, and the
decision of B2 drives only their enables. A dirty victim is read by the miss
lookup itself in its own two data slots. Its beats pass through the bank's
response FIFO, marked as victim beats, to the external port.

4.3 Issue rule and the same-set loop
------------------------------------

A bank issues a lookup only if it issued none one or three cycles earlier.
It therefore starts at most one lookup in any two cycles, and never reads its
tags at the edge at which an earlier lookup writes them. After a lookup at e,
the next one may read at e+2, or at e+4 and later. There is no slot common to
all banks, and an uncontended request does not wait for one.

A lookup two cycles behind another reads the row before the earlier lookup's
write, which is stale if both are in the same set. B1 therefore takes the row
of the lookup in B3, with its new entry in place, instead of the macro output
when the sets match. The select of this bypass is a set match registered in
B0, with one registered bit per way for the way that takes the new entry, so
it adds a mux level to B1 and no compare. A lookup four cycles behind reads
the written row. The macro's clock-to-output, the bypass mux, the 20-bit
compare of eight ways and the hit-way select share B1, which makes this loop
the critical path of the block (section 12.3).

4.4 Order of requests to one line
---------------------------------

Requests to one line are performed in the order in which ``req_`` accepted
them. The following rules keep that order inside a bank:

1. A lookup that finds its line busy in B1 parks in the wait buffer. A lookup
   that needs a transaction entry and has none, or that misses in a set
   whose eight ways are all named by live entries, parks there too. While the
   buffer holds a request for a line, every later request to that line parks
   behind it.
2. B0 issues from the queue only while the wait buffer has room for the
   lookup in B2 and for one more, so that a lookup that must park always
   finds a slot.
3. A replay is the oldest slot that may go (its wait is over, its FIFO room
   of section 4.1 is free, and no older slot holds the same line). The
   choice is registered one cycle ahead, which the issue rule makes safe.
4. A replayed request keeps its slot until its lookup leaves B2. If it parks
   again, it parks in that slot, so requests to one line stay in arrival
   order.
5. Requests parked behind a busy line wait for that line's entry to retire.
   Requests parked for an entry wait for any grant, and requests parked for
   a way wait for any entry of their set to retire. A read parked for a
   count of 511 waits for a cleanup of its line to pass B2.

A line is busy while a live entry names it, either as the line being filled
or written or as the victim being evicted. The bank stalls its queue only
when the wait buffer is full. Refills have priority at B0, so entries always
make progress and the waits behind them end.

The fix of design review case R3 also held a request at B0 whose line equals
that of the lookup in B1. The issue rule makes that hold redundant, because
B1 is empty whenever B0 issues. The busy check in B1 sees an entry allocated
by the lookup two cycles ahead, and a slot that it parked in, so no separate
hold is built.

A request whose line is evicted again before it replays misses and fetches
the line again. A line freshly refilled for a parked request can thus be
taken as a victim before that request replays. Progress then rests on the
replay order alone, and no proof covers it.

4.5 Victim choice
-----------------

A miss takes an invalid way, else a way with no sharers, else the way with the
fewest sharers. Counts of four and more rank alike, so that the choice is a
priority over six classes of ways that runs beside the compare. Within a class
the lowest-numbered way is taken. Ways named by
a live entry are always skipped, because two refills into one way would lose
a line. When all eight ways are live, the miss parks as in rule 1 of
section 4.4.

4.6 Response return
-------------------

The line channel takes the banks in turn and stays on one bank from beat 0
to beat 1, so the two beats of a line leave back to back. The
acknowledgment channel takes the banks and the transaction table in turn.
Both leave through output skid registers. Victim beats do not enter the line
channel and go to the external port instead.

5 Protocol
==========

5.1 Transactions
----------------

The transactions are given in the following table. The commands and answers
seen at the ports are those of the Memory-Cache Slice Interface
Specification, section 3.

============== =========================================== ====================
Request        Hit                                         Miss
============== =========================================== ====================
READ, READ_INS Two beats on ``rsp_``. The requester is     An entry evicts the
               added as a sharer even if a pointer         victim, reads the
               already names it. ``code`` is set for       line and refills
               READ_INS and on the fifth sharer.           it, and the request
                                                           replays and hits.
WRITE          Without sharers, merged, ``dirty`` set and  Write-allocate. The
               answered at once. With sharers, an entry    line is fetched as
               is needed, the row is merged, ``dirty`` is  for a read miss,
               set, and each pointer gets an update, or    then written as a
               the line gets one broadcast invalidate when hit.
               ``code`` is set. Answered on ``rsp_ack_``
               after the last answer of the L1s.
LL             The 32-bit word and the line's key on       As a read miss,
               ``rsp_ack_``. No sharer is added.           then as a hit.
SC             With the line's key, as a WRITE of four     As a WRITE miss
               bytes. Otherwise a no-op in the bank,       when the key
               answered with status 1.                     matches.
============== =========================================== ====================

A WRITE with no byte enabled is performed as a write and marks the line
dirty. A miss parks in the wait buffer while its entry works. The entry
invalidates the victim's sharers, writes a dirty victim back, reads the new
line, refills it through B0 with two data writes, and retires. The victim and
the new line are both busy while the entry lives.

Requests with an error (segment mismatch or reserved command) and failed SCs
go to their bank (``addr[6]``) as no-ops and are answered from there, so
that all answers of a bank leave through one path. They touch no macro and no
directory row.

5.2 Coherence messages
----------------------

A write or successful SC to a line with sharers is performed in the bank, and
its entry sends one update for each pointer, the writer's included. A line
with ``code`` set gets one broadcast invalidate instead. A victim with
sharers is invalidated before its refill is written, by one invalidate to
each pointer or by a broadcast when ``code`` is set. Invalidates and
broadcasts carry ``coh_addr[5:3]`` at 0, and no data or byte enables. The
messages and their destinations are given in the Memory-Cache Slice Interface
Specification, section 4.1.

The L1s answer the two kinds of message differently:

- An update is answered by an acknowledgment from every destination, whether
  it holds the line or not. The write waits for one acknowledgment per
  pointer.
- An invalidate or a broadcast is answered only by L1s that hold the line,
  each with the cleanup of its copy, and never by an acknowledgment. The
  invalidation waits for as many cleanups of the line as the line's count
  when it was sent, and every cleanup of the line that arrives while it is
  pending counts as one of them.

After a broadcast for a write the line holds no sharers and ``code`` is
cleared. The acknowledgment count of an entry is fixed when the entry is
granted, and acknowledgments are counted from the grant on, because they can
arrive before the allocation has reached the table. An acknowledgment counts
only for a live entry of the current epoch that sent updates. Any other is
accepted and dropped.

5.3 Cleanups
------------

A cleanup never waits in the wait buffer. If a cleanup could park, a full
wait buffer would hold it in the cleanup register, the cleanup would hold the
``coh_ack_`` input behind it, and the acknowledgments that the parked
requests wait for would never arrive. A cleanup therefore takes one lookup
and is settled in B2 by the first rule of the following table that applies.
The line is matched in B1 against the bank's own copy of its live entries,
not in the table, so that an entry granted between the two cannot be missed.

===== ======================================== ==============================
Order Line of the cleanup                      Action
===== ======================================== ==============================
1     under invalidation, as the line of a     counted as one answer of that
      write with a broadcast pending, or as a  invalidation
      victim with an invalidate or broadcast
      pending
2     being fetched by a live miss             dropped
3     held in the cache                        the pointer naming its L1 is
                                               removed and the count
                                               decremented, at once, also
                                               while updates of a write are
                                               pending (in broadcast mode
                                               only the count)
4     not held                                 dropped
===== ======================================== ==============================

A cleanup of a line being fetched can only end a copy of an earlier stay of
the line, which its eviction has already counted. Row 3 may change the row
while a write on the line waits for acknowledgments, because the updates
were sent to the pointers of the allocation and each of those L1s
acknowledges its update whether or not it still holds the line.

With L1s that follow the Memory-Cache Slice Interface Specification, section
4.2, a cleanup never meets an absent line, a line with no sharers, or a line
in pointer mode without a pointer naming its L1, except after a core reset.
A cleanup carries no ``tid`` and so no epoch. One sent before a core reset
that arrives after its line has been fetched again changes the new row.

5.4 Cases settled before the RTL
--------------------------------

Three cases of the second review of the plan changed the protocol. Each one
is listed with its failing case in the Memory-Cache Slice Design Review.

Overflow (C1). The pointers hold four sharers, and a fifth cannot be stored.
If overflow were marked only by the count, a line read by L1s 1 to 5 would
hold pointers 1 to 4 and count 5. The cleanup of L1 1 brings the count back
to 4, the entry then looks exact, and a write by L1 2 sends updates to 2, 3
and 4 while the copy of L1 5 goes stale. The fifth sharer therefore also
sets ``code``, which serves as the broadcast flag of the line. It is cleared
only when the count reaches 0, by cleanups or by a broadcast.

Updates to the writer (C2). If the writer were left out of the updates and
changed its copy at its write, two L1s writing one shared line at the same
time would each keep the word it wrote and end with different lines. The
update is sent to each pointer, the writer's too, and an L1 changes its copy
only when an update arrives. All copies then follow the order of the slice.

Coherence message before the read data (C3). A read hit whose beats wait in
the response FIFO behind a low ``rsp_ready`` has already made its L1 a
sharer. A later write to the line can send an update or an invalidation
before the beats leave. The L1 acknowledges an update as usual and leaves an
invalidate or a broadcast unanswered. It uses the read data once without
keeping the line and then sends a cleanup, which a pending invalidation of
the line counts as that L1's answer. Nothing else in the slice is special for
this case.

The fourth case (C4) concerns the transaction table and is given in section
6.2. The rules above also settle the last two cases. A cleanup never waits
behind a full wait buffer (C5, section 5.3). An L1 answers an invalidation
only with the cleanup of its copy and never with an acknowledgment, so that
each L1 in the line's count answers exactly once (C6, section 5.2).

5.5 Protocol models
-------------------

The protocol was checked by two Murphi models, each at the smallest size at
which requests collide, before the bank and table RTL was written. The
message model has two L1s with evictions and cleanups, two lines on one way,
a table of two entries and external memory, and treats a message that a state
does not expect as an error. The pipeline model follows one bank cycle by
cycle, with one set, two ways, the queue, the wait buffer and the table, and
only the stalls and bypasses of section 4. Their contents, what they leave
out, their results and their counterexamples are given in the Memcache
Protocol Model Results.

The message model found two flaws in the first port contract. An
acknowledgment of a broadcast that reached a new copy after its write had
retired was counted under a retired ``tid``, and a cleanup that followed an
acknowledged invalidate removed a pointer added later. Both are fixed by the
rule of section 5.2 that invalidations are answered by cleanups alone (design
review cases M1 and M2).

The models also needed the rules given in the following table. The right
column says where the RTL differs from the model's simpler form.

==== ================================================ =========================
Rule Statement                                        In the RTL
==== ================================================ =========================
M3   A cleanup is counted by an invalidation of its   Cleanups never park
     line as soon as that invalidation is pending,    (section 5.3). The model
     ahead of the requests parked on the line.        parks a cleanup behind a
     Otherwise it waits only for its line's entry to  busy line and counts it
     retire.                                          when the line comes under
                                                      invalidation.
M4   A cleanup that meets an absent line, a line      As in the model. In
     with no sharers, or a line in pointer mode with  broadcast mode the count
     no pointer naming its L1 is dropped and leaves   is decremented, because
     the count unchanged. This happens only after a   the pointers are not
     core reset.                                      exact there.
M5   The line answer of a performed read leaves       As in the model. Beats
     without waiting for any entry, and an L1         reserve their FIFO room
     accepts it without waiting for any coherence     at issue and never wait
     message, because an invalidation may wait for    for the table.
     the cleanup that follows it.
P1   Victim choice skips every way that a live entry  As in the model.
     names, including an invalid way that a miss is
     filling. An entry of a write waiting for
     acknowledgments names its way too.
P2   The row held in B3 is the newest row of its      Every tag-reading lookup
     set, whether or not its lookup parks.            writes back, parked ones
                                                      included, but only into
                                                      the tag macro of the
                                                      changed way.
P3   A replayed request keeps its wait-buffer slot    As in the model.
     until its lookup leaves without parking, and
     parks again in that slot.
P4   The queue issues only when the wait buffer has   The check also counts
     a free slot for its lookup.                      the lookup in B2, which
                                                      may still park.
P5   The victim line is busy from the miss lookup     The model clears the
     to the refill's row write, and its entry         victim's sharers in the
     records the victim line and its dirty bit.       row at the miss. The RTL
                                                      leaves the victim's entry
                                                      in the row until the
                                                      refill overwrites it,
                                                      which is safe because
                                                      every lookup of the
                                                      victim line parks or is
                                                      settled by its entry.
==== ================================================ =========================

Each counterexample of the models becomes a directed bench test, and the
design review lists the two contract flaws with the tests that cover them.

6 Transaction table and external port
=====================================

6.1 Entries
-----------

The table has eight entries. An entry is taken by a miss (with its victim's
invalidation and write-back) and by a write or successful SC to a line with
sharers. Writes to lines without sharers complete in the bank and take no
entry. The ``tid`` of an entry on ``coh_`` and ``ext_`` is ``{epoch,
entry[2:0]}`` (section 9.2). Each bank keeps a copy of its own live entries
(line, way, victim tag, and whether a broadcast is pending on the line or
the victim) for the checks of B1.

An entry of a write retires when its acknowledgments have been counted and
its answer has been taken by the table's single answer register. An entry of
a miss retires when its refill has been written. Acknowledgments are sorted
into one register per entry before they are counted. Retirements reach the
banks as a registered vector of eight bits and wake the wait buffers as in
rule 5 of section 4.4.

6.2 Entry arbitration
---------------------

Without care, a full table loses track of shared writes and leaves misses
waiting forever (design review case C4). A write hit with sharers needs an
entry for its ``tid`` and its count of acknowledgments. A miss parked for a
full table would wait for the retirement of an entry of its line, which does
not exist. Two banks could also claim the same free entry in one cycle.

One arbiter therefore grants entries ahead of need. It gives one free entry
(a token) to one bank per cycle, taking the banks in turn, and a bank gets a
new token only after its previous allocation has been taken by the table. A
lookup that needs an entry uses its bank's token in B2 and posts its
allocation. The table takes one allocation per cycle into a holding
register, which also passes the coherence job to the coherence sender. A
lookup that needs an entry while its bank holds no token parks, write hits
with sharers included, and replays when a token arrives.

6.3 Refill and external memory
------------------------------

The external port holds one 512-bit line buffer per entry, first for the
dirty victim and then for the new line. Victim beats pass through one
register onto the buffers' single write bus, and read data from ``ext_rsp_``
has priority on that bus. One read port serves either the refill or the
write-back beats, with the refill first.

External commands leave one at a time. The command of a miss is ready when
its victim's two beats are in the buffer, or at once for a clean victim. It
sends the write-back (two beats) and then the line read. ``ext_rsp_`` lands in
a register and is accepted in every cycle once the sweep has ended. A beat
of the old epoch, or for an entry that expects no data, is dropped.

One refill is in flight in the slice at a time. A miss entry is ready for its
refill when its line is in its buffer and its victim's invalidation has
counted all its answers. The table then offers the refill to the entry's
bank, where it wins at B0, and the two beats are read from the buffer into
one refill register shared by all banks.

6.4 Coherence sender
--------------------

The sender holds a FIFO of eight jobs, one for each live entry at most. It
sends one message per cycle through a skid register to ``coh_``: one for each
pointer of the job, duplicates included, or one broadcast. The input skid of
``coh_ack_`` passes acknowledgments to the table, which always accepts them,
and cleanups to the cleanup register of the line's bank, which takes one at
a time.

7 Reservation table
===================

The reservation table serves LL/SC. It has 16 entries, each with a line
address and a 32-bit key, kept in age order. It is looked up and changed at
the ingress, in the order in which requests are accepted. A removal closes
the gap, and a new reservation in a full table drops the oldest. Each entry
compares the key of an SC itself. The outcome of an SC is decided there, and
the request goes on to its bank as a write or as a no-op.

Keys come from one 32-bit counter of the slice, which a core reset clears.
The rules for LL, SC, WRITE and replacement are given in the Memory-Cache
Slice Interface Specification, section 3.4. A new LL gets a new key, so an SC
with a stale key can succeed only after the counter has advanced by a
multiple of 2^32, which takes at least 5.2 s at one LL per cycle and 820 MHz.

8 Control registers
===================

The registers live in the ``clk`` domain and are reached from APB through
the bridge's four-phase handshake, with one ``sync_2ff`` in each direction.
The request rises with address and data stable, the acknowledge rises with
the read data stable, and both then fall in turn. The read data and error
bit are written once for each request and stay unchanged until the
synchronized request falls. A flag that the core reset leaves alone and only
that fall clears marks the request as answered, so that after a core reset
the acknowledge rises again for a held request without new data. Their map is given in the
Memory-Cache Slice Interface Specification, section 7. Both banks may count
an event in one cycle, and each counter therefore adds an increment. The
increment has 3 bits, which also covers four banks.

9 Clocks, resets and modes
==========================

9.1 Clocks
----------

The clocks are given in the following table.

====== ========== ========== ======== =========================================
Clock  func       ECO        shift    Use
====== ========== ========== ======== =========================================
clk    1.2195 ns  1.1765 ns  10 ns    core clock of all units but the bridge
pclk   10 ns      10 ns      10 ns    APB bridge, asynchronous to ``clk``
====== ========== ========== ======== =========================================

The two clocks meet only in the bridge handshake, in the ``core_busy`` flag
taken into ``pclk`` and in the APB reset taken into ``clk``, each through a
``sync_2ff``.

9.2 Resets
----------

The resets are ``rst_n`` for the core and ``presetn`` for APB. Each is
asserted asynchronously at the pins: the port handshakes of its domain close
at once on the raw reset. Inside, each passes a ``reset_sync`` of two plain
flops on its own clock, so the logic enters reset two edges after the pin
falls and leaves it two edges after the pin rises. The raw resets reach no
other register, which the crossing check of sign-off requires, and every
register has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. The clocks must therefore run while a reset is held.
The effect of each reset alone is given in the following table.

============== ===============================================================
Reset alone    Effect
============== ===============================================================
``rst_n``      The valid and ready outputs of every core port fall at once,
               without waiting for a clock edge, and stay low until the sweep
               ends. The tables, the key counter and the registers are
               cleared, the tags are swept and the epoch bit flips. Dirty
               lines and transactions in flight are lost. APB accesses
               complete with ``apb_slverr`` after one wait state, except one
               that the registers answered before the reset, which completes
               with that answer, or with ``apb_slverr`` if the reset follows
               the answer by less than one ``pclk`` period.
``presetn``    Clears the bridge only. Registers and core traffic are not
               disturbed, and ``apb_ready`` is low while it is asserted.
============== ===============================================================

The path from ``rst_n`` to those outputs is asynchronous and does not wait
for the synchronizer's release (section 12.4).

The minimum pulse of each reset is given in the Memory-Cache Slice Interface
Specification, sections 6.1 and 6.2. The raw pin closes the ports only while
it is low, and the logic samples the synchronized reset from the second edge
after the first edge that finds the pin low. A shorter pulse therefore leaves the ports open for one or two
edges before the logic is reset, and a transfer taken then is lost. The
first release of the interface gave no minimum pulse, so this is a listed
miss. Run record 012 tried three gates that keep the raw pin.

The sweep starts when the core reset is released. Each bank writes the 64
rows of its tag macros invalid at one row per cycle, into all four macros at
once, and both banks sweep together. With the two cycles of the synchronizer
and the port enable register, the ports open about 67 cycles after the
release, inside the bound of 80 cycles that the Memory-Cache Slice Interface
Specification gives in section 6.1.

The epoch bit is the top bit of the ``tid`` on ``coh_`` and ``ext_``. It flips
in the cycle in which the synchronized core reset is released.
Acknowledgments and read data sent for the old epoch by clusters that were
not reset are accepted after the sweep and dropped. If the raw APB reset,
taken into ``clk`` by its own ``sync_2ff``, is still asserted in that cycle,
as at power-up, the epoch is set to 0 instead. ``rst_n`` must therefore be released before
``presetn`` at power-up. Cleanups carry no ``tid`` (section 5.3).

9.3 Modes
---------

The modes are given in the following table.

====== ========= =========== =================================================
Mode   scan_en   test_mode   Use
====== ========= =========== =================================================
func   0         0           normal operation
shift  1         1           both clocks at 10 ns, 16 scan chains shifted
====== ========= =========== =================================================

Register groups with an enable are clocked through a ``clock_gate`` (ASAP7
ICG cell), whose test enable is ``scan_en``, so that all flops shift in shift
mode. The macros are enabled by their chip-enable pins and have ungated
clocks. ``test_mode`` makes both reset synchronizers transparent, so the
resets are driven straight from their pins during test. The 16 chains are
stitched by location after a first placement and balanced in length, at
1,192 to 1,193 flops each (19,087 flops over 16 chains). Once the clock tree
is built, they are stitched again by clock-tree leaf at the same lengths, so
that neighbours in a chain share a leaf where they can and the shift paths
need no hold buffers. Every flop is on a chain, the reset synchronizers' too,
and no chain ends on a synchronizer's first stage. The test enable of every
clock gate, those that synthesis adds included, is joined to ``scan_en`` in
the scan step.

10 Floorplan
============

10.1 Outline
------------

The outline is a 3:2 rectangle with its long side to the south, filled to 52%
at the floorplan. The core follows from the cell area of the synthesized
netlist, as given in the following table. The cell figure is that of the
synthesis at ``BANKS`` = 2 (commit ``19aaba3``), 58,222 cells, 19,087 of them
registers, measured on the cells' layout views as the floorplan script reads
them. The cells' Liberty areas give the same figure.

====================== ================= =====================================
Quantity               Area (um2)        Derivation
====================== ================= =====================================
data macros            44,688            16 x 33.25 x 84.0 um
tag macros             12,449            8 x 33.25 x 46.8 um
standard cells         9,875             synthesis at ``BANKS`` = 2
total                  67,012
core at 52%            128,869           67,012 / 0.52
core width             439.776 um        sqrt(1.5 x 128,869) = 439.66, raised
                                         to four equal column pairs of
                                         109.944 um on a 0.216 um grid
core height            293.760 um        439.776 / 1.5 = 293.18, raised to the
                                         2.16 um grid
core                   129,189           51.9% filled at the floorplan
die                    132,376           444.096 x 298.080 um, a margin of
                                         2.16 um on each side, aspect 1.490
====================== ================= =====================================

The total area that synthesis reports, 66,045 um2, counts the macros at their
Liberty areas (2,751.883 and 1,517.411 um2 each, 56,169 um2 in all), which are
smaller than their layout views, so that this total less the layout area of
the macros understates the cells by about 970 um2. Placement adds scan flops,
taps, end caps and buffers.

10.2 Macro columns and channels
-------------------------------

Each bank divides its 128 sets into two tag groups by address bit 13. A group
has four data macros and two tag macros, which stand in a pair of macro
columns facing a channel between them. The west column of a pair is mirrored,
so that its pins face east, and holds data macros 0 and 1 of the group and
the tag macro of ways 0 to 3. The east column is unmirrored, with its pins
facing west, and holds data macros 2 and 3 and the tag macro of ways 4 to 7.
Data macro m of a bank (0 to 7) serves group m / 4 and ways 2 (m mod 4) and
2 (m mod 4) + 1.

The four column pairs are 439.776 / 4 = 109.944 um wide and stand back to
back, the two pairs of bank 0 west of those of bank 1. They are given in the
following table, with the west edge of each column in core coordinates.

==== ==== ===== ================ ================ ============ ============
Pair Bank Group West column      East column      West column  East column
                data macros      data macros      x (um)       x (um)
==== ==== ===== ================ ================ ============ ============
0    0    0     0 and 1          2 and 3          0.000        76.464
1    0    1     4 and 5          6 and 7          109.944      186.408
2    1    0     0 and 1          2 and 3          219.888      296.352
3    1    1     4 and 5          6 and 7          329.832      406.296
==== ==== ===== ================ ================ ============ ============

The east column stands one 0.216 um grid step back from the edge of its
pair, because the mirrored column of the next pair would otherwise come
within 14 nm of it. With the column snapped to that grid, the step leaves a
sliver of 0.230 um, which holds no rows. Two macro columns take 2 x 33.25 =
66.5 um, which leaves 109.944 - 66.5 - 0.230 = 43.214 um between the macro
faces for rows and the macro halos.

From the north edge down, each column holds a data macro, a data macro and a
tag macro, 2.16 um apart, 84.0 + 2.16 + 84.0 + 2.16 + 46.8 = 219.12 um in
all. The gap is one halo, because the pins at the top of the lower macro come
within spacing of the macro above when the two abut. The data macros of a
group return their 256 bits down their channel, over at most 219.12 um, to
the bank's read mux at the foot of the channel and in the south band. The
responses of the two banks meet there in the return mux.

The channels are sized by wiring, not by cell area. A channel serves six
macros, four data and two tag. The write data and address of a bank form one
bus, which runs up both of its channels. At the foot of a channel, about
4 x 256 read-data wires, 256 write-data wires and the macro controls run
north-south, about 1,300 in all. The vertical tracks are those of M3, M5 and
M7 in the channel (1,200 + 900 + 675 = 2,775) and of M5 and M7 over the two
macro columns, whose obstructions stop at M4 (2 x (692 + 519) = 2,422). The
data buses therefore use about a quarter of the 5,197 vertical tracks of a
column pair, before the power straps and vias. Beside the tag macros, the
tag buses (2 x 256 read-data and 2 x 256 write-data wires) bring the total
to about 2,350, under half of the tracks.

10.3 South band
---------------

The band along the south edge is 293.76 - 219.12 = 74.64 um high and
439.776 um wide. It holds the ingress, the response return, the transaction
and reservation tables, the coherence sender, the external port, the
registers and bridge, and all port registers. The free area of the core is
129,189 - 57,137 = 72,052 um2, of which 4 x 43.214 x 219.12 = 37,876 um2 is
in the channels and 439.776 x 74.64 = 32,825 um2 in the band. The remaining
1,351 um2 lies in the 2.16 um gaps between stacked macros and in the
slivers east of the east columns, where there are no rows.

Global placement spreads the cells at a density of 0.40. In the placements
of commit ``19aaba3``, the default of 0.62 crowded the cells into the middle
of the band and the two inner channels. At 0.40 they spread over the whole
band and the inner channels, and the two outer channels carry the macro
buses.

10.4 Pins
---------

The pins are placed by edge as given in the following table.

====== ====== ================================================================
Edge   Pins   Ports
====== ====== ================================================================
south  1,216  ``req_``, ``rsp_``, ``rsp_ack_``, ``coh_``, ``coh_ack_``,
              ``ext_req_``, ``ext_rsp_``, on M5, in the pin order of the
              cluster network interface
west   125    ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``segment``,
              ``apb_``, ``scan_``, ``test_mode``, on M4 and M6, within the
              south band
north  0
east   0
====== ====== ================================================================

The network interface abuts the south edge and carries all three networks.
Its pin order is kept in the design as a separate file. The 1,216 south pins
are spread evenly over the core width at a step of 0.336 um, one on every
seventh M5 track, in a single row. The 125 west pins average one every 0.58
um over the 72.48 um of the band below the lowest macro's halo.

10.5 Layers and power grid
--------------------------

Signals route on M1 to M7. M8 (horizontal) and M9 (vertical) carry the VDD
and VSS mesh over the whole block, and the block's supply pins are on M9.
The 18 nm M1 rails are too resistive to carry a row's current more than a
few microns, so straps take them up every 2.7 um, alternating between the
nets. Over the macros, M5 straps take up the M4 supply stripes, and M6 and
M7 straps join them to the mesh one layer pair at a time, since a stack from
M5 to M8 leaves an M6 pad wider than M6 allows. The layers of the grid are
given in the following table.

====== =========== ========= ============= ===================================
Layer  Direction   Width     Pitch per net Joins
====== =========== ========= ============= ===================================
M1     rails       0.018 um  0.54 um       cell rows
M5     vertical    0.12 um   5.4 um        M1 rails (cells), M4 stripes
                                           (macros)
M6     horizontal  0.288 um  5.4 um        M5 to M7
M7     vertical    0.544 um  10.8 um       M6 to M8
M8     horizontal  2.0 um    21.6 um       M7 to M9
M9     vertical    2.0 um    21.6 um       supply pins
====== =========== ========= ============= ===================================

The M2 pads of the stacks on the rails are lengthened to 24 nm past their
cuts at both ends, because the kit's rules count a 5 nm end as no end cap and
then ask 30 nm between V1 corners, which the router does not keep. The
pitches are set by the IR-drop budget of section 12.5.

11 Clocking
===========

``clk`` enters on the west edge within the south band. Its tree runs east
along the band and north up each channel. ``pclk`` has a small separate tree
in the west end of the band. The port registers of the south band are
clocked from the band's part of the tree and kept within 30 ps of their mean
arrival, because the port budgets count from that mean.

The data and tag macros are clocked at least 45 ps before the registers that
feed them, measured at the fast corner. This lead is about 85 ps at the slow
corner. The fakeram macros need 50 ps of hold on each input at all
corners, and the 24 macros have 6,368 inputs (16 x 266 + 8 x 264). Without
the lead, each of them would need a chain of hold buffers in the channel.

The hold slack at a macro input is the lead plus the shortest launch delay,
less 50 ps of hold and 8 ps of hold uncertainty. The shortest launch, from an
SLVT register beside the macro at the fast corner, is about 20 ps, so the lead
must be at least 38 ps. The 45 ps required leaves 7 ps for the spread of the
macro arrivals. A clock-path delay built at the slow corner shrinks
by a factor of about 1.9 at the fast one (a 50 ps lead falls to about 26 ps
and leaves a hold slack of -12 ps), which is why the lead is specified at the
fast corner. These figures rest on the typical-only macro views and are
estimates.

The lead costs setup time into the macros, which keep over 500 ps of slack
with it. It adds time to the paths out of the macros, the same-set loop of
B1 included. That gain is kept as margin and is not counted in the budgets
of section 12.3.

The macros' clock pins are left off the register tree while it is built, and
are then connected to a point of each bank's branch ahead of the register
leaves, chosen so that the lead holds at the fast corner. Detailed routing
takes 0 to 28 ps off the leads set on global routes, by an amount that
differs from one netlist to the next. The routed design is therefore timed
again on its extracted wires, and each branch whose lead is under 52 ps has
its tap moved up the tree, one driver at a time, until the gain covers
60 ps. Only the tap nets are routed again. The clock report of the routed
design gives the macro arrival against the registers that feed each macro,
at the fast corner, and sign-off checks hold at that corner.

12 Budgets
==========

12.1 Latency
------------

The latency of a read hit without contention counts from the cycle in which
``req_valid`` and ``req_ready`` are both high (cycle 0) to the cycle in which
its first beat is on ``rsp_``. Its cycles are given in the following table.

===== ========================================================================
Cycle Event
===== ========================================================================
1     ingress register, with decode, reservation lookup and steering
2     bank queue, B0 issue, tag read at the end of the cycle
3     B1 compare
4     B2, beat 0 read at the end of the cycle
5     B3, beat 0 from the macro down the channel into the response FIFO
6     return mux into the output register
7     beat 0 on ``rsp_``
===== ========================================================================

The limit is cycle 9. The two spare cycles are kept for registers on long
wires, such as the return from bank 0 to the ``rsp_`` pins, which the
placement may show to be needed.

12.2 Throughput
---------------

With a lookup every second cycle in each bank, two banks offer one lookup
per cycle against the one request per cycle of the ingress. That leaves no
room for bank conflicts, replays and refills. The line channel carries one
beat per cycle, and a line read takes two, which is why at most half of the
requests can be line reads. Writes, LL and SC are answered on ``rsp_ack_``
and leave the line channel to the reads. The sustained workload of the
testbench must measure at least 0.79 requests per cycle in every order of
the Memory-Cache Slice Interface Specification, section 3.6, and the lowest
rate of its random orders and of writes alone is the figure judged.

With the banks addressed in turn and every request a hit, two banks sustain
one request per cycle in a fixed order of reads and writes, writes alone
included, and 0.886 in a random order with half of the requests line reads.
Runs of line reads then load the line channel with two beats a request, and
the six-beat response FIFO of each bank absorbs only part of a run. Each
write holds two beats of that FIFO from issue until its lookup has hit, and
one answer until its answer has left, which is why the FIFOs of section 4.1
hold six beats and three answers.

A stream of reads to one bank runs at its issue rate, one read in two
cycles.

12.3 One-cycle paths
--------------------

A one-cycle path at the slow corner (SS, 0.63 V, 100 C) has the budget given
in the following table, with 35 ps of setup uncertainty and 5% late derates
on cells and nets. The setup of the capture register is taken as 25 ps,
close to the largest that the library gives for the LVT scan flop at that
corner.

============================================ ========== ==========
Item (ps)                                    820 MHz    850 MHz
============================================ ========== ==========
period                                       1219.5     1176.5
setup uncertainty                            -35        -35
capture setup                                -25        -25
left for launch, logic and wires             1159.5     1116.5
same, in delays before the 5% derate         1104.3     1063.3
============================================ ========== ==========

After placement, each one-cycle path must close within 95% of the period,
1158.5 ps at 820 MHz. That is 18 ps inside the 850 MHz period, which keeps
the ECO of section 13 small.

The same-set loop starts at the tag macro's clock-to-output, 218 ps in the
typical view and 240 ps with the 10% derate. The logic and wire of B1 then
have (1159.5 - 240) / 1.05 = 876 ps at 820 MHz, 818 ps at the placement
target and 835 ps at 850 MHz. These figures rest on the typical-only macro
view and are estimates.

12.4 Ports
----------

Inputs land in a register or skid buffer, and outputs leave from registers.
The valid and ready outputs of the core ports pass one gate with the raw
core reset after their register (section 9.2), and ``apb_ready`` one gate
with the raw APB reset. These reset paths are asynchronous and are the only paths from
port to port. The external delays of the specification's limits, and the
share of the cycle left inside the block after the 35 ps of uncertainty, are
given in the following table.

========================= ========== ================ ================
Ports                     External   Inside, 820 MHz  Inside, 850 MHz
========================= ========== ================ ================
``req_``, ``rsp_``        470 ps     714.5 ps         671.5 ps
``coh_``                  530 ps     654.5 ps         611.5 ps
``ext_``                  590 ps     594.5 ps         551.5 ps
``apb_`` (on ``pclk``)    5 ns       4965 ps          4965 ps
========================= ========== ================ ================

The minimum external delay is 0 for all ports. Each port is driven by a
BUFx2 (RVT) and loaded with 4 fF. ``segment``, the scan ports and
``test_mode`` have no budget.

12.5 IR drop
------------

The static drop on each of VDD and VSS is at most 3% of the supply, 21 mV at
the typical 0.70 V, measured from the block's M9 pins. The analysis takes
2.0 mW for each data macro and 0.8 mW for each tag macro, 38.4 mW in all or
55 mA at 0.70 V, and the power of the cells from the sustained workload of
the testbench. In the chip this budget adds to the drop above the block's
pins (Memory-Cache Slice Integration Notes, section 6).

Sign-off measured 1.91% on VDD and 1.12% on VSS on the grid of section 10.5,
with the feed points of a bump map whose columns of each rail stand 43.2 um
apart and whose rows stand 44 um apart (run I3).

12.6 Threshold voltages
-----------------------

SLVT cells are at most 32% of the cells, and LVT cells are unrestricted.
The ECO's Vt swaps stay within the same cap.

12.7 Size and bank count
------------------------

The estimate made before the RTL was 52,000 cells as placed, scan, clock
tree and hold buffers included, and ``BANKS`` was to take the value whose
first synthesis came nearest. The requirements accept two to four banks
after trial synthesis. The first synthesis at both values is given in the
following table. Its figures come from the synthesis log at the slow corner,
with a layout estimate, and the throughput from the sustained workload of
the testbench (run 002 in the run records).

========================= ============ ============
Figure                    BANKS = 4    BANKS = 2
========================= ============ ============
synthesized cells         83,700       57,100
registers                 27,200       19,060
cell area (um2)           14,223       9,758
requests per cycle        1.000        0.800
========================= ============ ============

Two banks come nearest the estimate, and the requirements accept the 0.8
requests per cycle that two banks sustain. ``BANKS`` is therefore 2, and the
specification's limits bound the sustained workload at 0.79 requests per
cycle or more (section 12.2). The RTL synthesizes at ``BANKS`` = 2 to 60,524
cells, 24 of them macros (section 14).

The count stays above the estimate with ``BANKS`` set. The placement holds
75,689 standard cells without taps and end caps (86,724 with them), 23,689
or 46% more than the estimate (run M3). The estimate fell short mainly in
registers, because it did not count the register groups given in the
following table. At ``BANKS`` = 2 they hold 10,520 of the 20,380
registers. Their sizes follow from the RTL and match the flops of the
synthesized netlist.

============================ ========== ========================================
Group                        Registers  Derivation
============================ ========== ========================================
line buffers                 4,096      8 entries x 512 bits
response FIFOs               3,288      2 banks x 6 beats x 274 bits
wait buffers                 1,120      2 banks x 4 slots x 140 bits, request
                                        (126) and wait state (14)
B2 rows                      1,024      2 banks x 8 ways x 64 bits
copies of the live entries   992        2 banks x 8 entries x 62 bits
============================ ========== ========================================

The ASAP7 scan flops have only a QN output, so inverters follow many of them
(7,433 at placement), and placement adds 6,872 repair buffers. The placed
count is the sum of the kinds given in section 14: 40,448 logic cells,
20,380 registers, 7,433 inverters, 556 clock gates and 6,872 repair buffers.

The planned size is therefore the measured count, 75,689 cells as placed
without taps and end caps. The design is neither padded nor cut to meet the
estimate. The clock tree and hold repair bring the count to 83,022 by the end
of routing (run M3, section 14). The specification's limits set a ceiling of
twice the estimate, 104,000 cells, and both counts stay within it.

13 Clock-raise ECO
==================

The 850 MHz bin belongs to the second stepping, and both revisions ship. The
820 MHz base therefore remains a complete database, and the ECO is applied
to a copy of it. All targets other than the clock hold at 850 MHz,
including the port budgets in ns. The inside share of each port therefore
shrinks by 43 ps (section 12.4).

After netlist freeze, the RTL, outline, pins, macros, power grid and clock
tree structure are frozen. Clock buffers may be resized. Each ECO round is a
script on the routed base database that resizes, swaps the Vt of, inserts or
moves standard cells, and each round is proved equivalent to the frozen RTL.
The instances changed or added over all rounds stay within 4% of the base
count, 3,320 of the 83,022 cells of the routed base without taps and end
caps (run M3, section 14), and SLVT stays within its cap. The frozen RTL and
scripts are not edited, and the base rebuilds unchanged. An RTL or test
change that an ECO needs is a patch applied to a copy. The ECO database has a
separate sign-off configuration with the same limits, a list of what is
frozen and the 850 MHz clock target.

14 RTL Freeze
=============

The RTL is frozen as it stands at commit ``dd31a04``, its last change, which
set ``BANKS`` to 2. This freeze replaces the one declared at commit
``426f941``, which held four banks. A later change to ``rtl/`` needs a reason
from a sign-off report, a review finding or a failing test, and its run
record names that reason.

After the freeze, ``rtl/`` changed once, for two failing tests and a
throughput miss of the sustained workload (run record 016). The bank parks a
read at a sharer count of 511, its response and answer FIFOs hold six beats
and three answers, and the control registers keep their answer across a core
reset. Run M3 synthesized that RTL and laid it out with the same macros,
pins, grid and outline, which the floorplan holds fixed. Synthesis gave 60,524 cells, 24 of them macros, with 20,380
registers. The outline is given in the following table.

============================ ================================================
Figure                       Value
============================ ================================================
Die                          444.096 x 298.080 um, 132,376 um2 (aspect 1.490)
Core                         439.776 x 293.760 um, 129,189 um2
Macro area                   57,137 um2 (16 data, 8 tag macros, layout views)
Utilization at the floorplan 52.2%
============================ ================================================

The cells of run M3 by kind at each stage are given in the following table,
from the flow's cell report (``make cell_counts``). The inverters are those
after a flop's QN output, and the totals leave out the taps and end caps.
The synthesis column is counted on the floorplan, where the taps are
inserted.

========================= ========== ========== ========== ==========
Kind                      Synthesis  Placement  Clock tree Routed
========================= ========== ========== ========== ==========
logic                     31,952     40,448     39,840     39,868
registers                 20,380     20,380     20,380     20,380
inverters after a QN      7,553      7,433      7,421      7,391
clock gates               556        556        556        556
repair buffers            59         6,872      6,595      6,620
clock-tree cells          0          0          2,161      2,153
hold buffers              0          0          3,548      6,054
total without taps        60,500     75,689     80,501     83,022
taps and end caps         11,035     11,035     11,035     11,035
cell area with taps (um2) 10,671     13,408     14,013     14,366
========================= ========== ========== ========== ==========

The routed count includes the hold repair after routing with the fast corner
loaded alone. The placed count stays above the estimate of 52,000 cells with
``BANKS`` set, and section 12.7 takes it as the planned size. The sustained
workload runs at 0.886 requests per cycle in its lowest order, with a
read-hit latency of 7 cycles (testbench, ``test=workload``).

The first die-area goal of 128,900 to 131,500 um2 was computed from a cell
area of about 8,900 um2, the total of synthesis (66,045 um2) less the macros'
layout area (57,137 um2), while synthesis counts the macros at their Liberty
area (56,169 um2). The cells are 9,875 um2 on both views, so the 52% outline
is 132,376 um2. The goal was then derived again from these figures, a core
of 128,869 um2 and a die of about 132,050 um2, and is now 130,700 to
133,400 um2. The floorplan holds the die at 132,376 um2, which meets it, and
stops when the cells and macros fill the core to less than 50% or more than
54%. The mended RTL fills it to 52.2% (run M3).

15 Functional ECO of the 850 MHz Database
=========================================

The second stepping can still take a functional change, so the port gates of
section 9.2 are changed by an ECO on the routed 850 MHz database. The result
is the database ``memcache_reset_eco``. It was built on the 850 MHz database
of run J4, before the bank and register mends of section 14, and its patch
applies only there. It does not carry those mends and does not ship. Its
scripts stay in the tree outside the build, and run at commit ``375a815``.

15.1 Port gates
---------------

Every core port's valid and ready, and ``apb_ready``, is gated with the last
stage of its domain's reset synchronizer instead of the raw pin. Port and
logic then enter and leave reset at the same edge, whatever the pulse
width, and a pulse that the first stage never samples changes nothing. The
gate takes the stage itself, not the synchronizer's test-mode bypass, so no
path runs from ``rst_n`` or ``presetn`` to a port in any mode, and no
exception is needed for one. The ports close at the second edge after the
first stage samples the pin low, which is two or three edges after the pin
falls. The Memory-Cache Slice Interface Specification, section 6.4, gives
the timing at the ports.

The epoch rule is not changed. The slice has no power-on reset, so it cannot
tell a power-up from a later reset of both domains, and the order in which
the two resets are released decides the epoch (integration notes,
section 4.1).

15.2 Implementation
-------------------

The RTL, testbench and constraint changes are the patch
``eco/reset_eco.patch``, which make applies to a copy of the frozen sources.
The patched RTL is synthesized as the frozen one was. ``flow/eco_cones.py``
compares the two netlists endpoint by endpoint, with registers, clock gates,
macros and ports as the common leaves: 18,573 of 46,974 endpoints were
restructured by synthesis, and random simulation of both cones leaves 8 that
changed, the eight gated ports, with 16 cells in their cones.
``flow/reset_eco.tcl`` copies those cones into the routed database, in front
of the ports' output buffers, removes the 15 cells that they replace,
legalizes only the new cells and routes the changed nets again. The netlist is proved equivalent to the patched RTL. The
resulting figures are given in the run records (run record 015).
