.. ----------------------------------------------------------------------------
.. R13_release_bench.rst  Release run of the extended bench
.. ----------------------------------------------------------------------------

=========================================
R13 Release run of the extended bench
=========================================

1 Run
=====

A fresh checkout of commit a332ca2, beside the locked limits and with an
empty build folder, ran the steps below, with seven cores given to it while
the mutant draws of run R12 used the other eight. The two release checks
ran side by side. Each step exited 0.

==============================================================  ==========
Step                                                            Time
==============================================================  ==========
``make signoff``                                                67 min 40 s
``make handoff`` (views of 1.1)                                 10 min 39 s
``make handoff-1.0`` (views of 1.0)                             9 min 48 s
``signoff run signoff/fpf.toml --release``                      32 min 3 s
``signoff run signoff/fpf_eco.toml --release``                  33 min 53 s
==============================================================  ==========

The bench, the reference model and its cases, and the patches of 1.1 had
changed since run R11; the RTL, the constraints and the flow had not. The
final DEF of 1.0 has the SHA-256 checksum that begins ``bebc1fcfdb3e75d8``
and that of 1.1 the one that begins ``2329875a1b816abb``, the same as in
run R11.

2 Sign-off
==========

Both whole sign-off runs gave SIGNOFF PASS, with the new bench on RTL, on
the synthesized netlists and on the final netlists of both versions, and
with the default mutant draw:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1137 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  gatesim      24 of 24 items passed, 1006 s
   PASS  mutants      2 of 2 items passed, 1138 s
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults

The default draw still leaves only the three survivors of run R06, proved
equivalent there. The summary of ``make signoff`` listed every own check
as passed on both levels. The power check gives 38.16 mW and 38.50 mW as
before, and still about 4 uW for each SRAM, so the row ``sram_power`` of
``signoff/pending`` stays.

3 Release and CI
================

``make handoff`` and ``make handoff-1.0`` built every view and passed
their read-back checks. Both release checks gave SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults

The release checks took longer than in run R11 because they shared seven
cores. ``.ci/run`` in a fresh clone of a332ca2 with an empty build folder
and an empty HOME passed all seven steps in 16 min 56 s, on four cores of a
machine that was running these steps and the draws at the same time.

4 Not checked
=============

The kit's extra DRC rules were not run again, since the layouts are the
same as in runs R07 and R11.
