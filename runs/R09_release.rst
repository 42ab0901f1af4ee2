.. ----------------------------------------------------------------------------
.. R09_release.rst  Release run of version 1.0
.. ----------------------------------------------------------------------------

===============================
R09 Release run of version 1.0
===============================

1 Run
=====

A fresh checkout of commit 891b145, beside the locked limits and with an
empty build folder, ran ``make signoff`` with eight layout threads: synthesis
to GDS, the whole sign-off run and every own check. It took 24 minutes 28
seconds and exited 0. ``make handoff`` then built and checked every view in
3 minutes 15 seconds and exited 0. Last, ``signoff run signoff/fpf.toml
--release`` judged the same build with the release bars. The layout is the
one of runs R05 and R08, rebuilt byte for byte from the fixed outline.

2 Sign-off
==========

The verdict of ``make signoff`` was SIGNOFF PASS. The report's check lines
were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 44 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  bench        16 of 16 items passed, 49 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  macros       7 of 7 items passed, 112 s
   PASS  crossings    11 of 11 items passed, 138 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 171 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  electrical   28 of 28 items passed, 203 s
   PASS  corners      15 of 15 items passed, 204 s
   PASS  slack        63 of 63 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 300 s
   PASS  constrained  26 of 26 items passed, 300 s
   PASS  clocks       24 of 24 items passed, 301 s
   PASS  sdc          30 of 30 items passed, 301 s
   PASS  gatesim      24 of 24 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 378 s
   PASS  power        4 of 4 items passed, 436 s
   PASS  routing      6 of 6 items passed, 482 s
   PASS  ir           2 of 2 items passed, 521 s
   PASS  lvs          10 of 10 items passed, 670 s
   PASS  drc          3 of 3 items passed, 693 s
   PASS  rtl          7 of 7 items passed, 717 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goal on the frozen die area passed (3,002,651 um²). The figures lie
within 2% of those recorded in ``runs/signoff.csv``, so nothing was recorded
again. The mutant check caught 29 of 30 and 18 of 20 (run R06).

The own checks printed these lines, among others:

.. code-block:: text

   core 2434.56 x 1220.94 um, aspect 1.994
   utilization 52.00% as synthesized, 57.88% as placed
   10 power analysis sources against 10 tap table rows and 10 drawn taps
   check_floorplan: all targets met
   Worst: 25.3% (VDD wire on Metal5 at (398.45, 1215.88))
   netlist seed 1: XCHECK PASS: outputs known for 1503 clk and 313 reg_clk edges after reset
   PASS chains balanced: 431 to 432 flops at SCAN_OUT
   stress run, block 48.59 mW of which SRAMs 0.969 mW (scale 1.25), limit 2.00% (24.0 mV)
     VDD      6.85   0.571  pass
     VSS      6.85   0.571  pass
     Worst: 32.2% (VDD wire on Metal5 at (398.45, 1215.88))
   slot 0 under BIST at 2.582 mW a macro, block 61.24 mW ... (scale 1.25)
     VDD      8.39   0.699  pass
     VSS      8.45   0.704  pass
     Worst: 46.1% (VDD wire on Metal5 at (398.45, 1215.88))
   PASS clock tree: the SRAM clock lead covers hold at the slow and fast corner

The grid figures of the four line slots under BIST are given below, at
1.25 times the power.

====  ==============  ==============  ==============
Slot  VDD drop        VSS drop        Worst density
====  ==============  ==============  ==============
0     0.699%          0.704%          46.1%
1     0.676%          0.680%          41.4%
2     0.678%          0.677%          42.2%
3     0.702%          0.701%          44.2%
====  ==============  ==============  ==============

3 Worst paths
=============

The five worst paths of each mode were read from the final layout with the
flow's extraction, setup at the slow corner and hold at the fast corner. The
tables give each with its units, and a sentence below each says what limits
it.

=====  =============  ======================  ==========================================
Mode   Setup ns       Units                   Start and end
=====  =============  ======================  ==========================================
func   0.609, 0.610   solver                  numerator ``coefficient[4]`` to ``addend_b[89]``, ``[44]``
func   0.665, 0.698,  solver                  ``grant[1]`` to ``stage2[95]``, ``[96]``, ``[93]``
       0.698
shift  1.166 to       port to output unit     ``rst_n`` to five ``token_markers_q`` resets
       1.169
bist   as func        solver                  as func
=====  =============  ======================  ==========================================

The solver's paths in ``func`` and ``bist`` are multiply-add columns of 37
to 46 logic levels, 16 or 17 of them XOR or carry cells, with the capture
clock 0.24 to 0.27 ns early. The paths of ``shift`` are the fan-out of
``rst_n`` through 36 buffers (4.70 ns) within the reset's 8.333 ns bound,
counted from an input delay of 2.18 ns at the tree's mean arrival.

=====  =============  ======================  ==========================================
Mode   Hold ns        Units                   Start and end
=====  =============  ======================  ==========================================
all    0.093, 0.100   output unit to ports    ``pix_out_eof``, ``pix_out_sof``
all    0.101          engine 1                ``row_wz_q[17]`` to ``sum_xz_q[13]/SCD``
all    0.103, 0.105   register port           reset and acknowledge synchronizer stages
=====  =============  ======================  ==========================================

The output ports are limited by the output buffer and the clock-to-output
(0.21 ns) against the tree's mean arrival. The engine's path is a direct
scan link with no cell between and the capture clock 0.12 ns late. The
synchronizer stages each have one hold buffer of 0.03 to 0.04 ns. Sign-off,
with its own extraction per corner, gave +0.616 ns setup in ``func`` and
``bist``, +0.996 ns in ``shift`` and +0.089 ns hold.

4 Hand-off
==========

``make handoff`` built every view and its check printed these lines:

.. code-block:: text

   PASS: stress run: drop within 2.0% at 1.25 times the power, current density at most 32.2% of the DC limit
   PASS: line slot 0 under memory BIST: drop within 2.0% at 1.25 times the power, current density at most 46.1% of the DC limit
     abstract pins                   101  (2444.16 x 1228.50 um)
     obstruction rectangles          204  on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2
   PASS: OpenROAD reads the abstract and 3 Liberty views, each with every port of fpf
     GDS labels     109, 109 on their pin's layer and shape
     func   setup slow_1p08V_125C        0.617     0.616     +0.001   0.167  pass
     func   hold  fast_1p32V_m40C        0.047     0.089     -0.042   0.167  pass
     shift  setup slow_1p08V_125C        0.977     0.996     -0.019   0.167  pass
   PASS: abstract, netlists, GDS labels and pin orders agree, and the hand-off timing is within 2% of the clock period of sign-off's

5 Release
=========

``signoff run signoff/fpf.toml --release --out build/signoff-release`` on
the same build took 11 minutes 24 seconds. It ran every check with the
release bars, left out the kit's extra rules as a release of over 10,000
cells does, and gave the same 30 check lines and figures as the sign-off
run:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The row ``sram_power`` of ``signoff/pending`` is the project's own, so the
command's verdict does not count it. Version 1.0 is this commit, 891b145.

6 Not run or not checked
========================

The kit's extra DRC rules are not part of this run; they ran once on the
same layout in run R07 and found nothing. The density rules were not run,
because the block is not filled. The SRAM power in the sign-off figures is
the command's, which is about a tenth of the counted figure; the grid
analyses above use the counted figure (run R08), and the item stays open as
a fault of the command. The three mutants that the check leaves are proved
equivalent by ``make mutant-proofs`` (run R06), which is not part of this
run.
