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
(doc/specification.rst, section 14). The recorded whole sign-off run read
run J3 (layout of commit `980517b`, checked at commit `6ede800`). Before this
commit it had judged every check but the timing audit, power, IR drop,
routing and goals, and failed one hold path at the fast corner by 1.1 ps. A
run of its own judged power and macros of J3 (PASS), and stopped its IR
check on a feed point that lay past the two-bank die. Commit `0afaf49` fixes
that at its cause: run J4 is the layout that the current commit builds, and
sign-off's timing of J4 in the functional mode at the fast corner reads
+7.0 ps of hold. J4 has no whole run yet. Figures name their run, and the
run records are in `runs/` (run 008 for J0 to J4). Timing and power figures
rest on the SRAM macros' typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 820 MHz (1219.5 ps) | setup WNS +90.5 ps | sign-off, run J3 |
| Hold, every corner | no violation | -1.1 ps at the fast corner in both modes (J3, one input path, slack FAIL); +7.0 ps (J4, functional mode, fast corner) | sign-off, runs J3 and J4 |
| Scan shift, 100 MHz | no violation | setup +4.56 ns; hold as above | sign-off, run J3 |
| Core clock after ECO | 850 MHz (1176.5 ps) | no cell changed: setup +47.4 ps and hold +7.8 ps by the layout tool with sign-off's parasitics of J3; no sign-off run | `make eco`, runs/008 |
| Sustained requests per cycle | at least 0.79 | 0.800 (1.000 with four banks) | bench `test=workload`, sign-off bench of J3 |
| Read-hit latency | at most 9 cycles | 7 cycles | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000) | 58,222 synthesized; 73,228 placed and 80,569 routed without taps (J3) | runs/008 |
| Utilization at floorplan | 52% | 51.9% | floorplan check |
| Outline | 3:2, long side south; die 128,900 to 131,500 um2 | 439.8 x 293.8 um core, 444.1 x 298.1 um die, 132,376 um2, aspect 1.490 | doc/specification.rst, section 10; die area pending |
| Macro clock lead, fast corner | at least 45 ps | 55.8 ps or more | clock report, run J3 |
| Hold buffers | most of the shift-path ones gone | 5,242 (1,193 on shift paths) in J3, against 14,296 (11,068) without the restitch (J1) and 18,182 with four banks (I3); 5,411 in J4 | runs/008 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | floorplan check |
| Static IR drop | 3% per rail | not judged by sign-off on two banks: its IR check on J3 stopped on a feed point past the die's east edge (fixed in `d79543e`); the flow's estimate with sign-off's instance powers of J3 gives 2.4% on VDD and 1.6% on VSS | `make ir_estimate`, run J3 |
| Power | (reported) | 74.2 mW at the typical corner on the workload, the sum of sign-off's instance powers; power check PASS | sign-off, run J3 (`--only power,ir,macros,routing`) |
| Router markers | none | 0 | runs/runs.rst, run J3 |
| Kit DRC deck | no class beyond a stock block's | M4.S.2 only, 526 markers, all inside the SRAM abstracts (tool item) | sign-off, run J3; `make macro-markers` |
| LVS, equivalence, gate simulation, crossings | pass | pass | sign-off, run J3 |
| Mutants | 26 of 30 | 26 of 30, 20 of 20 in control | sign-off, run J3 and CI of commit `ec300a8` |
| Coverage | 90% lines and branches | 98.75% and 97.71% | sign-off, CI function run of commit `ec300a8` |
| Sign-off | SIGNOFF PASS | not signed off: hold at the fast corner failed on J3 by 1.1 ps; the timing audit and IR drop not judged at this commit | `signoff/pending`, runs/008 |

## Status

The RTL is frozen at commit `dd31a04`, which set `BANKS` to 2
(doc/specification.rst, section 14).

Closed: two banks, as the sizing rule gives, with their floorplan of four
macro column pairs; the specification, review table and integration and
hand-off notes for two banks; scan chains stitched again by clock-tree leaf,
which took the shift-path hold buffers from 11,068 to 1,193; routing from M2
up, which cleared V0.M1.AUX.3; the testbench at two banks in the team's
simulator, with a four-bank run and two faulty-copy runs in CI; 26 of 30
mutants; and the committed views of the base (`views/`).

Open: a whole sign-off run with `--record` on J4, not yet run (the run on J3
had judged every check but the timing audit, IR drop, routing and goals when
this commit was made); sign-off's IR drop of two banks; the die-area goal, which the locked
limit misstates (`signoff/pending`); the M4.S.2 markers inside the SRAM
abstracts, a tool item that `make macro-markers` stands in for; and the
sign-off run of the 850 MHz database, whose rounds changed no cell, so that
sign-off's frozen check refuses it (a tool item). The design is not signed
off.

## Running

    make test        # what CI runs (.ci/run)
    make bench       # every testbench run in the simulator
    make bench-banks4  # one workload run of the testbench with four banks
    make place       # synthesis through placement, results in build/memcache
    make views       # GDS, LEF, Liberty and SPEF by corner, netlist and SDC of the routed block
    make cell_counts # standard cells by kind at each stage
    make model       # the protocol models, outside CI (needs rumur)
    make signoff     # every stage to GDS, the project's own checks and the whole sign-off run
    make signoff SIGNOFF_FLAGS=--record   # the same, writing runs/signoff.csv
    make eco         # the 850 MHz ECO rounds on the routed base, in build/memcache_eco
    make signoff-eco # the ECO's GDS, views, equivalence, size check and its sign-off run

`make test` took 21 minutes 18 seconds at 8 threads in a clean clone of
commit `ec300a8`. The flow from synthesis to GDS takes about 8 minutes at 8
threads. A whole sign-off run takes several hours, most of it in timing at
each corner and the port-by-port timing audit of each mode. `build/` may be
a link to a folder elsewhere; every result is rebuilt from the committed
files.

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
| `views/` | LEF, Liberty by corner and SDC of the routed base, as `make views` writes them |
| `runs/` | table of runs and their records |
| `tests/` | the project's own checks and their bad inputs |
| `tools/` | tool-specific make includes, scripts and log excerpts |
