..
   ===========================================================================
   012_short_reset_designs.rst : three port gates for short reset pulses
   ===========================================================================

=====================================================
Run 012: Port Gates for Short Reset Pulses (K0 to K2)
=====================================================

1 The gap
=========

Release 1.0 gates the seven core valid and ready outputs with the raw
``rst_n``, and ``apb_ready`` with the raw ``presetn``. The logic is reset by
the second stage of ``reset_sync``, so it samples the reset two edges after
the first edge that finds the pin low. A pulse over m rising edges (k to
k+m-1) gives the port states in the following table.

===== ====================== ====================== ===========================
Edges Ports closed by the    Logic reset at edges   Edges with the ports open
      raw pin at edges                              before the logic is reset
===== ====================== ====================== ===========================
1     k                      k+2                    k+1 and k+2
2     k and k+1              k+2 and k+3            k+2
3     k to k+2               k+2 to k+4             none
===== ====================== ====================== ===========================

A request taken at one of the open edges is lost at the reset, which is the
listed miss of record 011 (``make bench-short-reset``). The gap can only be
closed with the knowledge of stage 0 at edge k+1, and sign-off's crossing
check lets the first stage of a synchronizer feed its second stage and
nothing else. Three port gates were built on the RTL of release 1.0 and
taken through the flow, each in its own build folder. None of them is in
release 1.0.

2 Runs
======

The runs are given in the following table. Slack is the flow's own after
detailed routing (slow corner for setup, fast corner for hold).

===== ======================================== ======= ====== ====== =========================
Run   Port gate                                Setup   Hold   Lead   Crossings (sign-off)
===== ======================================== ======= ====== ====== =========================
K0    both stages set at once by the raw       +84.0   +7.3   n/a    FAIL, 1,825 crossings
      reset (asynchronous assertion)                                 from ``rst_n``
K1    plain stages, and a port hold flop that  +76.5   +8.0   40.6   FAIL, the same 1,825
      the raw reset sets and the next edge
      clears
K2    raw pin and the last stage (stage 1)     +77.2   +10.5  52.6   PASS
===== ======================================== ======= ====== ====== =========================

Setup is in ps at the slow corner, hold in ps at the fast corner, and the
lead is the least macro clock lead at the fast corner (section 4).

3 K0 and K1
===========

K0 is the usual synchronizer with asynchronous assertion
(``DFFASRHQNx1``, set by the raw pin). The ports then close on the
synchronized reset, which rises with the pin, and every pulse width works
in the bench. The crossing check fails it:

::

   FAIL  crossings    5 of 6 items passed, 551 s
           fail reset/rst_n: presetn to u_apb_bridge.apb_slverr: stage 1 of 2
           (u_apb_bridge.apb_slverr) must feed one flip-flop of its own clock
           and nothing else, ... and 1818 more

Through the set pins the raw reset reaches the data input of every register
with a synchronous reset. The check lists 1,825 crossings from ``rst_n`` and
8 from ``presetn``, against 1 and 2 (the synchronizers' first stages) for
release 1.0, and takes each register as the first stage of a synchronizer. That is its
rule, and the registers do sample an asynchronous edge, so the design was
set aside rather than listed.

K1 keeps the stages plain and adds one flop with an asynchronous set, the
port hold, which gates only the ports. It failed the same check, with the same
counts of crossings. Synthesis mapped the test-mode multiplexer of
the synchronized reset (``test_mode ? ~arst_n : stages[1]``) with its
redundant consensus term, which joins the raw pin to the reset of every
register even with ``test_mode`` held at 0:

::

   OA222x2_ASAP7_75t_R _068558_ (.A1(~test_mode), .A2(presetn),
                                 .B1(test_mode),  .B2(stage 1),
                                 .C1(presetn),    .C2(stage 1))

Release 1.0 maps the same multiplexer without that term (``AO32x1``), and
its crossing check passes. The bench also showed that a pulse which spans
no edge closes the pins at the next edge while the units behind them still
take the transfer, so a request is answered twice. The port hold was set
aside for that fault as well.

4 Macro clock lead
==================

K1's clock report stopped the flow. The leads set on global routes were 58
to 86 ps at the fast corner, inside the window of 56 to 90 ps, and lost 5 to
23 ps after detailed routing, down to 40.6 ps against the 45 ps required.
Run J4 lost at most 9 ps and kept 55.8 ps. A repeat with the window at 68 to
102 ps (K1c) ended with 47.8 ps, having lost up to 28 ps. The loss differs
so much from one layout to the next that the 11 ps between the window of
``flow/macro_clock.tcl`` and the 45 ps holds only with some luck on a
changed netlist. It is listed in the hand-off notes (section 10) and was not
changed, because a new window would change the layout that release 1.0
rebuilds.

5 K2
====

K2 gates each port with the raw pin and with the last stage of its
synchronizer, which the crossing check lets feed anything:

::

   assign req_ready = req_ready_q && rst_n && core_released;   // released = ~stages[1]
   assign apb_ready = complete & presetn & released;

The last stage is high from edge k+1 to edge k+m, so a pulse over two edges
is covered, and a pulse over one edge leaves edge k+1 open, one edge
instead of two. In the bench the two-edge run passes and the one-edge run
still fails with its recorded message:

::

   short_reset1: listed miss, fails as recorded: ERROR cycle 439: req_ready
                 rose 0 cycles after the reset, before a 64-row sweep
   short_reset2: pass

Synthesis mapped both multiplexers as ``AO22x2`` and ``AO32x1``, with the
raw pins reaching the registers only behind ``test_mode``.

Sign-off's structure and crossing checks, run alone on K2's routed
database, pass:

::

   PASS  structure    7 of 7 items passed, 171 s
   PASS  crossings    6 of 6 items passed, 537 s

A function run of sign-off on K2's RTL (lock, design, bench, coverage and
mutants, ``--out build/signoff/function_k2``) passed. The bench's 16 runs
pass, coverage is 98.75% of lines and 97.71% of branches, and the mutant
draw catches 26 of 30 with the same four survivors as release 1.0.

A one-edge pulse cannot be covered under the crossing rules: only stage 0
knows of it at edge k+1. K2 changes the netlist, so it needs its own layout,
whole sign-off runs of both databases and release runs. It is not in release
1.0, whose integration notes ask for pulses of three edges or more.

6 A short APB reset on release 1.0
==================================

The testbench of K1 has a mode of ``apb_reset`` that pulses ``presetn`` over
N rising ``pclk`` edges in mid-traffic, and reads the ID register in the
first cycle after the release. Run once on the RTL of release 1.0, it
failed with one and two edges. Besides its checks of ``apb_ready`` around the
pulse, which follow K1's port hold, the first access after the pulse read
the STATUS answer of the access that the reset had cut off:

::

   apb_reset1: ERROR cycle 1918: first APB access after the APB reset read
               00030201 slverr 0

The default run, with three and four edges, passed. The integration notes
(section 4) now ask for three ``pclk`` edges for ``presetn`` as well. That
testbench is not part of release 1.0.

7 Not run
=========

No whole sign-off run read K0, K1 or K2, and none of them was taken
through the ECO rounds.
