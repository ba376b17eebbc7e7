..
   ===========================================================================
   004_clock_tree_and_routing.rst : clock trees, early macro clocks, routing
   ===========================================================================

=================================================
Run 004: Clock Trees, Early Macro Clocks, Routing
=================================================

1 Setting
=========

The RTL of commit 3f1983e was synthesized and placed by the existing stages
(the placement of run D), then taken
through the clock tree, global and detailed routing, fill and the GDS merge.
Repair after the tree and after global routing ran with the slow and fast
libraries loaded together. Each run used 8 threads. Slack is at the slow
corner for setup and the worse corner for hold, with the constraints' 5%
derates and 35 ps setup uncertainty; the macros' typical-only views make
every figure here an estimate.

2 Results
=========

The runs that decided something are given in the following table.

===== ===================================== ======== ========= ========= ========== ===== =========
Run   Macro clocks                          WNS (ps) TNS (ps)  Hold (ps) Overflow   DRC   Cells
===== ===================================== ======== ========= ========= ========== ===== =========
E0    tapped off the register tree          n/a      n/a       n/a       n/a        n/a   n/a
E1    delay lines below the third level     -359.5   -117,944  +6.7      n/a        n/a   n/a
E2    delay line at the root, set on        +88.5    0.0       +8.2      none       n/a   n/a
      placement estimates (global route)
E3    set again on global routes, routed    +57.2    0.0       -0.9      none       164   n/a
E4    as E3, lead window 56 to 90 ps,       +109.4   0.0       -5.3      none       164   121,987
      hold margin 8 ps, routed
===== ===================================== ======== ========= ========= ========== ===== =========

E0 stopped in the tree step, since no tap gave the far macros their lead
(leads of -66 to +88 ps at the fast corner). E1 is the tree step after
repair. E3 and E4 are extracted after detailed routing. Cells are standard
cells without taps and fill.

The stages of E4 are given in the following table.

================= ======== ======== ========= ============ ============
Stage             WNS (ps) TNS (ps) Hold (ps) Cells        Cell area
================= ======== ======== ========= ============ ============
placement         +0.2     0.0      n/a       101,757      18,004 um2
clock tree        +53.6    0.0      +5.1      114,962      19,342 um2
global route      +86.1    0.0      +9.8      121,987      20,081 um2
detailed route    +109.4   0.0      -5.3      121,987      20,081 um2
================= ======== ======== ========= ============ ============

Utilization after global routing is 55.8%. Global routing ends with 349
tracks over the adjusted capacity on 347 gcell edges, each with free tracks
left, so no edge is over its real capacity. Detailed routing takes about four
minutes and leaves 164 markers; antenna checks find nothing, and fill places
1,967,330 filler cells.

The clocks after detailed routing, on extracted wires, are given in the
following table (times in ps, each sink at the middle of its early and late
arrival).

====== ====== ======= ======= ======= ====== =================================
Clock  Corner Least   Mean    Most    Skew   Port registers from the mean
====== ====== ======= ======= ======= ====== =================================
clk    slow   590.9   614.6   636.0   45.1   23.7
clk    fast   346.2   360.6   376.1   29.9   15.5
pclk   slow   112.1   117.1   118.5   6.4    5.0
pclk   fast   63.0    65.8    67.5    4.5    2.8
====== ====== ======= ======= ======= ====== =================================

Every macro clock leads the earliest register that feeds the macro by 49.0 to
76.5 ps at the fast corner and 74.6 to 139.0 ps at the slow one, and the
worst hold slack at any macro input is +58.8 ps at the fast corner, with no
hold buffer on a macro input.

3 Diagnosis and fixes
=====================

The macros' clock pins sit at the north end of each macro, up to 100 um past
the last register of the channel. A balanced tree reaches that end no earlier
than the registers beside it, so E0 could not give the far macros their lead
from any point of the tree. The fix puts a delay line ahead of the register
tree and gives each macro a repeated branch from a net above or within it.

In E1 the delay lines stood below the third level of the tree, so each was
outside the common path of registers in different quadrants. Setup from
``scan_en`` into clock-gate and flop test inputs failed by up to 359.5 ps,
and 9,340 hold buffers went in. Moving the line to the root made it common to
every register pair. The ``scan_en`` paths at the core period are not timed
by sign-off (functional mode holds ``scan_en`` at 0, and shift mode runs at
10 ns), so their setup is left out of the flow's repair; their hold stays.

In E2 the leads were set on placement estimates (58 to 79 ps at the fast
corner). On global routes the register tree came about 115 ps later at the
slow corner and the macro branches 66 ps earlier, so the slow lead reached
304 ps and the read data of the macros missed hold into the response FIFO at
the slow corner:

::

   g_bank[2].u_bank.g_data[1].u_data.u_macro/rd_out[183] (fakeram7_256x256)
   -> g_bank[2].u_bank.g_fifo[1].stored[201]$_DFF_P_/D    -44.2 ps (slow)

Repair then added about 8,700 hold buffers. Since E3 the macro clocks are set
again on the global routes. Extraction after detailed routing took up to 10 ps
off those leads (least lead 42.6 ps in E3), so E4 aims the window 11 ps higher
and repairs hold with 8 ps in hand.

4 Open items
============

The 164 routing markers lie where four macros meet at the stack joints (x =
115.8, 229.4 and 343.0 um; y = 138.72 and 222.72 um). The macros of a column
abut vertically, and the top pins of the lower macro (``we_in``, ``ce_in``,
``clk`` of the tag macro, 0.17 to 0.29 um below its top edge) lie within
spacing of the macro above. The floorplan needs a gap between stacked macros;
the router cannot clear these.

Hold after detailed routing misses on two input paths at the fast corner
(``ext_rsp_data[248]`` to ``u_external.fill_data[248]``, -5.3 ps, and bit
197, -0.2 ps) and by 1.0 ps at the slow corner. The flow has no repair step
after detailed routing yet.

Hold repair added about 18,300 buffers, most of them on scan shift paths
(7,543 of the 10,940 after the tree drive a scan input). The chains are
stitched by location, not by clock-tree leaf, so neighbours in a chain often
hang on different leaves.

The register insertion delay is 615 ps at the slow corner, about 250 ps of
it in the root delay line.

5 Not run
=========

Sign-off was not run on the routed database. The equivalence check of the
routed netlist, DRC and LVS of the GDS, IR drop and power were not run. The
scan shift test (``tools/scan.mk``) fails on this netlist, because 817 of the
928 clock gates have their test enable tied low, so their registers do not
shift; with that enable joined to ``scan_en`` in a scratch copy of the
netlist, all 16 chains shift (1,701 to 1,702 flops, 27,225 in all), and the
copy with one broken link fails in that chain alone.
