..
   ===========================================================================
   interface.rst : ports, transfers, ordering and registers of memcache
   ===========================================================================

==========================================
Memory-Cache Slice Interface Specification
==========================================

The memory-cache slice ``memcache`` answers the read, write and LL/SC
requests of the L1 caches for one segment of the 40-bit physical address
space, keeps their copies coherent and is write-back towards external memory.
Its behaviour at the ports and registers is specified here in enough detail
to verify the block from. The design behind it is given in the Memory-Cache
Slice Specification.

1 Conventions
=============

Every transfer is a valid/ready handshake on the rising edge of ``clk``,
except APB, which is on ``pclk``. A transfer takes place in a cycle in which
valid and ready are both high. A sender keeps valid and the payload stable
until the transfer. ``memcache`` never makes an output's valid depend on the
ready of the same port, and may make ready depend on valid.

A line is 64 bytes, aligned. Its address is ``addr[39:6]``. A word is 8
bytes, and byte ``i`` of a word is ``data[8*i+7:8*i]``. A beat is 32 bytes:
beat 0 holds bytes 0 to 31 of the line and beat 1 bytes 32 to 63, with byte
``i`` of the beat in ``data[8*i+7:8*i]``.

2 Ports
=======

2.1 Clocks, resets and static inputs
------------------------------------

The clocks, resets and static inputs are given in the following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
clk            in    1     core clock, 1.2195 ns (820 MHz), 1.1765 ns after the ECO
rst_n          in    1     core reset, active low, asynchronous assertion
pclk           in    1     APB clock, 10 ns, asynchronous to ``clk``
presetn        in    1     APB reset, active low, asynchronous assertion
segment        in    6     segment number of this slice, static
test_mode      in    1     1 in scan test, where it makes both reset
                           synchronizers transparent
scan_en        in    1     scan shift enable
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs
============== ===== ===== =====================================================

2.2 Request port
----------------

The request port carries the L1 requests of the cluster. Its signals are
given in the following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
req_valid      in    1     request valid
req_ready      out   1     request accepted
req_addr       in    40    byte address
req_data       in    64    write data, aligned to the word at ``addr[5:3]``
req_be         in    8     byte enables of a write
req_cmd        in    3     command (table in 3.1)
req_srcid      in    8     requesting L1
req_tid        in    4     transaction number of the requester
============== ===== ===== =====================================================

2.3 Response ports
------------------

Line reads are answered on the line channel ``rsp_``. Writes, LL and SC are
answered on the acknowledgment channel ``rsp_ack_``. The two channels are
independent. Their signals are given in the following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
rsp_valid      out   1     line beat valid
rsp_ready      in    1     line beat accepted
rsp_data       out   256   beat data
rsp_last       out   1     1 on the second beat of a line
rsp_srcid      out   8     requester
rsp_tid        out   4     requester's transaction number
rsp_error      out   1     request outside the segment, or a bad command
rsp_ack_valid  out   1     answer valid
rsp_ack_ready  in    1     answer accepted
rsp_ack_data   out   64    ``{key, word}`` for LL, otherwise 0
rsp_ack_srcid  out   8     requester
rsp_ack_tid    out   4     requester's transaction number
rsp_ack_status out   2     0 done, 1 SC failed, 2 error
============== ===== ===== =====================================================

2.4 Coherence ports
-------------------

Coherence messages to the L1s leave on ``coh_``. Acknowledgments and
cleanups from the L1s arrive on ``coh_ack_``. Their signals are given in the
following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
coh_valid      out   1     message valid
coh_ready      in    1     message accepted
coh_kind       out   2     0 update, 1 invalidate, 2 broadcast invalidate
coh_dest       out   8     destination L1 (0 for a broadcast)
coh_addr       out   37    word address ``addr[39:3]``, with ``[5:3]`` 0 for
                           an invalidate
coh_data       out   64    written word of an update, aligned as in ``req_data``
coh_be         out   8     bytes written by an update
coh_tid        out   4     ``{epoch, entry}`` of the transaction
coh_ack_valid  in    1     acknowledgment or cleanup valid
coh_ack_ready  out   1     accepted
coh_ack_kind   in    1     0 acknowledgment, 1 cleanup
coh_ack_tid    in    4     ``coh_tid`` of the message acknowledged
coh_ack_srcid  in    8     sending L1
coh_ack_addr   in    34    line address ``addr[39:6]`` of a cleanup
============== ===== ===== =====================================================

2.5 External-memory ports
-------------------------

Line reads and dirty-line write-backs leave on ``ext_req_``, and read data
returns on ``ext_rsp_``. Their signals are given in the following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
ext_req_valid  out   1     request beat valid
ext_req_ready  in    1     accepted
ext_req_write  out   1     0 line read (one beat), 1 write-back (two beats)
ext_req_addr   out   34    line address ``addr[39:6]``
ext_req_data   out   256   write-back beat, 0 for a read
ext_req_last   out   1     last beat of the request
ext_req_tid    out   4     ``{epoch, entry}``
ext_rsp_valid  in    1     read beat valid
ext_rsp_ready  out   1     accepted
ext_rsp_data   in    256   read beat
ext_rsp_last   in    1     1 on the second beat
ext_rsp_tid    in    4     ``ext_req_tid`` of the read
============== ===== ===== =====================================================

2.6 APB port
------------

The register port is an APB slave on ``pclk``. Its signals are given in the
following table.

============== ===== ===== =====================================================
Port           Dir   Width Description
============== ===== ===== =====================================================
apb_sel        in    1     select
apb_enable     in    1     access phase
apb_write      in    1     1 write, 0 read
apb_addr       in    12    byte address, bits [1:0] ignored
apb_wdata      in    32    write data
apb_rdata      out   32    read data, valid with ``apb_ready``
apb_ready      out   1     access complete
apb_slverr     out   1     access failed, valid with ``apb_ready``
============== ===== ===== =====================================================

3 Requests and answers
======================

3.1 Commands
------------

The commands on ``req_cmd`` are given in the following table. Every request
whose ``addr[39:34]`` differs from ``segment``, and every request with a
reserved command, is answered with an error and has no other effect. An
erroneous line read is answered on the line channel, with two beats of zero
data and ``rsp_error`` on both. Any other erroneous request is answered on
``rsp_ack_`` with status 2.

===== ========= ============ ==================================================
Code  Command   Answered on  Effect
===== ========= ============ ==================================================
0     READ      ``rsp_``     reads a data line, and the requester becomes a sharer
1     READ_INS  ``rsp_``     reads an instruction line, the requester becomes a
                             sharer and the line is marked as code
2     WRITE     ``rsp_ack_`` writes the bytes of ``req_be`` in the word at
                             ``addr[5:3]``
3     LL        ``rsp_ack_`` returns the 32-bit word at ``addr[5:2]`` and the
                             line's reservation key
4     SC        ``rsp_ack_`` with the line's key in ``data[63:32]``, writes
                             ``data[31:0]`` to the word at ``addr[5:2]``
5-7   reserved  ``rsp_ack_`` error
===== ========= ============ ==================================================

``addr[2:0]`` is ignored by every command. A WRITE with ``req_be`` zero is
performed as a write of no bytes. The line is fetched, the sharers get an
update with ``coh_be`` zero, and the answer is status 0.

3.2 Line reads
--------------

A line read is answered with two beats, beat 0 first, both with the request's
``srcid`` and ``tid``, ``rsp_last`` on the second. The two beats of one
answer leave in consecutive transfers of the channel, with no other answer's
beat between them. Answers to different requests, of one requester or of
several, may leave in any order, and are matched by ``srcid`` and ``tid``.

The requester is added to the line's sharers. It is added again when it is
already listed, because its cleanup of an earlier copy may still be on its
way (4.2). A line counts at most 511 copies. A read of a line that already
counts 511 is performed only after a cleanup of that line has arrived, so
every copy receives the updates or the broadcast of a later write.

3.3 Writes
----------

A WRITE or a successful SC changes the line in the slice and marks it dirty.
If the line has sharers, every sharer, the writer too if it is one, is sent
one update for each time it is listed, or the line gets one broadcast
invalidate if it is a code line or has more than four sharers (4.1). The
write is answered on ``rsp_ack_`` only after the last acknowledgment that it
waits for has arrived. A write to a line with no sharers is answered once it
is performed. A write with a broadcast can be answered before the broadcast
leaves ``coh_``, once the cleanups that it counts have arrived. The broadcast
then drops the copies read after the write, and they end with cleanups as
usual.

3.4 LL and SC
-------------

The slice keeps up to 16 reservations, each a line address and a 32-bit key.
Keys come from one counter that is cleared by a core reset and counts up by
one for each new reservation. The first key after a reset is 1.

- LL to a reserved line returns that reservation's key and keeps it. LL to a
  line without a reservation makes one with a new key. When all 16 are in
  use, the oldest reservation is replaced.
- SC whose key equals the reservation of its line is performed as a WRITE of
  the four bytes at ``addr[2]``, removes the reservation and is answered with
  status 0.
- SC without a reservation or with another key writes nothing and is
  answered with status 1.
- A WRITE to a reserved line removes its reservation.

Reservations are looked up and changed in the order in which requests are
accepted on ``req_``.

3.5 Order
---------

Requests to one line are performed in the order of their acceptance on
``req_``. A read therefore returns the line with every earlier accepted write
and successful SC to it, and with none of the later ones. Requests to
different lines are performed in any order. This is the rule that the
reference model (``model/memcache_model.sv``) implements, as one flat memory
changed in acceptance order.

3.6 Latency and throughput
--------------------------

A read hit without contention has its first beat on ``rsp_`` in cycle 7,
where cycle 0 is the cycle of its transfer on ``req_``. The limit is cycle 9.

The sustained rate is measured by the testbench's workload run over 2,400
requests, every one a hit, with requests going to the banks in turn
(``addr[6]``) and writes going to lines without sharers, over the middle 80%
of acceptances. With its two banks the slice sustains at least 0.79 requests
per cycle in every order given in the following table, and the lowest rate
of the random orders and of writes alone is the figure that the limit
judges (0.886).

===================================================== ========= =========
Order                                                  2 banks   4 banks
===================================================== ========= =========
reads and writes in pairs in each bank, the two banks  1.000     1.000
half a period apart
reads and writes alternating in each bank              1.000     1.000
pairs in each bank, both banks in step                 1.000     1.000
random order, half of the requests line reads          0.886     0.953
random order, a quarter of the requests line reads     0.992     1.000
writes alone                                           1.000     1.000
===================================================== ========= =========

With half of the requests line reads the line channel carries one beat per
cycle at one request per cycle, so a random order falls below that rate
with four banks. The slice stops accepting while the request at the head of
its ingress waits for a full bank queue, whichever bank the next request
addresses.

4 Coherence
===========

4.1 Messages of the slice
-------------------------

The slice sends three kinds of message, each to one destination or to all
L1s. They are given in the following table.

========== ============================ =================================== ========================
Kind       When                         Destination                         Answered by
========== ============================ =================================== ========================
update     write or successful SC to a  each sharer pointer, once for each  an acknowledgment from
           data line with at most four  time the pointer is listed          each destination
           sharers
invalidate victim of a miss with at     each sharer pointer                 one cleanup of the line
           most four sharers, data line                                     for each sharer counted
broadcast  write or successful SC to a  all L1s (``coh_dest`` 0)            one cleanup of the line
           code line or one with more                                       for each sharer counted
           than four sharers, or the
           victim of such a line
========== ============================ =================================== ========================

A line with more than four sharers is kept in broadcast mode, and its
``code`` bit is set, until its count returns to 0. After a broadcast the line
has no sharers and ``code`` is cleared.

4.2 Obligations of the L1s
--------------------------

The slice relies on the L1s for the following rules. The testbench models
its L1s by them.

1. An L1 reads a line only when it does not hold it. Each copy that it gets,
   a copy used once under rule 4 included, ends with exactly one cleanup of
   the line: when the L1 evicts it, when an invalidate or a broadcast drops
   it, or after its single use.
2. An L1 changes its copy only when an update arrives, never at its own
   write, so that every copy follows the order of the slice.
3. An L1 acknowledges every update addressed to it, whether it holds the
   line or not. It answers an invalidate or a broadcast only when it holds
   the line, by dropping the line and sending a cleanup, and it never
   acknowledges either of them.
4. An L1 that receives a coherence message for a line for which it has a read
   outstanding answers an update as in rule 3 and leaves an invalidate or a
   broadcast unanswered. It uses the data of that read once when it comes,
   does not keep it, and then sends a cleanup of the line.
5. An L1 sends its acknowledgments and cleanups on ``coh_ack_`` in the order
   of the events that caused them, and the network keeps that order for each
   L1.
6. An L1 accepts coherence messages and line answers without waiting for any
   answer of the slice, because an invalidation may wait for the cleanup
   that follows a line answer.
7. An L1 uses a ``tid`` for one outstanding request at a time.

4.3 Cleanups
------------

A cleanup ends one copy of its line. While an invalidation of the line is
pending (the multicast invalidate of a victim, or a broadcast), the cleanup
counts as one of the answers that the invalidation waits for. An
invalidation waits for as many cleanups as the line had sharers when it was
sent, and an acknowledgment never counts for it. In every other case the
cleanup removes one pointer that names its L1 and decrements the count. On
a line in broadcast mode it decrements the count alone. A cleanup of a line
that the slice does not hold, or one that finds no pointer naming its L1 on
a line in pointer mode, changes nothing. Under the rules of 4.2 these happen
only after a core reset.

An acknowledgment whose ``tid`` names no update that waits for it (an old
epoch, or an entry that expects none) is accepted and dropped.

5 External memory
=================

A miss sends one line read. A dirty victim is first read from the data
macros and written back in two beats. The memory is expected to perform
requests to one line in the order in which it accepts them, to answer each
line read with two consecutive beats, beat 0 first, and to send no answer to
a write-back. Answers to different reads may return in any order. The
``tid`` of both ports is ``{epoch, entry}``, where ``entry`` is the index of
the transaction-table entry (0 to 7). Up to eight misses, dirty write-backs
and writes waiting for acknowledgments are in flight at once, one for each
entry.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` resets the core domain alone, and must be held low for three
``clk`` periods plus 0.46 ns or more, or over four rising edges of ``clk``
at the pins (a shorter pulse is a listed miss, see the hand-off notes,
section 11). While it is low, and during the sweep
that follows it, ``req_ready``, ``coh_ack_ready`` and ``ext_rsp_ready`` are
low and ``rsp_valid``, ``rsp_ack_valid``, ``coh_valid`` and ``ext_req_valid``
are low. The sweep writes every directory row invalid, 64 rows in each tag macro,
and ends within 80 cycles of the release. All transactions, reservations and
dirty data are lost, the event counters are cleared and the epoch bit of
``tid`` flips. L1 copies of the slice's lines are dropped by the cluster's
reset. Acknowledgments and external read data of the old epoch that arrive
after the sweep are accepted and dropped. APB accesses during the core reset
and sweep complete with ``apb_slverr`` after one wait state, and a write has
no effect. An access that the registers answered before the reset completes
with that answer, or with ``apb_slverr`` if the reset follows the answer by
less than one ``pclk`` period.

When ``presetn`` is still low at the release of ``rst_n``, as at power-up,
the epoch bit is set to 0 instead of flipping. At power-up ``rst_n`` must
therefore be released before ``presetn``. A later reset of both domains
releases ``presetn`` first and ``rst_n`` at least two ``clk`` cycles later,
so that the epoch bit flips (integration notes, section 4).

With ``test_mode`` at 1 the reset synchronizers are transparent, so the
release of ``rst_n`` reaches the logic at once and ``req_ready`` rises
exactly two cycles earlier than with ``test_mode`` at 0.

6.2 APB reset
-------------

``presetn`` resets the APB bridge alone, and must be held low for three
``pclk`` periods plus 0.36 ns or more. While it is low ``apb_ready`` is low.
Registers keep their values, and core traffic is not disturbed.

6.3 First cycle
---------------

A request may be presented in the first cycle in which ``req_ready`` is high
after a reset, and an APB access in the first ``pclk`` cycle after
``presetn`` rises.

6.4 Resets of the ``memcache_reset_eco`` database
--------------------------------------------------

The ``memcache_reset_eco`` database (850 MHz) was built on the layout
before the bank and register mends and does not ship. It closes its ports
with the synchronized reset instead of the raw pin. Sections 6.1 to 6.3 hold
for it except for the timing of the ports and the minimum pulse, which are
given here.

The first synchronizer stage samples ``rst_n`` at each rising edge of
``clk``. Let edge *s* be the first edge at which it samples the pin low.
The second stage is then high from edge *s* + 1, and the logic behind the
core ports takes its reset at edge *s* + 2 and at every later edge while the
second stage stays high. The valid and ready outputs of every core port
(``req_ready``, ``rsp_valid``, ``rsp_ack_valid``, ``coh_valid``,
``coh_ack_ready``, ``ext_req_valid`` and ``ext_rsp_ready``) are low from
edge *s* + 1 on, so no transfer takes place at edge *s* + 2 or at any later
edge while the logic is in reset. A transfer that takes place at edge
*s* + 1 or earlier is in flight at the reset and is lost with the other
transactions in flight. A port's valid or ready can therefore fall after
edge *s* + 1 without a transfer, and the neighbour must accept that.

Let edge *l* be the last edge at which the first stage samples the pin low.
The logic takes its last reset at edge *l* + 2, and the ports follow their
registers again from edge *l* + 2 on. The sweep then keeps ``req_ready`` low
as in section 6.1.

Edge *s* is the first or second edge after the pin falls, as the pin reaches
the first stage after its delay and setup, so the ports close two or three
edges after the pin. With ``test_mode`` at 1 the logic follows the raw pin
through the synchronizer's bypass and enters reset before the ports close,
which still happens from edge *s* + 1.

A pulse of any width that the first stage samples at one edge or more resets
the domain as a long pulse does. A pulse that the first stage never samples
changes nothing, at the ports or inside. There is no minimum pulse width, and
no path runs from ``rst_n`` to a port in any mode.

``presetn`` acts on the APB bridge and ``apb_ready`` in the same way,
counted in ``pclk`` edges.

The epoch rule of section 6.1 is unchanged. Because the slice cannot tell a
power-up from a later reset of both domains, the release order of the two
resets decides the epoch, as given in the following table. The integration
notes, section 4, give the sequence.

=============================== ============================= ================
Reset of both domains           Release order                 Epoch bit
=============================== ============================= ================
at power-up                     ``rst_n`` first, ``presetn``  set to 0
                                at least four ``clk`` cycles
                                later
after power-up                  ``presetn`` first, ``rst_n``  flips
                                at least two ``clk`` cycles
                                later
=============================== ============================= ================

7 Registers
===========

Registers are 32 bits wide and live in the ``clk`` domain. An access takes a
few cycles of each clock through the bridge's handshake. An access to an
address not in the table completes with ``apb_slverr``, and a write to it has
no effect. A write to a read-only register, or to ERROR_ADDR_HI without bit
31, has no effect and completes without ``apb_slverr``. The registers are
given in the following table.

======= ================ ====== ===============================================
Offset  Name             Access Contents
======= ================ ====== ===============================================
0x000   ID               RO     0x4D430001
0x004   STATUS           RO     [0] sweep done, [11:8] live transaction
                                entries, [20:16] reservations in use
0x008   ERROR_ADDR_LO    RO     ``addr[31:0]`` of the first request accepted
                                on ``req_`` that is answered with an error
                                since the log was cleared
0x00C   ERROR_ADDR_HI    RW1C   [7:0] ``addr[39:32]``, [15:8] ``srcid``,
                                [18:16] ``cmd``, [31] valid, and writing
                                1 to [31] clears the log
0x010   READ_HITS        RW     line reads that hit
0x014   READ_MISSES      RW     line reads that missed
0x018   WRITES           RW     WRITE and successful SC performed
0x01C   SC_FAILS         RW     SC answered with status 1
0x020   BROADCASTS       RW     broadcast invalidates sent
0x024   WRITE_BACKS      RW     dirty victims written back
0x028   ERRORS           RW     requests answered with an error
======= ================ ====== ===============================================

Counters count up by one for each event and wrap. Each READ and READ_INS
counts once in READ_HITS or READ_MISSES: as a miss if its own lookup fetched
the line, otherwise as a hit. A write sets a counter to
the written value and wins over the events of its cycle. Clearing the log
sets every field of ERROR_ADDR_LO and ERROR_ADDR_HI to 0. All registers are
cleared by a core reset.
