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
(doc/specification.rst, section 14). Three databases are built from it:

- `memcache`, the base at 820 MHz (run J4);
- `memcache_eco`, the clock-raise ECO at 850 MHz, whose rounds changed no
  cell, for the second stepping;
- `memcache_reset_eco`, a functional ECO on `memcache_eco` that closes the
  ports with the last reset synchronizer stage (doc/specification.rst,
  section 15; run L1, record 015). It has no whole sign-off run yet.

Release 1.1 is commit `d106a55`. `make signoff SIGNOFF_FLAGS=--record`, run
in a clean clone of it with an empty build folder, rebuilt the base and the
clock-raise ECO and judged both in 3 h 30 min (record 014). Both ended in
SIGNOFF OPEN on listed items alone: the base on the M4.S.2 DRC tool item,
and the ECO on that and its frozen check, which refuses a start database
equal to the final one (a tool item). The corrected die-area goal passes.
Every own check passed, and the rebuilt views, netlists, GDS and SPEF have
the sums of the hand-off notes. The release runs (`--release`) of 1.1 have
not been run, so neither database is signed off. Release 1.0 (commit
`f4f9ccc`) failed its release runs on its pending items alone (records 010
and 011).

The figures below come from record 014 (the same as records 009 and 010 on
run J4), except where a record or run is named. Timing and power figures
rest on the SRAM macros' typical-only views and are estimates. The run
records are in `runs/` (record 008 for J0 to J4, 009 and 010 for the first
recorded runs and the ECO rounds, 011 for the release runs of 1.0 and the
surviving mutants, 012 for three port gates tried on layouts K0 to K2, 013
for a proof attempt on the surviving mutants, 014 for release 1.1 and the
minimum reset pulse, 015 for the functional ECO).

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | Functional ECO, 850 MHz | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS | 1219.5 ps / 1176.5 ps | +87.0 ps | +44.0 ps | +29.1 ps (router's timing) | sign-off slack, record 014; run L1 |
| Hold, every corner | no violation | +7.0 ps (FF), +16.9 ps (TT), +32.5 ps (SS) | the same | +12.3 ps at FF (router's timing) | sign-off slack, record 014; run L1 |
| Scan shift, 100 MHz | no violation | setup +4.559 ns, hold as above | the same | scan shift test passes | sign-off slack, record 014; `make reset-eco-scan` |
| ECO size | at most 4% changed or added | n/a | 0 of 80,738 | 16 added, 0 changed (0.02%), 15 removed | `make eco-count`, `make reset-eco-count` |
| SLVT share | at most 32% of cells | 0% (RVT 87.5%, LVT 12.5%) | 0% | 0% | `make eco-count`, `make reset-eco-count` |
| Sustained requests per cycle | at least 0.79 | 0.800 (1.000 with four banks) | the same RTL | 0.800 | bench `test=workload`, sign-off bench |
| Read-hit latency | at most 9 cycles | 7 cycles | the same | 7 cycles | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000); planned about 73,000 | 58,222 synthesized; 73,228 placed and 80,738 routed without taps | the same | 80,739 routed | runs/008, record 015 |
| Utilization at floorplan | 52% | 51.9% | the same | the same | floorplan check |
| Outline | 3:2, long side south; die 130,700 to 133,400 um2 | 444.1 x 298.1 um die, 132,376 um2, aspect 1.490 | the same | the same | sign-off goals, record 014 |
| Macro clock lead, fast corner | at least 45 ps | 55.8 ps or more | the same | 55.8 ps or more | clock report, run J4; `make reset-eco-lead` |
| Hold buffers | most of the shift-path ones gone | 5,411 (1,243 on shift paths), against 14,296 (11,068) without the restitch (J1) | the same | the same | runs/008 |
| Static IR drop | 3% per rail | 2.24% on VDD (15.7 mV), 1.18% on VSS | 2.33% on VDD (16.3 mV), 1.22% on VSS | not run | sign-off ir, record 014 |
| Power | (reported) | 112.6 mW at TT on the workload, 96.0 mW of it in the macros | 115.2 mW at TT, 98.1 mW in the macros | not run | sign-off power, record 014 |
| Router markers | none | 0 | 0 (no edit) | 0 | runs/runs.rst |
| Kit DRC deck | no class beyond a stock block's | M4.S.2 only, 526 markers, all inside the SRAM abstracts (tool item) | the same | not run | sign-off drc; `make macro-markers`; records 010 and 014 |
| LVS, equivalence, gate simulation, crossings | pass | pass | pass | equivalence, gate simulation and crossings pass; LVS not run | sign-off, records 014 and 015 |
| Timing audit (clocks, sdc, constrained, exceptions) | pass | pass in both modes | pass in both modes | not run | sign-off, record 014 |
| Mutants | 26 of 30 | 26 of 30, 20 of 20 in control; survivor 2 caught by `make bench-keys`, outside sign-off's bench | the same | 26 of 30, the same survivors | sign-off mutants, records 014 and 015 |
| Coverage | 90% lines and branches | 98.75% and 97.71% | the same | 98.75% and 97.71% | sign-off coverage, records 014 and 015 |
| Minimum reset pulse | none in the interface (listed miss) | `rst_n` 3 periods + 0.36 ns or four edges; `presetn` 3 periods + 0.25 ns | the same | none needed | records 014 and 015 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (drc tool item) | SIGNOFF OPEN (frozen and drc tool items) | frozen, equiv, rtl, bench, coverage, mutants, crossings pass when run alone | `signoff/pending`, records 014 and 015 |
| Release run (`--release`) | SIGNOFF PASS | 1.1 not run; 1.0: SIGNOFF FAIL on its pending items | 1.1 not run; 1.0: the same | not run | records 010 and 011 |

## Status

The RTL is frozen at commit `dd31a04`. Release 1.1 is commit `d106a55`,
and it is not signed off. Release 1.2, which would ship the functional ECO
for the second stepping, is not declared.

Closed:
- two banks with their floorplan of four macro column pairs, scan chains
  stitched by clock-tree leaf, routing from M2 up and hold repaired with the
  fast corner alone (records 008 and 009);
- the clock-raise ECO, whose rounds found nothing to mend, with its
  equivalence proved (records 009 and 010);
- one `make signoff` that rebuilds the databases from a clean checkout,
  runs their whole sign-off runs and every own check, and fails when any of
  them fails (record 014 for the base and the clock-raise ECO);
- the locked limits copied again, with the die-area goal derived from the
  two-bank netlist, which the outline meets;
- the minimum reset pulse of this netlist, stated from the routed layout in
  the integration notes (record 014);
- the functional ECO's layout, its views, its own checks and the sign-off
  checks run alone (record 015).

Open:
- the release runs of 1.1, and a recorded whole run and release run of
  `memcache_reset_eco`, which take about four hours each, two at a time;
- a slew miss of the functional ECO: sign-off's electrical check, run alone
  on it, finds 0.334 ns against 0.32 ns at SS on the net from a new gate to
  one port's output buffer (`output22828/A`, record 015);
- the M4.S.2 markers inside the SRAM abstracts, a tool item that
  `make macro-markers` stands in for;
- the clock-raise ECO's frozen check, which refuses a start database equal
  to the final one (a tool item, with `make eco-count` as its stand-in),
  tried again on sign-off 1.6d in record 014 with the same message;
- short reset pulses in releases 1.0 and 1.1 (`short-reset` in
  `signoff/pending`): `rst_n` must last three periods plus 0.36 ns, or span
  four edges, and `presetn` three periods plus 0.25 ns;
- the four-state run on the layout's netlist, which finds `rsp_last` and
  `rsp_error` unknown until the first answer, on every netlist
  (`four-state-netlist` in `signoff/pending`, record 015);
- review findings F1 and F4 (doc/design_review.rst, section 3): a second
  core reset before the owed answers arrive, and a core reset between two
  beats, which the integration notes rule out rather than the RTL;
- mutants 3, 20 and 21 of sign-off's draw, which change no port in a probe
  and have no test (records 011 and 013);
- the margin of the macro clock lead on a new netlist (record 012), which
  the functional ECO kept at 55.8 ps.

The short reset pulses, the four-state run on the netlist and the surviving
mutants stand in `signoff/pending` under keys of the project's own, which
sign-off does not judge.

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
    make signoff     # the three databases to GDS and views, their whole sign-off runs two at a time, every own check
    make signoff SIGNOFF_FLAGS=--record   # the same, writing runs/signoff.csv
    make eco         # the 850 MHz ECO rounds on the routed base, in build/memcache_eco
    make eco-views   # the hand-off views of the ECO database, in build/memcache_eco/views
    make signoff-eco # the ECO's GDS, views, equivalence, size check and its sign-off run alone
    make reset-eco   # the functional ECO of the port gates on the 850 MHz database
    make reset-eco-checks  # its own checks: bench, equivalence, size, clock lead, raw reset, four-state
    make signoff-reset-eco # its GDS, views, own checks and its sign-off run alone
    make views-sums  # the rebuilt views of the three databases against views/**/memcache.sha256
    make port-arcs   # the worst port arcs of the committed timing models

`make test` took 17 minutes at the lowest priority in a clean clone of
commit `f15211e`, beside two whole sign-off runs. The flow from synthesis to GDS takes about 8 minutes at 8
threads. A whole sign-off run takes several hours, most of it in timing at
each corner and the port-by-port timing audit of each mode (about 4 h 30 min
for the base in record 009, and 3 h 30 min for `make signoff` of two
databases in record 014). Two whole runs fit the machine's 47 GB side by
side; three ran out of memory (record 010), so `make signoff` starts the
third when one of the first two ends. `build/` may be a link to a folder elsewhere,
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
| `views/` | LEF, Liberty by corner and SDC of the routed base (`make views`), in `views/eco/` of the ECO database (`make eco-views`) and in `views/reset_eco/` of the functional ECO (`make reset-eco-views`), with the sums of every view |
| `eco/` | the functional ECO's patch of the RTL, testbench and constraints |
| `runs/` | table of runs and their records |
| `tests/` | the project's own checks and their bad inputs |
| `tools/` | tool-specific make includes, scripts and log excerpts |
