..
   ===========================================================================
   006_reset_synchronizers.rst : reset synchronizers after the first sign-off
   ===========================================================================

=====================================================
Run 006: Reset Synchronizers after the First Sign-off
=====================================================

1 Cause
=======

The whole sign-off run on F1 (run 005) failed the reset crossing:

::

   fail reset/rst_n: presetn to u_apb_bridge.apb_slverr: stage 1 of 2
   (u_apb_bridge.apb_slverr) must feed one flip-flop of its own clock and
   nothing else ... and 3061 more

Both reset synchronizers asserted through the asynchronous set of their
flops, and their output fed the synchronous resets of every register, so
the raw resets reached 3,061 register inputs without a synchronizer. The
same run listed ``u_apb_bridge.apb_slverr (pclk) to scan_out[0] (clk)`` as an
unlisted crossing, because chain 0 ends on the pclk flops while its output
was timed on ``clk``, and two APB address bits as unread inputs.

2 Fix
=====

The synchronizers are now two plain flops on the reset level, so the raw
resets reach only their first stages (commit 426f941). The port valid and
ready outputs and ``apb_ready`` close at once on the raw reset instead, so
that no port accepts a transfer while the logic behind it enters reset. The
epoch rule reads the raw APB reset through its own ``sync_2ff``. The
constraints time ``scan_out[0]`` to ``pclk`` and give the reset pins a zero
input delay on their own clocks, so that the synchronizers' first stages are
not unconstrained endpoints; the one-period maximum delay still binds them.
The configuration allows the two unread APB byte bits.

3 Result
========

The bench, the four-state check and the mutant draw (25 of 30, the same
survivors) pass as before. The CI run of commit add4494 placed the design
with WNS -22.4 ps at the slow corner with ideal clocks (run H), the worst
path being an event counter's adder; the floorplan, scan and equivalence
checks pass. Run G routed the RTL of commit 2317cfa with 0 router markers,
setup +115.9 ps and hold +6.7 ps.

A sign-off run of the layout and timing groups on run G
(``--only structure,crossings,macros,routing,power,ir,corners,parasitics,
slack,clocks,electrical,sdc,constrained,exceptions,goals``) gave these
verdicts before the end of the session:

::

   PASS  structure    7 of 7 items passed
   FAIL  crossings    6 of 7 items passed
           fail other/rst_n: rst_n, presetn: matches no crossing that an
           earlier entry has not taken

The reset crossing item passed. The failing item was the shift-mode entry
for the transparent synchronizers, which matches nothing because sign-off
does not search crossings in shift mode; it was removed from the
configuration afterwards. The other groups of that run gave no verdict
before it was stopped at the end of the session.

4 Not run
=========

No whole sign-off run has reached its end on the current RTL. DRC was last
run on F1, IR drop and power were not judged, and the routed hold figures
are the flow's own.
