.. ----------------------------------------------------------------------------
.. R07_extra_drc.rst  DRC with the kit's extra rules
.. ----------------------------------------------------------------------------

==================================
R07 DRC with the kit's extra rules
==================================

1 Run
=====

The regular sign-off runs leave the kit's extra DRC rules out, because they
take 30 minutes on this die. ``make drc-extra`` ran them once on the routed
layout of run R05: a copy of the sign-off configuration with
``extra_rules = true``, judged on the DRC group alone with an output folder
of its own. The flow with the outline fixed in its settings (commit c72bbbf)
rebuilt that DEF byte for byte (MD5 ebedd263c126...).

2 Result
========

The deck ran 862 rules, against 590 without the extra ones, and found no
marker. The command printed these lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1813 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL fpf (not signed off): 1 passed; not run: lock, design, ...

Every marker database of the run (front end, back end, wells and the six
parts of the extra rules) is empty. No fix was needed in the flow.

3 Not checked
=============

The SRAM macros are the kit's and are checked only at their boundary, not
inside. The density rules did not run, because the block is not filled: the
chip's fill covers it, as *Chifeng-FPF integration notes* state.
