..
   ===========================================================================
   015_reset_eco.rst : functional ECO of the port gates at 850 MHz
   ===========================================================================

=================================================
Run 015: Functional ECO of the Port Gates
=================================================

1 Cause
=======

Releases 1.0 and 1.1 gate every core port's valid and ready, and
``apb_ready``, with the raw reset pin. A pulse shorter than three clock
periods plus 0.36 ns reopens the ports before the logic behind them is reset
(run record 014), and a pulse that spans no edge drops valid or ready at a
port without a reset behind it (review finding E2). The second stepping can
still take a functional change, so the ports of the 850 MHz database are
gated with the last synchronizer stage instead (Memory-Cache Slice
Specification, section 15), and the database becomes ``memcache_reset_eco``.
The plan and the change were reviewed first (design review, section 3).

2 Change
========

``eco/reset_eco.patch`` changes three RTL files, one constraint file, the
testbench and ``design.json``. The reset synchronizer gets a second output,
its last stage without the test bypass, which gates the ports. The bridge
loses its ``presetn`` input. The exception from ``presetn`` to ``apb_ready``
goes, since no such path is left. The testbench checks the port timing of
interface section 6.4 and adds the reset cases, which sign-off's bench runs
as one run, ``resets``, since it takes at most 12 runs.

The layout patch is ``make reset-eco``, on a copy of the routed 850 MHz
database (release 1.1's ``memcache_eco``, equal to run J4). Its steps and
figures are given in the following table.

============================== =================================================
Step                           Result
============================== =================================================
synthesis of the patched RTL   as the frozen synthesis, 17 s
changed cones                  46,974 endpoints, 18,573 restructured, 8 changed
                               over 2,048 random vectors, 16 cells in their cones
patch                          16 cells added, 15 removed, 0 changed or moved;
                               the ports keep their output buffers
timing before repair           setup +29.1 ps at SS, hold +12.3 ps at FF (router's
                               extraction); the eight ports +36.0 ps or more
repair                         2 slew faults of new cells before it, none after
routing                        34 nets routed again twice, 0 router markers
                               after fill
macro clock lead               55.8 ps at FF, the least of 24, as before
size with the clock-raise      0 changed and 16 added of 80,738 (0.02%), 15
rounds                         removed, SLVT 0%, 24 macros in place
raw reset to a port            none; 7 ports from ``rst_n`` and 1 from
                               ``presetn`` in the 850 MHz database
equivalence                    proved with the patched RTL (tools/logs)
============================== =================================================

The first build drove each gated port from its new gate directly and swept
the port's output buffer with the old gate (23 cells removed). Sign-off's
electrical check failed on it: "port_buffers: 8 ports meet logic with no
buffer or pad between". The patch now drives the output buffer's input
instead, and fails if that net feeds anything else, so only 15 cells are
removed. The buffer costs the port paths some margin: the least is now
``ext_rsp_ready`` at +36.0 ps at SS on the router's timing, against
+141.3 ps without the buffer. The first build came out the same at 4 and at
the pinned 8 threads of the router, and the sums of the rebuilt views are in
``views/reset_eco/memcache.sha256``. Synthesis also restructured logic that
did not change, so the cones are compared by random simulation; a missed
change would fail the equivalence proof, which passed.

The routed base holds 11 inverters from timing repair that drive nothing.
The patch's sweep of dead cells leaves them, so that it removes only the
logic that it replaces.

3 Tests
=======

The patched testbench (``make reset-eco-bench``) passes all 23 runs:
the 12 frozen ones, and the cases given in the following table. Each
reset case checks that no transfer takes place from edge *s* + 2 while the
logic is in reset, counts the transfers in flight at edges *s* and *s* + 1,
and fails if it could not reach its situation.

=================== ==================================== ======================
Run                 Case                                 Release-1.0 RTL
=================== ==================================== ======================
short_reset1, 2     core reset over one or two edges in  fails: port open at
                    every round of the coherence run     edge *s* + 2
core_pulse0         core pulse between two edges         passes
core_pulse1, 2, 3   core pulses of one to three edges in fails
                    mid-traffic, with a request in the
                    first ready cycle after each
apb_pulse0          APB pulse between two edges          passes
apb_pulse1, 2       APB pulses of one and two edges in   fails: ``apb_ready``
                    mid-access, with an access in the    at edge *s* + 2
                    first ``pclk`` cycle after each
warm_reset          both domains reset with 8 line reads passes
                    owed, ``presetn`` released first
resets              all of the above in one run          fails in
                    (sign-off's bench)                   short_reset1
=================== ==================================== ======================

``make reset-eco-bench-bad`` releases ``rst_n`` first on the warm reset and
must fail, and does: the new miss is filled with the stale read data
(review finding E3). The two between-edge runs pass on the release-1.0 RTL
too, and were seen to fail on a copy whose first synchronizer stage is set
asynchronously by the pin.

The scan shift test passes on the patched layout. The four-state testbench
passes on the patched RTL, but on the layout's netlist with the kit's cell
models it finds ``rsp_last`` and ``rsp_error`` unknown from the fourth edge
of the power-up reset until the first line is answered (843 samples). The
frozen netlist of run J4 gives the same, so the patch did not cause it. A
probe of the netlist run traced the unknown value from the response buffer's
``main_data[13]`` back through the read multiplexer to the storage
registers of the banks' return FIFOs (``g_fifo[k].stored[17]``), which have
no reset, while ``rsp_valid`` is low. Why the RTL run sees known values
there was not established. It is listed (``four-state-netlist`` in
``signoff/pending``).

4 Sign-off
==========

Sign-off was run on parts of the configuration while the recorded whole
runs of release 1.1 used the machine, and after them. A first run of the
function checks was stopped after ten minutes, when the memory left beside
the two whole runs fell to 9 GB, and a second one ran with one job. All of
these read the first build, except where the table says otherwise. The
results are given in the following table.

=========== ================================================================
Check       Result
=========== ================================================================
lock        pass
design      pass, with the 10 bench runs of the patched ``design.json``
structure   pass
crossings   pass: each raw reset reaches only its synchronizer chains
frozen      pass, 11 of 11 items, with the removed cells listed. A first
            run also listed a pattern for the new cells, which the check
            refused, since an added cell is no change of a kept item
equiv       pass: the layout's netlist against the patched synthesis
rtl         pass: against the patched RTL, with one compare point of 64,461
            on random cycles, as in the frozen design
bench       pass, 10 runs
gatesim     pass
coverage    pass: 98.75% of lines and 97.71% of branches
mutants     pass: 26 of 30, with the four survivors of the frozen design,
            and 20 of 20 in control
slack       pass: setup +43.1 ps at SS and hold +6.6 ps at FF, with
            corners and parasitics
electrical  fail: port_buffers on the 8 gated ports, the cause of the
            rebuild above. On the rebuild, port_buffers passes but slew fails: output22828/A at 0.334 ns against 0.32 ns at SS in both modes, the new gate's net to the output buffer of one port, which the router's own timing passed; the fix is next
layout      rebuilt, size, placement, macros, grid, routing, LVS, power and
            IR pass; drc open on M4.S.2 alone, 526 markers
=========== ================================================================

The rebuilt layout was checked again by the project's equivalence job (equivalent), sign-off's frozen
check (pass, 11 of 11 items, with the 15 removed cells listed), ``make
reset-eco-lead`` (55.8 ps), ``make reset-eco-count``, ``make
reset-eco-raw-reset``, the scan shift test and the four-state runs (as on
the first build). No whole run of
``memcache_reset_eco`` has been made, and the timing audit (clocks, sdc,
constrained, exceptions) has not been run on it, so release 1.2 is not
declared.
