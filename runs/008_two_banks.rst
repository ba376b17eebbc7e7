..
   ===========================================================================
   008_two_banks.rst : two banks, scan by clock leaf, routing from M2
   ===========================================================================

=====================================================================
Run 008: Two Banks, Scan Chains by Clock Leaf and Routing from M2
=====================================================================

1 Setting
=========

The RTL of commit dd31a04, which sets ``BANKS`` to 2, was taken from
synthesis to GDS in five runs, with 8 threads a stage. J0, J1 and J4 ran in
folders of their own, J4 while sign-off read J3 in the default one. Slack is
at the slow corner with the 35 ps setup
uncertainty and 5% derates, hold at the fast corner, and every figure that
rests on the macros' typical-only views is an estimate.

======= ================================================================ ==========
Run     Change                                                           Commit
======= ================================================================ ==========
J0      two banks, four column pairs, placement density 0.62             work
J1      density 0.40, chains stitched by location only                   work
J2      chains stitched again by clock-tree leaf after the tree          19aaba3
J3      hold repaired to 6 ps after routing, signals routed from M2      980517b
J4      hold repaired at the fast corner alone after routing             0afaf49
======= ================================================================ ==========

2 Causes and fixes
==================

2.1 Bank count
--------------

The specification takes the bank count whose synthesis comes nearest the
planned size. At ``BANKS`` = 2 synthesis gives 58,222 cells (19,087
registers, 9,875 um2 of cells), against 84,741 at four banks. The four-bank
count had been kept only because the locked throughput bound assumed four
banks; the bound is now the two-bank figure of at least 0.79 requests per
cycle. The workload run measures 0.800 requests per cycle and a read-hit
latency of 7 cycles at two banks, and 1.000 at four (``make bench-banks4``).
The 0.800 holds while each bank takes its reads and writes in pairs: each
write holds two beats of its bank's response FIFO, and a workload run that
gives each bank single reads and writes in turn measured 0.667, under the
bound.

2.2 Floorplan
-------------

Each bank has two tag groups, and each group a pair of macro columns
facing one channel (specification, section 10). With the cells placed at the
old density of 0.62 (J0), the logic crowded the middle of the south band and
the two inner channels, and the outer channels and the south-east corner
held almost nothing. Cells take about a seventh of the room beside the
macros, so at 0.40 (J1 on) they spread over the whole south band and the
inner channels, and the outer channels keep their tracks for the macro
buses. Setup at placement went from +53.2 to +48.4 ps.

2.3 Hold buffers at their cause
-------------------------------

Chains were stitched by location after a first placement, so neighbours in a
chain hung on different leaves of the tree, and the shift path from one to
the next saw the skew between the leaves. After the tree, the chains are
now cut from the leaves sorted west to east, 16 strips of equal count, and
each strip walks its leaves and each leaf its flops in turning bands
(``flow/scan_restitch.tcl``). The repair of the tree stage then follows.
In J2, 1,599 of the 19,071 links of the chains change leaf, and the other
links join flops of one leaf buffer.

The hold buffers by the path that they sit on, from the flow's clock report,
are given in the following table. J1 and J2 differ only in the restitch.

=================== ======= ======= ======= ======= ======= =======
Path                J1 tree J2 tree J3 tree J1      J2      J3
                                            routed  routed  routed
=================== ======= ======= ======= ======= ======= =======
shift (scan input)  5,509   180     364     11,068  683     1,193
functional          2,718   2,761   2,900   3,228   3,496   4,049
macro input         0       0       0       0       0       0
total               8,227   2,941   3,264   14,296  4,179   5,242
=================== ======= ======= ======= ======= ======= =======

The four-bank layout of run I3 had 18,182. The shift buffers left sit at
the links where a chain changes leaf: 1,599 in J2 and 2,040 in J3, whose
tree has 2,038 leaves against 1,599, with 32 ps of skew at the slow corner
against 26. Against J1, whose layout differs from J2 only in the restitch,
the shift-path buffers fell by 94%. Of the
functional ones, 767 feed the rows read from the tag macros (``b2_row``),
whose clocks lead their registers by up to 90 ps so that the macros' inputs
meet hold, and about 760 sit behind input ports, whose budgets leave the
fast corner little hold. The macros' clocks lead the registers that feed
them by 53.1 ps or more at the fast corner (J2, routed), against 45 ps.

2.4 Hold at sign-off
--------------------

Sign-off's timing of J2 read the fast-corner hold at -1.7 ps, where the
flow's extraction had read +0.9 ps and made no repair after routing. The
repair after detailed routing then aimed at 6 ps (J3): it added 119 hold
buffers on J2's layout and left setup unchanged.

The recorded whole run on J3 still read -1.1 ps, on the input path from
``ext_rsp_data[195]`` into the gated ``fill_data`` registers, where the flow
read +7.8 ps:

::

   0.3445 ^ u_table.g_entry[4].stored_victim[29]$_DFF_P_/CLK   reference
   0.3445 v input external delay
   0.4067 v u_external.fill_data[195]$_DFF_P_/D                arrival
   0.4007 ^ u_external.fill_data[195]$_DFF_P_/CLK
   0.4078   data required time
  -0.0011   slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The flow loads both corners and picks that register
over both, while sign-off times one corner at a time and picks it at the
fast corner alone, where it leads the gated capture registers by 56 ps. A
blanket post-route margin of 15 ps would have cleared it with 764 more
buffers, most of them on shift paths that were not short. From J4 the
routing stage ends with a session that loads the fast corner alone, as
sign-off does (``flow/hold_fast.tcl``). On J3's layout it read -0.5 ps, and
its repair to 4 ps added 169 hold buffers (+4.4 ps) with setup unchanged.

2.5 Outer channels
------------------

The outer channels of the two banks hold 270 and 1,073 cells, and the inner
ones 6,741 and 6,639 (J3, counted in the DEF above the south band). The
outer channels carry 79 and 93 mm of wire, mostly on M4 and M6, against 303
and 326 mm in the inner ones. Each bank's pipeline is one block that serves
both of its tag groups, with one read mux over its eight data macros, so its
cells settle between its two column pairs, and the outer pair's buses cross
to them east-west over the macros on M6. Cells placed in the outer channels
would need the bank's logic fenced by tag group, which was not tried. The
logic no longer crowds anywhere: the placed density is even over the south
band and the inner channels (``doc/memcache_placed.png``).

2.6 Kit rule V0.M1.AUX.3
------------------------

Sign-off's DRC of J2 found two markers, at (70.39, 77.36) and (176.55,
31.73). At each, the router reached one output pin through two V1 cuts 36 nm
apart, joined by an 18 nm M1 patch over the pin, which changed the width of
M1 across the cell's own V0:

::

   net2159 NEW M1 ( 70389 77337 ) ( * 77355 )
   net2159 NEW M1 ( 70389 77373 ) VIA12
   net2159 NEW M1 ( 70389 77337 ) VIA12

The flow routed signals from M1, which the kit's platform leaves to the cell
pins. J2 held 30,998 M1 wires. From J3 the router's lowest layer is M2, as
the platform sets it: J3 holds no M1 wire and no pair of V1 cuts on one
pin, global routing leaves no edge short of real tracks (246 gcell edges
over the adjusted capacity, all with free tracks), and setup at the slow
corner is +83.3 ps after routing.

3 Results
=========

The stages of the runs are given in the following table (times in ps, hold
at the worse corner at the tree and at the fast corner after routing, all on
the flow's own timing).

================= ======== ======== ======== ======== ======== ========
Stage             WNS J1   WNS J2   WNS J3   Hold J1  Hold J2  Hold J3
================= ======== ======== ======== ======== ======== ========
placement         +48.4    +48.4    +47.6    n/a      n/a      n/a
clock tree        +21.4    +12.9    +24.1    +5.3     +5.3     +5.5
global route      +72.4    +64.9    +69.2    +9.3     +10.3    +12.8
detailed route    +81.3    +85.0    +83.3    +8.8     +0.9     +7.8
================= ======== ======== ======== ======== ======== ========

The cells of J3 by kind, from the flow's cell report (``make
cell_counts``), are given in the following table. The inverters are those
after a flop's QN output, and the totals leave out the 11,035 taps and end
caps. J2 placed 71,219 cells and routed 77,656, and J4 routed 80,738, with
5,411 hold buffers (1,243 on shift paths).

========================= ========== ========== ========== ==========
Kind                      Synthesis  Placement  Clock tree Routed
========================= ========== ========== ========== ==========
logic                     30,951     39,420     38,493     38,581
registers                 19,087     19,087     19,087     19,087
inverters after a QN      7,572      7,431      7,438      7,352
clock gates               528        528        528        528
repair buffers            60         6,762      6,780      6,793
clock-tree cells          0          0          2,998      2,986
hold buffers              0          0          3,264      5,242
total without taps        58,198     73,228     78,588     80,569
cell area with taps (um2) 10,197     12,893     13,452     13,701
========================= ========== ========== ========== ==========

The clocks of J3 after routing, on extracted wires, are given in the
following table (times in ps). The macros' clocks lead the registers that
feed them by 55.8 ps or more at the fast corner, against 45 ps.

====== ====== ======= ======= ======= ====== =================================
Clock  Corner Least   Mean    Most    Skew   Port registers from the mean
====== ====== ======= ======= ======= ====== =================================
clk    slow   621.5   637.0   653.6   32.1   16.6
clk    fast   358.1   372.6   387.1   29.0   14.5
pclk   slow   181.4   184.5   186.1   4.7    3.2
pclk   fast   102.8   106.2   108.1   5.3    3.4
====== ====== ======= ======= ======= ====== =================================

4 Sign-off
==========

The recorded whole run (``signoff run signoff/memcache.toml -j 8 --out
build/signoff/full --record``) read J3 from commit ``6ede800``. By the time
of this record it had given the following verdicts:

::

   PASS  lock, size, structure, design, equiv, bench, coverage, gatesim,
         mutants, rtl, lvs, crossings, placement, grid
   N/A   antenna (the kit has no antenna rules), frozen, rebuilt
   PASS  electrical, parasitics, corners
   OPEN  drc          fail rule/M4.S.2: 526 of 'Min. horizontal spacing
                      between M4 : 40nm' ... [open: tool: ...]
   FAIL  slack        fail hold/func/FF: -0.001079 ns (at least 0),
                      ext_rsp_data[195] to u_external.fill_data[195]$_DFF_P_/D;
                      1 of 44804 endpoints miss
                      fail hold/shift/FF: the same path, 1 of 44803

The only DRC class left is M4.S.2, and ``make macro-markers`` places all 526
markers inside the SRAMs, between a pin and the macro's own supply bar.
V0.M1.AUX.3 is gone. Mutants reached 26 of 30 (20 of 20 in control). The
slack of each mode and corner, read from the run's reports, is given in the
following table (ns).

====== ====== ========= =========
Mode   Corner Setup     Hold
====== ====== ========= =========
func   SS     +0.0905   +0.0150
func   TT     +0.2521   +0.0053
func   FF     +0.3332   -0.0011
shift  SS     +4.5571   +0.0150
shift  TT     +4.6668   +0.0053
shift  FF     +4.7308   -0.0011
====== ====== ========= =========

The worst setup path at the slow corner is an event counter's carry, from
``u_registers.counter[1][0]`` to ``counter[1][31]``. The one hold miss is the
port path of section 2.4, in both modes, since the shift mode keeps the
functional port budgets. The verdict lines and the ten worst setup paths at
the slow corner and hold paths at the fast corner of each mode are in
``J3_signoff_excerpt.txt``, written by ``excerpt.py``.

A run of sign-off's timing on J4 (``--only slack,electrical``, stopped
after its first corner so that the recorded run had the machine) read the
functional mode at the fast corner: hold +7.0 ps on ``ext_rsp_data[68]``
into ``fill_data[68]``, and setup +333.8 ps.

A run of its own on J3 (``--only power,ir,macros,routing``) passed power and
macros. The workload's instance powers sum to 74.2 mW at the typical corner.
Its IR check stopped on the VDD feed point at x 450.36 um, which the bump
map of four banks put past the two-bank die's east edge at 444.1 um; that
column is dropped (commit ``d79543e``). The flow's drop estimate
(``make ir_estimate``, fitted to sign-off on I2) with these instance powers
and the corrected bump map gives 16.8 mV (2.4%) on VDD and 11.1 mV (1.6%) on
VSS, against 3%.

A timing audit of J2 in a run of its own (``--only clocks,sdc,constrained,
exceptions``) timed all 1,330 ports of the shift mode in 53 minutes and was
stopped in the functional mode, so that the recorded run had the machine; it
gave no verdict. The early run of CI passes sdc, constrained and exceptions.

5 Not run
=========

* The recorded run's timing audit (clocks, sdc, constrained, exceptions),
  power, IR drop, macros, routing, goals and record had not ended at the
  time of this record. Sign-off has not judged the IR drop of two banks. The die-area goal is expected to fail as
  listed in ``signoff/pending``.
* J4 has no whole run: only its timing at the fast corner of the functional
  mode.
* The sign-off run of the 850 MHz configuration stopped at once in its
  frozen check, because the ECO rounds changed no cell and the ECO DEF equals
  the base's; its timing was stopped after one corner.
* The outer channels hold few cells (section 2.5); fencing the bank logic by
  tag group was not tried.
* The protocol models were not run again: the bank count does not enter
  them.
