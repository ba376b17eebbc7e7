..
   ===========================================================================
   016_rtl_mends.rst : bank and register mends, laid out again
   ===========================================================================

=================================================
Run 016: Bank and Register Mends, Laid Out Again
=================================================

1 Cause
=======

Three faults of the frozen RTL were found in simulation, and each held in
the base, the clock-raise ECO and the functional ECO alike (design review,
section 4).

- G1: the sharer count stopped at 511, so re-reads of one line with their
  cleanups held in the network lost a copy past 511, and a later write
  reached no copy.
- G2: a short core reset just after the registers' acknowledgment made them
  take the held request as a new one and rewrite ``bridge_rdata`` and
  ``bridge_err`` while the bridge could take them.
- G3: two banks sustained 0.667 requests per cycle on writes alone and about
  0.68 in a random order, against the 0.79 of the limits. The testbench
  measured only one favourable order.

The bank mend adds 1,293 registers, so the RTL was laid out again in the
same macros, pins and grid rather than patched, and both shipping
databases were built from it.

2 Change
========

The changes, by commit, are given in the following table.

======== =====================================================================
Commit   Change
======== =====================================================================
6b2bdcc  The control registers mark a request as answered. The core reset
         leaves the flag alone and the fall of the synchronized request
         clears it, so a held request is acknowledged again after a reset
         without new answer data.
4ba5e4d  A READ or READ_INS that finds its line's count at 511 parks until
         a cleanup of that line passes B2. The response FIFO holds six beats
         and the answer FIFO three answers, and a WRITE, LL or SC that hit
         in B2 hands its two reserved beats to the queue in that cycle.
191823c  The workload run takes six orders and judges the lowest of the
         random orders and writes alone. The sharer run past 511 copies
         and the APB answer run at 61 ``pclk`` phases were added, with
         copies of the design for their bad cases.
d54eaea  The macro clock lead is mended on the routed design.
======== =====================================================================

The bad cases fail for their reasons: ``make bench-bad-sharers`` ("sharer
count past 511: the write of L1 01 ... was answered ... without a coherence
message, while L1 00 holds a copy") and ``make bench-bad-apb`` (the answer
changed in 36 of 61 phases, "before bridge_req fell").

FIFO sizes were chosen on the worst order, random with half of the requests
line reads, at two banks, with the testbench's workload orders run on trial
copies of the RTL. The trials are given in the following table.

========================================= ===========
Answers and beats                         Worst rate
========================================= ===========
2 answers, any number of beats            0.667
3 answers, 4 beats                        0.69
3 answers, 6 beats                        0.841
3 answers, 8 beats                        0.904
3 answers, 5 beats, early return of beats 0.797
3 answers, 6 beats, early return of beats 0.875
========================================= ===========

A fourth answer changed nothing. The chosen sizes and the sharer mend add
about 646 registers to each bank, and the design has 20,380 (19,087 before).

3 Layout
========

The first layout of the register mend alone (M0) stopped in the flow's clock
report: detailed routing took up to 26 ps off the macro clock leads set on
global routes, and one macro led its registers by 37.2 ps against 45 ps.
``flow/macro_lead.tcl`` now times the routed design on its extracted wires,
moves the tap of every branch under 52 ps up the tree until the gain covers
60 ps, and routes the tap nets again, ahead of the hold repair at the fast
corner. On M0 it moved six taps, and the least lead came to 62.1 ps.

M1 laid out the RTL with both mends. The figures of the routed base and of
the ECO rounds, by the router's timing, are given in the following table.

=========================== ================ ================
Figure                      M1, 820 MHz      M1E, 850 MHz
=========================== ================ ================
cells without taps          82,102           82,102
setup slack at SS           +39.8 ps         +11.1 ps
hold slack at FF            +7.2 ps          +8.8 ps
least macro clock lead, FF  52.0 ps          52.0 ps
taps moved by the lead mend 4 (42.9 ps       none
                            before)
router markers              0                0
cells changed by the ECO    n/a              4 Vt swaps
=========================== ================ ================

Before the ECO, the base timed at 1.1765 ns missed setup by 3.2 ps at the
slow corner on the carry chain of an event counter, and round 1 swapped four
cells to LVT. ``make eco-count`` finds 4 changed and 0 added of 82,102
cells, SLVT 0%. Sign-off's ``frozen`` check now has a start database that
differs from the final one, and passes 10 of 10 items, so its pending tool
row is gone.

The minimum reset pulse of the new layout, from ``make reset-pulse``, is
given in the following table (ps, slow corner, ``req_ready`` and
``apb_ready`` the worst ports).

=================================== ======= =======
Figure                              rst_n   presetn
=================================== ======= =======
pin to first stage                  97.8    62.4
first stage's setup                 44.8    38.4
first stage's clock arrival (early) 556.3   127.9
port register to pin                899.6   331.5
raw pin to port                     117.8   130.4
added to three periods              368.2   173.9
=================================== ======= =======

The notes round these up to 0.37 ns and 0.18 ns. Four rising ``clk`` edges
at 850 MHz leave 394.6 ps. The report takes the raw pin's early arrival at
the port and no common-path credit between the two clock paths, so it is
pessimistic by about 40 ps.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of
``ee63e22`` from 09:50 to 13:24 (3 h 34 min): the rebuild of both databases,
whose views matched the committed sums (10 of 10 files each), the two whole
runs side by side at 6 jobs each, and the project's own checks. Every own
check passed, and every bad case failed as it must. ``make
four-state-netlist`` failed as recorded (843 unknown samples, a listed
miss). The verdicts are given in the following table.

============= ======================================================= ==========
Database      Verdict                                                 Time
============= ======================================================= ==========
memcache      SIGNOFF FAIL: 27 passed; failed: goals; open: drc       12,137 s
memcache_eco  SIGNOFF FAIL: 28 passed; failed: goals; open: drc       11,871 s
============= ======================================================= ==========

The goal that fails is the die area: 133,854 um2 against at most 133,400.
The floorplan script sizes the core from the synthesized cell area at 52%,
and the bank mend's registers made the die 445.824 x 300.240 um, where the
earlier runs had 444.096 x 298.080 um. The drc check stays open on rule
M4.S.2 alone, 520 markers on each database, every one between an SRAM's
signal pin and its own M4 supply bar (``make macro-markers`` and ``make
eco-macro-markers``: 520 of 520 explained). The figures are given in the
following table (``runs/signoff.csv``, and the excerpts
``runs/M1_signoff_excerpt.txt`` and ``runs/M1_eco_signoff_excerpt.txt``).

=============================== ================= =================
Figure                          Base, 820 MHz     ECO, 850 MHz
=============================== ================= =================
setup slack, func, SS           +46.7 ps          +17.0 ps
hold slack, func and shift, FF  +8.5 ps           +8.5 ps
setup slack, shift, SS          +4.505 ns         (slack PASS)
power, workload, TT             114.7 mW          117.4 mW
static IR drop, VDD             12.2 mV (1.74%)   12.7 mV (1.81%)
static IR drop, VSS             8.5 mV (1.21%)    8.8 mV (1.26%)
sustained requests per cycle    0.882             0.882
read-hit latency                7 cycles          7 cycles
mutants caught                  26 of 30          26 of 30
DRC markers (M4.S.2)            520               520
=============================== ================= =================

The worst setup path of the base runs through an event counter's carry
chain, and of the ECO from ``ext_req_ready`` into the skid buffer's clock
gate. The worst hold path is ``apb_wdata[1]`` into the bridge's write data.

A first whole run of the ECO database, from an earlier checkout, stopped its
power and IR checks with an error: its configuration named the workload run
by its old arguments. Commit ``ee63e22`` names it as the bench now calls it,
and the run above used that.

5 Not run
=========

No release run was made, since neither database passes. The layout was not
run again with the die held to 444.096 x 298.080 um, which the goal needs;
that run, and the sign-off of both databases on it, are still to be made.
A CI rehearsal on a clean checkout of ``3919e93`` passed in 19 min 54 s.
