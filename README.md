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

Two databases ship, both built from the RTL at commit `058c489` by run M3
(run record 017):

- `memcache`, the base at 820 MHz, for the first stepping;
- `memcache_eco`, the clock-raise ECO at 850 MHz, for the second stepping.
  Its rounds changed no cell, since the base already meets 850 MHz, so its
  layout is the base's and it differs by its constraints and views.

The RTL carries the bank and register mends of the specification's section
14: a read parks at a sharer count of 511, the bank's response and answer
FIFOs hold six beats and three answers, and the control registers keep their
answer across a core reset. The floorplan holds the die at 444.096 x
298.080 um.

Neither database is signed off: the whole sign-off runs of record 017 end
SIGNOFF OPEN for both, with every check passed except tool items on the
pending list, drc on rule M4.S.2 (578 markers, all inside the SRAM
abstracts) for both and, for the ECO database, the frozen check, which stops
because the ECO's layout equals its start layout. `make macro-markers` and
`make eco-count` stand in for them.

The figures below come from run M3 and the recorded whole runs of record
017 (`make signoff SIGNOFF_FLAGS=--record` on a checkout of `63ba7fa`), as
the Source column says. Timing and power figures rest on the SRAM macros'
typical-only views and are estimates. The run records are in `runs/`
(`runs/runs.rst` lists every layout run). Record 016 holds the first layout
of the mended RTL (run M1), whose die was over its goal; records 008 to 015
hold the earlier layout of the frozen RTL (run J4), its releases 1.0 and 1.1,
and the functional ECO `memcache_reset_eco`, which was built on J4 and does
not ship.

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1219.5 ps / 1176.5 ps | +86.8 ps | +43.8 ps | sign-off slack, record 017 |
| Hold, every corner | no violation | +7.6 ps at FF | +7.6 ps at FF | sign-off slack, record 017 |
| Scan shift, 100 MHz | no violation | setup +4.572 ns, hold +7.6 ps | the same | sign-off slack, record 017; `make scan` |
| ECO size | at most 4% changed or added | n/a | 0 changed, 0 added of 83,022 (0.00%) | `make eco-count` |
| SLVT share | at most 32% of cells | 0% (RVT 92.4%, LVT 7.6%) | the same | `make eco-count`, hand-off notes |
| Sustained requests per cycle | at least 0.79 | 0.882, the lowest of six orders (1.000 in the three fixed orders and writes alone, 0.996 and 0.882 in random orders with a quarter and half line reads, seed 1) | the same RTL | bench `test=workload +order=all`, sign-off bench |
| Read-hit latency | at most 9 cycles | 7 cycles | the same | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000); planned about 76,000 | 60,524 synthesized; 75,689 placed and 83,022 routed without taps | 83,022 | specification, section 14 |
| Utilization at floorplan | 52% +- 2 | 52.2% | the same | floorplan check |
| Outline | 3:2, long side south; die 130,700 to 133,400 um2 | 444.096 x 298.080 um die, 132,376 um2, aspect 1.490 | the same | sign-off goals, record 017 |
| Macro clock lead, fast corner | at least 45 ps | 67.5 ps, after the lead mend moved 3 taps | the same | clock report, run M3 |
| Static IR drop | 3% per rail | VDD 15.2 mV (2.18%), VSS 8.7 mV (1.25%) | VDD 15.8 mV (2.26%), VSS 9.0 mV (1.29%) | sign-off ir, record 017 |
| Power | (reported) | 114.4 mW | 117.1 mW | sign-off power, record 017 |
| Router markers | none | 0 | 0 | runs/runs.rst |
| Kit DRC deck | no class beyond a stock block's | open: M4.S.2 alone, 578 markers, all inside SRAM abstracts (tool item) | the same | sign-off drc; `make macro-markers`; record 017 |
| LVS, equivalence, gate simulation, crossings, electrical | pass | pass | pass | sign-off, record 017 |
| Timing audit (clocks, sdc, constrained, exceptions) | pass | pass | pass | sign-off, record 017 |
| Frozen check of the ECO | pass | n/a | open: stops on equal start and final layouts (tool item); `make eco-count` stands in | sign-off, record 017 |
| Mutants | 26 of 30 caught | pass (survivors 2, 3, 20, 21) | pass (the same) | sign-off mutants, record 017 |
| Coverage | 90% lines and branches | pass | pass | sign-off coverage, record 017 |
| Minimum reset pulse | none in the interface (listed miss) | `rst_n` three periods + 0.46 ns or four edges; `presetn` three periods + 0.36 ns | the same | `make reset-pulse`, record 017 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (28 passed; open: drc) | SIGNOFF OPEN (28 passed; open: frozen, drc) | `signoff/pending`, record 017 |

## Status

The RTL mends, their tests and the documents are done, and both databases
are laid out from the mended RTL in the fixed outline (run M3) and run
through sign-off. Nothing but the two tool items stands open in sign-off.

Closed:
- the sharer count past 511 copies, which now parks a read instead of
  losing a copy (run `sharer_overflow`, and `make bench-bad-sharers` on a
  copy without the mend);
- the registers' answer across a short core reset, now written once per
  request (run `apb_answer` at 61 `pclk` phases, and `make bench-bad-apb`);
- the sustained rate, judged on six orders of reads and writes, with 0.882
  requests per cycle at the lowest in sign-off's bench (0.886 in the
  simulator's run);
- the gaps in the interface specification and the specification on the
  ingress stall, writes with a broadcast, APB accesses during a core reset,
  the error log, writes to read-only registers, the read counters and the
  victim way;
- the documents on an APB access answered less than one `pclk` period
  before a core reset, the release order of a later reset of both domains,
  the minimum reset pulses (given once, in the interface specification,
  sections 6.1 and 6.2) and the read rate of one bank (one read in two
  cycles);
- the die area: the floorplan holds the outline fixed and stops when the
  density leaves 52% +- 2 points;
- input ports that drive a gate directly: the flow buffers each switching
  input port again after every timing repair;
- the macro clock lead, mended on the routed design by a scripted step;
- one `make signoff` that rebuilds both databases from a clean checkout, runs
  their whole sign-off runs and every own check, and fails when any of them
  fails.

Open:
- DRC rule M4.S.2, 578 markers inside the SRAM abstracts, a tool item in `signoff/pending` with `make macro-markers` standing in;
- the ECO database's frozen check, a tool item: it stops when the start and final layouts are equal, which they are since the ECO rounds changed no cell; `make eco-count` stands in;
- the short reset pulses, the four-state run on the routed netlist and the four surviving mutants (below);
- the runs of the sharer count past 511 and of the APB answer are not in sign-off's bench, so sign-off's coverage and mutants do not see the bank's parking at 511.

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
    make signoff     # both databases to GDS and views, their whole sign-off runs side by side, every own check
    make signoff SIGNOFF_FLAGS=--record   # the same, writing runs/signoff.csv
    make eco         # the 850 MHz ECO rounds on the routed base, in build/memcache_eco
    make eco-views   # the hand-off views of the ECO database, in build/memcache_eco/views
    make signoff-eco # the ECO's GDS, views, equivalence, size check and its sign-off run alone
    make reset-pulse # the minimum reset pulse from the routed base
    make four-state-netlist  # the four-state run on the routed netlist, a listed miss
    make views-sums  # the rebuilt views of both databases against views/memcache.sha256 and views/eco/
    make port-arcs   # the worst port arcs of the committed timing models

CI runs `.ci/run`, which calls `make test`; a rehearsal on a clean checkout
of `830faa4` passed in 572 s. The flow from synthesis to the views of both
databases took about 5 minutes at 8 threads in run M2 (record 017). A whole
sign-off run takes hours, most of it in timing at each corner and the
port-by-port timing audit of each mode (1 h 48 min for `make signoff` of
both databases on a built checkout in record 017, 3 h 34 min from a clean
one in record 016). Two whole runs fit the machine's 47 GB side by
side, and three ran out of memory (record 010). `build/` may be a link to a
folder elsewhere, and every result is rebuilt from the committed files.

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
| `views/` | LEF, Liberty by corner and SDC of the routed base (`make views`) and in `views/eco/` of the ECO database (`make eco-views`), with the sums of every view; `views/reset_eco/` holds those of the functional ECO on run J4 |
| `eco/` | the functional ECO's patch, which applies to the RTL of run J4 and runs at commit `375a815` |
| `runs/` | table of runs and their records |
| `tests/` | the project's own checks and their bad inputs |
| `tools/` | tool-specific make includes, scripts and log excerpts |
