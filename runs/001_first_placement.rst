..
   ===========================================================================
   001_first_placement.rst : first synthesis and placement of the RTL
   ===========================================================================

======================================
Run 001: First Synthesis and Placement
======================================

1 Setting
=========

The first complete RTL (commit 0c810b5, ``BANKS`` = 4) was synthesized at the
slow corner with LVT and RVT cells, placed on the floorplan of the
specification with scan flops swapped in and stitched into 16 chains, and
timed at the slow corner with placement parasitics and ideal clocks. Run B
repeated it on uncommitted edits of the bank and the transaction table. The
tool log lines are kept in ``tools/logs/first_rtl_placement.txt``.

2 Result
========

Synthesis gave 83,700 cells, 27,200 of them registers, about 14,200 um2 of
cell area against the plan's 9,000 um2. At 52% the core came out at
454.464 x 304.560 um, and the south band grew from 76 um to 89.8 um. The
register groups that the plan did not count were the response FIFOs
(4,384 bits), the line buffers of the transaction table (4,096), the wait
buffers (2,208), the bank's B2 rows (2,048) and the bank copies of the
table (1,984).

The results are given in the following table.

====================== ============ ============ ============
Figure                 A0           A            B
====================== ============ ============ ============
Placement setup margin 0 ps         40 ps        40 ps
WNS                    -61.6 ps     -13.2 ps     +31.6 ps
TNS                    -95.5 ps     -36.1 ps     0.0 ps
Hold, ideal clocks     n/a          +13.8 ps     +22.7 ps
Placed cells           100,192      100,192      101,255
Utilization placed     54.2%        54.2%        54.4%
====================== ============ ============ ============

3 Diagnosis and fix
===================

Without a setup margin the resizer stopped at -61.6 ps, one picosecond
outside the target of the trial netlist. With 40 ps of margin the worst
path of run A ran from the coherence sender's broadcast event through about
30 gates into the top bit of a 32-bit event counter. The counts are now
registered at the counter block (commit after this run). Into the macros
the setup slack is only 145 ps, against the plan's "over 500 ps", so the
planned early macro clock (85 ps at the slow corner) leaves about 60 ps.

The placed count is about twice the plan's estimate of 52,000 cells. The
QN-only scan flops bring one inverter per register (22,310 inverters
placed), and repair adds 8,600 buffers. Sizing is recorded in
``002_bank_count.rst``.

4 Not run
=========

No clock tree, routing, hold repair, DRC or IR drop analysis was run. The
fast corner was not timed.
