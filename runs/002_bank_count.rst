..
   ===========================================================================
   002_bank_count.rst : choice of the bank count
   ===========================================================================

==========================
Run 002: Bank Count Choice
==========================

1 Setting
=========

The plan sets ``BANKS`` to the value whose cell count comes nearest the
estimate of 52,000 cells as placed. The RTL was synthesized with the flow's
synthesis script at ``BANKS`` = 4 and 2, and the workload run of the
testbench was repeated on a copy of the RTL with ``BANKS`` = 2 (the bench
itself overrides no parameter).

2 Result
========

The results are given in the following table.

================================= ============ ============
Figure                            BANKS = 4    BANKS = 2
================================= ============ ============
Synthesized cells                 83,700       57,123
Registers                         27,200       19,058
Cell area at synthesis            14,224 um2   8,790 um2
Placed cells                      100,192      about 68,400
Workload, requests per cycle      1.000        0.800
Read-hit latency, cycles          7            7
================================= ============ ============

3 Decision
==========

By count alone ``BANKS`` = 2 comes nearer the estimate. With two banks the
workload reaches 0.800 requests per cycle, and the specification's limit is
at least 0.99 requests per cycle, so two banks cannot meet a locked target.
``BANKS`` stays 4. The placed count is then about twice the estimate, and the
floorplan is sized from the measured area (run 001). The two-bank case was
not placed, because the floorplan script places the macros of four bank
columns. Its placed count is an estimate, scaled from synthesis by the
ratio of run 001 (1.197).
