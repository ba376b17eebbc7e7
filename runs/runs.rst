..
   ===========================================================================
   runs.rst : table of layout runs of memcache
   ===========================================================================

==============
Memcache Runs
==============

Each row is one run of the flow on the RTL of the commit named. Slack is at
the slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the macros and
35 ps setup uncertainty, before the clock tree unless the stage says
otherwise. Every figure that rests on the macros' typical-only timing views
is an estimate. The records of the runs that decided something follow the
table.

The runs are given in the following table.

===== ======== ============ ======== ======== ======== ========= ===== ======== =========================
Run   RTL      Stage        WNS (ps) TNS (ps) Hold     Overflow  DRC   Cells    Record
===== ======== ============ ======== ======== ======== ========= ===== ======== =========================
A0    0c810b5  placement    -61.6    -95.5    n/a      n/a       n/a   100,192  `001 <001_first_placement.rst>`_
A     0c810b5  placement    -13.2    -36.1    +13.8    n/a       n/a   100,192  `001 <001_first_placement.rst>`_
B     work     placement    +31.6    0.0      +22.7    n/a       n/a   101,255  `001 <001_first_placement.rst>`_
C     9aad4a4  placement    +42.5    0.0      +13.7    n/a       n/a   101,873  `003 <003_cleanup_rtl_placement.rst>`_
D     3f1983e  placement    +0.2     0.0      +14.0    n/a       n/a   101,757  `003 <003_cleanup_rtl_placement.rst>`_
E1    3f1983e  clock tree   -359.5   -117,944 +6.7     n/a       n/a   n/a      `004 <004_clock_tree_and_routing.rst>`_
E2    3f1983e  global route +88.5    0.0      +8.2     none      n/a   n/a      `004 <004_clock_tree_and_routing.rst>`_
E3    3f1983e  routed       +57.2    0.0      -0.9     none      164   n/a      `004 <004_clock_tree_and_routing.rst>`_
E4    3f1983e  routed       +109.4   0.0      -5.3     none      164   121,987  `004 <004_clock_tree_and_routing.rst>`_
F0    3f1983e  routed       +95.3    0.0      +0.7     none      39    n/a      `005 <005_macro_gaps_scan_enable_hold.rst>`_
F1    3f1983e  routed       +112.4   0.0      +10.8    none      3     125,344  `005 <005_macro_gaps_scan_enable_hold.rst>`_
G     2317cfa  routed       +115.9   0.0      +6.7     none      0     120,759  `005 <005_macro_gaps_scan_enable_hold.rst>`_
H     add4494  placement    -22.4    -22.4    +14.8    n/a       n/a   100,736  `006 <006_reset_synchronizers.rst>`_
I1    717f9dd  routed       -225.2   -791.2   +3.2     none      0     n/a      `007 <007_first_complete_signoff.rst>`_
I2    d330a9e  routed       +111.1   0.0      +5.0     none      0     120,413  `007 <007_first_complete_signoff.rst>`_
I3a   work     routed       +31.5    0.0      +8.9     none      6,981 n/a      `007 <007_first_complete_signoff.rst>`_
I3    f8d4571  routed       +88.7    0.0      +6.9     none      0     120,921  `007 <007_first_complete_signoff.rst>`_
J0    dd31a04  placement    +53.2    0.0      n/a      n/a       n/a   n/a      `008 <008_two_banks.rst>`_
J1    dd31a04  routed       +81.3    0.0      +8.8     none      0     n/a      `008 <008_two_banks.rst>`_
J2    dd31a04  routed       +85.0    0.0      +0.9     none      0     77,656   `008 <008_two_banks.rst>`_
J3    dd31a04  routed       +83.3    0.0      +7.8     none      0     80,569   `008 <008_two_banks.rst>`_
J4    dd31a04  routed       +83.3    0.0      +4.4     none      0     80,738   `008 <008_two_banks.rst>`_
J4E   dd31a04  ECO rounds   +29.0    0.0      +12.3    none      0     80,738   `009 <009_signoff_and_eco.rst>`_
K0    work     routed       +84.0    0.0      +7.3     n/a       0     n/a      `012 <012_short_reset_designs.rst>`_
K1    work     routed       +76.5    0.0      +8.0     n/a       n/a   n/a      `012 <012_short_reset_designs.rst>`_
K1c   work     routed       +87.2    0.0      +9.3     n/a       n/a   n/a      `012 <012_short_reset_designs.rst>`_
K2    work     routed       +77.2    0.0      +8.2     n/a       0     n/a      `012 <012_short_reset_designs.rst>`_
L1    patched  ECO, routed  +29.1    0.0      +12.3    none      0     80,739   `015 <015_reset_eco.rst>`_
M0    6b2bdcc  routed       n/a      n/a      +8.4     none      0     n/a      `016 <016_rtl_mends.rst>`_
M1    058c489  routed       +39.8    0.0      +7.2     none      0     82,102   `016 <016_rtl_mends.rst>`_
M1E   058c489  ECO rounds   +11.1    0.0      +8.8     none      0     82,102   `016 <016_rtl_mends.rst>`_
M2    058c489  routed       +88.6    0.0      +7.5     none      0     82,753   `017 <017_fixed_outline.rst>`_
M2E   058c489  ECO rounds   +45.6    0.0      +8.1     none      0     82,753   `017 <017_fixed_outline.rst>`_
M3    058c489  routed       +79.7    0.0      +7.6     none      0     83,022   `017 <017_fixed_outline.rst>`_
M3E   058c489  ECO rounds   +36.7    0.0      +8.2     none      0     83,022   `017 <017_fixed_outline.rst>`_
===== ======== ============ ======== ======== ======== ========= ===== ======== =========================

J4E is the two ECO rounds on J4, timed at 1176.5 ps, which changed no cell.
K0 to K2 are layouts of three port gates for short reset pulses, built on
the RTL of release 1.0 with the changes of record 012, which no release holds.
Their slack is the flow's own after detailed routing, and their overflow
and cell counts were not taken.
L1 is the functional ECO of the port gates on J4E, at 1176.5 ps, on the
frozen RTL with ``eco/reset_eco.patch``; its slack and hold are the router's
timing, with the hold at the fast corner.
M0 is the register mend alone (commit ``6b2bdcc``). Its clock report
stopped the flow at a macro clock lead of 37.2 ps, and the lead mend of
record 016 then moved six taps and kept 62.1 ps, with the hold shown. M1 is
the RTL with both mends, and M1E its two ECO rounds at 1176.5 ps, which
swapped four cells to LVT; their slack is the router's timing.
M2 lays out the same RTL as M1 in the fixed outline of 444.096 x 298.080 um,
and M2E is its two ECO rounds at 1176.5 ps, which changed no cell; their
slack is the router's timing, with M2's hold at the fast corner alone after
its last hold repair. M3 and M3E are the same with every switching input
port buffered again after each timing repair, and are what ships.
The whole sign-off runs of J4 and J4E are in records 009 and 010, and the
release runs in records 010 and 011. Record 014 rebuilt J4 and J4E from a
clean checkout of release 1.1 and ran both whole runs again. Record 013 is a proof attempt on the
mutant netlist of J4's sign-off run and holds no layout run.
Cells are placed standard cells without the taps and end caps (11,626 with
four banks, 11,035 with two), and without fill. Hold before the clock tree
is with ideal clocks, and after it at the worse of the slow and fast
corners. Routed figures are on extracted
wires. Overflow counts gcell edges over their real capacity after global
routing, and DRC the router's markers after detailed routing. The cell area
of E4 is 20,081 um2 (55.8% of the core with the macros), and that of F1
20,092 um2 (56.2%). F0 stopped in its hold repair after detailed routing, so
its figures are those before the repair.
