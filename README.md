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

Two databases ship, both built from the RTL at commit `058c489` by run M1
(run record 016):

- `memcache`, the base at 820 MHz, for the first stepping;
- `memcache_eco`, the clock-raise ECO at 850 MHz, for the second stepping,
  whose rounds swapped four cells to LVT.

The RTL carries the bank and register mends of the specification's section
14: a read parks at a sharer count of 511, the bank's response and answer
FIFOs hold six beats and three answers, and the control registers keep their
answer across a core reset. Neither database is signed off. The whole sign-off runs of record 016 (`make signoff` at commit `ee63e22`) give SIGNOFF FAIL for both: the goal on die area fails, since the floorplan sizes the die from the synthesized cell area and the bank mend's added registers grew it to 445.8 x 300.2 um, 133,854 um2 against the limit of 133,400; and drc stays open on rule M4.S.2, a tool item. Every other check passes.

The figures below come from run M1 and the recorded whole runs of record
016, as the Source column says. Timing and power figures rest on the SRAM
macros' typical-only views and are estimates. The run records are in
`runs/` (`runs/runs.rst` lists every layout run). Records 008 to 015 hold the
earlier layout of the frozen RTL (run J4), its releases 1.0 and 1.1, and the
functional ECO `memcache_reset_eco`, which was built on J4 and does not
ship.

| Target | Limit | Base, 820 MHz | ECO, 850 MHz | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1219.5 ps / 1176.5 ps | +46.7 ps | +17.0 ps | sign-off slack, record 016 |
| Hold, every corner | no violation | +8.5 ps at FF | +8.5 ps at FF | sign-off slack, record 016 |
| Scan shift, 100 MHz | no violation | setup +4.505 ns, hold +8.5 ps | setup and hold met (slack check PASS) | sign-off slack, record 016; `make scan` |
| ECO size | at most 4% changed or added | n/a | 4 changed, 0 added of 82,102 (0.00%) | `make eco-count` |
| SLVT share | at most 32% of cells | 0% (RVT 92.9%, LVT 7.1%) | 0% | `make eco-count`, hand-off notes |
| Sustained requests per cycle | at least 0.79 | 0.882, the lowest of six orders (1.000 in the three fixed orders and writes alone, 0.996 and 0.882 in random orders with a quarter and half line reads, seed 1) | the same RTL | bench `test=workload +order=all`, sign-off bench |
| Read-hit latency | at most 9 cycles | 7 cycles | the same | bench `test=workload` |
| Cells as placed | about 52,000 (ceiling 104,000); planned about 76,000 | 60,524 synthesized; 76,032 placed and 82,102 routed without taps | 82,102 | specification, section 14 |
| Utilization at floorplan | 52% | 51.7% (on the grown die) | the same | floorplan check |
| Outline | 3:2, long side south; die 130,700 to 133,400 um2 | 445.8 x 300.2 um die, 133,854 um2, aspect 1.485: fails | the same | sign-off goals, record 016 |
| Macro clock lead, fast corner | at least 45 ps | 52.0 ps, after the lead mend moved 4 taps | the same | clock report, run M1 |
| Static IR drop | 3% per rail | VDD 12.2 mV (1.74%), VSS 8.5 mV (1.21%) | VDD 12.7 mV (1.81%), VSS 8.8 mV (1.26%) | sign-off ir, record 016 |
| Power | (reported) | 114.7 mW | 117.4 mW | sign-off power, record 016 |
| Router markers | none | 0 | 0 | runs/runs.rst |
| Kit DRC deck | no class beyond a stock block's | open: M4.S.2 alone, 520 markers, all inside SRAM abstracts (tool item) | the same, 520 markers | sign-off drc; `make macro-markers`; record 016 |
| LVS, equivalence, gate simulation, crossings | pass | pass | pass | sign-off, record 016 |
| Timing audit (clocks, sdc, constrained, exceptions) | pass | pass | pass | sign-off, record 016 |
| Frozen check of the ECO | pass | n/a | pass, 10 of 10 items | sign-off, record 016 |
| Mutants | 26 of 30 caught | pass (survivors 2, 3, 20, 21) | pass (the same) | sign-off mutants, record 016 |
| Coverage | 90% lines and branches | pass | pass | sign-off coverage, record 016 |
| Minimum reset pulse | none in the interface (listed miss) | `rst_n` three periods + 0.37 ns or four edges; `presetn` three periods + 0.18 ns | the same | `make reset-pulse`, record 016 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL (goals: die area; drc open) | SIGNOFF FAIL (goals: die area; drc open) | `signoff/pending`, record 016 |

## Status

The RTL mends, their tests and the documents are done, and both databases were laid out once from the mended RTL and run through sign-off. Neither is signed off: the die grew past its limit with the mended RTL's area (see above), and the next layout must hold the die to the outline of 444.1 x 298.1 um of the earlier runs, where the utilization at the floorplan would be about 52.3%, inside 52% +- 2%.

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
- the macro clock lead, mended on the routed design by a scripted step;
- the clock-raise ECO's frozen check, which now has a start database that
  differs from the final one and passes;
- one `make signoff` that rebuilds both databases from a clean checkout, runs
  their whole sign-off runs and every own check, and fails when any of them
  fails.

Open:
- the die area of both databases, 133,854 um2 against at most 133,400 (sign-off goals, record 016): the floorplan must keep the outline fixed, and both databases must be laid out and signed off again;
- DRC rule M4.S.2, 520 markers inside the SRAM abstracts, a tool item in `signoff/pending` with `make macro-markers` standing in;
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

CI runs `.ci/run`, which calls `make test`; a rehearsal on a clean checkout of `3919e93` passed in 20 minutes. The flow from synthesis to the
views of both databases takes about 15 minutes at 8 threads. A whole sign-off
run takes several hours, most of it in timing at each corner and the
port-by-port timing audit of each mode (3 h 34 min for `make signoff` of both
databases in record 016). Two whole runs fit the machine's 47 GB side by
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
