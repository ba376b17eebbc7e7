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

The first whole sign-off run read run I2 (commit `d330a9e`, RTL frozen at
`426f941`) and judged both modes at every corner. Of the specification's
targets it missed the static IR drop, 16.37%. Commit `f8d4571` changed the
power grid for it (run I3, the layout that the current commit builds), and
sign-off runs of the netlist, layout, routing, DRC, power and IR checks
read I3; no sign-off timing has read I3. Figures below name their run, and the run
records are in `runs/`. Timing and power figures rest on the SRAM macros'
typical-only views and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 820 MHz (1219.5 ps) | setup WNS +118.4 ps (I2) | sign-off, run I2 |
| Hold, every corner | no violation | +0.4 ps at the fast corner (I2) | sign-off, run I2 |
| Scan shift, 100 MHz | no violation | setup +4.59 ns, hold +0.4 ps (I2) | sign-off, run I2 |
| Core clock after ECO | 850 MHz | not started | |
| Sustained requests per cycle | at least 0.99 | 1.000 | bench `test=workload` |
| Read-hit latency | at most 9 cycles | 7 cycles | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000) | 100,068 placed, 120,921 routed with tree and hold buffers | runs/runs.rst, run I3 |
| Utilization at floorplan | 52% | 51.6% | floorplan check |
| Outline | 3:2, long side south | 455.3 x 304.6 um core, 459.6 x 308.9 um die | doc/specification.rst, section 14 |
| Macro clock lead, fast corner | at least 45 ps | 48.6 to 79.3 ps | runs/007_first_complete_signoff.rst, run I2 |
| SLVT share | at most 32% of cells | 0% (LVT and RVT only) | floorplan check |
| Static IR drop | 3% per rail | 16.37% on VDD and 7.77% on VSS (I2); 1.91% and 1.12% (I3) | sign-off, runs I2 and I3 |
| Router markers | none | 0 | runs/runs.rst, runs I2 and I3 |
| Kit DRC deck | no class beyond a stock block's | M4.S.2 inside the SRAM abstracts (664 markers on I2, 792 on I3); 1 V0.M1.AUX.3 on I3 | `signoff/pending` |
| LVS, equivalence, gate simulation | pass | pass (I2, I3) | sign-off |
| Mutants | 26 of 30 | 25 of 30 | sign-off, run I2 |
| Coverage | 90% lines and branches | 98.8% and 97.7% | sign-off, run I2 |
| Sign-off | SIGNOFF PASS | not signed off: SIGNOFF FAIL on I2 (ir, drc, timing audit, record) | `signoff/pending` |

## Status

The RTL is frozen at commit `426f941` (doc/specification.rst, section 14).

Closed: the specification and the port contract (`doc/`), the two protocol
models (`make model`), the RTL, the reference model and the self-checking
testbench (ten runs, all passing), the constraints by mode, synthesis,
floorplan, pins, power grid, scan swap and stitching, placement, clock tree,
routing, GDS and the hand-off views (`make views`), the floorplan and scan
check with its failing cases, the scan shift test, the four-state reset
check, the equivalence of the placed netlist with the RTL, a whole sign-off
run in both modes at every corner (run I2), and the static IR drop of the
current grid (1.91%, run I3).

Open: a whole sign-off run on run I3, the current layout, with the timing
audit at the raised patience (it timed out on I2) and the first record of
`runs/signoff.csv`; the one V0.M1.AUX.3 marker of I3; the M4.S.2 markers
inside the SRAM abstracts, a tool item that `make macro-markers` stands in
for; and the 850 MHz ECO. Every known miss is listed in `signoff/pending`.
The design is not signed off.

## Running

    make test        # what CI runs (.ci/run)
    make bench       # every testbench run in the simulator
    make bench-banks4  # one workload run of the testbench with four banks
    make place       # synthesis through placement, results in build/memcache
    make views       # GDS, LEF, Liberty and SPEF by corner, netlist and SDC of the routed block
    make model       # the protocol models, outside CI (needs rumur)
    make signoff     # every stage to GDS, the project's own checks and the whole sign-off run

`make test` took 19 minutes at 8 threads in a clean clone of commit
`60700d9`, and a whole sign-off run 4 hours 20 minutes at 8 threads (run
I2). `build/` may be a link to a folder elsewhere; every result is rebuilt
from the committed files.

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
