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

The cache is 8-way set-associative with 64-byte lines. It is split into four
set-interleaved banks, each with its tag-and-directory macros and data
macros. Because a bank starts a lookup every second cycle, four banks sustain
one request per cycle at spread addresses, with at most half of the requests
being line reads. The block is implemented flat as one level, ``memcache``, in
the ASAP7 PDK with 24 SRAM macros, and is to close at 820 MHz. A timing ECO
on the routed database then raises the clock to 850 MHz (section 13).

The ports, transfers, ordering rules and registers are given in the
Memory-Cache Slice Interface Specification. This document gives the design
behind them.

1.1 Address map
---------------

The slice answers the addresses whose bits [39:34] equal its static
``segment`` input. A segment is 16 GB, and the 64 segments cover the 1 TB
space. The fields of an address are given in the following table, for the
default of four banks.

======= ======= ===========================================================
Bits    Field   Use
======= ======= ===========================================================
[39:34] segment compared with ``segment``, an error on mismatch
[33:14] tag     20 bits, held in the directory entry
[13:8]  set     set within the bank, 64 sets
[7:6]   bank    bank select
[5]     beat    beat of the line
[4:3]   lane    64-bit word within the beat
[2:0]   byte    ignored by all commands
======= ======= ===========================================================

The parameter ``BANKS`` (2 or 4, default 4) sets the number of banks. With
two banks, bit [6] selects the bank and bits [13:7] the set. The macro count
and the cache size do not change with it. Two banks sustain about 0.8
requests per cycle. ``BANKS`` stays at 4 unless the first synthesis lands far
from the cell estimate of section 12.7, in which case it is set to the value
whose count comes nearest.

2 Units
=======

The RTL holds one module per file. SRAMs, clock gates and synchronizers are
instantiated only through the wrappers ``data_sram``, ``tag_sram``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The units are given in the
following table.

=================== ===========================================================
Unit                Function
=================== ===========================================================
request_ingress     skid buffer of ``req_``, segment check, command decode,
                    reservation lookup and steering into a two-entry queue per
                    bank, one request per cycle, stalling only for a full
                    queue of the addressed bank
bank (x ``BANKS``)  tag-and-directory read and rewrite on every lookup,
                    same-set bypass, hit and victim choice, directory update,
                    data read, partial-write merge, refill and victim read,
                    wait buffer, four-beat response FIFO
transaction_table   eight entries for misses, dirty victims and writes waiting
                    for acknowledgments, the entry arbiter, one 512-bit line
                    buffer per entry
coherence_sender    multicast updates and invalidates to the sharer pointers,
                    broadcast invalidates, counting of acknowledgments and
                    cleanups per entry
reservation_table   16 LL/SC reservations, each a line address and a 32-bit
                    key from one counter of the slice
response_return     return mux of the banks, arbitration of the line and
                    acknowledgment channels, output skid buffers
external_port       line reads and write-backs on ``ext_req_``, refill beats
                    from ``ext_rsp_`` into the entry's line buffer
apb_bridge          APB slave in the ``pclk`` domain, four-phase handshake
                    towards the registers
control_registers   identification, status, error log and event counters, in
                    the ``clk`` domain
=================== ===========================================================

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
code     1    the line is handled by broadcast (section 5.3)
count    9    number of L1 copies, duplicates included
pointer  4x8  L1 numbers (``srcid``) of up to four sharers
======== ==== ================================================================

The L1s report each eviction with a cleanup, which keeps the count exact. The
pointers are exact while the count is four or less and ``code`` is clear.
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
fakeram7_256x256    16    4        33.25 x 84.0   macro m holds ways 2m and
                                                  2m+1, at row {set, way[0],
                                                  beat}
fakeram7_64x256     8     2        33.25 x 46.8   ways 0 to 3 in one macro,
                                                  4 to 7 in the other, one
                                                  row per set
=================== ===== ======== ============== ==========================

The data macros hold 16 x 256 rows of 32 bytes, which is 128 KB. A row is one
beat. A line occupies two consecutive rows of one macro, and a read enables
one macro per beat. The data are read after the tag compare, when the hit way
is known, which costs a cycle of latency but enables two data macros per
line read instead of sixteen. The two tag macros of a bank hold the whole
set's eight entries in one row each. A lookup reads and rewrites the full set
in one access and compares all eight ways at once.

Because there is no write mask, a partial write reads the 256-bit row and
writes it back merged. The power-up contents of the macros are unknown, and
the banks sweep their tag rows to invalid after each core reset (section
9.2). The data macros are not cleared, because a data row is read only from a
way whose line has been refilled. The Liberty views of both macros are
typical only. They carry a 10% derate, and the figures in this document that
depend on them are estimates.

4 Bank pipeline
===============

4.1 Stages
----------

A lookup that starts at edge e reads its tag row at e and writes it back at
e+3. It owns the data-macro accesses at e+2 and e+3. The stages are given in
the following table.

===== ========================================================================
Stage Work
===== ========================================================================
B0    Issue. A refill or eviction from the transaction table wins over the
      wait buffer, which wins over the queue. The issue mux drives the tag
      macros' address, so the tag read is at the end of B0.
B1    Tag row from the macros, or the pending row of the previous lookup when
      the set matches. Tag compare, hit way, victim way and busy check
      against the bank's copy of the live entries' lines, registered.
B2    New directory row computed and registered. Data access 1 at its end
      (beat 0 read, merge read, victim beat 0 read or refill beat 0 write).
B3    Tag row write-back. Data access 2 (beat 1 read, merged row write,
      victim beat 1 read or refill beat 1 write). Beat 0 from the macro into
      B4.
B4    Four-beat response FIFO at the foot of the bank channel.
===== ========================================================================

B0 issues a line read only when two beats of the FIFO are free, so that no
beat is overwritten while ``rsp_ready`` is low.

4.2 Issue rule and the same-set loop
------------------------------------

A bank starts at most one lookup in any two cycles, and never reads its tags
at the edge at which an earlier lookup writes them. After a lookup at e, the
next one may read at e+2, or at e+4 and later. There is no slot common to all
banks, and an uncontended request does not wait for one.

A lookup two cycles behind another reads the row before the earlier lookup's
write, which is stale if both are in the same set. B1 therefore takes the
pending row of the previous lookup instead of the macro output when the sets
match. The select of this bypass is a set match registered in B0, which adds
a mux level to B1 and no compare. A lookup four cycles behind reads the
written row. The macro's clock-to-output, the bypass mux, the 20-bit compare
of eight ways and the hit-way select share B1, which makes this loop the
critical path of the block (section 12.3).

4.3 Order of requests to one line
---------------------------------

Requests to one line are performed in the order in which ``req_`` accepted
them. Three rules keep that order inside a bank:

1. B0 holds a request whose line equals that of the lookup in B1, because
   that lookup may make the line busy after B0 has checked it.
2. A lookup that finds its line busy in B1 goes to the bank's wait buffer. A
   lookup that needs a transaction entry and has no grant, or that misses in
   a set whose eight ways are all named by live entries, goes there too.
   While the buffer holds a request for a line, every later request to that
   line goes to the buffer behind it.
3. Requests parked behind a busy line replay in arrival order when that
   line's entry retires. Requests parked for an entry or a way replay when
   any entry retires, oldest first.

A line is busy while a live entry names it, either as the line being filled
or written or as the victim being evicted. The bank stalls B0 only when its
wait buffer is full. Refills and evictions have priority at B0. Entries
therefore always make progress, and the waits behind them end.

4.4 Victim choice
-----------------

A miss takes an invalid way, else a way with no sharers, else the way with the
fewest sharers. Ways named by a live entry are always skipped, because two
refills into one way would lose a line. When all eight ways are live, the
miss parks as in rule 2 of section 4.3.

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
               after the last acknowledgment.
LL             The 32-bit word and the line's key on       As a read miss,
               ``rsp_ack_``. No sharer is added.           then as a hit.
SC             With the line's key, as a WRITE of four     As a WRITE miss
               bytes. Otherwise a no-op in the bank,       when the key
               answered with status 1.                     matches.
============== =========================================== ====================

A miss parks in the wait buffer while its entry works. The entry invalidates
the victim's sharers, reads a dirty victim into its line buffer and writes it
back, reads the new line, refills it through B0 with two data writes, and
retires. The victim way and the new line are both busy while the entry lives.

Requests with an error (segment mismatch or reserved command) and failed SCs
go to their bank (``addr[7:6]``) as no-ops and are answered from there, so
that all answers of a bank leave through one path. They touch no macro and no
directory row.

5.2 Coherence messages
----------------------

A write or successful SC to a line with sharers is performed in the bank, and
its entry sends one update for each pointer, the writer's included. A line
with ``code`` set gets one broadcast invalidate instead. A victim with
sharers is invalidated before its refill is written, by one invalidate to
each pointer or by a broadcast when ``code`` is set. The messages, their
destinations and the acknowledgments that each one expects are given in the
Memory-Cache Slice Interface Specification, section 4.1.

An L1 acknowledges each update and invalidate addressed to it, and a
broadcast only when it holds the line. A broadcast therefore waits for as
many acknowledgments as the line's count. A cleanup that meets a pending
broadcast of its line counts as the acknowledgment of its L1. After a
broadcast the entry holds no sharers and ``code`` is cleared.

Cleanups are matched against the live entries by line address first. The
slice handles them as follows:

- A pending broadcast of the line takes the cleanup as an acknowledgment.
- A pending invalidation of the line as a victim by multicast drops it,
  because the L1 acknowledges the invalidate as well.
- Otherwise the cleanup is a bank operation that removes one pointer naming
  its L1, if any, and decrements the count, saturating at 0. If the line is
  busy, the cleanup waits in the wait buffer behind it like a request. If the
  line is not in the cache, it is dropped.

Acknowledgments and cleanups of one L1 arrive in order (interface rule 5), so
the cleanup of a victim's copy always arrives before that L1's acknowledgment
of the invalidate.

5.3 Cases settled before the RTL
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
only when an update arrives (interface rule 2). All copies then follow the
order of the slice.

Coherence message before the read data (C3). A read hit whose beats wait in
B4 behind a low ``rsp_ready`` has already made its L1 a sharer. A later write
to the line can then broadcast before the beats leave. The L1, which does not
hold the line yet, stays silent, later installs the old line, and the write
waits forever for its last acknowledgment. An L1 that receives a coherence
message for a line with a read outstanding therefore acknowledges it as
usual, uses the read data once without keeping the line, and then sends a
cleanup (interface rule 4). That cleanup completes a pending broadcast as the
L1's acknowledgment. Nothing else in the slice is special for this case.

The fourth case (C4) concerns the transaction table and is given in section
6.2.

5.4 Protocol models
-------------------

The protocol is checked by two Murphi models, each at the smallest size at
which requests collide. The message model has one line, two L1s with
evictions and cleanups, one slice and a table of two entries, and treats a
message that a state does not expect as an error. The pipeline model follows
one bank cycle by cycle, with one set, two ways, both tables and the wait
buffer, and only the stalls and bypasses given in section 4. Both check
ownership, data, order and deadlock.

6 Transaction table
===================

6.1 Entries
-----------

The table has eight entries. An entry is taken by a miss (with its victim's
invalidation and write-back) and by a write or successful SC to a line with
sharers. Writes to lines without sharers complete in the bank and take no
entry. The ``tid`` of an entry on ``coh_`` and ``ext_`` is ``{epoch,
entry[2:0]}`` (section 9.2). Each entry holds a 512-bit line buffer for the
victim's data and then the refill. Each bank keeps a copy of the lines named
by live entries for its busy check in B1.

An entry retires when the acknowledgments that it waits for have been counted
and, for a miss, when its refill has been written. Its retirement wakes the
wait buffers as in rule 3 of section 4.3.

6.2 Entry arbitration
---------------------

Without care, a full table loses track of shared writes and leaves misses
waiting forever (design review case C4). A write hit with sharers needs an
entry for its ``tid`` and its count of acknowledgments. A miss parked for a
full table would wait for the retirement of an entry of its line, which does
not exist. Two banks could also claim the same free entry in one cycle.

Entries are therefore granted to the banks by one arbiter, which never gives
one entry to two banks. It may grant one entry per cycle, or one per bank in
a fixed order. Every lookup that needs an entry and has no grant parks in its
bank's wait buffer, write hits with sharers included, and is woken by the
retirement of any entry (rule 3 of section 4.3).

7 Reservation table
===================

The reservation table serves LL/SC. It has 16 entries, each with a line
address and a 32-bit key. It is looked up and changed at the ingress, in the
order in which requests are accepted. The outcome of an SC is decided there,
and the request goes on to its bank as a write or as a no-op.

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
the read data stable, and both then fall in turn. Their map is given in the
Memory-Cache Slice Interface Specification, section 7. Several banks may
count an event in one cycle, and each counter therefore adds a 3-bit
increment.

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
taken into ``pclk`` and in ``presetn`` taken into ``clk``, each through a
``sync_2ff``.

9.2 Resets
----------

The resets are ``rst_n`` for the core and ``presetn`` for APB. Each is
asserted asynchronously and released through a ``reset_sync`` in its
domain, two edges after it rises. All other registers have a synchronous
reset or none, because the ASAP7 scan flops have no asynchronous reset. The
effect of each reset alone is given in the following table.

============== ===============================================================
Reset alone    Effect
============== ===============================================================
``rst_n``      Clears the tables, the key counter and the registers, sweeps
               the tags and flips the epoch bit. Dirty lines and transactions
               in flight are lost. No core port is ready until the sweep
               ends, and APB accesses complete at once with ``apb_slverr``.
``presetn``    Clears the bridge only. Registers and core traffic are not
               disturbed, and ``apb_ready`` is low while it is asserted.
============== ===============================================================

The sweep starts when the core reset is released. Each bank writes its 64
tag rows invalid at one row per cycle, into both of its tag macros at once,
and all banks sweep together. With the two cycles of the synchronizer, the
sweep ends about 66 cycles after the release, inside the bound of 80 cycles
that the Memory-Cache Slice Interface Specification gives in section 6.1.

The epoch bit is the top bit of the ``tid`` on ``coh_`` and ``ext_``. It flips
at each core reset. Acknowledgments and read data sent for the old epoch by
clusters that were not reset are accepted after the sweep and dropped.
When ``presetn`` is also low through the whole core reset, as at power-up,
the epoch is set to 0 instead. Cleanups carry no ``tid``. After a core reset
the directory is empty, so an old cleanup finds no line and is dropped.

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
clocks. ``test_mode`` makes both reset synchronizers transparent, so
the resets are driven straight from their pins during test. The 16 chains
are stitched by location after a first placement and balanced in length.
Their length is set by the register count of the first synthesis.

10 Floorplan
============

10.1 Outline
------------

The outline is a 3:2 rectangle with its long side to the south, filled to 52%
at the start. The area figures are given in the following table. The cell
area is the estimate of 52,000 cells as placed at about 0.17 um2 each. The
first synthesis sets the real figure, and the outline follows it.

====================== ============= =========================================
Quantity               Area (um2)    Derivation
====================== ============= =========================================
data macros            44,688        16 x 33.25 x 84.0 um
tag macros             12,449        8 x 33.25 x 46.8 um
standard cells         about 9,000   estimate
total                  66,137
core at 52%            127,186       66,137 / 0.52
core, 3:2              437 x 291 um  width = sqrt(1.5 x 127,186)
====================== ============= =========================================

10.2 Bank columns and channels
------------------------------

The four banks stand side by side as north-south columns of 437 / 4 = 109.25
um. Each bank has two macro columns facing a channel between them. The west
column is mirrored so that its pins face east, and the east column is
unmirrored, with its pins facing west. Two macro columns take 2 x 33.25 = 66.5
um, which leaves 109.25 - 66.5 = 42.75 um between the macro faces for rows
and the macro halos. Neighbouring banks stand back to back, with
no row between their macros.

From the north edge down, each macro column holds a data macro, a data macro
and a tag macro, 84.0 + 84.0 + 46.8 = 214.8 um in all. The bank logic stays in
its channel, with B0 and B1 between the two tag macros, and the B4 FIFO at the
foot of the channel. The far data macros return their 256 bits down the
channel, over at most 214.8 um, into that FIFO.

The channels are sized by wiring, not by cell area. A bank's write data and
address form one bus to its four data macros. At the foot of the channel,
about 4 x 256 read-data wires, 256 write-data wires and the macro controls
run north-south, about 1,300 in all. The vertical tracks are those of M3,
M5 and M7 in the channel (1,187 + 890 + 668 = 2,745) and of M5 and M7 over the
two macro columns, whose obstructions stop at M4 (2 x (692 + 519) = 2,422).
The routes therefore use about a quarter of the 5,167 vertical tracks of a
bank, before the power straps and vias.

10.3 South band
---------------

The band along the south edge is 291 - 214.8 = 76.2 um high and 437 um wide.
It holds the ingress, the response return, the transaction and reservation
tables, the coherence sender, the external port, the registers and bridge,
and all port registers. The free area of the core is 127,167 - 57,137 =
70,030 um2, of which 4 x 42.75 x 214.8 = 36,731 um2 is in the channels and
437 x 76.2 = 33,299 um2 in the band. The estimated cells fill about 13% of it.

10.4 Pins
---------

The pins are placed by edge as given in the following table.

====== ====== ================================================================
Edge   Pins   Ports
====== ====== ================================================================
south  1,216  ``req_``, ``rsp_``, ``rsp_ack_``, ``coh_``, ``coh_ack_``,
              ``ext_req_``, ``ext_rsp_``, on the vertical layers, in the pin
              order of the cluster network interface
west   125    ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``segment``,
              ``apb_``, ``scan_``, ``test_mode``, on the horizontal layers,
              within the south band
north  0
east   0
====== ====== ================================================================

The network interface abuts the south edge and carries all three networks.
Its pin order is kept in the design as a separate file. The 1,216 south pins
average one every 0.36 um, or one on every seventh M5 track, which lets the
order fit along the edge in a single row of pins. The 125 west pins average
one every 0.61 um over the 76.2 um of the band.

10.5 Layers and power grid
--------------------------

Signals route on M1 to M7. M8 (horizontal) and M9 (vertical) carry the VDD
and VSS mesh over the whole block, with stacked vias down to the M1
follow-pin rails of the rows. Over the macros, M5 straps join their M4
supply stripes to the mesh. The block's supply pins are on M9. The pitch and width of the mesh are set by the IR-drop budget
of section 12.5.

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
leaves, chosen so that the lead holds at the fast corner. The clock-tree run
reports the macro arrival against the registers that feed each macro, at the
fast corner, and sign-off checks hold at that corner.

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
5     B3, beat 0 from the macro down the channel into B4
6     B4, return mux into the response register
7     beat 0 on ``rsp_``
===== ========================================================================

The limit is cycle 9. The two spare cycles are kept for registers on long
wires, such as the return from bank 0 to the ``rsp_`` pins, which the
placement may show to be needed.

12.2 Throughput
---------------

With a lookup every second cycle in each bank, four banks offer two
lookups per cycle against the one request per cycle of the ingress. The
line channel carries one beat per cycle, and a line read takes two, which is
why at most half of the requests can be line reads. Writes, LL and SC are
answered on ``rsp_ack_`` and leave the line channel to the reads. The
sustained workload of the testbench must measure at least 0.99 requests per
cycle.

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

Inputs land in a register or skid buffer and outputs leave from registers,
which leaves no path from port to port. The external delays of the
specification's limits, and the share of the cycle left inside the block
after the 35 ps of uncertainty, are given in the following table.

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

12.6 Threshold voltages
-----------------------

SLVT cells are at most 32% of the cells, and LVT cells are unrestricted.
The ECO's Vt swaps stay within the same cap.

12.7 Size
---------

The estimate is 52,000 cells as placed, scan, clock tree and hold buffers
included. The specification's limits set a ceiling of twice that. The first
synthesis gives the real count, and ``BANKS`` is then set as in section 1.1.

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
count (about 2,080 at the estimate of 52,000), and SLVT stays within its cap.
The frozen RTL and scripts are not edited, and the base rebuilds unchanged.
An RTL or test change that an ECO needs is a patch applied to a copy. The ECO
database has a separate sign-off configuration with the same limits, a list
of what is frozen and the 850 MHz clock target.
