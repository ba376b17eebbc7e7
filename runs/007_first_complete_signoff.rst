..
   ===========================================================================
   007_first_complete_signoff.rst : first complete sign-off, grid and IR drop
   ===========================================================================

=====================================================================
Run 007: First Complete Sign-off, Power Grid and IR Drop
=====================================================================

1 Setting
=========

The RTL of commit 426f941 was taken from synthesis to GDS three times in
this record, with 8 threads a stage. Runs I1 and I2 used the default build
folder, and run I3 a folder of its own, so that the sign-off run on I2 could
read its files to the end. The whole sign-off run (``make signoff``, which
runs ``signoff run signoff/memcache.toml -j 8``) read I2. Slack is at the
slow corner with the 35 ps setup uncertainty and 5% derates, and every figure
that rests on the macros' typical-only views is an estimate.

2 Causes and fixes
==================

2.1 Reset pins against the mean clock arrival (I1)
--------------------------------------------------

The input delay that gives the first stages of the reset synchronizers a
clocked path was given against the mean arrival of the clock at the
registers. After the tree, the one-period bound from ``rst_n`` to the port
handshakes, which the raw reset closes at once, then lost the tree's
insertion delay:

::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: ext_rsp_ready (output port clocked by clk)
      0.0  656.5 v input external delay
    ...
   1219.5 1219.5   max_delay
   -590.0  629.5   output external delay
                  -225.2   slack (VIOLATED)

The delay of both reset pins now counts from the clock's source edge, as the
pins follow no clock (commit d330a9e).

2.2 Kit rules M6.W.2 and V1.S.3 (I2)
------------------------------------

Both classes of run F1 came from the power grid, found by running the kit's
deck on windows of the grid alone and reading the shapes at the markers:

* M6.W.2 (63 markers). Over the macros the grid stacked vias from the M5
  straps straight to the M8 mesh, which left M6 pads 54 nm wide and 1.194 um
  tall, and M6 may be at most 0.64 um across its direction. The macro grid
  now steps M5, M6, M7 and M8, one layer pair at a time (commit 717f9dd).
* V1.S.3 (42 markers). The stacks from the rails ended their M2 pads 5 nm
  past the outer cuts, which the deck counts as no end cap, and a signal V1
  28.4 nm away from such a cut breaks the 30 nm rule that the router, reading
  the technology LEF, does not know. The pads are lengthened by 24 nm at both
  ends before routing.

The sign-off run on I2 found neither class (``nothing fails under the
pending row``), and the rows were removed.

2.3 Kit rule M4.S.2
-------------------

All 664 markers of I2 lie inside SRAMs. The kit's abstracts of
``fakeram7_256x256`` and ``fakeram7_64x256`` put some signal pins (M4,
0 to 0.024 um from the macro's edge) on the same tracks as the macro's own M4
supply bars, which start 0.048 um from the edge, so the two stand 24 nm
apart against the 40 nm of the rule:

::

   40/0 (229.44,159.6;262.594,159.696)      supply bar, macro's own
   40/0 (262.618,159.648;262.642,159.672)   signal pin, macro's own
   40/0 (262.618,159.648;279.669,159.672)   router's wire to the pin

No wire of the design takes part, and the design cannot move either shape.
The item stays pending as a tool item, and ``make macro-markers``
(``tests/drc/macro_markers.py``) stands in: it passes when every M4.S.2
marker lies in such a gap of one macro, and fails on the case in
``tests/cases/drc_marker_in_cells.txt``, which adds a marker in the cell
area.

2.4 IR drop (I3)
----------------

Sign-off on I2 measured a static drop of 16.37% on VDD, against 3%:

::

   Worstcase voltage: 5.85e-01 V
   Worstcase IR drop: 1.15e-01 V
   Percentage drop  : 16.37 %
   PHY_EDGE_ROW_306_Left_5226,VDD,M1,2.2140,85.0500,0.585431
   clkbuf_0_clk,VDD,M1,3.8880,85.0500,0.587208

The rails were fed only from M7 straps 21.6 um apart for each net. Along the
rail at y = 85.05 um, 79 uA for the clock root's buffers ran 21 um on M1 from
the first VDD strap, and the 18 nm rail dropped 110 mV on the way. Cells at
the macro edges of the channels hung from straps up to 19 um away in the same
way. The grid was changed as follows, and the bump map was made symmetric
across the block:

* M5 straps every 2.7 um, alternating nets, take the rails up, and M6 straps
  join them to M7 straps every 10.8 um (commit f8d4571). A variant with the
  rails doubled on M2 (I3a) lost 76 ps of setup at global routing and left
  6,981 router markers after its hold repair, so M2 stays free.
* The M8 and M9 mesh is 2.0 um wide (was 1.2 um), the widest that M8 allows.
* The feed points are an eleventh column and a seventh row of bumps, with
  three points 6 um apart under each bump's pad.

The flow's grid analysis (``make ir_estimate``, whose commands ran by hand
for the first four rows) was fitted to sign-off's figure on I2 by giving M8
and M9 the resistance that reproduced it (16.77% against 16.37%, with
sign-off's instance powers of I2), and then read the changed grids:

======================================== ========= =========
Grid                                     VDD       VSS
======================================== ========= =========
I2, as signed off                        16.8%     n/a
M7 every 10.8 um, mesh 1.2 um, old bumps 5.2%      n/a
M7 every 10.8 um, mesh 2.0 um, new bumps 2.4%      3.0%
I3a, rails doubled on M2                 1.4%      1.6%
I3, M5 and M6 straps every 2.7 um        2.0%      1.4%
======================================== ========= =========

These are the flow's estimates; the sign-off figure of I3 is given in
section 4.

3 Results
=========

The stages of the three runs are given in the following table (times in ps,
hold at the worse corner).

================= ========= ========= ========= ========= ========= =========
Stage             WNS I1    WNS I2    WNS I3    Hold I2   Hold I3   Cells I3
================= ========= ========= ========= ========= ========= =========
placement         -22.4     -22.4     -11.3     +14.8     +14.4     100,068
clock tree        n/a       +43.7     +32.1     +4.6      +5.1      n/a
global route      n/a       +107.0    +86.4     +9.0      +9.8      n/a
detailed route    -225.2    +111.1    +88.7     +5.0      +6.9      120,921
================= ========= ========= ========= ========= ========= =========

Placement is with ideal clocks. I2 routed 120,413 cells (17,533 hold
buffers), and I3 120,921 (18,182). Neither needed a hold repair after
detailed routing, and both routed with no router marker. Global routing left
122 (I2) and 94 (I3) gcell edges over the adjusted capacity, none short of
real tracks.

The clocks of I2 after routing, on extracted wires, are given in the
following table (times in ps).

====== ====== ======= ======= ======= ====== =================================
Clock  Corner Least   Mean    Most    Skew   Port registers from the mean
====== ====== ======= ======= ======= ====== =================================
clk    slow   584.4   602.1   618.5   34.2   17.7
clk    fast   340.9   349.6   360.6   19.7   10.9
pclk   slow   110.9   112.7   114.4   3.4    1.8
pclk   fast   62.2    64.1    66.1    3.9    2.1
====== ====== ======= ======= ======= ====== =================================

The macros' clocks lead the registers that feed them by 48.6 to 79.3 ps at
the fast corner.

4 Sign-off
==========

The whole run on I2 took 4 hours 20 minutes. Its verdict lines, with the
first line of each failure, are given below.

::

   PASS  lock, size, design, structure, bench, coverage, equiv, gatesim,
         crossings, lvs, rtl, grid, power, placement, electrical,
         parasitics, slack, corners, macros, routing, goals
   OPEN  mutants      25 of 30 caught (2 others proved equivalent)
   FAIL  drc          fail pending/rule/M6.W.2: nothing fails under the
                      pending row ... remove the row
                      fail rule/M4.S.2: 664 of 'Min. horizontal spacing
                      between M4 : 40nm'
   FAIL  ir           fail drop/VDD: 16.367 % (at most 3), 115 mV at
                      macro_clkbuf_19_0 (2.7, 85.05)
                      fail drop/VSS: 7.7656 % (at most 3), 54.4 mV
   ERROR sdc, exceptions, clocks, constrained
                      error run: openroad had not finished after 60
                      minutes (patience = 3 triples every time-out)
   ERROR record       runs/signoff.csv has no row for memcache
   SIGNOFF FAIL memcache (not signed off)

The slack of each mode and corner is given in the following table (ns).

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +0.118    +0.011
func   TT     +0.280    +0.007
func   FF     +0.356    +0.0004
shift  SS     +4.586    +0.011
shift  TT     +4.685    +0.007
shift  FF     +4.747    +0.0004
====== ====== ========= =========

The other figures of the run: 120,413 placed cells of 19,889 um2, 57,137 um2
of macros, 55.8% of the 455.328 x 304.56 um core, 1.90 m of signal wire,
114.8 mW on the workload (95.1 mW of it in the macros, an estimate from
their typical views), lines 98.8% and branches 97.7% covered.

The timing audit read each of the 1,330 ports in turn and had reached 832 in
the functional mode when its time-out ended it. The configuration now sets
``patience = 9``. The drc rows of M6.W.2 and V1.S.3 were removed and the
M4.S.2 row made a tool item (section 2.3).

A run of some groups read I3 (``--only`` with its own output folder), in two
parts. The first part gave these verdicts before it was stopped, so that the
drop could be judged sooner:

::

   PASS  size, structure, equiv, gatesim, placement, crossings, lvs, grid, rtl
   FAIL  drc          fail rule/M4.S.2: 792 of 'Min. horizontal spacing
                      between M4 : 40nm'
                      fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the
                      same width as M1 along the direction perpendicular to
                      the M1 length' at (62.76, 98.14)

All 792 M4.S.2 markers lie in the SRAM abstracts (``make macro-markers``).
The V0.M1.AUX.3 marker lies inside an OR2x2 whose output pin the router
reached twice, with two M1 stubs over the cell's own V0. It is listed as
pending. The second part judged power, ir, routing and macros:

::

   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
         note: static, with ideal supplies: VDD at the 231 points of
         power.sources; VSS at the 231 points of power.sources
   Worstcase IR drop: 1.34e-02 V     Percentage drop  : 1.91 %   (VDD)
   Worstcase IR drop: 7.85e-03 V     Percentage drop  : 1.12 %   (VSS)

The drop of I3 is 1.91% on VDD and 1.12% on VSS, against 16.37% and 7.77%
on I2. The flow's estimate for VDD (2.0%) came within 0.1 point.

5 Not run
=========

No whole run has read I3 yet. On I3, sign-off judged neither the timing of
any mode and corner nor the electrical limits, and on neither run did the
timing audit (clocks, sdc, constrained, exceptions) end. The I3 figures of slack are
the flow's own: setup +88.7 ps at the slow corner and hold +6.9 ps at the
fast one, against +111.1 and +5.0 ps for I2, where sign-off found +118.4 and
+0.4 ps. The V0.M1.AUX.3 marker of I3 is not fixed, and the M4.S.2 item waits
on the tool. The flow's drop estimates of section 2.4 use the instance
powers that sign-off measured on I2.
