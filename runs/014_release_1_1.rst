..
   ===========================================================================
   014_release_1_1.rst : recorded make signoff of release 1.1
   ===========================================================================

=================================================
Run 014: Release 1.1, One Sign-off of Both Levels
=================================================

1 Changes
=========

Release 1.1 is commit ``d106a55``. It changes no layout. The locked limits
were copied again: the die-area goal is now 130,700 to 133,400 um2, derived
from the two-bank netlist's 9,875 um2 of cells and 57,137 um2 of macros, and
its pending row was removed. ``make signoff`` now rebuilds both databases
and runs both whole sign-off runs side by side, each in its own folder,
while the project's own checks run: the scan shift test on both databases,
the four-state run, the floorplan and scan check with its faulty case, the
ECO's equivalence job and size check with its faulty case, the port arcs,
the rebuilt views against their recorded sums, and the macro markers of
both runs' DRC. It fails when any of them fails or a verdict is FAIL or
ERROR. The ECO's first round is timed by the router's extraction there,
since no sign-off parasitics exist on a clean checkout.

2 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of ``d106a55``
with ``build/`` linked to an empty folder, from 16:03:53 to 19:34:35
(3 h 30 min 42 s). It rebuilt both databases: synthesis to GDS and views took
about 12 minutes, and the clock-raise rounds, timed by extraction, again
changed no cell (setup +29.0 ps at SS and hold +12.3 ps at FF by the
router's timing, in both rounds). Every own check passed, and each faulty
case failed as it must. The rebuilt views, netlists, GDS and SPEF of both
databases have the SHA-256 sums of the hand-off notes, so the layout is the
one of run J4.

3 Verdicts
==========

Both recorded whole runs ended in SIGNOFF OPEN on their expected items
alone, and wrote the same 32 figures to ``runs/signoff.csv`` as the runs of
release 1.0, so the file is unchanged. The verdict lines are given in the
following table, and the excerpts in ``release_1_1_signoff_excerpt.txt`` and
``release_1_1_eco_signoff_excerpt.txt``.

======== =============================================================
Database Verdict line
======== =============================================================
base     SIGNOFF OPEN memcache (not signed off): 28 passed; open: drc;
         not applicable: frozen, antenna, levels, faults, record
ECO      SIGNOFF OPEN memcache_eco (not signed off): 28 passed; open:
         frozen, drc; not applicable: antenna, levels, faults, record
======== =============================================================

The die-area goal now passes: the die is 444.096 x 298.080 um, 132,376 um2,
inside 130,700 to 133,400 um2, with an aspect of 1.490. The drc item is
M4.S.2 alone, 526 markers, all inside the SRAM abstracts by ``make
macro-markers`` on both runs. The ECO's frozen check, tried again on
sign-off 1.6d, stopped as before with "frozen.start is the final layout
itself". The goals and other figures of the two runs are given in the
following table.

=========================== =============== ===============
Figure                      Base, 820 MHz   ECO, 850 MHz
=========================== =============== ===============
setup slack, func, SS       +87.0 ps        +44.0 ps
hold slack, func, FF        +7.0 ps         +7.0 ps
setup slack, shift, SS      +4.559 ns       +4.559 ns
power at TT, workload       112.6 mW        115.2 mW
IR drop on VDD              2.24%           2.33%
die area                    132,376 um2     132,376 um2
die aspect                  1.490           1.490
coverage, lines / branches  98.75% / 97.71% the same
mutants caught              26 of 30        26 of 30
=========================== =============== ===============

4 Minimum reset pulse
=====================

Review finding E1 showed that the three edges that release 1.0 asked for can
be one short. The minimum pulse of this netlist was worked out from the
routed layout that both databases share, with the timer of the layout tool
on its own extraction. The figures are given in the following table (ps).

=================================== ======= ======= ========= =========
Figure                              SS      FF      SS, APB   FF, APB
=================================== ======= ======= ========= =========
pin to first stage                  93.8    44.3    127.4     57.3
first stage's setup                 39.2    19.4    49.9      22.5
first stage's clock arrival (early) 576.4   340.4   173.3     101.2
port register to pin, from the edge 943.3   518.1   368.1     194.1
raw pin to port gate output         146.6   69.9    126.4     57.7
=================================== ======= ======= ========= =========

The first stage samples the pin at an instant that lies its clock arrival
less its setup and the pin's delay after the clock pin's edge: 443 ps at SS
for ``rst_n``, and 4 ps before the edge for ``presetn``. The logic takes its
reset at the second edge after the first sample, and the port registers'
outputs then fall at the pins up to 943 ps after that edge (``req_ready``),
while the raw pin reopens the gate 147 ps after it rises. With the pin
falling just after one sampling instant, the pulse must last three periods
plus 353 ps at SS (172 ps at FF) for ``rst_n``, and three ``pclk`` periods
plus 246 ps for ``presetn``. The notes round these to 0.36 ns and 0.25 ns.
Four rising edges of ``clk`` at the pins leave 380 ps at SS and 850 MHz.
The zero-delay testbench cannot show the slip, so these figures rest on the
timing of the routed layout alone.

5 Not run
=========

The release runs (``--release``) of release 1.1 were not run: a whole run
takes about four hours here, two fit the memory side by side, and they
start next.
