..
   ===========================================================================
   011_release_and_mutant_tests.rst : ECO release run and surviving mutants
   ===========================================================================

==========================================================
Run 011: Release Run of the ECO and the Surviving Mutants
==========================================================

1 ECO release run
=================

The ECO's release run of record 010 was stopped by the machine's memory
limit, so it was made again as the only whole run on the machine, on commit
``bcfc7e2``. A function run of sign-off and a CI rehearsal (section 2) ran
beside it. That commit changes only documents and run records against
``f4f9ccc``, so the databases in ``build/`` were those of record 010, and
sign-off's rebuilt check passed (5 of 5). The run is given in the following
table.

========== =============================================================== ============================= ==============
Run        Command                                                         Folder                        Ended
========== =============================================================== ============================= ==============
ECO rel.   ``signoff run signoff/memcache_eco.toml --release -j 8``        ``build/signoff/eco_release`` SIGNOFF FAIL
========== =============================================================== ============================= ==============

The run took 4 h 12 min and ended in SIGNOFF FAIL: 28 checks passed, and
only the three items of ``signoff/pending`` failed, because a release
fails every pending item. Its verdict line and failed items were:

::

   SIGNOFF FAIL memcache_eco (not signed off): 28 passed; failed: frozen,
         drc, goals; not applicable: antenna, levels, faults
   ERROR frozen  error run: frozen.start is the final layout itself
                 [open: tool: ...]
   FAIL  drc     fail rule/M4.S.2: 526 of 'Min. horizontal spacing between
                 M4 : 40nm' ... [open: tool: ...]
   FAIL  goals   fail die_area_um2/max: 1.3238e+05 (at most 1.315e+05)
                 [open: the limit misstates the requirements ...]
   PASS  record  18 of 18 items passed

Both tool items were tried again in this run, on sign-off 1.6d, and gave
what they gave in record 010. Every figure equalled that of the ECO's
recorded whole run: setup +44.0 ps at the slow corner and hold +7.0 ps at
the fast one in the functional mode, 115.2 mW, and 2.33% of drop on VDD.
The timing audit passed in both modes. The slack of each mode and corner is
given in the following table (ps for the functional mode, ns for setup in
the shift mode).

====== ============ ============ ============ ============ ============ ============
Mode   Setup SS     Hold SS      Setup TT     Hold TT      Setup FF     Hold FF
====== ============ ============ ============ ============ ============ ============
func   +44.0        +32.5        +203.4       +16.9        +290.8       +7.0
shift  +4.559 ns    +32.5        +4.667 ns    +16.9        +4.731 ns    +7.0
====== ============ ============ ============ ============ ============ ============

The verdict lines and the worst paths are in
``J4_eco_release_signoff_excerpt.txt``.

2 Surviving mutants
===================

Sign-off's mutant draw catches 26 of its 30 mutants. Each of the four
survivors was traced to the behaviour that it could change at the ports,
and the testbench got two new tests, ``reservations`` and
``coherence_reset``. Both join the sign-off bench, whose 16 runs pass (a
function run of lock, design, bench, coverage and mutants on commit
``b3f0799``, 4 threads). The same draw still gives 26 of 30, because the
one survivor that a test can reach needs a run far longer than the bench
allows. ``.ci/run`` in a clean clone of commit ``5480bce``, which runs the
new targets, passed in 23 min 51 s beside the release run. The survivors and
what was found are given in the following table.

====== ================================== ========================================== ==================================
Number Mutant                             Finding                                    Test
====== ================================== ========================================== ==================================
2      key bit 22 of reservation place 4  Keys count from 1 after a core reset, so   ``make bench-keys`` (6.66 million
       stuck at 0                         bit 22 is first set by the 4,194,304th     cycles, 17 s) catches it on a copy
                                          reservation (Memory-Cache Slice            with the fault
                                          Specification, section 7).                 (``make bench-bad-keys``)
3      reset of the coherence sender's    The flag differs only at the first edge of ``coherence_reset`` resets the
       ``job_sent`` never taken           a core reset while a job leaves, and then  core while updates leave, and
                                          marks a transaction entry that is dead and passes on the mutant
                                          is rewritten at its next allocation.
20     data bit 27 of bank 1's cleanup    A cleanup carries no data (section 5.3),   none
       register stuck at 1                and every reader of a request's data is
                                          gated to other operations.
21     line bit 33 of the refill register Line bit 33 is address bit 39, part of the none
       inverted                           slice's segment (section 1.1), and a
                                          refill reads only line bits 0 to 27.
====== ================================== ========================================== ==================================

For mutants 3, 20 and 21 the evidence is a probe, not a proof. A scratch
copy of the testbench (not committed) counted how often the mutated bit
differed from the clean design and hashed every output port in every cycle.
It ran the twelve bench runs on the clean RTL and on each
mutant. Every run passed on every design, and the hashes were equal,
although the bits did differ (bank 1 issued cleanups in 9 of the 12 runs,
refills occurred in all of them, and in ``coherence_reset`` three reset
edges reached the transaction table while a job was leaving). A mutant of a
refill's tag bit, used as a control, changed the hashes and failed. Sign-off's
own prover gave up on these mutants at its time limit, and no sequential
equivalence proof was run.

3 Short core reset, a listed miss
=================================

``coherence_reset`` has a mode, ``+reset_edges=N``, that holds ``rst_n``
low over N rising edges of ``clk`` in every round. With one or two edges it
fails on the RTL as it stands:

::

   short_reset1: listed miss, fails as recorded: ERROR cycle 439: req_ready
                 rose 0 cycles after the reset, before a 64-row sweep
   short_reset2: listed miss, fails as recorded: ERROR cycle 440: req_ready
                 rose 0 cycles after the reset, before a 64-row sweep

With three edges it passes. The port handshakes are gated by the raw
``rst_n`` alone (``rtl/memcache.sv``), while the logic enters reset through
two plain flops of ``reset_sync`` (specification, section 9.2). A pulse
shorter than the synchronizer reopens the ports before the reset reaches
the registers behind them, so a request taken in that gap is lost and
updates of the old epoch still leave on ``coh_``. The Memory-Cache Slice
Interface Specification (section 6.1) keeps the ports closed while
``rst_n`` is low and through the sweep, and gives no minimum pulse width,
so this is a miss of the RTL. A fix gates the ports with the synchronizer's
stages too, which changes the netlist and so waits for the next revision.
The integration notes (section 4) ask for a pulse of three edges or more in
release 1.0. The bridge closes its APB port on the raw ``presetn`` in the
same way, and a short ``presetn`` pulse was not tested.

The two failing runs stay in CI as ``make bench-short-reset``. It passes
while both fail with the recorded message, and fails when one passes or
fails for another reason, which was seen on a three-edge run and on a wrong
message. The runs are not in the sign-off bench, where a run that fails
fails the bench check of every sign-off run.

4 Not run
=========

The long key run is not in the sign-off bench, which repeats every run on
the netlists and for each mutant, so sign-off's count stays at 26 of 30. No
run of record 011 changed the layout, the views or ``signoff.csv``.
