..
   ===========================================================================
   handoff.rst : hand-off notes of the memcache databases
   ===========================================================================

=================================
Memory-Cache Slice Hand-off Notes
=================================

1 Block
=======

``memcache`` is the 128 KB memory-cache slice of one cluster, a flat hard
block in ASAP7 with two banks, 24 SRAM macros and 83,022 standard cells
without taps, end caps and fill (run M3, routed). Its die is 444.096 x
298.080 um (132,376 um2), with the long side to the south, where the cluster network
interface abuts it. Two databases are built: the base at 820 MHz for the first
stepping, and the ECO database at 850 MHz for the second, which is applied to a copy of the base (Memory-Cache Slice
Specification, section 13). Neither is signed off: both sign-off runs end
SIGNOFF OPEN, with only tool items open (section 7).

Every figure in this document comes from run M3 in the run records, on the
RTL with the bank and register mends of the specification's section 14, and
from the recorded whole sign-off runs of run record 017, unless another run
is named. Figures on a path through an SRAM macro rest on the macros'
typical-only timing views and are estimates.

2 Views
=======

The views are written by ``flow/views.tcl`` through ``make views``, from the
routed database ``build/memcache/5_2_route.odb`` and the GDS
``build/memcache/6_final.gds``, into ``build/memcache/views``. Each timing
model is written in a session of its own, with only that corner's libraries
loaded. The slow session also writes the LEF, the netlist and the SDC. The
first line of each text view names the script and the database.

The text views that an integrating team needs are committed in ``views/``
(base) and ``views/eco/`` (ECO database). Netlists, databases, GDS and SPEF
are not committed, so their SHA-256 sums are given here. The views of the
base, from run M3, are given in the following table (sizes in bytes, and
compressed by ``gzip -9`` for the text views and ``gzip -6`` for the netlist,
GDS and SPEF).

===================== =========== =========== ========= ====================================================================
File                  Size        Compressed  Committed SHA-256
===================== =========== =========== ========= ====================================================================
memcache.lef          210,525     18,903      yes       ``fd9a26cb29845ffe900e3983f1fa06f5af601817a9c10d6f4b7eec66e5b8feb1``
memcache_slow.lib     3,287,043   751,675     yes       ``84d34acf68d3b6c945b88e603db0b6415005347bf70874fedb3a057b6352aaa5``
memcache_typical.lib  3,335,318   759,651     yes       ``9f2ff6d0dfc732f1231858de3a9e7969a82bd0386c279a9ea2deaa972c313aae``
memcache_fast.lib     3,320,744   729,626     yes       ``eb0c5658e8e7183753b0e396f2d5dce56ab8013cfbe0a3becca3a34436c99f95``
memcache.func.sdc     576,953     13,334      yes       ``545d55662cc3b6e6f0c29b1ad19aafff1968c30a8ebbc492521fc224b1601f81``
memcache.v            83,581,931  6,767,732   no        ``a2e356dcde589d805f0b1bfe15d5d1bee21090fc9d60637ca9936d0238dea4fd``
memcache.gds          289,992,170 37,572,599  no        ``480e7180c3558db4d5a74ff2007265f1bff8464a22745179aa0d7f0765e10329``
memcache_slow.spef    109,357,463 29,234,986  no        ``b564e1a0b9844450c4b6d1ae8eb4ad5461eb52ff9f45f55f86d2bcf8b1d42c61``
memcache_typical.spef 109,357,507 29,235,010  no        ``16346b42a3fc7d139e68824f91946a37e1623dba490646cadd813769ce9d7300``
memcache_fast.spef    109,357,552 29,235,007  no        ``fb3db092f56f38b65604d2351e641b6aa948d6adacb88fbd80a1d0decaf5ff00``
===================== =========== =========== ========= ====================================================================

``memcache.gds`` is a copy of ``build/memcache/6_final.gds``, which is
written without the time of writing, so a rebuild gives the same sum. The
GDS and the SPEF files would also exceed 25 MB compressed.

The views of the ECO database, from its rounds on run M3, are given in the
following table in the same way. The rounds changed no cell, so the netlist,
GDS and SPEF equal the base's. The LEF and the timing models differ from the
base's in their first line, which names the database, and the SDC view in
the clock period and what follows from it.

===================== =========== =========== ========= ====================================================================
File                  Size        Compressed  Committed SHA-256
===================== =========== =========== ========= ====================================================================
memcache.lef          210,523     18,901      yes       ``688003c998572b64d0a5342d72f7da285386959e786027c1c01a7be67aca42ad``
memcache_slow.lib     3,287,041   751,676     yes       ``a019d95f911cb09a99e363b3ec9b4873a761e381439549150156f507b34c7792``
memcache_typical.lib  3,335,316   759,652     yes       ``e515a89bf2af7c88b09234347591c2fc7bcfaf4eb31c8dfcb47e76db5c808dbb``
memcache_fast.lib     3,320,742   729,627     yes       ``2f1f001eb66e8a9908c39117232f6425f9d55bdad21e381b816b5edf9df06d4c``
memcache.func.sdc     577,172     13,357      yes       ``1039448b0f632fcf12a1f1aa9ddd8673704923cae3e7432adfcd080a307e8f78``
memcache.v            83,581,931  6,767,732   no        ``a2e356dcde589d805f0b1bfe15d5d1bee21090fc9d60637ca9936d0238dea4fd``
memcache.gds          289,992,170 37,572,599  no        ``480e7180c3558db4d5a74ff2007265f1bff8464a22745179aa0d7f0765e10329``
memcache_slow.spef    109,357,463 29,234,986  no        ``b564e1a0b9844450c4b6d1ae8eb4ad5461eb52ff9f45f55f86d2bcf8b1d42c61``
memcache_typical.spef 109,357,507 29,235,010  no        ``16346b42a3fc7d139e68824f91946a37e1623dba490646cadd813769ce9d7300``
memcache_fast.spef    109,357,552 29,235,007  no        ``fb3db092f56f38b65604d2351e641b6aa948d6adacb88fbd80a1d0decaf5ff00``
===================== =========== =========== ========= ====================================================================

The corners of the timing models are given in the following table. The SRAM
macros have one typical view, which serves all three corners with a 10%
derate on its arcs.

========= ======= ======== =========== ==================
Model     Process Voltage  Temperature Library name
========= ======= ======== =========== ==================
slow      SS      0.63 V   100 C       ``memcache_slow``
typical   TT      0.70 V   25 C        ``memcache_typical``
fast      FF      0.77 V   0 C         ``memcache_fast``
========= ======= ======== =========== ==================

The models are written from the functional constraints with ``scan_en`` and
``test_mode`` held at 0, as sign-off times that mode, and without the input
driver of the SDC, because the integrating level adds its own driver. The SDC
view holds the drivers, loads, clocks, port delays, derates and exceptions of
``constraints/memcache.func.sdc`` as the timer applies them to the routed
netlist.

The platform's extraction rules are one file, and the corner changes nothing
else in the extraction, so each corner's session writes its own SPEF from the
same rules. The three files are equal except for 8 to 12 resistance and
capacitance values on four nets, which differ by at most 0.41% between
corners. A second slow session gave a SPEF equal byte for byte to the
first.

3 Pins
======

The block has 1,341 signal pins and its supply pins VDD and VSS on M9. The
edges are given in the following table.

====== ====== ======== =============================================== =================
Edge   Pins   Layers   Ports                                           Span (um)
====== ====== ======== =============================================== =================
south  1,216  M5       ``req_``, ``rsp_``, ``rsp_ack_``, ``coh_``,     x 17.916 to
                       ``coh_ack_``, ``ext_req_``, ``ext_rsp_``        426.156
west   125    M4, M6   ``clk``, ``pclk``, ``rst_n``, ``presetn``,      y 2.192 to 74.640
                       ``segment``, ``apb_``, ``scan_``,
                       ``test_mode``
north  0
east   0
====== ====== ======== =============================================== =================

The south pins follow the pin order of the network interface, which the
design keeps in ``flow/pin_order.txt``, from west to east and each bus from
bit 0 up. They stand 0.336 um apart in one row on M5. Their order and their
x positions from the die's south-west corner are given in the following
table.

==================== ===== ========== ==========
Port                 Bits  First x    Last x
==================== ===== ========== ==========
``req_valid``        1     17.916     17.916
``req_ready``        1     18.252     18.252
``req_cmd``          3     18.588     19.260
``req_srcid``        8     19.596     21.948
``req_tid``          4     22.284     23.292
``req_be``           8     23.628     25.980
``req_addr``         40    26.316     39.420
``req_data``         64    39.756     60.924
``rsp_valid``        1     61.260     61.260
``rsp_ready``        1     61.596     61.596
``rsp_last``         1     61.932     61.932
``rsp_error``        1     62.268     62.268
``rsp_srcid``        8     62.604     64.956
``rsp_tid``          4     65.292     66.300
``rsp_data``         256   66.636     152.316
``rsp_ack_valid``    1     152.652    152.652
``rsp_ack_ready``    1     152.988    152.988
``rsp_ack_status``   2     153.324    153.660
``rsp_ack_srcid``    8     153.996    156.348
``rsp_ack_tid``      4     156.684    157.692
``rsp_ack_data``     64    158.028    179.196
``coh_valid``        1     179.532    179.532
``coh_ready``        1     179.868    179.868
``coh_kind``         2     180.204    180.540
``coh_dest``         8     180.876    183.228
``coh_tid``          4     183.564    184.572
``coh_be``           8     184.908    187.260
``coh_addr``         37    187.596    199.692
``coh_data``         64    200.028    221.196
``coh_ack_valid``    1     221.532    221.532
``coh_ack_ready``    1     221.868    221.868
``coh_ack_kind``     1     222.204    222.204
``coh_ack_srcid``    8     222.540    224.892
``coh_ack_tid``      4     225.228    226.236
``coh_ack_addr``     34    226.572    237.660
``ext_req_valid``    1     237.996    237.996
``ext_req_ready``    1     238.332    238.332
``ext_req_write``    1     238.668    238.668
``ext_req_last``     1     239.004    239.004
``ext_req_tid``      4     239.340    240.348
``ext_req_addr``     34    240.684    251.772
``ext_req_data``     256   252.108    337.788
``ext_rsp_valid``    1     338.124    338.124
``ext_rsp_ready``    1     338.460    338.460
``ext_rsp_last``     1     338.796    338.796
``ext_rsp_tid``      4     339.132    340.140
``ext_rsp_data``     256   340.476    426.156
==================== ===== ========== ==========

The west pins lie in the south band, below the lowest macro's halo. The pin
placer sets their order within that span, so the ports of one group are
interleaved with others, and the LEF gives each pin's position. They are
given in the following table, from south to north by their lowest pin.

============== ===== ======== =================
Port           Pins  Layers   y (um)
============== ===== ======== =================
``scan_in``    16    M4, M6   2.192 to 74.512
``rst_n``      1     M4       16.908
``segment``    6     M4, M6   23.532 to 25.744
``apb_wdata``  32    M4, M6   30.060 to 39.468
``apb_rdata``  32    M4, M6   32.076 to 38.032
``apb_ready``  1     M6       35.088
``presetn``    1     M6       35.216
``test_mode``  1     M4       35.532
``apb_sel``    1     M6       35.600
``apb_enable`` 1     M4       35.628
``pclk``       1     M4       35.724
``apb_slverr`` 1     M6       36.368
``apb_write``  1     M4       37.932
``apb_addr``   12    M4, M6   38.124 to 74.640
``scan_en``    1     M4       44.364
``clk``        1     M4       53.196
``scan_out``   16    M4, M6   72.492 to 74.316
============== ===== ======== =================

4 Clocks
========

The clocks are ``clk`` (1.2195 ns for the base, 1.1765 ns for the ECO
database) and ``pclk`` (10 ns, asynchronous to ``clk``). Both are 10 ns in
scan shift. The insertion delay and skew of each clock at its registers, from
the flow's clock report of the routed base on extracted wires
(``build/memcache/reports/5_2_route.clock.txt``, run M3), are given in the
following table (times in ps).

====== ====== ====== ======= ======= ======= ====== =========================
Clock  Corner Sinks  Least   Mean    Most    Skew   Port registers from mean
====== ====== ====== ======= ======= ======= ====== =========================
clk    slow   20,294 616.4   630.1   650.6   34.2   20.5
clk    fast   20,294 356.2   369.9   385.1   28.9   15.2
pclk   slow   86     120.5   124.0   126.5   6.0    3.5
pclk   fast   86     67.5    69.8    72.4    4.8    2.5
====== ====== ====== ======= ======= ======= ====== =========================

The port budgets count from the mean arrival at the registers, so the network
interface's clock must be balanced against 630.1 ps at the slow corner and
369.9 ps at the fast one. The timing models carry the insertion delay in
their arcs. The SRAM macros are clocked ahead of the registers that feed
them, by at least 67.5 ps at the fast corner and 117.9 ps at the slow one,
against the 45 ps that the Memory-Cache Slice Specification, section 11,
requires at the fast corner. The lead mend after routing, which moves a
branch's tap up the tree when its lead is under 52 ps, moved three taps,
from a least lead of 47.0 ps.

5 Port timing
=============

The external delays of the specification, and the share of each cycle left
inside the block after 35 ps of setup uncertainty, are given in the
following table (Memory-Cache Slice Specification, section 12.4, and
``constraints/memcache.ports.sdc``). The minimum external delay is 0 on every
port. Each input is driven by a BUFx2 (RVT), and each output is loaded with
4 fF.

========================== ========= ================ ================
Ports                      External  Inside, 820 MHz  Inside, 850 MHz
========================== ========= ================ ================
``req_``, ``rsp_``,        470 ps    714.5 ps         671.5 ps
``rsp_ack_``
``coh_``, ``coh_ack_``     530 ps    654.5 ps         611.5 ps
``ext_req_``, ``ext_rsp_`` 590 ps    594.5 ps         551.5 ps
``apb_`` (on ``pclk``)     5 ns      4,965 ps         4,965 ps
``scan_`` (functional)     609.75 ps 574.75 ps        531.75 ps
========================== ========= ================ ================

``segment``, ``test_mode`` and the resets have no budget. The resets are
bound to one core period from the pin, and ``rst_n`` and ``presetn`` reach
the valid and ready outputs through one gate each without a clock
(Memory-Cache Slice Specification, section 12.4).

The port arcs of the base's timing models, from the ``clk`` pin with an ideal
clock at the block's boundary, are given in the following table. The figures
are the worst of each group, at a clock transition of 0 ps, a data transition
of 0 ps and a load of 4 fF (times in ps, run M3). The table is printed by
``runs/port_arcs.py`` from the committed models (``make port-arcs``), which
prints the figures of the ECO database's models in ``views/eco/`` as well.

==================== ========== ========== ========== ==========
Ports                Output,    Output,    Setup,     Hold,
                     slow late  fast early slow       fast
==================== ========== ========== ========== ==========
``req_``             900.9      475.3      -155.0     300.2
``rsp_``             1,050.2    416.3      -131.9     299.7
``rsp_ack_``         929.8      422.1      -128.9     287.6
``coh_``             888.5      416.4      -154.9     299.3
``coh_ack_``         826.3      439.3      -258.7     306.6
``ext_req_``         907.8      423.1      -165.2     303.9
``ext_rsp_``         993.6      512.2      -238.8     324.4
``apb_`` (``pclk``)  326.9      125.6      260.1      42.2
==================== ========== ========== ========== ==========

The output delay less the mean insertion delay of section 4 gives the time
that a port takes after the mean arrival: at most 420.1 ps for ``rsp_`` at
the slow corner, inside its 714.5 ps. The ECO database's models give the
same arcs, as its layout is the base's.

6 Power and IR drop
===================

The block has one supply pair, VDD and VSS, with its supply pins on the M9
stripes of its mesh. The static drop from those pins is limited to 3% of the
supply on each rail, 21 mV at 0.70 V (Memory-Cache Slice Specification,
section 12.5), and the chip's drop above the pins adds to it. The power and
drop of both databases, from sign-off's power and IR checks on the workload
at the typical corner (run record 017, run M3), are given in the following table.
Sign-off counts each macro at the power of its Liberty view plus the
specification's assumed figure (2.0 mW for each data macro and 0.8 mW for
each tag macro, 38.4 mW in all). Of the base's 114.4 mW, the macros take
96.3 mW, the logic 6.9 mW, the clock network 6.0 mW and the registers
5.3 mW; leakage is 3.1 mW of the total.

=========================== ================= =================
Figure                      Base, 820 MHz     ECO, 850 MHz
=========================== ================= =================
total power                 114.4 mW          117.1 mW
static IR drop, VDD         15.2 mV (2.18%)   15.8 mV (2.26%)
static IR drop, VSS         8.7 mV (1.25%)    9.0 mV (1.29%)
=========================== ================= =================

7 Sign-off state
================

The base is signed off when one whole run of sign-off gives SIGNOFF PASS at
820 MHz, and the ECO database when its own whole run does at 850 MHz. The
worst slack of each mode and corner, from the recorded whole runs of run
record 017 on a checkout of ``63ba7fa``, is given in the following table.
Both runs end SIGNOFF OPEN: every check passes except those on the pending
list, drc on rule M4.S.2 for both databases and, for the ECO database,
the frozen check, which stops on a start layout equal to the final one. Both
are tool items (section 11).

=============================== ================= =================
Figure                          Base, 820 MHz     ECO, 850 MHz
=============================== ================= =================
setup slack, func, SS           +86.8 ps          +43.8 ps
hold slack, func and shift, FF  +7.6 ps           +7.6 ps
setup slack, shift, SS          +4.572 ns         +4.572 ns
DRC                             M4.S.2 only, 578  the same
                                markers inside
                                the SRAMs
LVS, equivalence, crossings     pass              pass
goals, electrical, IR, power    pass              pass
frozen                          n/a               open (tool item)
verdict                         SIGNOFF OPEN, 28  SIGNOFF OPEN, 28
                                passed; open: drc passed; open:
                                                  frozen, drc
=============================== ================= =================

The worst setup path of both databases at the slow corner runs from
``ext_req_ready`` into the skid buffer's clock gate, and the next from a
bank's B1 request into its victim way. The worst hold path at the fast
corner is ``apb_wdata[5]`` into the bridge's write data register. The shift mode keeps
the functional port budgets, so its hold figures equal the functional ones.
The integrating level's flat timing, with the block's netlist and SPEF,
should confirm hold at the block's boundary rather than rely on the timing
models alone.

8 Threshold voltages
====================

SLVT cells may be at most 32% of the cells, and LVT cells are unrestricted
(Memory-Cache Slice Specification, section 12.6). The mix of both databases,
counted on their routed DEF without taps, end caps and fill (run M3), is
given in the following table.

====== ======= ======= ======= =======
Vt     Base    Share   ECO     Share
====== ======= ======= ======= =======
RVT    76,685  92.4%   76,685  92.4%
LVT    6,337   7.6%    6,337   7.6%
SLVT   0       0.0%    0       0.0%
total  83,022          83,022
====== ======= ======= ======= =======

9 Clock-raise ECO
=================

The ECO takes the routed base to 850 MHz in rounds, each a script
(``flow/eco.tcl``) on the database of the round before, in
``build/memcache_eco``. The instances changed or added over all rounds may be
at most 4% of the base, 3,320 of its 83,022 cells (run M3). The ECO database
has its own sign-off configuration (``signoff/memcache_eco.toml``), with the
clock at 1176.5 ps, the goal that the period is at most 1.1765 ns and a
``[frozen]`` section that starts from the base's routed DEF.

``make signoff`` times round 1 with the router's extraction, since it runs
the ECO before any sign-off run. The routed base meets 1.1765 ns with
+36.7 ps of setup at the slow corner and +8.2 ps of hold at the fast one by
that timing, so neither round found anything to mend, and the ECO
database's layout equals the base's byte for byte. The figures of the rounds are given in the following table.

=========================== ======================================
Figure                      Value
=========================== ======================================
rounds applied              2, neither with an edit
instances changed           0
instances added             0
share of the base           0.00% (``make eco-count``)
SLVT share                  0.0%
setup slack at 850 MHz      +43.8 ps at the slow corner (sign-off)
hold slack at 850 MHz       +7.6 ps at the fast corner (sign-off)
frozen check                open, a tool item: it stops on equal
                            start and final layouts; ``make
                            eco-count`` stands in
equivalence with the RTL    proved (sign-off equiv and the
                            project's equivalence job, tools/)
=========================== ======================================

10 Functional ECO of the 850 MHz database
=========================================

The database ``memcache_reset_eco`` closes the port handshakes of the
850 MHz database with the last reset synchronizer stage instead of the raw
pins (Memory-Cache Slice Specification, section 15). It was built on the
850 MHz database of run J4, before the bank and register mends, and does not
ship. Its scripts (``tools/reset_eco.mk``, ``flow/reset_eco.tcl``,
``signoff/memcache_reset_eco.toml``, ``eco/reset_eco.patch``) stay in the
tree outside the build, and its views in ``views/reset_eco/``. They run at
commit ``375a815``, and its figures are those of run record 015.

11 Open items
=============

The items that stand open, and the reason for each, are given in the
following table. The first five are listed in ``signoff/pending``.

=============================== ===============================================
Item                            Reason
=============================== ===============================================
frozen check of the ECO         Tool item: the check stops when the start
                                and final layouts are equal, as the ECO
                                rounds on M3 changed no cell; ``make
                                eco-count`` finds 0 changed and 0 added of
                                83,022 cells and every macro in place.
DRC rule M4.S.2                 Tool item: 578 markers on each database of run M3, every one inside
                                an SRAM between a signal pin and the macro's
                                own M4 supply bar (``make macro-markers``).
short reset pulses              A ``rst_n`` pulse shorter than three ``clk``
                                periods plus 0.46 ns (4.12 ns at 820 MHz,
                                3.99 ns at 850 MHz) can reopen the ports
                                before the synchronized reset reaches the
                                logic behind them (``make
                                bench-short-reset``, run records 011, 012
                                and 017), and a ``presetn`` pulse shorter
                                than three ``pclk`` periods plus 0.36 ns does
                                the same at the APB port. Every pulse of
                                ``rst_n`` must last that long or span four
                                rising edges of ``clk`` at the pins
                                (integration notes, section 4). The figures
                                come from the routed base by ``make
                                reset-pulse``: the first stage's clock
                                arrives 575 ps after the pin edge, the pin
                                reaches the stage in 151 ps with 33 ps of
                                setup, and the port registers' outputs fall
                                at the pins up to 958 ps after the reset
                                edge, all at SS. Three edges can be one edge
                                short.
surviving mutants               Sign-off's draw catches 26 of 30, the bar, on
                                both databases (run record 017). Mutant 2
                                (key bit 22) is caught by ``make bench-keys``,
                                a run too long for sign-off's bench. Mutants
                                3, 20 and 21 changed no port in a probe of the
                                bench runs (run record 011), and sequential
                                proofs ended undecided on each (run record
                                013).
four-state run on the netlist   Run on the routed base netlist with the kit's
                                cell models, the four-state testbench finds
                                ``rsp_last`` and ``rsp_error`` unknown from
                                the fourth edge of the power-up reset until
                                the first line is answered (843 samples). The
                                same testbench on the RTL passes. The unknown
                                value was traced to the storage registers of
                                the banks' response FIFOs, which have no
                                reset and reach the two outputs through the
                                read multiplexer and the response buffer
                                while ``rsp_valid`` is low. Why the RTL run
                                sees known values was not established
                                (``make four-state-netlist``, run records 015
                                to 017).
runs outside sign-off's bench   The sharer run past 511 copies and the APB
                                answer run are not in sign-off's bench, which
                                holds 12 runs, and the APB answer run reads
                                nets inside the design. ``make bench`` runs
                                both, and sign-off's coverage and mutants do
                                not see the bank's parking at a count of 511.
a read parked at 511 copies     It replays only after the network delivers a
                                cleanup of its line. An L1 holds at most one
                                copy, so at least 255 of the 511 counted
                                copies have ended and their cleanups are on
                                their way. Four such reads fill a bank's wait
                                buffer, and the ingress then stops until a
                                cleanup arrives. No model check covers it.
four banks, random order        With ``BANKS`` = 4 a random order with half of
                                the requests line reads runs at 0.953
                                requests per cycle, because the line channel
                                is then fully loaded (interface
                                specification, section 3.6). The shipped
                                databases have two banks.
reset multiplexer mapping       Synthesis may map the test-mode multiplexer
                                of a synchronized reset with its consensus
                                term, which joins the raw reset pin to every
                                register's reset and fails the crossing check
                                (run K1, run record 012). The netlists of run
                                M3 pass sign-off's crossing check (run record
                                017), and a new netlist must be checked again.
typical-only macro views        Every figure on a path through an SRAM is an
                                estimate, at every corner of the models.
exceptions in the models        The timing models leave out exceptions with
                                ``-to`` or ``-through``. At the ports this
                                drops only the 10 ns bound from ``presetn``
                                to ``apb_ready``, which the integrating level
                                must apply itself.
inverters that drive nothing    The routed base has 5 inverters whose outputs
                                drive nets without a load (counted on the
                                routed DEF of run M3).
two core resets close together  The epoch is one bit, so an answer owed from
                                two core resets back carries the current
                                epoch again. ``rst_n`` must not be asserted
                                again before the answers owed at the last
                                core reset have arrived (integration notes,
                                section 4.1, review finding F1).
reset between two beats         A core reset alone can cut a write-back or a
                                line answer between its two beats. The memory
                                controller's port must be reset with
                                ``rst_n`` (integration notes, section 4.1,
                                review finding F4).
``memcache_reset_eco``          Built before the bank and register mends, so
                                it does not ship. It has no recorded whole
                                sign-off run, and the slew miss that its
                                electrical check found (0.334 ns against
                                0.32 ns at SS on ``output22828/A``, run record
                                015) was not mended.
sign-off                        Both databases end SIGNOFF OPEN (run record
                                017), with the two tool items above open;
                                neither is signed off.
=============================== ===============================================

12 Rebuilding the views
=======================

Every view is rebuilt from a checkout and the installed tools. ``make views``
reruns only when the routed database, the GDS, the view script, the settings
or the constraints change. The first line of each text view names the
database that it was written from. Sign-off holds the committed views to
rebuilt ones, so the views of a new run are copied into ``views/`` (or
``views/eco/``) in the commit that makes the run. The targets are given in
the following table.

=============================== ========================= ==================================
View                            Target                    Built as
=============================== ========================= ==================================
routed database (base)          ``make route``            ``build/memcache/5_2_route.odb``
GDS (base)                      ``make gds``              ``build/memcache/6_final.gds``
LEF, Liberty, SDC, netlist,     ``make views``            ``build/memcache/views/``
SPEF, GDS copy (base)
ECO database                    ``make eco``              ``build/memcache_eco/8_2_eco.odb``
GDS (ECO)                       ``make eco-gds``          ``build/memcache_eco/9_final.gds``
views (ECO)                     ``make eco-views``        ``build/memcache_eco/views/``
=============================== ========================= ==================================

The ECO's views are written by the same script from the last round's
database and ``constraints/memcache_eco.func.sdc``, under the same file
names. The committed copies of the base are listed in ``views/README.rst``.
