.. ----------------------------------------------------------------------------
.. R11_release_1_1.rst  Release run of version 1.1
.. ----------------------------------------------------------------------------

===============================
R11 Release run of version 1.1
===============================

1 Run
=====

A fresh checkout of commit 96be665, beside the locked limits and with an
empty build folder, ran the steps below one after the other, with eight
layout threads. Each exited 0.

==============================================================  ==========
Step                                                            Time
==============================================================  ==========
``make signoff``                                                50 min 25 s
``make handoff`` (views of 1.1)                                 10 min 10 s
``make handoff-1.0`` (views of 1.0)                             9 min 44 s
``signoff run signoff/fpf.toml --release``                      12 min 29 s
``signoff run signoff/fpf_eco.toml --release``                  13 min 45 s
==============================================================  ==========

``make signoff`` built version 1.0 from the RTL to GDS, made change 1.1 on
its final database, checked the change's frozen table against its stages,
ran the whole sign-off of both configurations and every own check on both
final layouts. The final DEF of 1.0 has the SHA-256 checksum that begins
``bebc1fcfdb3e75d8``, the same as the DEF of release run R09, so the frozen
RTL, bench and flow rebuild the 1.0 database exactly. The change's final
DEF equals that of run R10.

2 Sign-off
==========

Both whole sign-off runs gave SIGNOFF PASS, and the record check passed on
the figures of ``runs/signoff.csv`` for both. The verdict lines were these:

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 379 s
           note: placement: frozen.except allows 237 changes
           note: clock_tree: frozen.except allows 55 changes
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults

The summary of ``make signoff`` listed every own check as passed on both
levels:

.. code-block:: text

   PASS  fpf  sign-off verdict: SIGNOFF PASS fpf: 30 passed; ...
   PASS  fpf  floorplan targets
   ...
   PASS  fpf  worst paths
   PASS  fpf_eco  sign-off verdict: SIGNOFF PASS fpf_eco: 31 passed; ...
   PASS  fpf_eco  floorplan targets
   PASS  fpf_eco  scan chains
   PASS  fpf_eco  current density
   PASS  fpf_eco  four-state reset check
   PASS  fpf_eco  scan shift simulation
   PASS  fpf_eco  grid at the stress run
   PASS  fpf_eco  grid with each line slot under BIST
   PASS  fpf_eco  clock tree and SRAM clock lead
   PASS  fpf_eco  worst paths

The figures of both versions are given below.

=========================  =================  =================
Figure                     1.0                1.1
=========================  =================  =================
Setup slack, func, slow    +0.616 ns          +0.616 ns
Setup slack, shift, slow   +0.996 ns          +0.979 ns
Hold slack, fast           +0.089 ns          +0.089 ns
Cells synthesized, placed  57,282, 64,605     57,877, 65,049
Utilization, routed        57.88%             58.10%
Power, stress run          38.16 mW           38.50 mW
Drop, 1.25 x, counted      0.571%             0.576%
Drop, slot under BIST      0.704%             0.709%
Current density, worst     32.2%, 46.1%       32.6%, 46.5%
Clock-pin slew, typical    61 ps              88 ps
Scan chains                431 and 432        434 and 435
Mutants, coverage          29/30, 18/20, 99%  29/30, 18/20, 99%
=========================  =================  =================

3 Hand-off
==========

Both hand-off runs built every view and passed their read-back check. Those
of 1.1 printed these lines, among others:

.. code-block:: text

   PASS: stress run: drop within 2.0% at 1.25 times the power, current density at most 32.6% of the DC limit
   PASS: line slot 0 under memory BIST: drop within 2.0% at 1.25 times the power, current density at most 46.5% of the DC limit
   PASS: OpenROAD reads the abstract and 3 Liberty views, each with every port of fpf
     func   hold  fast_1p32V_m40C        0.045     0.089     -0.044   0.167  pass
   PASS: abstract, netlists, GDS labels and pin orders agree, and the hand-off timing is within 2% of the clock period of sign-off's

The LEF abstract and the pin order files of 1.1 are the same files as those
of 1.0, so the chip sees only the register map change.

4 Release
=========

The two runs with ``--release`` judged the same build with the release
bars and gave the verdicts of the sign-off runs, 30 and 31 checks passed.
Both left out the kit's extra rules, as a release of over 10,000 cells
does. The row ``sram_power`` of ``signoff/pending`` is the project's own,
so neither verdict counts it. Version 1.1 is commit 96be665. The commits
after it change only documents.

5 Not run or not checked
========================

The kit's extra DRC rules ran on the 1.0 layout only (run R07), and the
density rules on neither, because the block is not filled. The SRAM power
in the sign-off figures is the command's, about a tenth of the counted
figure that the own grid analyses use (run R08). The proofs of the three
surviving mutants (``make mutant-proofs``, run R06) were not run again;
the files they prove are the same in 1.1. CI's own steps were timed in a
fresh clone of the same commit, as the README records.
