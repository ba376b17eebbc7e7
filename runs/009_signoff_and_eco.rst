..
   ===========================================================================
   009_signoff_and_eco.rst : whole sign-off of J4 and the 850 MHz ECO
   ===========================================================================

==================================================================
Run 009: Whole Sign-off of the Base (J4) and of the 850 MHz ECO
==================================================================

1 Setting
=========

Run J4 of record 008 (RTL of commit ``dd31a04``, layout of commit
``0afaf49``) was rebuilt from the committed files and read by two recorded
whole sign-off runs side by side, each with its own folder. The ECO rounds
ran on J4 between the two starts, timed with the parasitics that the base's
run had just extracted. Every figure that rests on the macros' typical-only
views is an estimate.

========= ======================================================== =========== ==========================
Run       Command                                                  Commit      Folder
========= ======================================================== =========== ==========================
base      ``make signoff SIGNOFF_FLAGS=--record`` (``-j 8``)       ``3567b9f`` ``build/signoff/full``
ECO       ``signoff run signoff/memcache_eco.toml -j 7 --record``  ``a45391e`` ``build/signoff/eco``
ECO power ``signoff run ... --only power,ir -j 4``                 ``253c994`` ``build/signoff/eco_power``
========= ======================================================== =========== ==========================

The base's configuration is the same at all three commits. The ECO run
used 7 threads, so that the two runs together kept to the 15 cores.

2 Base at 820 MHz
=================

The base's run ended in SIGNOFF OPEN after 15,296 s: 27 checks passed, and
only two items stayed open, both listed in ``signoff/pending``. The verdict
line and the open items were:

::

   SIGNOFF OPEN memcache (not signed off): 27 passed; open: drc, goals;
         not applicable: frozen, antenna, levels, faults, record
   OPEN  drc    fail rule/M4.S.2: 526 of 'Min. horizontal spacing between
                M4 : 40nm' ... [open: tool: ...]
   OPEN  goals  fail die_area_um2/max: 1.3238e+05 (at most 1.315e+05)
                [open: the limit misstates the requirements ...]

``make macro-markers`` places all 526 M4.S.2 markers inside the SRAMs,
between a pin and the macro's own supply bar, and fails on its case with a
marker in the cell area. The DRC deck ran on 270 of the die's 1,350 windows,
as sign-off draws them outside a release. The timing audit passed in both
modes (clocks 16, sdc 21, constrained 19 and exceptions 3 items), the first
time that it has ended on this design. The hold miss of J3 is gone. The
worst slack of each mode and corner is given in the following table (ns).

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +0.0870   +0.0325
func   TT     +0.2464   +0.0169
func   FF     +0.3338   +0.0070
shift  SS     +4.5592   +0.0325
shift  TT     +4.6673   +0.0169
shift  FF     +4.7314   +0.0070
====== ====== ========= =========

The worst setup path at the slow corner now runs from ``ext_req_ready`` into
``u_external.u_ext_out.in_ready`` (+87.0 ps), 3.5 ps ahead of the event
counter's carry that led on J3. The worst hold path at the fast corner is
``ext_rsp_data[68]`` into ``fill_data[68]`` (+7.0 ps). The power check
gives 112.6 mW at the typical corner on the workload, 96.0 mW of it in the
macros (their Liberty power and the specification's assumed 38.4 mW), and
the IR check 15.7 mV (2.24%) on VDD at the clock root on the west edge and
8.2 mV (1.18%) on VSS. The run wrote 16 figures to ``signoff.csv``. Its
verdict lines and the ten worst paths of each mode are in
``J4_signoff_excerpt.txt``, written by ``excerpt.py``.

3 ECO rounds
============

Round 1 read J4's routed database and the three SPEF files of the base's
run, and timed it at 1176.5 ps. Round 2 timed the result on the router's
extraction. The figures of the rounds, from their logs
(``build/memcache_eco/logs/8_*_eco.log``), are given in the following table
(ps, setup at the slow corner and hold at the fast one).

======= ====== ===== ===== ============= ===========
Round   Setup  TNS   Hold  Cells changed Cells added
======= ====== ===== ===== ============= ===========
1       +30.2  0.0   +12.7 0             0
2       +29.0  0.0   +12.3 0             0
======= ====== ===== ===== ============= ===========

No path failed at 850 MHz, so neither round edited the database, and the
ECO DEF equals the base's byte for byte. ``make eco-count`` gives 0 changed
and 0 added of 80,738 cells, no SLVT cell and the 24 macros in their base
places, and fails on its bad case in each of its three faults. The
equivalence job proves the ECO netlist equal to the frozen RTL (the 1,818,318
instances that it drops in the netlist are the fill cells).

4 ECO at 850 MHz
================

The ECO's run ended in SIGNOFF FAIL after 15,142 s: 25 checks passed,
power failed and IR stopped, and frozen, DRC and goals stayed open on their
pending rows. The verdict line and the failed items were:

::

   SIGNOFF FAIL memcache_eco (not signed off): 25 passed; failed: power, ir;
         open: frozen, drc, goals; not applicable: antenna, levels, faults, record
   FAIL  power  fail period/clk: the workload test=workload,seed=1 runs clk
                at 1.22 ns, and the mode func signs it off at 1.1765 ns
   ERROR ir     error run: the workload's power is not known

The power check times the workload at the functional mode's clock, and the
ECO's configuration still ran the workload at the base's 1.2195 ns. Commit
``253c994`` gives the bench the ECO's period in ``power.workload``. A run of
power and IR alone on that commit (``build/signoff/eco_power``) passed
both: 115.2 mW at the typical corner, 98.1 mW of it in the macros, and an IR
drop of 16.3 mV (2.33%) on VDD and 8.5 mV (1.22%) on VSS. A second such run
with ``--record`` (``build/signoff/eco_power_rec``) passed both again and
added the ECO's ``power_mw`` (115.22) to ``signoff.csv``. The other checks
passed as on the base, the timing audit included. The period goal (at most
1.1765 ns) passed, and the die-area goal is open as on the base. The worst
slack of each mode and corner is given in the following table (ns).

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

The setup slack at the slow corner is the base's less 43 ps, the cut in the
period, on the same path, and the shift mode and hold are unchanged. The
rounds' own timing (+30.2 ps) was 13.8 ps below sign-off's on the same
parasitics. The run's verdict lines and worst paths are in
``J4_eco_signoff_excerpt.txt``.

The ``frozen`` check stopped with "frozen.start is the final layout itself",
as it did on J3: the rounds changed nothing, so there was nothing for it to
compare. It stays a tool item, with ``make eco-count`` as its stand-in.

5 Not run
=========

* The ECO's whole run has to be made again on commit ``253c994`` or later,
  so that one whole run judges power and IR at 850 MHz. Its power and IR
  passed in a run of their own.
* No release run (``--release``) was made on either configuration. A
  release holds every pending row as a failure, so both would fail on the
  M4.S.2 tool item and the die-area goal, and the ECO also on its frozen
  check.
* The DRC deck ran on 270 of 1,350 windows in each run, as sign-off draws
  them outside a release.
* The protocol models were not run again: neither run changed the RTL.
