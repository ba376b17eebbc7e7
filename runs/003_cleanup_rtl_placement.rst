..
   ===========================================================================
   003_cleanup_rtl_placement.rst : placement of the cleanup-rule RTL
   ===========================================================================

==============================================
Run 003: Placement of the Cleanup-Rule RTL
==============================================

1 Setting
=========

Commit 9aad4a4 holds the RTL after two changes: event counts registered at
the counter block (the worst path of run 001), and invalidations answered by
cleanups with the core ports closed in reset. The flow was run from a clean
checkout with ``make place flow_check flow_check_bad equivalence four-state
ci-early``, as CI runs it, at 8 threads.

2 Result
========

Synthesis gave 84,162 cells, 27,229 of them registers, and estimated the
clock met with 2 ps to spare. Placement then met the slow corner with ideal
clocks. The results are given in the following table.

===================== ============ ============
Figure                Run A        Run C
===================== ============ ============
RTL                   0c810b5      9aad4a4
WNS                   -13.2 ps     +42.5 ps
TNS                   -36.1 ps     0.0 ps
Hold, ideal clocks    +13.8 ps     +13.7 ps
Placed cells          100,192      101,873
Utilization placed    54.2%        54.3%
LVT share             16.7%        19.5%
===================== ============ ============

The floorplan check passed and failed on its bad case, the placed netlist
was proved equivalent to the RTL (24 macros compared at their pins, scan
enable held at 0), the four-state check passed and caught its bad copy, and
the early sign-off run passed placement, exceptions, constrained and sdc in
both modes (SIGNOFF PARTIAL).

The early run notes that rst_n, presetn, segment and scan_out[0] are timed by
their maximum delays alone, with no port budget. That is as intended: the
first three are asynchronous or static, and scan_out[0] leaves a chain whose
tail runs on pclk.

Run D repeated the same targets through .ci/run on commit 3f1983e, whose
bank writes directory pointers at constant indices. Synthesis gave 84,741
cells and placement 101,757, with WNS +0.2 ps. Its worst path starts at
scan_en, which the layout times as an input with half a core cycle so that
shift paths get hold repair. Sign-off holds scan_en at 0 in the functional
mode and times it at 10 ns in shift mode, so this path does not bind there.
The whole of .ci/run took 20 minutes 36 seconds at 8 threads.

3 Not run
=========

No clock tree, routing or hold repair; the fast corner was not timed.
