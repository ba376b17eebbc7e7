..
   ===========================================================================
   017_fixed_outline.rst : the mended RTL laid out in the fixed outline
   ===========================================================================

=====================================================
Run 017: The Mended RTL Laid Out in the Fixed Outline
=====================================================

1 Cause
=======

The whole sign-off runs of run record 016 failed one goal on both databases
of run M1: the die was 133,854 um2 against at most 133,400. The floorplan
script sized the core from the synthesized cell area at 52%, and the bank
mend's registers made the die 445.824 x 300.240 um. The earlier runs had
444.096 x 298.080 um, which meets the goal.

2 Change
========

The changes, by commit, are given in the following table.

======== =====================================================================
Commit   Change
======== =====================================================================
0444d4e  ``flow/settings.tcl`` fixes the core at 439.776 x 293.760 um and
         ``flow/floorplan.tcl`` builds it, stopping when the cells and
         macros fill it to less than 50% or more than 54%, or when a column
         pair or the height leaves the placement grid.
e5b41e3  The views of M2 and their sums are committed, and the frozen check
         of the ECO database is listed again as a tool item (section 4).
07edc3e  ``flow/port_buffers.tcl``: after each timing repair in placement,
         clock tree and global route, an input port whose net reaches a gate
         gets a buffer of its own again (section 3).
3648dcd  The make include redoes those stages when that script changes.
63ba7fa  The views of M3 and their sums are committed.
======== =====================================================================

3 Layout
========

Run M2 laid out the RTL of run M1 (commit ``058c489``) in the fixed outline,
as part of ``make signoff`` on a clean checkout of ``0444d4e`` at 8 threads.
The flow from synthesis to the views of both databases took 5 minutes 17
seconds (17:16:42 to 17:21:59). The cells and macros fill the core to 52.2%
at the floorplan (51.7% on M1's larger core).

The first whole runs on M2 were stopped after some minutes: the committed
views were still M1's, so the ``rebuilt`` check failed on both databases,
and the ECO's ``frozen`` check stopped on equal start and final layouts. The
views of M2 were committed and the whole runs started again. In those,
the base's ``electrical`` check failed one item, ``port_buffers``: ``rst_n``
met logic with no buffer between. Placement's timing repair had rebuffered
the reset's net and hung the ``req_ready`` port gate (``_086492_``) on the
pin itself, beside an inverter; M1's repair had left a buffer there, and its
electrical check passed. The runs were stopped at 18:50, after slack and
corners had passed on both databases and drc had stayed open on M4.S.2
alone (548 markers each), and ``flow/port_buffers.tcl`` was added.

Run M3 is M2 with that script, on ``3648dcd``, from placement on (5 minutes
3 seconds to the views of both databases). It buffered ``rst_n`` again after
placement's repair (``port_buffer31111``), and found nothing to buffer after
the tree's and global route's repairs. The figures of both runs, by the
router's timing, are given in the following table.

=========================== ========= ========= ========= =========
Figure                      M2        M2E       M3        M3E
=========================== ========= ========= ========= =========
cells without taps          82,753    82,753    83,022    83,022
setup slack at SS           +88.6 ps  +45.6 ps  +79.7 ps  +36.7 ps
hold slack at FF            +7.5 ps   +8.1 ps   +7.6 ps   +8.2 ps
least macro clock lead, FF  52.8 ps   52.8 ps   67.5 ps   67.5 ps
taps moved by the lead mend none      none      3         none
gcell edges short of tracks 0         0         0         0
router markers              0         0         0         0
cells changed by the ECO    n/a       none      n/a       none
=========================== ========= ========= ========= =========

M2E and M3E are at 850 MHz, the others at 820 MHz. The base's hold is the
fast corner's alone after the last hold repair, and the ECO's that of its
round. Each base met 1176.5 ps at the slow corner before the ECO, so both
ECO rounds found nothing to mend, and each ECO database's layout equals its
base's byte for byte. On M3 the lead mend moved three taps up the tree from
a least lead of 47.0 ps. Global routing of M3 left 242 gcell edges over
their adjusted capacity by one track each, none short of tracks, and
detailed routing ended with no marker.

The minimum reset pulse of M3, from ``make reset-pulse``, is given in the
following table (ps, slow corner, ``req_ready`` and ``apb_ready`` the worst
ports).

=================================== ======= =======
Figure                              rst_n   presetn
=================================== ======= =======
pin to first stage                  151.3   195.0
first stage's setup                 33.3    54.8
first stage's clock arrival (early) 574.7   114.9
port register to pin                957.5   318.9
raw pin to port                     111.8   99.6
added to three periods              455.7   354.2
=================================== ======= =======

The notes round these up to 0.46 ns and 0.36 ns. Four rising ``clk`` edges
at 850 MHz leave 330.7 ps. The buffer on ``rst_n`` adds about 33 ps from the
pin to the first stage, and the figures move by some tens of picoseconds
from one layout to the next.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran on the checkout of ``63ba7fa``
from 19:14:56 to 21:02:31 (1 h 48 min), with the build folder that the same
commit's stage inputs had made at ``3648dcd`` (every stage "inputs
unchanged"): the two whole runs side by side at 6 jobs each, and the
project's own checks. The views matched the committed sums (10 of 10 files
each). Every own check passed, and every bad case failed as it must. ``make
four-state-netlist`` failed as recorded (843 unknown samples, a listed
miss), and ``make macro-markers`` and ``make eco-macro-markers`` explained
578 of 578 markers each. The make target ended with exit 0. The verdicts
are given in the following table.

============= ============================================================ ==========
Database      Verdict                                                      Time
============= ============================================================ ==========
memcache      SIGNOFF OPEN: 28 passed; open: drc                           6,422 s
memcache_eco  SIGNOFF OPEN: 28 passed; open: frozen, drc                   6,324 s
============= ============================================================ ==========

Both open items are tool items of ``signoff/pending``. The drc check stays
open on rule M4.S.2 alone, 578 markers on each database, every one between
an SRAM's signal pin and its own M4 supply bar. The ECO's frozen check stops
because its start database, the base's routed DEF, equals the ECO's final
one: the rounds changed no cell. ``make eco-count`` stands in (0 changed, 0
added of 83,022 cells, every macro in its base place). The goals pass,
among them the die area, 132,376 um2 (1.3238e+05 in sign-off's figures), and the aspect,
1.490. The figures are given in the following table (``runs/signoff.csv``,
and the excerpts ``runs/M3_signoff_excerpt.txt`` and
``runs/M3_eco_signoff_excerpt.txt``).

=============================== ================= =================
Figure                          Base, 820 MHz     ECO, 850 MHz
=============================== ================= =================
setup slack, func, SS           +86.8 ps          +43.8 ps
hold slack, func and shift, FF  +7.6 ps           +7.6 ps
setup slack, shift, SS          +4.572 ns         +4.572 ns
power, workload, TT             114.4 mW          117.1 mW
static IR drop, VDD             15.2 mV (2.18%)   15.8 mV (2.26%)
static IR drop, VSS             8.7 mV (1.25%)    9.0 mV (1.29%)
sustained requests per cycle    0.882             0.882
read-hit latency                7 cycles          7 cycles
mutants caught                  26 of 30          26 of 30
DRC markers (M4.S.2)            578               578
=============================== ================= =================

The worst setup path of both databases runs from ``ext_req_ready`` into the
skid buffer's clock gate, and the worst hold path from ``apb_wdata[5]`` into
the bridge's write data. The worst VDD drop lies at a clock buffer near the
west edge (2.5, 53.2 um), by the ``clk`` pin, where M1 had 12.2 mV.

Against M1, setup at the slow corner rose by 40.1 ps on the base and 26.8 ps
on the ECO database, hold fell by 0.9 ps, and the VDD drop rose by 3.0 mV.

5 Not run
=========

No release run was made, since neither database gives SIGNOFF PASS. The
whole runs on M2 were stopped before they ended (section 3), so M2 has no
verdict. Rehearsals of ``.ci/run`` on clean checkouts of ``edf7fa9`` and
``5288835`` passed in 726 s and 559 s.
