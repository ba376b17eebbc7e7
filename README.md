# memcache

`memcache` is the 128 KB directory memory-cache slice of a 256-core server
processor: one slice per four-core cluster, home of one segment of the 40-bit
physical address space. It keeps the write-through L1 caches coherent
(multicast updates to data-line sharers, broadcast invalidates for instruction
and overflowed lines), serves LL/SC, and is write-back towards external
memory. It is 8-way with 64-byte lines in two set-interleaved banks, built
from 16 data SRAM macros (256 x 256) and 8 tag-and-directory macros
(64 x 256), and is implemented flat in ASAP7 for 820 MHz, to be raised to
850 MHz by a timing ECO.

![Routed memcache](doc/memcache_layout.png)

## Targets and results

The design has two banks since commit `dd31a04`, the RTL freeze
(doc/specification.rst, section 14). The base that sign-off reads is run J4,
whose layout the current commit builds (scripts of commit `0afaf49`). Its
recorded whole sign-off run at 820 MHz (`make signoff SIGNOFF_FLAGS=--record`,
started at commit `3567b9f`) ended in SIGNOFF OPEN. It is open only on the
M4.S.2 DRC tool item and on the die-area goal, whose locked limit misstates
the requirements.

The 850 MHz ECO database was read by its own recorded whole run, started at
commit `f4f9ccc`, which ended in SIGNOFF OPEN. It is open only on the same
two items as the base and on its frozen check, which refuses a start
database equal to the final one (a tool item).

Release 1.0 is commit `f4f9ccc`. Both release runs (`--release`) read its
design, constraints, views and sign-off configuration, and each ended in
SIGNOFF FAIL on its pending items alone, since a release fails every pending
item: the base on the DRC tool item and the die-area goal (record 010), the
ECO on those two and the frozen tool item (record 011). Neither database is
signed off. Later commits add tests and documents and change no part of the
layout.

Figures name their run, and the run records are in `runs/` (record 008 for
J0 to J4, record 009 for the base's recorded whole run and the ECO rounds,
record 010 for the ECO's recorded whole run and the base's release run,
record 011 for the ECO's release run and the surviving mutants, record 012
for three port gates for short reset pulses, tried on layouts K0 to K2 and not
in the release, record 013 for a proof attempt on the surviving mutants).
Timing and
power figures rest on
the SRAM macros' typical-only views and are estimates.

| Target | Limit | Base, 820 MHz (J4) | ECO, 850 MHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1219.5 ps / 1176.5 ps | +87.0 ps | +44.0 ps | sign-off slack, records 009 and 010 |
| Hold, every corner | no violation | +7.0 ps (FF), +16.9 ps (TT), +32.5 ps (SS) | the same | sign-off slack, records 009 and 010 |
| Scan shift, 100 MHz | no violation | setup +4.559 ns, hold as above | the same | sign-off slack, records 009 and 010 |
| ECO size | at most 4% changed or added | n/a | 0 of 80,738 (two rounds, neither with an edit) | `make eco-count` |
| SLVT share | at most 32% of cells | 0% (RVT 87.5%, LVT 12.5%) | 0% | `make eco-count`, run J4 |
| Sustained requests per cycle | at least 0.79 | 0.800 (1.000 with four banks) | the same RTL | bench `test=workload`, sign-off bench |
| Read-hit latency | at most 9 cycles | 7 cycles | the same | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000) | 58,222 synthesized; 73,228 placed and 80,738 routed without taps | the same | runs/008, runs/009 |
| Utilization at floorplan | 52% | 51.9% | the same | floorplan check |
| Outline | 3:2, long side south; die 128,900 to 131,500 um2 | 444.1 x 298.1 um die, 132,376 um2, aspect 1.490 | the same | specification, section 10; die area pending |
| Macro clock lead, fast corner | at least 45 ps | 55.8 ps or more | the same | clock report, run J4 |
| Hold buffers | most of the shift-path ones gone | 5,411 (1,243 on shift paths), against 14,296 (11,068) without the restitch (J1) | the same | runs/008 |
| Static IR drop | 3% per rail | 2.24% on VDD (15.7 mV), 1.18% on VSS, IR PASS | 2.33% on VDD (16.3 mV), 1.22% on VSS, IR PASS | sign-off ir, records 009 and 010 |
| Power | (reported) | 112.6 mW at TT on the workload, 96.0 mW of it in the macros; power PASS | 115.2 mW at TT, 98.1 mW of it in the macros; power PASS | sign-off power, records 009 and 010 |
| Router markers | none | 0 | 0 (no edit) | runs/runs.rst |
| Kit DRC deck | no class beyond a stock block's | M4.S.2 only, 526 markers, all inside the SRAM abstracts (tool item); four other draws of windows (`--seed 2` to `5`): M4.S.2 only, 380 to 532 markers a draw, all inside the SRAMs | the same GDS | sign-off drc; `make macro-markers`; record 010 |
| LVS, equivalence, gate simulation, crossings | pass | pass | pass | sign-off, records 009 and 010 |
| Timing audit (clocks, sdc, constrained, exceptions) | pass | pass in both modes | pass in both modes | sign-off, records 009 and 010 |
| Mutants | 26 of 30 | 26 of 30, 20 of 20 in control; survivor 2 caught by `make bench-keys`, outside sign-off's bench | the same | sign-off mutants, records 009 and 011 |
| Coverage | 90% lines and branches | 98.75% and 97.71% | the same | sign-off coverage, record 009 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (drc tool item, die-area goal) | SIGNOFF OPEN (frozen and drc tool items, die-area goal) | `signoff/pending`, records 009 and 010 |
| Release run (`--release`), commit `f4f9ccc` | SIGNOFF PASS | SIGNOFF FAIL (drc tool item, die-area goal: pending items fail at a release) | SIGNOFF FAIL (frozen and drc tool items, die-area goal) | records 010 and 011 |

## Status

The RTL is frozen at commit `dd31a04`, which set `BANKS` to 2
(doc/specification.rst, section 14). Release 1.0 is commit `f4f9ccc`, and it
is not signed off.

Closed: two banks, as the sizing rule gives, with their floorplan of four
macro column pairs; scan chains stitched again by clock-tree leaf, which took
the shift-path hold buffers from 11,068 to 1,243; routing from M2 up, which
cleared V0.M1.AUX.3; hold repaired after routing with the fast corner loaded
alone, which cleared the 1.1 ps hold miss of J3; the base's recorded whole
sign-off run (SIGNOFF OPEN, every open item listed in `signoff/pending`,
the timing audit passed in both modes, `runs/signoff.csv` written); the
850 MHz ECO, whose rounds found nothing to mend (0 cells changed, 0% SLVT),
with its equivalence proved, and its recorded whole run (SIGNOFF OPEN on
listed items alone); both release runs (SIGNOFF FAIL on their pending items
alone); the committed views of both databases (`views/`, `views/eco/`) and
the hand-off notes (doc/handoff.rst).

Open:
- the die-area goal, which the locked limit misstates (`signoff/pending`);
- the M4.S.2 markers inside the SRAM abstracts, a tool item that
  `make macro-markers` stands in for;
- the ECO's frozen check, which refuses a start database equal to the final
  one (a tool item, with `make eco-count` as its stand-in). Run alone again
  on sign-off 1.6d at commit `0045f03` (`--only frozen`), it stopped with
  the same message;
- a listed miss of the RTL: a reset pulse over fewer than three edges of
  its clock reopens the ports for one or two edges before the logic is
  reset (`make bench-short-reset` for `rst_n`, a probe for `presetn`,
  records 011 and 012). Release 1.0 asks for pulses of three edges or more
  (doc/integration.rst, section 4). Gating the ports with the last
  synchronizer stage as well covers two edges (layout K2), and no gate that
  sign-off's crossing check accepts covers one, since only the first stage
  knows of such a pulse (record 012);
- the margin of the macro clock lead: the lead set on global routes lost up
  to 9 ps after detailed routing on J4, which keeps 55.8 ps against 45 ps,
  but up to 23 ps on layout K1, which fell to 40.6 ps (record 012);
- mutants 3, 20 and 21 of sign-off's draw, which changed no port in a probe
  of the bench runs (record 011) and have no test. Sequential proofs on a
  miter of sign-off's mutant netlist ended undecided on all three, while the
  same miter found the control mutant in 3.7 s (record 013).

The short reset pulses and the surviving mutants also stand in
`signoff/pending`, under keys of the project's own that sign-off does not
judge.

The figures above come from the runs of records 009 to 011 on the layout
that commit `3567b9f` builds; the runs of records 010 and 011 read commits
`f4f9ccc` and `bcfc7e2`, which build the same layout and gave the same
figures. Commits after `3567b9f` change only documents, tests, the pending list, the ECO's
configuration, the checks of the committed views and the GDS writer, which
now leaves out the write time (the geometry is the same).

## Running

    make test        # what CI runs (.ci/run)
    make bench       # every testbench run in the simulator
    make bench-banks4  # one workload run of the testbench with four banks
    make bench-keys  # the reservation keys taken past bit 22 (6.7 million cycles)
    make bench-short-reset  # the listed short-reset miss, which must still fail as recorded
    make place       # synthesis through placement, results in build/memcache
    make views       # GDS, LEF, Liberty and SPEF by corner, netlist and SDC of the routed block
    make cell_counts # standard cells by kind at each stage
    make model       # the protocol models, outside CI (needs rumur)
    make signoff     # both databases to GDS and views, their whole sign-off runs side by side, every own check
    make signoff SIGNOFF_FLAGS=--record   # the same, writing runs/signoff.csv
    make eco         # the 850 MHz ECO rounds on the routed base, in build/memcache_eco
    make eco-views   # the hand-off views of the ECO database, in build/memcache_eco/views
    make signoff-eco # the ECO's GDS, views, equivalence, size check and its sign-off run alone
    make views-sums  # the rebuilt views of both databases against views/*.sha256
    make port-arcs   # the worst port arcs of the committed timing models

`make test` took 23 minutes 51 seconds at 8 threads in a clean clone of
commit `5480bce`, beside a whole sign-off run. The flow from synthesis to GDS takes about 8 minutes at 8
threads. A whole sign-off run takes several hours, most of it in timing at
each corner and the port-by-port timing audit of each mode (about 4 h 30 min
for the base in record 009). Two whole runs fit the machine's 47 GB side by
side; three ran out of memory (record 010). `build/` may be a link to a folder elsewhere,
and every result is rebuilt from the committed files.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
SIGNOFF PASS is signed off. Synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
`tools/README.rst`; every file that names them is kept in `tools/`. Verilator,
Yosys, OpenROAD and KLayout are also used.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | testbench, macro and cell models, reference model |
| `models/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pins, power grid, scan and placement scripts |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, review, integration and hand-off notes |
| `views/` | LEF, Liberty by corner and SDC of the routed base (`make views`) and, in `views/eco/`, of the ECO database (`make eco-views`) |
| `runs/` | table of runs and their records |
| `tests/` | the project's own checks and their bad inputs |
| `tools/` | tool-specific make includes, scripts and log excerpts |
