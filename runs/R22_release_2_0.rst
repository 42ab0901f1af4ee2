.. ----------------------------------------------------------------------------
.. R22_release_2_0.rst  Release run of version 2.0
.. ----------------------------------------------------------------------------

=================================
R22 Release run of version 2.0
=================================

1 Run
=====

A fresh checkout of commit 91db34e with an empty build folder ran the steps
below one after the other, with eight threads for each layout flow. The
whole run took 2 h 19 min 29 s.

==================================================  ===============  ========
Step                                                Duration         Result
==================================================  ===============  ========
``make signoff`` (three layouts, three whole        78 min 9 s       pass
sign-off runs, every own check of each)
``make handoff`` (views of 1.1, 1.0 and fpf16)      19 min 38 s      pass
``signoff run signoff/fpf.toml --release``          12 min 28 s            pass
``signoff run signoff/fpf_eco.toml --release``      13 min 33 s            pass
``signoff run signoff/fpf16.toml --release``        15 min 41 s            pass
==================================================  ===============  ========

The final DEFs have the checksums below. Those of 1.0 and 1.1 are the
checksums of run R11, and that of ``fpf16`` is the kept layout of run R21.

=========  ====================  =================
Level      Final DEF SHA-256     Same as
=========  ====================  =================
fpf        ``bebc1fcfdb3e75d8``  R09, R11
fpf_eco    ``2329875a1b816abb``  R11
fpf16      ``01f2eadfe1ebe484``  R21
=========  ====================  =================

2 Sign-off
==========

``make signoff`` gave SIGNOFF PASS on each configuration and every own
check passed on every level:

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fpf16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The main figures are given below, setup at the slow corner in mode
``func`` and hold at the fast corner.

=====================  ==========  ==========  ==========
Figure                 fpf         fpf_eco     fpf16
=====================  ==========  ==========  ==========
Setup slack            +0.616 ns   +0.615 ns   +0.442 ns
Hold slack             +0.089 ns   +0.089 ns   +0.081 ns
Power, stress run      38.16 mW    38.50 mW    47.33 mW
Cell area              995,569     1,001,984   1,345,109
                       um²         um²         um²
Die area               3,002,651   3,002,651   3,588,348
                       um²         um²         um²
SRAM input hold,       +0.335 ns   +0.334 ns   +0.329 ns
sign-off, fast
=====================  ==========  ==========  ==========

The final-netlist gate simulations of ``fpf16`` passed every run of the
bench from three random starts and from all ones, the BIST run among them,
whose runs stopped by scan mode must fail in each slot. Its scan shift
simulation on the final netlist passed with 8,644 bits captured and
unloaded through the 16 chains. The own clock tree check of ``fpf16``
judged the derated SRAM lead case (0.414 ns against 0.391 ns).

3 Hand-off
==========

``make handoff`` built and read back the views of all three levels. The
hand-off timing against the sign-off figures is given below in ns, with the
limit of 2% of the period (0.167 ns).

=======  ==============  ==============  ==============
Level    Setup, func     Setup, shift    Hold
=======  ==============  ==============  ==============
1.1      0.616 / 0.616   0.960 / 0.979   0.045 / 0.089
1.0      0.617 / 0.616   0.977 / 0.996   0.047 / 0.089
fpf16    0.449 / 0.442   0.717 / 0.742   0.011 / 0.081
=======  ==============  ==============  ==============

The hold difference comes from the output budgets of the stand-alone
constraints, which carry no credit of the common clock path (integration
notes, section 10.5). Each grid report opens with the run, the commit
(91db34e), the power used and the limits. Those of ``fpf16`` give a drop of
0.708% at the stress run and at most 0.833% with a line slot under BIST, and
a current density of 40.8% and at most 51.7%.

4 Release bars
==============

The three runs with ``--release`` judged the same build with the release
bars, and each gave SIGNOFF PASS with its figures within 2% of
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checkout was left unchanged but for the drop map of ``fpf16``, which
the hand-off redrew from the kept layout. The commit that followed the run
holds that same picture, byte for byte.

5 Beside the run
================

The kit's extra DRC rules ran on the same final GDS of ``fpf16`` in the
working build while the release run went on (``make LEVEL=fpf16
drc-extra``, 44 min), and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2607 s

CI (``.ci/run``) ran in a fresh clone of the same commit with an empty
build folder and an empty HOME, beside the release run, and passed all
eleven steps in 19 min 40 s.

6 Not run or not checked
========================

* The mutant draws with other seeds were not repeated; they stand as in
  runs R12 and R14.
* The kit's density rules were not run, since the block is not filled.
* The row ``sram_power`` of ``signoff/pending`` stays open (run R21).
