..
   ===========================================================================
   005_macro_gaps_scan_enable_hold.rst : macro gaps, gate test enable, hold
   ===========================================================================

=====================================================================
Run 005: Macro Gaps, Clock Gate Test Enable, Hold after Routing
=====================================================================

1 Setting
=========

The RTL of commit 3f1983e was taken from the floorplan to GDS in the default
build folder, with the synthesized netlist of run E4 unchanged. Each layout
stage ran with 8 threads, one at a time. Run F0 carried the gap between
stacked macros, the scan fix and the hold repair, and was stopped in its
hold repair after detailed routing, once its markers had shown a second
fault of the floorplan. Run F1 carries all
fixes and is the database that sign-off read. Slack is given as in run 004,
and every figure that rests on the macros' typical-only views is an
estimate.

2 Causes and fixes
==================

2.1 Macro joints
----------------

The macros of a column abutted, and the pins at the top of each lower macro
(``we_in``, ``ce_in``, ``clk``, 0.17 to 0.29 um below its edge) lay within
spacing of the macro above. The floorplan now leaves 2.16 um between stacked
macros, which is one halo and eight rows, so every macro stays on the M4 pin
grid and the taps see no row in the gap. The lower macros of each column
move down by 2.16 and 4.32 um, and the west pins keep their band below the
tag macros.

F0 then left 39 markers after detailed routing, 36 of them on M1 to M4
between the back-to-back columns of neighbouring banks (x = 115.76, 229.38
and 343.0 um):

::

   violation type: Metal Spacing
     srcs: inst:g_bank\[0\].u_bank.g_data\[3\].u_data.u_macro inst:g_bank\[1\].u_bank.g_data\[1\].u_data.u_macro
     bbox = (115.7620, 136.5600) - (115.7760, 220.5600) on Layer M1

The east column was snapped down to the 0.216 um grid from the bank edge,
which left 14 nm to the mirrored column of the next bank. It now stands at
least one grid step back, 0.230 um from that column. The floorplan check
passes (utilization 0.516 at the floorplan, aspect 1.492, 24 macros in 8
columns, no cell within a halo).

2.2 Test enable of the clock gates
----------------------------------

Synthesis ties the test enable (``SE``) of the 817 clock gates that it adds
to a constant 0, so their registers held during shift. The scan swap step
now joins ``SE`` of every clock gate to ``scan_en`` and removes a tie cell
that is left without a load. The tie net of these gates also feeds the
reset synchronizers, so it stays.

2.3 Hold after routing
----------------------

Run E4 repaired hold on global routes with 8 ps in hand, and extraction
after detailed routing took up to 17 ps from some input paths. The detailed
route step now extracts the routed design, and where hold misses at either
corner it repairs hold with 2 ps in hand, legalizes, removes the wires of
every net on a new or moved cell, routes them again and fills again. In F1
one input path missed at the slow corner before the repair:

::

   ext_rsp_data[101] (input port clocked by clk)
   -> u_external.fill_data[101]$_DFF_P_/D    -2.4 ps (slow)
   ext_rsp_data[227] -> u_external.fill_data[227]   +1.5 ps (fast)

The repair found 2 endpoints under its margin, yet inserted 3,029 buffers
and resized 1,063 cells, since it also pads paths that meet narrowly. F0
had done the same with 4 ps in hand (12 endpoints, 3,050 buffers).

3 Results
=========

The stages of E4 and F1 are given in the following table (hold at the
worse corner).

================= ========= ========= ========= ========= ========= =========
Stage             WNS E4    WNS F1    Hold E4   Hold F1   Cells E4  Cells F1
================= ========= ========= ========= ========= ========= =========
placement         +0.2      -41.0     n/a       n/a       101,757   103,121
clock tree        +53.6     +86.2     +5.1      +5.3      114,962   115,072
global route      +86.1     +94.8     +9.8      +10.2     121,987   122,315
detailed route    +109.4    +112.4    -5.3      -2.4      121,987   122,315
hold repair       n/a       +112.4    n/a       +10.8     n/a       125,344
================= ========= ========= ========= ========= ========= =========

Times are in ps. The placement miss of F1 (-41.0 ps, TNS -101.1 ps) was
taken up by the repair after the clock tree. Utilization after global
routing is 56.0%, and 56.2% after the hold repair. Global routing ends with
362 tracks over the adjusted capacity on 354 gcell edges, none short of real
tracks. Hold buffers number 22,881 in all (12,611 after the tree, 7,241 on
global routes and 3,029 after detailed routing), against about 19,400 in E4.

The other checks are given in the following table.

============================================ ==================== ====================
Check                                        E4                   F1
============================================ ==================== ====================
Router markers after detailed routing        164                  3
Clock gates with ``SE`` on ``scan_en``       111 of 928           928 of 928
Scan shift test (16 chains)                  fails                passes
Broken-link case of the scan test            n/a                  fails in chain 0
Equivalence, placed netlist, scan_en at 0    not run              equivalent
Floorplan check, placed design               passes               passes
============================================ ==================== ====================

All 16 chains shift (1,701 to 1,702 flops, 27,225 in all). The equivalence
check compared the 24 macros at their pins and ended with exit code 0. The
scan test and the floorplan check ran on the placement of F0, whose scan
steps are those of F1, and the equivalence check on that of F1.

The clocks after detailed routing, on extracted wires, are given in the
following table (times in ps).

====== ====== ======= ======= ======= ====== =================================
Clock  Corner Least   Mean    Most    Skew   Port registers from the mean
====== ====== ======= ======= ======= ====== =================================
clk    slow   585.5   602.4   624.8   39.3   22.4
clk    fast   340.8   351.8   364.2   23.4   12.3
pclk   slow   147.8   148.7   150.0   2.2    1.3
pclk   fast   82.4    83.2    84.9    2.5    1.8
====== ====== ======= ======= ======= ====== =================================

4 Sign-off
==========

One whole sign-off run read F1 (``signoff run signoff/memcache.toml -j 8``,
output in ``build/signoff/full``). Its verdict lines are given below, with
the first line of each failure.

::

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 2 unread inputs not listed under [[allow]]
           what = "unread_input": apb_addr[0], apb_addr[1]
   PASS  bench        14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  crossings    6 of 8 items passed
           fail unlisted/func: 1 crossings with no [[crossing]] entry:
           u_apb_bridge.apb_slverr (pclk) to scan_out[0] (clk)
           fail reset/rst_n: presetn to u_apb_bridge.apb_slverr: stage 1 of 2
           (u_apb_bridge.apb_slverr) must feed one flip-flop of its own clock
           and nothing else, and feeds apb_slverr, scan_out[0], ...
   OPEN  mutants      1 of 2 items passed (25 of 30 caught, on the pending list)
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  drc          3 of 6 items passed
           fail rule/M4.S.2: 724 of 'Min. horizontal spacing between M4 : 40nm'
           fail rule/M6.W.2: 63 of 'Max. vertical width of M6 : 640nm'
           fail rule/V1.S.3: 42 of 'Min. corner-to-corner spacing between two
           V1 instances'

The run was stopped after 61 minutes, in its timing of the shift mode at
the slow corner, so that nothing ran past the end of the session. No verdict
line was printed for routing, macros, power, ir, corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions, levels, goals, faults or
record, and the run ended without a final verdict. The timing reports that
it had written show setup +240.2 ps and hold +22.2 ps in the functional mode
at the slow corner, and setup +4,860 ps and hold +11.0 ps in shift mode at
the fast corner; the functional mode at the fast corner was not reached.
These are partial figures, not verdicts. The router check had written one
tile report with 79 markers before the run was stopped, which it had not
yet judged.

The failures are read as follows.

* ``structure`` and the reset item of ``crossings`` concern the RTL and the
  sign-off configuration, which this run did not change. Commit 2317cfa
  lists the two APB address bits and changes the reset crossing.
* The unlisted crossing comes from the chain stitching. Chain 0 ends on the
  pclk flops, so ``scan_out[0]``, which the constraints time on ``clk``, is
  driven by ``u_apb_bridge.apb_slverr``. Ending chain 0 on a core clock flop
  (pclk flops inside the chain) would remove it. Commit 2317cfa times
  ``scan_out[0]`` to pclk instead.
* All 724 M4.S.2 markers lie on the pin edges of the
  macros (x = 35.4, 82.3, 149.0, 196.0, 262.6, 376.2 and 423.2 um), where
  the router reaches the macros' M4 pins. The router's own rules do not
  see them. The M6.W.2 markers lie at x = 198.6, 261.8 and 370 to 375 um,
  near the macro columns, and the V1.S.3 markers in the standard cell
  area. Their cause was not found in the time, and the same checks were
  never run on E4, so it is not known whether the macro gaps changed them.

5 Open items
============

Three markers remain on M2 at (379.36, 144.02) um, between the nets
``_047788_`` and ``net5315``, 3 um east of the pins of the west data macro
``g_bank[3]...g_data[1]``:

::

   violation type: Lef58SpacingEndOfLine
     srcs: net:_047788_ net:net5315
     bbox = (379.3640, 144.0180) - (379.3900, 144.0360) on Layer M2

The first detailed route ended at its iteration limit with 13 markers in
that corner of the channel, and the hold repair's route left these three.
On a scratch copy, removing the wires of the named nets and routing them
again ended with 11 markers, so that step was not kept. Pin access beside
the macro pins of that channel needs more room (a wider halo on the pin
side, or a soft blockage over the first rows there).

The hold buffers grew by 3,029 in the repair after routing, for two failing
endpoints, because the repair pads paths that meet narrowly. A margin just
below zero should stop that padding, but was not tried. In E4 most hold
buffers after the tree drove a scan input, since the chains are stitched by
location and not by clock-tree leaf; F1 was not counted that way. Stitching
after the tree was too large a change for this run.

5.1 Run G on the next RTL
-------------------------

While the sign-off run went on, the layout picture target still depended on
the stage stamps. The RTL had meanwhile moved to commit 2317cfa (resets
synchronized without asynchronous flops), so the target ran every stage
from synthesis to detailed routing again in the same folder, beside the
sign-off run. The picture targets now read the DEF alone.
That run, G, is given in the following table, and its database is the one
that ``build/memcache`` now holds; the GDS there is still that of F1.

================= ========= ========= ==========
Stage             WNS (ps)  Hold (ps) Cells
================= ========= ========= ==========
placement         -22.4     n/a       n/a
global route      +102.5    +9.0      n/a
detailed route    +115.9    +6.7      120,759
================= ========= ========= ==========

G routed with no marker, met hold on extracted wires without the repair
after routing, and ended global routing with 283 tracks over the adjusted
capacity on 279 gcell edges, none short of real tracks. Its GDS was
streamed after the sign-off run was stopped. The layout picture
(``doc/memcache_layout.png``) shows G. No sign-off and no scan or
equivalence check was run on G.

6 Not run
=========

The sign-off run did not finish (section 4), so routing, IR drop, power and
every timing verdict of F1 are open, and no group was run again after a
fix. The placement report target (``flow_report``) was not run on F1 or G.
No repeat of the flow with other seeds was made, so the placement miss of
F1 against E4 (-41.0 against +0.2 ps) is from one draw.
