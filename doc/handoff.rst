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
block in ASAP7 with two banks, 24 SRAM macros and 80,738 standard cells
without taps, end caps and fill (run J4, routed). Its die is 444.096 x
298.080 um, with the long side to the south, where the cluster network
interface abuts it. Two databases are handed over: the base, closed at
820 MHz, and the ECO database at 850 MHz, which is applied to a copy of the
base (Memory-Cache Slice Specification, section 13). Both revisions ship.

Every figure of the base in this document comes from run J4 in the run
records, on the RTL of commit ``dd31a04``, and from its recorded whole
sign-off run in run record 009, and every figure of the ECO database from
its recorded whole run in run record 010, unless another run is named. Run
record 014 rebuilt both from a clean checkout of release 1.1 (commit
``d106a55``) with ``make signoff``, which gave the same views, sums and
figures. The
ECO rounds changed no cell, so the ECO database equals the base (section 9). Figures on
a path through an SRAM macro rest on the macros' typical-only timing views
and are estimates.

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
base, from run J4, are given in the following table (sizes in bytes, and
compressed by ``gzip -9`` for the text views and ``gzip -6`` for the netlist,
GDS and SPEF).

===================== =========== =========== ========= ==================================================================
File                  Size        Compressed  Committed SHA-256
===================== =========== =========== ========= ==================================================================
memcache.lef          210,532     18,916      yes       ``4ab26275cc66984308c36d0e27711fdd25f2be01fd4e772c2aa232719a8505d4``
memcache_slow.lib     3,392,000   768,933     yes       ``af5a6d2b4d962dc050e8ba924c448452d46f7a55275afb5f2858b6230e38dd1d``
memcache_typical.lib  3,429,635   774,368     yes       ``b8c210f16d2795a251f95f403407c448e1e860603629bb62b824c0f637a44247``
memcache_fast.lib     3,410,513   744,503     yes       ``425f958b4d851256063f75822a68b2c769d2f3b16ea6551a8bad56b8433faf30``
memcache.func.sdc     579,121     13,325      yes       ``de81cc0d38b8e3d26ca684787b7d32d90e393f77c5bf9ccb12fb7efd974c9e77``
memcache.v            84,119,931  6,768,529   no        ``7b99fe57f9e47e1d2e3783b1604239bf6844b2185a3868f80b94d82e89c70028``
memcache.gds          284,899,694 36,466,441  no        ``b8f83a6306d278d4fdb274c45e7f1e7727b96f82cd5234a025b2691048956e9e``
memcache_slow.spef    105,573,148 28,181,804  no        ``2d3ef7fe2757f9144ee741192bb1ea79f4c5a3df8dcf0f15ee4d80435499731a``
memcache_typical.spef 105,573,148 28,181,808  no        ``e3ff9f2ad82c645855764942bdc53234e4455075c3a5b9277767c5061a08a945``
memcache_fast.spef    105,573,147 28,181,800  no        ``00502e1934f6b64d505d224c9765a95878559de4ecf4ebd3a1f2ecc052a11f16``
===================== =========== =========== ========= ==================================================================

``memcache.gds`` is a copy of ``build/memcache/6_final.gds``, which is
written without the time of writing, so a rebuild gives the same sum. The
GDS that the recorded sign-off runs of run record 009 read still held its
write time, and differs from this one only in those fields (2,688 bytes).
The runs of run record 010 read this one.
The GDS and the SPEF files would also exceed 25 MB compressed.

The views of the ECO database, from its rounds on run J4, are given in the
following table in the same way. The rounds changed no cell, so the netlist,
the GDS and the SPEF files are equal to the base's, and the text views differ from
the base's only in their first line, the clock period and the SLVT libraries
that the SDC names.

===================== =========== =========== ========= ==================================================================
File                  Size        Compressed  Committed SHA-256
===================== =========== =========== ========= ==================================================================
memcache.lef          210,530     18,914      yes       ``ee9d9b3a3c40f2af243926db6faf8fdfeae362e3ad7a113c6531daee75a50fa2``
memcache_slow.lib     3,391,998   768,933     yes       ``c6586ece22ef592894a6a1a6899612f638c724e8bf888138584441d039717b75``
memcache_typical.lib  3,429,633   774,369     yes       ``d71655846da6b5567224cdab3c0d479471133387a60a359cc12e098c8eb9ab5b``
memcache_fast.lib     3,410,511   744,503     yes       ``c8372cf0a1c651bee6e4a9b5ee2089222102e0bdaa6e224b8a13a56db3fe6b46``
memcache.func.sdc     579,340     13,348      yes       ``caaaa0beba545c1a4f255f59de0e0d64d49499e6497a82f50bbdd91b4c5f4f6f``
memcache.v            84,119,931  6,768,529   no        ``7b99fe57f9e47e1d2e3783b1604239bf6844b2185a3868f80b94d82e89c70028``
memcache.gds          284,899,694 36,466,441  no        ``b8f83a6306d278d4fdb274c45e7f1e7727b96f82cd5234a025b2691048956e9e``
memcache_slow.spef    105,573,148 28,181,804  no        ``2d3ef7fe2757f9144ee741192bb1ea79f4c5a3df8dcf0f15ee4d80435499731a``
memcache_typical.spef 105,573,148 28,181,808  no        ``e3ff9f2ad82c645855764942bdc53234e4455075c3a5b9277767c5061a08a945``
memcache_fast.spef    105,573,147 28,181,800  no        ``00502e1934f6b64d505d224c9765a95878559de4ecf4ebd3a1f2ecc052a11f16``
===================== =========== =========== ========= ==================================================================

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
``rst_n``      1     M4       18.924
``segment``    6     M4, M6   28.620 to 30.060
``apb_wdata``  32    M4, M6   33.324 to 42.636
``apb_rdata``  32    M4, M6   35.856 to 41.744
``test_mode``  1     M4       37.836
``presetn``    1     M6       38.160
``apb_ready``  1     M4       38.508
``pclk``       1     M4       38.796
``apb_enable`` 1     M4       38.892
``apb_sel``    1     M6       38.928
``apb_slverr`` 1     M4       39.756
``apb_addr``   12    M4, M6   40.332 to 74.640
``apb_write``  1     M6       40.976
``scan_en``    1     M6       43.408
``clk``        1     M4       55.116
``scan_out``   16    M4, M6   72.396 to 74.316
============== ===== ======== =================

4 Clocks
========

The clocks are ``clk`` (1.2195 ns for the base, 1.1765 ns for the ECO
database) and ``pclk`` (10 ns, asynchronous to ``clk``). Both are 10 ns in
scan shift. The insertion delay and skew of each clock at its registers, from
the flow's clock report of the routed base on extracted wires
(``build/memcache/reports/5_2_route.clock.txt``, run J4), are given in the
following table (times in ps).

====== ====== ====== ======= ======= ======= ====== =========================
Clock  Corner Sinks  Least   Mean    Most    Skew   Port registers from mean
====== ====== ====== ======= ======= ======= ====== =========================
clk    slow   19,001 621.5   637.1   653.6   32.1   16.5
clk    fast   19,001 358.1   372.6   387.1   29.0   14.5
pclk   slow   86     181.4   184.5   186.1   4.7    3.2
pclk   fast   86     102.8   106.2   108.1   5.3    3.4
====== ====== ====== ======= ======= ======= ====== =========================

The port budgets count from the mean arrival at the registers, so the network
interface's clock must be balanced against 637.1 ps at the slow corner and
372.6 ps at the fast one. The timing models carry the insertion delay in
their arcs. The SRAM macros are clocked ahead of the registers that feed
them, by at least 55.8 ps at the fast corner and 93.7 ps at the slow one
(run J4), against the 45 ps that the Memory-Cache Slice Specification,
section 11, requires at the fast corner.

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
of 0 ps and a load of 4 fF (times in ps, run J4). The table is printed by
``runs/port_arcs.py`` from the committed models (``make port-arcs``), which
prints the same figures for the ECO database's models in ``views/eco/``.

==================== ========== ========== ========== ==========
Ports                Output,    Output,    Setup,     Hold,
                     slow late  fast early slow       fast
==================== ========== ========== ========== ==========
``req_``             884.2      464.8      -129.1     308.3
``rsp_``             1,118.5    426.5      -143.6     306.6
``rsp_ack_``         945.9      427.0      -138.1     301.8
``coh_``             932.2      429.4      -187.1     308.1
``coh_ack_``         848.2      450.5      -184.7     309.4
``ext_req_``         1,008.1    428.3      -173.2     307.3
``ext_rsp_``         969.8      508.5      -225.7     332.7
``apb_`` (``pclk``)  386.1      163.4      167.0      72.8
==================== ========== ========== ========== ==========

The output delay less the mean insertion delay of section 4 gives the time
that a port takes after the mean arrival: at most 481.4 ps for ``rsp_`` at
the slow corner, inside its 714.5 ps. The clock-to-output of every one of the
789 output arcs is shorter at the fast corner than at the typical one, and
shorter there than at the slow one.

6 Power and IR drop
===================

The block has one supply pair, VDD and VSS, with its supply pins on the M9
stripes of its mesh. The static drop from those pins is limited to 3% of the
supply on each rail, 21 mV at 0.70 V (Memory-Cache Slice Specification,
section 12.5), and the chip's drop above the pins adds to it. The power and
drop of both databases, from sign-off's power and IR checks on the workload
at the typical corner (run records 009 and 010), are given in the following table.
Sign-off counts each macro at the power of its Liberty view plus the
specification's assumed figure (2.0 mW for each data macro and 0.8 mW for
each tag macro, 38.4 mW in all). The clock group and the leakage are parts
of the total as sign-off groups them, and nearly all of the leakage is the
macros' own.

=========================== ================= =================
Figure                      Base, 820 MHz     ECO, 850 MHz
=========================== ================= =================
total power                 112.6 mW          115.2 mW
macros                      96.0 mW           98.1 mW
standard cells              16.6 mW           17.1 mW
clock group                 6.1 mW            6.4 mW
leakage, macros included    3.1 mW            3.1 mW
static IR drop, VDD         15.7 mV (2.24%)   16.3 mV (2.33%)
static IR drop, VSS         8.2 mV (1.18%)    8.5 mV (1.22%)
=========================== ================= =================

7 Sign-off state
================

The base is signed off when one whole run of sign-off gives SIGNOFF PASS at
820 MHz, and the ECO database when its own whole run does at 850 MHz. The
worst slack of each mode and corner, from the recorded whole runs of run
records 009 (base) and 010 (ECO), is given in the following table (ps for the functional
mode, ns for the shift mode).

====== ====== ============ ============ ============ ============
Mode   Corner Setup, base  Hold, base   Setup, ECO   Hold, ECO
====== ====== ============ ============ ============ ============
func   SS     +87.0        +32.5        +44.0        +32.5
func   TT     +246.4       +16.9        +203.4       +16.9
func   FF     +333.8       +7.0         +290.8       +7.0
shift  SS     +4.559 ns    +32.5        +4.559 ns    +32.5
shift  TT     +4.667 ns    +16.9        +4.667 ns    +16.9
shift  FF     +4.731 ns    +7.0         +4.731 ns    +7.0
====== ====== ============ ============ ============ ============

The worst setup path of the base at the slow corner runs from the input
``ext_req_ready`` into ``u_external.u_ext_out.in_ready``, and the event
counters' carry chains follow it within 4 ps. The worst hold path at the fast
corner is ``ext_rsp_data[68]`` into ``fill_data[68]``. The shift mode keeps
the functional port budgets, so its hold figures equal the functional ones.
The block keeps +7.0 ps of hold at the fast corner; the integrating level's
flat timing, with the block's netlist and SPEF, should confirm hold at the
block's boundary rather than rely on the timing models alone.

The layout checks of both databases are given in the following table. The
router left no DRC marker after detailed routing, and global routing no
overflow (run J4).

=========================== ======================================
Check                       State
=========================== ======================================
DRC                         M4.S.2 only, 526 markers inside
                            the SRAM abstracts (tool item,
                            ``make macro-markers``)
LVS                         pass
antennas                    the kit has no antenna rules
base verdict, 1.1           SIGNOFF OPEN (drc), run record 014
ECO verdict, 1.1            SIGNOFF OPEN (frozen, drc), run record
                            014
release runs of 1.1         not run yet
base release run, 1.0       SIGNOFF FAIL (drc, goals: pending
                            items fail at a release)
ECO release run, 1.0        SIGNOFF FAIL (frozen, drc, goals:
                            pending items fail at a release,
                            record 011)
=========================== ======================================

8 Threshold voltages
====================

SLVT cells may be at most 32% of the cells, and LVT cells are unrestricted
(Memory-Cache Slice Specification, section 12.6). The mix of the routed base,
counted on its netlist without taps, end caps and fill (run J4), is given in
the following table. The ECO database has the same mix.

====== ======= =======
Vt     Cells   Share
====== ======= =======
RVT    70,662  87.5%
LVT    10,076  12.5%
SLVT   0       0.0%
total  80,738
====== ======= =======

9 Clock-raise ECO
=================

The ECO takes the routed base to 850 MHz in rounds, each a script
(``flow/eco.tcl``) on the database of the round before, in
``build/memcache_eco``. The instances changed or added over all rounds may be
at most 4% of the base, 3,229 of its 80,738 cells (run J4). The ECO database
has its own sign-off configuration (``signoff/memcache_eco.toml``), with the
clock at 1176.5 ps, the goal that the period is at most 1.1765 ns and a
``[frozen]`` section that starts from the base's routed DEF.

Round 1 timed J4 at 1.1765 ns with the parasitics of the base's recorded
sign-off run and found no failing path: setup +30.2 ps at the slow corner
and hold +12.7 ps at the fast one, by the layout tool's timing. In release
1.1, ``make signoff`` times round 1 with the router's extraction instead,
since it runs the ECO before any sign-off run, and it found no failing path
either (+29.0 ps and +12.3 ps, run record 014). Round 2,
timed on the tool's own extraction, found none either (+29.0 ps and
+12.3 ps). Neither round changed a cell, so the ECO database is the base
database, byte for byte in its DEF. The figures of the rounds are given in
the following table.

=========================== ======================================
Figure                      Value
=========================== ======================================
rounds applied              2, with no edit
instances changed           0
instances added             0
share of the base           0.00% (``make eco-count``)
SLVT share                  0.0%
setup slack at 850 MHz      +44.0 ps at the slow corner (sign-off)
hold slack at 850 MHz       +7.0 ps at the fast corner (sign-off)
equivalence with the RTL    proved (sign-off equiv and the
                            project's equivalence job, tools/)
=========================== ======================================

Sign-off's ``frozen`` check refuses a start database equal to the final
one, so it stays open as a tool item, and ``make eco-count`` stands in for
it.

10 Functional ECO of the 850 MHz database
=========================================

The third database, ``memcache_reset_eco``, is the 850 MHz database with
its port handshakes closed by the last reset synchronizer stage instead of
the raw pins (Memory-Cache Slice Specification, section 15). It is built in
``build/memcache_reset_eco`` by ``make reset-eco`` from the routed
``memcache_eco`` database, which stays as delivered. Its sign-off
configuration is ``signoff/memcache_reset_eco.toml``, with the 850 MHz
clock, the patched RTL, testbench and constraints, and a ``[frozen]``
section that starts from ``memcache_eco``. Its figures, from run record 015,
are given in the following table.

=========================== ==============================================
Figure                      Value
=========================== ==============================================
changed endpoints           8 (the seven core ports' valid or ready, and
                            ``apb_ready``), 16 cells in their cones
cells added                 16 (``eco_reset_*``)
cells removed               15 port gates and raw-reset repeaters; the
                            ports keep their output buffers
cells changed               0, and none moved
share of the base           0.02% changed or added, with the clock-raise
                            rounds (``make reset-eco-count``)
SLVT share                  0.0%
nets routed again           34, with 0 router markers after fill
port paths, setup at SS     +36.0 ps or more (router's extraction)
setup and hold              +29.1 ps at SS and +12.3 ps at FF (router's
                            extraction)
macro clock lead            55.8 ps at FF, the least of 24 macros, as
                            before the patch (``make reset-eco-lead``)
raw reset to a port         no path (``make reset-eco-raw-reset``)
equivalence                 proved with the patched RTL (the project's
                            equivalence job, tools/)
=========================== ==============================================

Its views are written as those of the other databases, from
``11_2_reset_eco.odb`` and the patched functional constraints, into
``build/memcache_reset_eco/views``, and the text views are committed in
``views/reset_eco/``. It has no recorded whole sign-off run yet, so its
sign-off figures are open (section 11).

11 Open items
=============

The items that stand open, and the reason for each, are given in the
following table. The first five and the four-state run on the netlist are
listed in ``signoff/pending``.

=============================== ===============================================
Item                            Reason
=============================== ===============================================
DRC rule M4.S.2                 Sign-off's DRC reported 526 markers on run J4,
                                every one inside an SRAM macro, between a
                                signal pin and that macro's own M4 supply bar,
                                which the kit's LEF of both macros draws 24 nm
                                apart. No wire or via of the design takes
                                part. Four other draws of 270 windows
                                (``--seed`` 2 to 5, run record 010) found
                                380 to 532 each, all of the same kind. ``make macro-markers``
                                stands in for the rule.
ECO frozen check                The ECO database equals the base, and the
                                ``frozen`` check refuses a start database
                                equal to the final one (tool item).
short reset pulses              A ``rst_n`` pulse shorter than three ``clk``
                                periods plus 0.36 ns (4.02 ns at 820 MHz,
                                3.89 ns at 850 MHz) can reopen the ports
                                before the synchronized reset reaches the
                                logic behind them (``make
                                bench-short-reset``, run records 011, 012
                                and 014), and a ``presetn`` pulse shorter
                                than 30.25 ns does the same at the APB port.
                                Both databases of this netlist need every
                                pulse of ``rst_n`` to last that long or to
                                span four rising edges of ``clk`` at the
                                pins, and every pulse of ``presetn`` to last
                                30.25 ns (integration notes, section 4). The
                                figures come from the routed layout: the
                                first stage's clock arrives 576 ps after the
                                pin edge, the pin reaches the stage in 94 ps
                                with 39 ps of setup, and the port registers'
                                outputs fall at the pins up to 943 ps after
                                the reset edge, all at SS. Three edges, as
                                release 1.0 asked, can be one edge short.
                                The ``memcache_reset_eco`` database needs no
                                minimum (section 10).
surviving mutants               Sign-off's draw catches 26 of 30. Mutant 2
                                (key bit 22) is caught by ``make bench-keys``,
                                a run too long for sign-off's bench. Mutants
                                3, 20 and 21 changed no port in a probe of the
                                bench runs (run record 011), and sequential
                                proofs ended undecided on each (run record
                                013).
macro clock lead margin         The leads that the flow sets on global routes
                                lost up to 9 ps after detailed routing on J4,
                                which keeps 55.8 ps against 45 ps, but up to
                                23 and 28 ps on the changed netlists of runs
                                K1 and K1c. K1 fell to 40.6 ps, and the
                                flow's clock report stopped it (run record
                                012).
reset multiplexer mapping       Synthesis may map the test-mode multiplexer
                                of a synchronized reset with its consensus
                                term, which joins the raw reset pin to every
                                register's reset and fails the crossing check
                                (run K1). The netlist of release 1.0 has no
                                such term and passes, but a new netlist must
                                be checked for it (run record 012).
typical-only macro views        Every figure on a path through an SRAM is an
                                estimate, at every corner of the models.
exceptions in the models        The timing models leave out exceptions with
                                ``-to`` or ``-through``. At the ports this
                                drops only the 10 ns bound from ``presetn``
                                to ``apb_ready``, which the integrating level
                                must apply itself.
four-state run on the netlist   Run on the layout's netlist with the kit's
                                cell models, the four-state testbench finds
                                ``rsp_last`` and ``rsp_error`` unknown from
                                the fourth edge of the power-up reset until
                                the first line is answered (843 samples), on
                                the netlist of ``memcache_reset_eco`` and on
                                the frozen one alike. The same testbench on
                                the RTL passes. The unknown value was traced
                                to the storage registers of the banks'
                                return FIFOs, which have no reset and reach
                                the two outputs through the read multiplexer
                                and the response buffer while ``rsp_valid``
                                is low. Why the RTL run sees known values was
                                not established (``make
                                reset-eco-four-state``, run record 015).
inverters that drive nothing    The routed base has 11 inverters from timing
                                repair whose outputs drive nothing. The
                                functional ECO leaves them in place.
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
``memcache_reset_eco`` sign-off The functional ECO has no recorded whole
                                sign-off run yet. Its logic, function and
                                frozen checks were run alone (run record
                                015). Its electrical check finds one slew
                                miss, 0.334 ns against 0.32 ns at SS on
                                ``output22828/A``, still to be mended.
release                         Release 1.1 is commit ``d106a55``. Its
                                recorded whole runs ended in SIGNOFF OPEN, the
                                base on the DRC tool item alone and the ECO on
                                that and the frozen tool item (run record
                                014). Its release runs (``--release``) have
                                not been run. Release 1.0 (commit
                                ``f4f9ccc``) failed its release runs on its
                                pending items alone (run records 010 and
                                011). Neither database is signed off.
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
