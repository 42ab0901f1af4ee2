.. ----------------------------------------------------------------------------
.. R18_release_and_fpf16_clean.rst  Release run and clean run of fpf16
.. ----------------------------------------------------------------------------

============================================
R18 Release run and clean run of fpf16
============================================

1 Release of 1.0 and 1.1
========================

The layout of ``fpf16`` changed shared flow files (settings, floorplan,
global and detailed placement, and the own checks), each with a setting
that the release leaves at its old value. A fresh checkout of commit
2042705, beside the locked limits and with an empty build folder, ran
``make signoff``, which exited 0 after 53 min 23 s. The final DEF of 1.0
has the SHA-256 checksum that begins ``bebc1fcfdb3e75d8`` and that of 1.1
the one that begins ``2329875a1b816abb``, the same as in runs R11, R13 and
R15.

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed on both layouts, with the figures of run R11
(setup +0.616 and +0.615 ns, hold +0.089 ns, drop 0.571% and 0.576% at
1.25 times the stress run, worst current 46.1% and 46.5% of the limit
under BIST). The later commits that touch the own checks (the clock tree
and worst path checks of commit c3f87f5) were run on the final layouts of
1.0 and 1.1 as well, and passed. ``make handoff`` and ``signoff run ...
--release`` were not run again, because the views and the layouts are
unchanged since run R13.

2 Clean run of fpf16
====================

A fresh checkout of commit 6b7d713 with an empty build folder ran
``make signoff-fpf16`` (sign-off on eight cores), which exited 0 after
43 min 19 s and left the checkout unchanged. It built ``fpf16`` to GDS
with the final DEF checksum of run R17 (``6fe50a5bcca63e35``), and the
whole sign-off run, now comparing its figures with the row that run R17
wrote, passed, as did all eleven own checks of the final layout, with the
figures of run R17:

.. code-block:: text

   SIGNOFF PASS fpf16: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS  fpf16  floorplan targets
   PASS  fpf16  scan chains
   PASS  fpf16  current density
   PASS  fpf16  four-state reset check
   PASS  fpf16  scan shift simulation
   PASS  fpf16  grid at the stress run
   PASS  fpf16  grid with each line slot under BIST
   PASS  fpf16  clock tree and SRAM clock lead
   PASS  fpf16  worst paths
   PASS  fpf16  spare cells
   PASS  fpf16  top names

3 Extra DRC rules of fpf16
==========================

``make LEVEL=fpf16 drc-extra`` ran the kit's extra rules on the GDS of run
R17 in a run of their own (48 min 31 s):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2904 s
           note: density was not checked

4 Continuous integration
========================

``.ci/run`` in a fresh clone of commit ac891da, with an empty HOME and an
empty build folder, passed all eleven steps (``ci: 11 passed, 0 failed``)
in 19 min 27 s, while the clean run of ``fpf16`` above used eight cores.
CI runs the function groups and early sign-off of ``fpf16`` on its
synthesized netlist, and its layout only through ``make signoff-fpf16``.

5 Not run
=========

* ``make handoff`` and the release bars of ``--release`` were not run on
  1.0 and 1.1, whose views are unchanged, nor on ``fpf16``, which has no
  views yet.
