..
   ===========================================================================
   010_eco_and_release_runs.rst : the ECO's whole run and the release runs
   ===========================================================================

==========================================================
Run 010: Whole Sign-off of the ECO and the Release Runs
==========================================================

1 Setting
=========

The databases of run J4 and of its ECO (record 009) in ``build/`` were
current for commit ``f4f9ccc``: make found every stage's inputs unchanged. Three runs of
sign-off 1.6d were started side by side on that commit, each with its own
folder and 5 threads, and a fourth, of the DRC deck alone, joined them later
with 4 threads; three more of the DRC deck followed (section 4). They are given in the following table.

========== ============================================================== ============================= ================
Run        Command                                                        Folder                        Ended
========== ============================================================== ============================= ================
ECO        ``signoff run signoff/memcache_eco.toml -j 5 --record``        ``build/signoff/eco``         SIGNOFF OPEN
release    ``signoff run signoff/memcache.toml --release -j 5``           ``build/signoff/release``     SIGNOFF FAIL
ECO rel.   ``signoff run signoff/memcache_eco.toml --release -j 5``       ``build/signoff/eco_release`` stopped (memory)
DRC draw 2 ``signoff run signoff/memcache.toml --only drc --seed 2 -j 4`` ``build/signoff/drc_seed2``   SIGNOFF PARTIAL
========== ============================================================== ============================= ================

Each run's main process held 9 to 12 GB, and each timing or power job
another 3 to 4 GB, so that three runs together ran out of the machine's 47
GB. The ECO's release run had been given the highest out-of-memory score,
and the kernel stopped it about two hours in, after its DRC (failed on
M4.S.2 alone, as a release fails a pending item), placement and power checks
had ended. The other runs went on to their verdicts. Three whole runs do not
fit this machine's memory side by side; two do.

2 ECO at 850 MHz
================

The ECO's recorded whole run ended in SIGNOFF OPEN: 27 checks passed, and
only the three items of ``signoff/pending`` stayed open, two of them tool
items. Its verdict line and open items were:

::

   SIGNOFF OPEN memcache_eco (not signed off): 27 passed; open: frozen, drc,
         goals; not applicable: antenna, levels, faults, record
   OPEN  frozen  error run: frozen.start is the final layout itself [open: tool: ...]
   OPEN  drc     fail rule/M4.S.2: 526 of 'Min. horizontal spacing between
                 M4 : 40nm' ... [open: tool: ...]
   OPEN  goals   fail die_area_um2/max: 1.3238e+05 (at most 1.315e+05)
                 [open: the limit misstates the requirements ...]

Power and IR passed in the whole run, with the workload at the ECO's period
(commit ``253c994``): 115.2 mW at the typical corner, 98.1 mW of it in the
macros, and a drop of 16.3 mV (2.33%) on VDD and 8.5 mV (1.22%) on VSS. The
timing audit passed in both modes (clocks 16, sdc 21, constrained 19 and
exceptions 3 items), and so did the period goal (1.1765 ns). The frozen
check, tried again on this version of sign-off, stopped as before, because
the ECO DEF equals the base's. The run wrote its 16 figures to
``signoff.csv``, equal to those already there, so that file is unchanged.
The worst slack of each mode and corner is given in the following table
(ns); every figure equals that of the ECO's run in record 009.

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +0.0440   +0.0325
func   TT     +0.2034   +0.0169
func   FF     +0.2908   +0.0070
shift  SS     +4.5592   +0.0325
shift  TT     +4.6673   +0.0169
shift  FF     +4.7314   +0.0070
====== ====== ========= =========

The verdict lines and the ten worst paths of each mode are in
``J4_eco_signoff_excerpt.txt``, which now comes from this run.

3 Base release run
==================

At a release an item on the pending list fails. The base's release run
ended in SIGNOFF FAIL on the same two items on which its recorded run of
record 009 was open, and on nothing else:

::

   SIGNOFF FAIL memcache (not signed off): 28 passed; failed: drc, goals;
         not applicable: frozen, antenna, levels, faults
   FAIL  drc     fail rule/M4.S.2: 526 of ... [open: tool: ...]
   FAIL  goals   fail die_area_um2/max: 1.3238e+05 (at most 1.315e+05) [open: ...]
   PASS  record  18 of 18 items passed

The record check, which a recorded run leaves out, held the run's figures to
``signoff.csv`` and passed. Power (112.6 mW), IR (2.24% on VDD) and the
slack of every mode and corner equal those of record 009. The verdict lines
and worst paths are in ``J4_release_signoff_excerpt.txt``.

4 Further draws of DRC windows
==============================

Sign-off's DRC reads 270 of the die's 1,350 windows of 10 um, drawn by a
seed, and a release draws the same 270 as any other run. Runs of the deck
alone (``signoff run signoff/memcache.toml --only drc --seed N -j 4``, each
in ``build/signoff/drc_seedN``) read four other draws of 270 windows on the
same GDS (the base's and the ECO's are equal, record 009): seed 2 beside the
whole runs, and seeds 3 to 5 side by side after them, about an hour each.
Each found M4.S.2 alone among the judged rules. ``make macro-markers
DRC_MARKERS=build/signoff/drc_seedN/drc/violations.txt`` placed every marker
inside an SRAM macro, between a pin and the macro's own supply bar. The
draws are given in the following table.

======= ============== ======= ===================== ==============
Seed    M4.S.2 markers Macros  Stock-rule markers    macro-markers
======= ============== ======= ===================== ==============
default 526            n/a     149,232               PASS (record 009)
2       414            8       147,662               PASS
3       380            10      149,841               PASS
4       398            9       149,247               PASS
5       532            12      149,579               PASS
======= ============== ======= ===================== ==============

The default draw is that of every whole run. How far the draws overlap
was not counted; if they are independent, five draws of a fifth each
reach about two thirds of the windows.

5 Not run
=========

* The ECO's release run was stopped for memory and has to be made again,
  with at most one other whole run beside it. Release 1.0 waits for its
  verdict. Its pending rows fail at a release, so it is expected to end in
  SIGNOFF FAIL on frozen, DRC and goals.
* The windows that no draw reached were not read; the deck was not run
  on the whole die.
* The protocol models were not run again: no run changed the RTL.
