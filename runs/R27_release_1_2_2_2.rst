.. ----------------------------------------------------------------------------
.. R27_release_1_2_2_2.rst  Release run of versions 1.2 and 2.2
.. ----------------------------------------------------------------------------

==========================================
R27 Release run of versions 1.2 and 2.2
==========================================

1 Run
=====

A fresh clone of commit cfa1d8a with an empty build folder ran the steps
below, one after the other, with ``../shared`` copied beside it. The four
earlier levels were built to GDS as the bases of the changes and were not
signed off again, since their sign-off stands from release runs R22 and R25
and their final DEFs came out with the checksums of those runs.

=================================================================  ========  ==============
Step                                                               Result    Wall time
=================================================================  ========  ==============
``make signoff SIGNOFF_LEVELS="fpf_eco2 fpf16_eco2"``               pass      1 h 24 min
``make handoff-1.2``                                                pass      8 min
``make handoff-2.2``                                                pass      12 min
``signoff run signoff/fpf_eco2.toml --release``                     pass      16 min
``signoff run signoff/fpf16_eco2.toml --release``                   pass      23 min
=================================================================  ========  ==============

2 Layouts
=========

The six layouts were built from the committed files. ``make
check-released-layouts`` found the final DEFs of 1.0, 1.1, 2.0 and 2.1 with
the checksums of runs R22 and R25, and those of 1.2 and 2.2 came out as in
run R26.

.. code-block:: text

   build/fpf/6_final.def: OK
   build/fpf_eco/6_final.def: OK
   build/fpf16/6_final.def: OK
   build/fpf16_eco/6_final.def: OK

==========  ==========  ======================
Level       Release     Final DEF
==========  ==========  ======================
fpf_eco2    1.2         ``833fd0612b275e37``
fpf16_eco2  2.2         ``83a112b43dab7790``
==========  ==========  ======================

The frozen tables of 1.1, 2.1 and 2.2 follow from their stages.

3 Sign-off and own checks
=========================

Both whole sign-off runs compared their figures with the rows that run R26
recorded and passed.

.. code-block:: text

   PASS  fpf_eco2  sign-off verdict: SIGNOFF PASS fpf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  fpf16_eco2  sign-off verdict: SIGNOFF PASS fpf16_eco2: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed: floorplan targets, scan chains, current density,
the four-state reset check, scan shift simulation, the grid at the stress
run and with each line slot under BIST, the clock tree and SRAM clock lead
and the worst paths on both levels, and on 2.2 also the spare cells, the
top names and the GDS against 2.1.

4 Hand-off
==========

Both view sets were built and read back. The abstracts and pin orders
equal those written from the databases of 1.1 and 2.1, and the change list
of 2.2 agrees with its layout and its mask comparison.

.. code-block:: text

   replaced       fpf.lef against build/handoff-1.2/work/release-1.1/fpf.lef: 0 lines differ, 0 allowed
   replaced       fpf16.lef against build/handoff-fpf16-2.2/work/release-2.1/fpf16.lef: 0 lines differ, 0 allowed
   change list    31 spare cells, 61 nets, 9 mask layers: Metal1.drawing Metal2.drawing Via1.drawing
                  Via2.drawing Metal3.drawing Via3.drawing Metal4.drawing Via4.drawing Metal5.drawing

5 Release bars
==============

``signoff run ... --release`` on each configuration, in the same build
folder, gave SIGNOFF PASS with nothing open, and its record check found
the figures of both levels within the bars of the rows of run R26.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf_eco2: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf16_eco2: 31 passed; not applicable: rebuilt, levels, faults

6 Not run
=========

The four earlier levels had no sign-off run, own check or hand-off in
this run, since their layouts are unchanged. CI ran beside this run in
another fresh clone of the same commit and passed all thirteen steps in
24 minutes 51 seconds.
