# memcache

`memcache` is the 128 KB directory memory-cache slice of a 256-core server
processor: one slice per four-core cluster, home of one segment of the 40-bit
physical address space. It keeps the write-through L1 caches coherent
(multicast updates to data-line sharers, broadcast invalidates for instruction
and overflowed lines), serves LL/SC, and is write-back towards external
memory. It is 8-way with 64-byte lines in four set-interleaved banks, built
from 16 data SRAM macros (256 x 256) and 8 tag-and-directory macros
(64 x 256), and is implemented flat in ASAP7 for 820 MHz, to be raised to
850 MHz by a timing ECO.

![Routed memcache](doc/memcache_layout.png)

## Targets and results

Layout figures come from run G (RTL of commit `2317cfa`, routed, with the
flow's own extraction) unless a row names another run; sign-off figures come
from the whole sign-off run on run F1 (RTL of commit `3f1983e`), which was
stopped after 61 minutes, and bench figures from commit `2317cfa`. The run
records are in `runs/`. Timing figures rest on the SRAM macros' typical-only
views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 820 MHz (1219.5 ps) | routed setup WNS +115.9 ps, TNS 0 | runs/runs.rst, run G |
| Hold, both corners | no violation | routed +6.7 ps | runs/runs.rst, run G |
| Core clock after ECO | 850 MHz | not started | |
| Sustained requests per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| Read-hit latency | at most 9 cycles | 7 cycles | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000) | 101,757 placed, 120,759 routed with tree and hold buffers | runs/runs.rst, runs D and G; runs/002_bank_count.rst |
| Utilization at floorplan | 52% | 51.6% | runs/005_macro_gaps_scan_enable_hold.rst |
| Outline | 3:2, long side south | 454.5 x 304.6 um core | runs/001_first_placement.rst |
| Macro clock lead, fast corner | at least 45 ps | 49.0 to 76.5 ps | runs/004_clock_tree_and_routing.rst |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | flow check, run D |
| Router markers | none | 0 | runs/runs.rst, run G |
| Kit DRC deck | no class beyond a stock block's | 3 classes (M4.S.2 724, M6.W.2 63, V1.S.3 42) | sign-off on run F1 |
| LVS, equivalence, gate simulation | pass | pass | sign-off on run F1 |
| Static IR drop | 3% per rail | not judged yet | |
| Mutants | 26 of 30 | 25 of 30 | sign-off, function checks |
| Coverage | 90% lines and branches | 98.7% and 97.5% | sign-off, function checks |
| Sign-off | SIGNOFF PASS | not signed off | `signoff/pending` |

## Status

Closed: the specification and the port contract (`doc/`), the two protocol
models (`make model`), the RTL, the reference model and the self-checking
testbench (ten runs, all passing), the constraints by mode, synthesis,
floorplan, pins, power grid, scan swap and stitching, placement, clock tree,
routing and GDS, the floorplan and scan check, the scan shift test, the
four-state reset check, and the equivalence of the placed netlist with the
RTL.

Open: a whole sign-off run on the current RTL to its end (the first was
stopped before timing, routing, power and IR drop gave verdicts), the kit
DRC classes of run F1, one mutant short of the bar, the RTL freeze, the
hand-off views and the 850 MHz ECO. Every known miss is listed in
`signoff/pending`. The design is not signed off.

## Running

    make test        # what CI runs (.ci/run)
    make bench       # every testbench run in the simulator
    make place       # synthesis through placement, results in build/memcache
    make model       # the protocol models, outside CI (needs rumur)
    make signoff     # the whole sign-off run

`make test` took 19 minutes at 8 threads on commit `add4494`. `build/` may
be a link to a folder elsewhere; every result is rebuilt from the committed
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
| `doc/` | specification, interface, review, integration notes |
| `runs/` | table of runs and their records |
| `tests/` | the project's own checks and their bad inputs |
| `tools/` | tool-specific make includes, scripts and log excerpts |
