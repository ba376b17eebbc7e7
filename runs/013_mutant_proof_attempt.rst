..
   ===========================================================================
   013_mutant_proof_attempt.rst : sequential proofs of the surviving mutants
   ===========================================================================

=================================================
Run 013: Proof Attempt on the Surviving Mutants
=================================================

1 Method
========

Mutants 3, 20 and 21 of sign-off's draw changed no port in the simulation
probe of record 011. A sequential proof was tried on sign-off's own mutant
netlist of run J4 (``build/signoff/full/mutants/mutated.v``), with the
mutant select set to a constant: 150 for the clean design, and the mutant's
number for the other copy. The two copies were joined in a miter, as
follows.

* The 24 SRAM macros were cut out. Their read data is an input that both
  copies share, and what each copy drives into a macro is compared (chip
  and write enable always, address under chip enable, write data under
  both). If the macro inputs agree in every cycle, real macros answer
  alike, so the cut is sound.
* The 87 clock gates became load enables (``ENA | SE``).
* Every register steps on a free tick of its clock, which covers every order
  of ``clk`` and ``pclk`` edges.
* Both copies start from one free power-up state. ``rst_n`` and ``presetn``
  are low for the first four steps, ``scan_en`` and ``test_mode`` are 0 and
  ``segment`` is constant, and every other input is free from step 4, when
  all 127 outputs start to be compared.

The scripts were scratch work and are not committed.

2 Results
=========

The results are given in the following table (times are wall clock).

========= ==================== ====================================================
Mutant    Result               Run
========= ==================== ====================================================
clean     equivalent           ``&scorr`` merged every register pair in 34 s
6, caught not equivalent       ``bmc3`` found the difference at step 4 in 3.7 s
3         undecided            ``pdr -T 900`` stopped at its limit in frame 4
20        undecided            ``dprove``: no difference up to frame 19 in 20 s,
                               induction without an answer after 25 minutes
21        undecided            ``&scorr`` (and ``-F 4``, 437 s) merged none of the
                               37,639 registers; ``bmc3`` stuck at frame 4 for
                               600 s; random simulation of 60 frames found nothing
========= ==================== ====================================================

The clean-against-clean proof and the control show that the miter is
built right and can fail. The bounded depths prove little, since the tag
sweep takes about 70 steps before any request is served.

3 Diagnosis
===========

In each survivor the mutated register does differ in reachable states, and
only a fact about the other registers hides it. Mutant 21 leaves line bit 33
inverted in the bank's request registers whenever a refill passes, and
nothing that reads those registers for a refill uses that bit. Mutant 3 can
leave ``sent`` set on a dead entry of the transaction table until the entry
is allocated again. Register correspondence cannot hold such guarded facts,
and property-directed reachability does not reach them at about 38,000
latches. A proof would need the facts written in as invariants.

The equivalence checker, which pairs registers one to one, was run once on
mutant 21. It ended undecided (exit 2) after 15 min 51 s, having found no
relation between the registers and no trace that parts the designs
(``tools/logs/mutant21_equivalence.txt``).

4 State
=======

The three mutants stay survivors with a probe and no proof, as listed in
``signoff/pending`` (``mutant-survivors``). The cut model was checked only
by the clean proof and the control, and not against the testbench.
