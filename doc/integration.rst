..
   ===========================================================================
   integration.rst : chip integration notes for memcache
   ===========================================================================

=====================================
Memory-Cache Slice Integration Notes
=====================================

1 Block
=======

``memcache`` is the memory-cache slice of one cluster, placed once in each
cluster beside the cluster network interface. It is a flat hard block in
the ASAP7 PDK with two banks, 24 SRAM macros and 83,022 standard cells
besides taps, end caps and fill, clock tree and hold buffers included (run
M3). The die is 444.096 x 298.080 um, a 3:2 rectangle with its long side to
the south, and the core inside it 439.776 x 293.760 um. The outline is fixed at the RTL
freeze (Memory-Cache Slice Specification, section 14).

Two databases are handed over, the base for 820 MHz and the ECO database for
850 MHz, and both revisions ship. The ports, transfers and
registers are specified in the Memory-Cache Slice Interface Specification,
and the design in the Memory-Cache Slice Specification.

2 Edges
=======

The edges and what abuts them are given in the following table.

====== ============================ ==========================================
Edge   Abutted by                   Pins
====== ============================ ==========================================
south  cluster network interface    all wide ports (``req_``, ``rsp_``,
                                    ``rsp_ack_``, ``coh_``, ``coh_ack_``,
                                    ``ext_req_``, ``ext_rsp_``), 1,216 pins
                                    on M5
west   cluster clock, reset and     ``clk``, ``pclk``, ``rst_n``,
       test distribution            ``presetn``, ``segment``, ``apb_``,
                                    ``scan_``, ``test_mode``, 125 pins on M4
                                    and M6, within 90 um of the south-west
                                    corner
north  any                          none, data macros reach the edge
east   any                          none, data macros reach the edge
====== ============================ ==========================================

The network interface carries all three networks of the cluster, and all
wide ports of the slice face it. The south pins follow that block's pin
order, which the design keeps as a separate file. A change of the order on
either side must be made on both. Chip signals do not cross the block, whose
M1 to M7 are used by the block's routing and whose M8 and M9 carry its supply
mesh.

3 Clocks
========

The clocks to provide are given in the following table.

====== ============================= ========= =====================================
Pin    Function                      Shift     Note
====== ============================= ========= =====================================
clk    820 MHz, 850 MHz after ECO    100 MHz   cluster core clock
pclk   100 MHz                       100 MHz   APB clock, asynchronous to ``clk``
====== ============================= ========= =====================================

The insertion delay of ``clk`` inside the block is part of its Liberty model.
The port budgets count from the mean clock arrival at the block's port
registers, so the network interface's clock must be balanced against that
arrival. The clocks need no phase relation to each other.

4 Resets
========

``rst_n`` resets the core domain and ``presetn`` the APB bridge. Both are
active low, asserted asynchronously and released inside the block through
two-stage synchronizers, so they need no timing at the pin. The clocks must
run while a reset is held, because the logic enters reset two edges after
the pin falls. Either may be asserted
alone. The effect of each is given in the Memory-Cache Slice Interface
Specification, section 6.

Every assertion of ``rst_n``, at 820 and at 850 MHz and not only at
power-up, must last at least three ``clk`` periods plus 0.46 ns (4.12 ns at
820 MHz, 3.99 ns at 850 MHz), or span four rising edges of ``clk`` at the
pins. A shorter pulse reopens the port handshakes when the pin rises, before
the synchronized reset has reached the logic behind them, so a request can
be taken and then lost, and updates of the old epoch can still leave on
``coh_``. This is a listed miss of the RTL (run records 011, 012 and 017).

The figures are taken from the routed base by ``make reset-pulse``, at the
slow corner. The first synchronizer stage samples the pin after the pin's
delay to it (151 ps) and its setup (33 ps), and its clock arrives 575 ps after
the ``clk`` pin. The logic takes its reset at the second edge after the
first one that samples the pin low, and the port registers then drop their
outputs at the pins up to 958 ps after that edge of ``clk``, while the raw
pin reopens the gates 112 ps after it rises (``req_ready``, the worst port).
A pin that falls just after the stage's sampling instant is sampled one edge
later, so a pulse over three edges can be one edge short, and the margin
left by four edges is 331 ps at 850 MHz. The zero-delay testbench cannot
show this slip.

The APB bridge closes its port on the raw ``presetn`` in the same way.
``presetn`` must be held low for at least three ``pclk`` periods plus
0.36 ns (30.36 ns at 100 MHz). After a pulse over one or two edges, the
first APB access in a probe of the bench read the answer of the access that
the reset had cut off (run record 012).

When ``rst_n`` is asserted, the valid and ready outputs of every core port
(``req_ready``, ``rsp_valid``, ``rsp_ack_valid``, ``coh_valid``,
``coh_ack_ready``, ``ext_req_valid`` and ``ext_rsp_ready``) fall at once,
without waiting for a clock edge. A transfer that the neighbour has not
completed by then is void, and the neighbours must accept a valid or ready
that falls without a transfer at that moment.

The power-up sequence is as follows.

1. Assert ``rst_n`` and ``presetn``, hold ``test_mode`` and ``scan_en`` at 0,
   and drive ``segment``.
2. Run both clocks with both resets asserted for at least four cycles of
   each clock, because most registers take their reset at a clock edge.
3. Release ``rst_n`` first, while ``presetn`` is still asserted, and then
   release ``presetn``. The slice sets the epoch bit of its transaction
   numbers to 0 only when the APB reset is still asserted at the release of
   the core reset. Released in the other order, the epoch flips from its
   unknown power-up value instead.
4. Wait for ``req_ready``. The slice sweeps its tags after the release and
   accepts requests within 80 cycles, and STATUS bit 0 reads 1 from then on.
   APB accesses before that complete with ``apb_slverr``.

A later reset of both domains releases ``presetn`` first and ``rst_n`` at
least two ``clk`` cycles later, so that the epoch bit flips. Released as at
power-up, a warm reset sets the epoch bit to 0, and read data still owed
from before the reset with epoch 0 can fill a new miss of the same entry.

A core reset alone loses the directory, the dirty lines and the transactions
in flight. The slice relies on the L1 copies of its lines being dropped by
the same reset (Memory-Cache Slice Interface Specification, section 6.1).
Copies held by the L1s of other clusters are dropped only if the chip's reset
scheme does so, and the chip team must confirm that it does. Section 10
lists what else a core reset alone leaves to the chip.

4.1 Resets of the ``memcache_reset_eco`` database
-------------------------------------------------

The ``memcache_reset_eco`` database does not ship. It was built on the
layout before the bank and register mends (Memory-Cache Slice
Specification, section 15), and its rules are kept here for that layout.
The ``memcache_reset_eco`` database closes its ports with the synchronized
reset, at the edge at which the logic behind them enters reset. It needs no
minimum pulse, and no path runs from ``rst_n`` or ``presetn`` to a port. The
ports close two or three ``clk`` edges after ``rst_n`` falls, and a transfer
completed before that is lost with the other transactions in flight
(Memory-Cache Slice Interface Specification, section 6.4). The neighbours
must accept that a valid or ready falls without a transfer at that edge.
``presetn`` acts on ``apb_ready`` in the same way in ``pclk`` edges.

Its power-up sequence is the one above, with ``presetn`` released at least
four ``clk`` cycles after ``rst_n``, and a later reset of both domains keeps
the order given above (``make reset-eco-bench-bad`` shows the stale fill of
the other order).

Two rules hold for every release and are needed by this database too.

1. The epoch is one bit. After a core reset, ``rst_n`` must not be asserted
   again until the memory has answered every line read, and the L1s every
   update, that was owed when the first reset was asserted. Otherwise an
   answer from two resets back carries the current epoch again.
2. A core reset alone can cut a two-beat transfer between its beats: a dirty
   write-back on ``ext_req_``, or a line read's answer on ``ext_rsp_`` and
   ``rsp_``. The memory controller's port of the slice must be reset with
   ``rst_n``, as the L1s are, so that it does not join the first beat of one
   transfer to the next one.

5 Static and test inputs
========================

``segment[5:0]`` is the number of the cluster, which is also address bits
[39:34] of the segment that the slice owns. It is tied at the cluster. It is
not timed, so it must be stable from the release of ``rst_n`` on and never
change while the slice is out of reset.

``test_mode`` and ``scan_en`` are 0 in functional use. In scan shift both are
1, both clocks run at 100 MHz, and the 16 chains shift from
``scan_in[15:0]`` to ``scan_out[15:0]``. The chains hold 1,192 to 1,193
flops each, stitched again by clock-tree leaf after the tree, and the
routed netlist gives their order.

6 Supply and IR drop
====================

The block has one supply pair, VDD and VSS, and no power domains. M8 and M9
carry its mesh, and its supply pins are the M9 stripes, where the chip's grid
connects. No signal is routed above M7.

The static IR drops of the levels add, so the budget is shared between them
as given in the following table.

====== =================================== ===================================
Level  Span                                Static drop per rail
====== =================================== ===================================
block  from its M9 pins to any cell or     at most 3% of the supply, 21 mV at
       macro                               the typical 0.70 V
chip   from the chip's supply to the       the chip's total budget less the
       block's M9 pins                     block's 3%
====== =================================== ===================================

The power that the block's analysis assumes is given in the Memory-Cache
Slice Specification, section 12.5. Its macros alone draw about 55 mA. The
cell power is not known until the sustained workload has been run on the
routed netlist.

7 Port timing
=============

Every input lands in a register and every output leaves from one. The only
paths from port to port start at the reset pins: ``rst_n`` clears the valid
and ready outputs of the core ports, and ``presetn`` clears ``apb_ready``.
Both are asynchronous and are not part of any port budget. The share of each
port's cycle that lies outside the block, and the driver and load assumed on
each port, are given in the Memory-Cache Slice Specification, section 12.4.
The neighbours must meet those budgets at both clocks, because they do not
change with the ECO.

8 Obligations of the neighbours
===============================

The L1 caches of every cluster must follow the rules of the Memory-Cache
Slice Interface Specification, section 4.2, and the testbench models them by
those rules. Section 4.3 of that document gives how the slice counts their
cleanups. The rules that changed after the protocol was model-checked are
the following:

- An L1 answers an invalidate or a broadcast only when it holds the line, by
  dropping the line and sending a cleanup. It never acknowledges either of
  them, and it acknowledges every update, held or not.
- An L1 with a read outstanding for the line leaves an invalidate or a
  broadcast unanswered, uses the read data once without keeping it, and then
  sends a cleanup.
- An L1 accepts coherence messages and line answers without waiting for any
  answer of the slice, because an invalidation may wait for the cleanup that
  follows a line answer.

The network must keep the order of the acknowledgments and cleanups of each
L1 on ``coh_ack_``. The external memory must keep the order and beat rules of
section 5 of that document, and must send no read data that was not asked
for.

9 Hand-off views
================

The views delivered for each database are given in the following table.

=========== ==================================================================
View        Contents
=========== ==================================================================
GDS         full layout, macros merged
LEF         abstract with outline, pins, routing obstructions on M1 to M7
            and supply pins on M9
Liberty     timing model at the slow (SS, 0.63 V, 100 C), fast (FF, 0.77 V)
            and typical (TT, 0.70 V) corners, at the database's clock
netlist     routed Verilog netlist, scan chains stitched
SPEF        parasitics of the routed block
SDC         constraints of the ``func`` and ``shift`` modes
ECO scripts for the 850 MHz database, the rounds applied to the base
=========== ==================================================================

The SRAM macros have typical views only, so the slow and fast Liberty
models of the block are estimates on all paths through a macro.

10 Known limits
===============

The limits of the design that matter at the chip level are given in the
following table.

========================= ====================================================
Limit                     Effect
========================= ====================================================
cleanups carry no epoch   A cleanup sent before a core reset that arrives
                          after its line has been fetched again removes a
                          sharer of the new copy, whose L1 then misses later
                          updates. A core reset alone is safe only if the
                          chip resets or drains the L1s of every cluster that
                          shares the slice's lines.
one refill at a time      Misses are refilled one after the other, and
                          external commands leave one at a time, so the miss
                          rate that the slice sustains falls with the latency
                          of external memory.
ingress order             The ingress stalls while the request at its head
                          waits for a full bank queue, which also stops
                          requests to the other bank.
one bank                  A stream of reads to one bank runs at its issue
                          rate, one read in two cycles.
entries held by tokens    Each bank holds one entry in advance, so an idle
                          bank keeps that entry from the busy one.
sustained rate            With every request a hit and the banks addressed
                          in turn, the slice sustains 1.000 requests per
                          cycle in fixed orders of reads and writes and in
                          writes alone, 0.992 in a random order with a
                          quarter of the requests line reads, and 0.886 with
                          half (Memory-Cache Slice Interface Specification,
                          section 3.6). Runs of line reads in a random order
                          load the line channel with two beats a request.
repeated misses           A line refilled for a parked request can be evicted
                          again before that request replays, which then
                          misses again. No livelock has been seen in
                          simulation, and none is excluded by proof.
typical macro views       The SRAM macros have typical timing views only, so
                          every figure on a path through a macro is an
                          estimate.
========================= ====================================================
