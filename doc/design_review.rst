..
   ===========================================================================
   design_review.rst : review findings of the memcache plan
   ===========================================================================

=================================
Memory-Cache Slice Design Review
=================================

1 Findings
==========

The plan of the slice was reviewed twice before design work, by working
concrete cases through it and recomputing its budgets. The first review found
R1 to R10, and a review of the corrected plan found C1 to C6. M1 and M2 are
flaws of the port contract that the protocol models found before the bank
and table RTL was written. Their fix makes cleanups the only answer to an
invalidate or a broadcast, which replaces the acknowledgments named in the
fixes of R1 and C3. Every finding below was shown with a failing case, every
fix is part of the Memory-Cache Slice Specification, and no requirement was
relaxed. A finding is serious when data, order or progress can be lost or a
target is missed by far, and moderate otherwise.

The findings, their fixes and the runs that cover them are given in the
following table.

==== ======== ============================== ============================== ==============================
Case Severity Failing case                   Fix                            Covered by
==== ======== ============================== ============================== ==============================
R1   serious  The L1s evicted lines without  The L1s send a cleanup for     Message model run with a
              notice, so sharer counts only  every eviction, so the count   cleanup racing a broadcast and
              grew. Most victims and every   is exact. Lines with up to     an update (``make model``).
              contended lock line            four sharers use multicast. A  Bench runs with overflowed
              overflowed, and each broadcast broadcast waits for the line's lines, code lines and victims
              waited for 256 acknowledgments count, and a cleanup that      with sharers (``test=basic``).
              at one per cycle. At a 2% miss meets it counts as its L1's
              ratio the slice fell to about  acknowledgment.
              0.2 requests per cycle.

R2   serious  A core stores eight words to a Each bank has a wait buffer    Bench run that keeps one line
              new line. The first store      that takes requests to busy    busy in one bank while loading
              misses, the second waits at B0 lines out of its queue. The    the others, and measures their
              and the third fills the bank   ingress stalls only for a full throughput (``test=banks``).
              queue. The in-order ingress    queue of the addressed bank.
              then stops every bank for the
              whole miss.

R3   serious  A write takes its entry in B1  B0 holds a request to the line Pipeline model run
              while a second request to its  of the lookup in B1. A refused (``make model``). Directed
              line leaves B0, or a refused   lookup and every later request bench test of back-to-back
              write is overtaken by a        to its line go to the wait     writes and reads to one line
              younger read of its line. The  buffer and replay in arrival   behind a live entry
              read misses the write's data,  order.                         (``test=order``).
              and two stores of one core
              land in the wrong order.

R4   serious  All eight ways of a set have   Victim choice skips every way  Pipeline model run
              sharers. Miss A takes way 3    named by a live entry. With    (``make model``). Bench test
              and waits for a broadcast, and all eight live, the miss       with nine concurrent misses to
              a later miss B in the set      parks.                         one set (``test=order``).
              takes way 3 again. Both
              refills write way 3, and a
              dirty line is lost.

R5   serious  Reads to banks 0 and 1 one     Each bank has a six-beat       Sustained workload run
              cycle apart deliver four beats response FIFO, and B0 issues a measuring requests per cycle
              in two cycles into one output  read only with two beats free. (``test=workload``). Bench test of
              register per bank, and a beat  LL is answered on              back-to-back reads to adjacent
              is overwritten. LL answers on  ``rsp_ack_``, which carries 64 banks with ``rsp_ready`` held
              the line channel raise its     data bits.                     low (``test=banks``).
              load to 1.5 beats per cycle.

R6   serious  The request port had no field  A 32-bit key from one counter  Bench tests of contended
              for the key of an SC, and an   of the slice. A write or       LL/SC, SC with a stale key and
              8-bit key repeated after 256   successful SC removes the      SC after another core's write
              reservations, so an SC could   reservation. SC carries its    (``test=basic``).
              succeed on a changed line.     key in ``data[63:32]`` and its
                                             word in ``data[31:0]``.

R7   serious  Acknowledgments and read data  The ``tid`` on ``coh_`` and    Core reset in mid-traffic with
              sent before a core reset       ``ext_`` carries an epoch bit  acknowledgments and external
              arrive after the sweep from    that flips at every core       responses delayed past the
              clusters that were not reset.  reset. Traffic of the old      reset (``test=core_reset``).
              They complete or fill a new    epoch is accepted and dropped.
              entry with the same ``tid``.

R8   moderate Counted with the macro access, The issue mux drives the tag   Latency probe of the sustained
              the first beat of a read hit   address, so the tag read ends  workload run,
              left in cycle 8, or 9 after a  B0, and a rule per bank        ``bench_read_hit_latency_cycles``
              wait for a global slot, so no  replaces the global slot. The  at most 9 (``test=workload``).
              cycle was left for a register  first beat leaves in cycle 7
              on a long wire.                of the 9 allowed.

R9   moderate A segment register in the core The segment number comes from  Reset runs with an access in
              domain was cleared by a core   the static input               the first cycle after each
              reset, so requests from other  ``segment[5:0]``.              reset (``test=core_reset, test=apb_reset``).
              clusters got errors until                                     Four-state simulation after
              software wrote it again.                                      reset (``make four-state``).
              Before its first write the
              compare read X.

R10  moderate A macro clock lead of 50 ps    The macro clock leads the      Clock report of every routed
              built at the slow corner       registers that feed it by at   run (``flow/report_clock.tcl``):
              shrinks to about 26 ps at the  least 45 ps at the fast        least lead 55.8 ps at the fast
              fast one. From an SLVT         corner, about 85 ps at the     corner in run J3.
              register the hold slack at a   slow one. Setup into the       Sign-off hold at the fast
              macro input is then about -12  macros keeps over 500 ps of    corner (``sign-off, run J3``).
              ps, and some 6,400 macro       slack.
              inputs would need hold
              buffers.

C1   serious  L1s 1 to 5 read a line. The    The fifth sharer also sets     Directed bench test of five
              pointers hold 1 to 4 and the   ``code``, which serves as the  readers, one cleanup and a
              count is 5. The cleanup of L1  broadcast flag of the line and write, checking every copy
              1 brings the count to 4 and    is cleared only when the count (``test=review``).
              the entry looks exact. L1 2    reaches 0.
              writes, and L1 5 keeps a stale
              copy.

C2   serious  Two L1s write one shared line  Updates go to every pointer,   Message model run with two
              at the same time. Each is left the writer's too, and an L1    writers of one line
              out of its own update and      changes its copy only when an  (``make model``). Bench test of
              changes its copy at its write, update arrives.                simultaneous writes by two
              so the two copies end with                                    sharers, comparing all copies
              different words.                                              (``test=review``).

C3   serious  A read hit waits in B4 behind  An L1 that receives a          Message model run with an
              a low ``rsp_ready``. A write   coherence message for a line   update and a broadcast
              to the line broadcasts, and    with a read outstanding uses   overtaking read data
              the reader, which does not     the read data once, does not   (``make model``). Bench test
              hold the line yet, stays       keep it, and sends a cleanup,  holding ``rsp_ready`` low
              silent and then installs the   which completes a pending      across a write to the line
              old line. The write waits      broadcast.                     being read (``test=review``).
              forever for its last
              acknowledgment.

C4   serious  With the table full, a write   Entries are granted through    Pipeline model run with the
              hit with sharers has no entry  one arbiter. Every lookup that table full (``make model``).
              for its ``tid`` and            needs an entry and has no      Bench test with more
              acknowledgment count. A miss   grant parks, write hits        outstanding misses and shared
              parked for a full table waits  included. Parked requests      writes than entries, across
              for its own line's entry to    replay when any entry retires, all banks (``test=review``).
              retire, which never happens.   oldest first.
              Two banks can claim one free
              entry in the same cycle.

C5   serious  Six L1s read line X, which     A cleanup never waits in the   Bench test in which one line
              puts it in broadcast mode, and wait buffer. B0 issues it      is read by six L1s while
              writes to X fill the bank's    ahead of the queue, also with  writes to it fill the wait
              wait buffer behind a write     the buffer full, and B2        buffer and the readers'
              that broadcasts. The readers'  settles it by the first rule   cleanups arrive
              cleanups reach the bank while  of the cleanup table           (``test=order``). Random runs
              the buffer is full. A cleanup  (specification, section 5.3)   with evictions
              that had to park would wait in that applies.                  (``test=random``, seeds 2, 3
              the cleanup register and hold                                 and 9) and the core reset in
              ``coh_ack_`` behind it, so the                                mid-traffic
              broadcast would never get its                                 (``test=core_reset``).
              answers and the slice would
              stop.

C6   serious  Victim Y has sharers A and B.  An L1 answers an invalidate or Message model run over every
              A evicts Y as the invalidate   a broadcast only when it holds order of an eviction, a read
              to A is sent, or has a read of the line, with a cleanup, and  answer and an invalidate, with
              Y outstanding. The slice       never with an acknowledgment.  the count of each invalidation
              counts A's cleanup as its      Every cleanup of a line under  checked exactly
              acknowledgment, and A also     invalidation counts as one     (``make model``). Directed
              acknowledges the invalidate.   answer, so each L1 in the      bench test of the read order,
              The invalidation ends on two   line's count answers exactly   in which the victim's sharer
              answers from A while B still   once.                          answers once, with the cleanup
              holds Y, and B keeps a copy                                   after its single use
              that no pointer names, which a                                (``test=review``).
              later write of Y leaves stale.                                Directed bench test of the
                                                                            eviction order, in which one
                                                                            of two sharers evicts the
                                                                            victim under its invalidate
                                                                            and the miss waits for the
                                                                            other (``test=review``), and
                                                                            its run on a copy that counts
                                                                            such a cleanup twice
                                                                            (``make bench-bad-victim``).

M1   serious  L1 A reads X as instructions   An L1 answers an invalidate or Message model run
              and writes it. A evicts X      a broadcast only when it holds (``make model``). Directed
              before the broadcast reaches   the line, with a cleanup and   bench test that holds the
              it, and its cleanup completes  never with an acknowledgment.  broadcast to A until A has
              the write. A reads X again,    Acknowledgments answer updates read X again (``test=review``).
              the old broadcast then         only.
              arrives, and A acknowledges it
              under the retired ``tid``. The
              acknowledgment is counted for
              a new transaction of that
              entry, and A's new pointer
              stays while A holds nothing,
              so the next broadcast of X
              waits forever.

M2   serious  L1 B reads Y, and its answer   Every cleanup of a line under  Message model run
              is held in the network. A's    invalidation counts as one     (``make model``). Directed
              miss takes Y as victim, B      answer of it, and an           bench test that holds B's line
              acknowledges the invalidate    invalidation waits for as many answer across the eviction of
              because its read is            cleanups as the line's count   Y, then reads and writes Y
              outstanding, and Y is evicted. when it was sent.              from B (``test=review``).
              B uses the answer once, sends
              a cleanup, reads Y again and
              is added. The old cleanup then
              removes the new pointer, and a
              write by B leaves B's copy
              stale.
==== ======== ============================== ============================== ==============================

2 Review of the First Full Pass
===============================

The layout of the first full pass (four banks, run I3) was read as a
hand-off would read it, from the run records, constraints, floorplan script,
pictures and pending list, with no flow run. It found L1 to L6. The findings,
their fixes and the runs or tests that closed them are given in the
following table.

==== ======== ============================== ============================== ==============================
Case Severity Finding                        Fix                            Closed by
==== ======== ============================== ============================== ==============================
L1   serious  Four banks synthesized to      ``BANKS`` = 2 (commit          Synthesis of run J3: 58,222
              83,700 cells and placed at     ``dd31a04``), with its own     cells. Placement: 73,228
              100,192 against about 52,000,  floorplan of four macro column cells without taps. Workload
              because the throughput bound   pairs (specification, section  run at two banks: 0.800
              assumed four banks.            10). The bound is 0.79.        requests per cycle. The locked
                                                                            die-area goal is pending as a
                                                                            misstated limit.

L2   serious  About 18,000 hold buffers,     Chains are stitched again by   Hold buffers by path in run
              mostly on scan shift paths,    clock-tree leaf after the      record 008: shift-path
              because chains were stitched   tree, ahead of the repair      buffers 11,068 without the
              by location across leaves.     (``flow/scan_restitch.tcl``).  restitch (J1), 683 with it
                                                                            (J2) and 1,193 in J3; 5,242
                                                                            in all in J3.

L3   moderate The layout of the current      A whole run with ``--record``  Recorded whole sign-off run on
              commit had no whole sign-off   on the final base, the audit   run J4 (run record 009):
              run, the timing audit ran out  in its own run, and signals    SIGNOFF OPEN on the M4.S.2
              of time, one V0.M1.AUX.3       routed from M2 up, so that no  tool item and the die-area
              marker stood and the record    M1 patch meets a cell's V0     goal only, with the timing
              was empty.                     (commit ``980517b``).          audit passed in both modes
                                                                            and ``runs/signoff.csv``
                                                                            written. DRC of J3 and J4.

L4   moderate 25 of 30 mutants caught, bar   A round of the banks run holds Sign-off mutant draw: 26 of
              26.                            misses in both banks over      30, 20 of 20 in control.
                                             every entry and slot and fails
                                             when hits slow.

L5   moderate Two cases of the second review Rows C5 and C6 above.          This table.
              had no row in this table.

L6   moderate The testbench ran on an open   The team's simulator is the    ``make bench``, bench-banks4,
              simulator by default.          default of every testbench     bench-bad and bench-bad-victim
                                             target. It failed no run, so   in CI. The simulator failed no
                                             no stand-in is kept.           run.
==== ======== ============================== ============================== ==============================

3 Review of the Functional ECO
==============================

The functional ECO of the 850 MHz database (Memory-Cache Slice
Specification, section 15) was reviewed twice before the layout was patched. The
plan's review found E1 to E3. A second reviewer, who had no part in the
change and read only the requirements and the change's plan, found F1 to F8.
Each was shown with a failing case worked edge by edge.

The findings, their fixes and the runs that cover them are given in the
following table.

==== ======== ============================== ============================== ==============================
Case Severity Failing case                   Fix                            Covered by
==== ======== ============================== ============================== ==============================
E1   serious  A pulse that falls just after  The minimum is stated from the Pin, stage and port delays of
              the first stage's sampling     routed layout in the           the routed layout (``make
              instant is sampled one edge    Memory-Cache Slice Interface   reset-pulse``, run record
              later, so the three edges that Specification, sections 6.1    017). Runs short_reset1 and 2
              releases 1.0 and 1.1 asked for and 6.2. memcache_reset_eco:   and core_pulse1 to 3 of the
              can be one short, and the      ports gated with the last      patched bench, which fail on
              ports reopen before the logic  stage alone, with no minimum.  the RTL without the patch (run
              is reset.                                                     record 015).

E2   serious  A pulse that spans no edge     No raw reset pin reaches a     make reset-eco-raw-reset: no
              resets nothing, but the        port in memcache_reset_eco, in port in the fan-out of either
              raw-pin gate drops valid or    any mode. The presetn to       pin, and 8 in the 850 MHz
              ready at the port while the    apb_ready exception goes with  database. Runs core_pulse0 and
              registers behind it go on, so  the path.                      apb_pulse0. Sign-off's
              a request is lost or taken                                    crossing check of
              twice.                                                        memcache_reset_eco.

E3   serious  A warm reset of both domains   The reset order of the         Run warm_reset (passes). make
              released as at power-up sets   integration notes, section     reset-eco-bench-bad: with
              the epoch to 0, and read data  4.1: at power-up rst_n first,  rst_n released first the new
              owed from before the reset     later presetn first. Without a miss is filled with the stale
              with epoch 0 fills a new miss  power-on reset the slice       data.
              on the same entry.             cannot tell the two cases
                                             apart.

F1   serious  The epoch is one bit: a second None in the RTL. The           Not covered by a run. Listed
              core reset inside the first    integration notes, section     in the hand-off notes, section
              one's sweep flips it back, and 4.1, require that rst_n is not 11.
              an answer owed from two resets asserted again until the
              back carries the current       answers owed at the previous
              epoch.                         core reset have arrived.

F2   moderate The epoch flips at the first   None needed: coh_ack_ready and Runs coherence_reset and
              edge after the release, and a  ext_rsp_ready stay low through warm_reset: old-epoch answers
              stale answer taken at that     the sweep, at least 64 cycles  after the sweep are dropped.
              edge would be compared with    after the epoch flips.
              the old epoch.

F3   moderate The plan said the ports close  The interface specification,   Runs core_pulse1 to 3 count
              one or two edges after the     section 6.4, counts from the   the transfers taken at edges s
              pin; they close two or three   first edge that samples the    and s+1.
              edges after it falls.          pin low, and the integration
                                             notes give two or three edges.

F4   serious  A core reset alone can cut a   None in the RTL, in every      Not covered by a run. Listed
              write-back or a line answer    release. The integration       in the hand-off notes, section
              between its two beats, and a   notes, section 4.1, require    11.
              memory port that is not reset  the memory controller's port
              joins the first beat to the    to be reset with rst_n.
              next transfer.

F5   moderate The new paths from the last    Timed in the ECO, which        Routed slack of the eight
              synchronizer stage on the west repairs any miss before        ports at SS, 36.0 ps or more
              edge to the south-edge ports   routing again.                 on the router's extraction
              were not timed in the plan.                                   (run record 015). The sign-off
                                                                            timing of memcache_reset_eco.

F6   minor    The power-up order gave no gap At least four clk cycles       The four-state run releases
              between the release of rst_n   (interface specification,      presetn 21.7 ns after rst_n.
              and of presetn.                section 6.4).                  The minimum gap is not
                                                                            simulated.

F7   minor    The negative warm-reset run    It starts from epoch 0 and     make reset-eco-bench-bad.
              could pass from epoch 1, and a runs outside sign-off's bench.
              run written to fail would fail
              sign-off's bench.

F8   minor    The plan gave no instance      Only the new cells are         make reset-eco-count: 0
              count, and a whole refill or a legalized. Fill is placed      changed, 16 added, 15 removed
              new supply grid would break    again, the supplies are only   of 80,738. make
              the frozen layout.             connected, and the macro clock reset-eco-lead: 55.8 ps.
                                             lead needs no mend.            Sign-off's frozen check.
==== ======== ============================== ============================== ==============================

4 Findings after the Freeze
===========================

Simulation of the frozen RTL at two and four banks found G1 and G2, and a
measurement of the sustained rate over several request orders found G3.
Each is mended in the RTL laid out by runs M1 to M3 (Memory-Cache Slice
Specification, section 14). The findings, their fixes and the runs that
cover them are given in the following table.

==== ======== ============================== ============================== ==============================
Case Severity Failing case                   Fix                            Covered by
==== ======== ============================== ============================== ==============================
G1   serious  Re-reads with cleanups held in A read that finds the count of Run sharer_overflow, and make
              the network take one line past its line at 511 parks until a  bench-bad-sharers on a copy
              512 copies. The count stopped  cleanup of that line passes    whose count stops at 511. The
              at 511, so a copy was lost and the bank (specification,       run is not in sign-off's
              a later write reached no copy. section 3.1).                  bench, which holds 12 runs.

G2   serious  A short core reset just after  The registers keep a flag that Run apb_answer at 61 pclk
              the registers' acknowledgment  only the fall of the           phases, checking the answer
              made them answer the held      synchronized request clears,   from the acknowledgment to
              request again and rewrite the  so the answer is written once  the request's fall, and make
              answer while the bridge could  per request (specification,    bench-bad-apb on a copy
              take it.                       section 8).                    without the flag. It probes
                                                                            the design and runs outside
                                                                            sign-off's bench.

G3   serious  Two banks sustained 0.667      Six-beat response and          The workload run's six
              requests per cycle on writes   three-entry answer FIFOs, and  orders, judged on the lowest
              alone and about 0.68 in a      a hit write's beats handed to  of the random orders and
              random order, against 0.79.    the queue in its own cycle     writes alone (0.886), in
                                             (specification, section 4.1).  sign-off's bench. The FIFO
                                                                            room check of RTL runs, and
                                                                            make bench-bad-room on a
                                                                            copy whose missing writes
                                                                            hand back their beats.
==== ======== ============================== ============================== ==============================
