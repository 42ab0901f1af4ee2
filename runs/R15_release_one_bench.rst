.. ----------------------------------------------------------------------------
.. R15_release_one_bench.rst  Release run on the one bench
.. ----------------------------------------------------------------------------

===================================
R15 Release run on the one bench
===================================

1 Run
=====

The bench of 1.0 and 1.1 became the one bench of ``fpf``, ``fpf_eco`` and
``fpf16`` (run R14). The released RTL, constraints and flow did not
change, so the released layouts had to rebuild unchanged and pass their
sign-off on that bench. A fresh checkout of commit 2526f21, beside the
locked limits and with an empty build folder, ran ``make signoff``, which
exited 0 after 51 min 51 s while the mutant draws of run R14 ran beside it.
The final DEF of 1.0 has the SHA-256 checksum that begins
``bebc1fcfdb3e75d8`` and that of 1.1 the one that begins
``2329875a1b816abb``, the same as in runs R11 and R13.

The same steps ran once before on commit 108af9c, with the bench of run
R13, and gave the same checksums, verdicts and own checks in 51 min 51 s.
``make handoff`` and ``signoff run ... --release`` were not run again,
because the views and the layouts are unchanged since run R13.

2 Sign-off
==========

Both whole sign-off runs gave SIGNOFF PASS, with the one bench on RTL, on
the synthesized netlists and on the final netlists, and with the default
mutant draw:

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults

=============================  ================  ================
Figure                         fpf (1.0)         fpf_eco (1.1)
=============================  ================  ================
Setup slack, slow, func        +0.616 ns         +0.615 ns
Hold slack, fast               +0.089 ns         +0.089 ns
Power, stress run              38.16 mW          38.50 mW
Default draw, all and control  29/30, 18/20      29/30, 18/20
Lines, branches                100%, 99.8%       100%, 99.8%
Twelve runs on RTL             6.6 s             7.3 s
=============================  ================  ================

Every own check passed on both layouts: floorplan targets, scan chains,
current density, four-state reset check, scan shift simulation, grid at
the stress run and with each line slot under BIST, clock tree and SRAM
clock lead, and worst paths.

3 SRAM power
============

The open row ``sram_power`` was tried again. The command's power analysis
still gives the first depth SRAM 4.15 uW in the stress run, against about
52 uW from its access counts, as in runs R08 and R13, so the row stays
open with its reason.

4 Continuous integration
========================

``.ci/run`` in a fresh clone of commit 2526f21, with an empty HOME and an
empty build folder, passed all eleven steps (``ci: 11 passed, 0 failed``)
in 17 min 6 s, while the draws of run R14 and this run's own checks used
most of the machine.
