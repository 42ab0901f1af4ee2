.. ----------------------------------------------------------------------------
.. R17_fpf16_first_pass.rst  First full pass of fpf16
.. ----------------------------------------------------------------------------

===============================
R17 First full pass of fpf16
===============================

1 Run
=====

The netlist of run R14 was carried through floorplan, placement, scan
stitching, spare cells, clock tree, routing and GDS by the flow of run R16
(``make fpf16-gds``, eight threads, 1 min 51 s), and ``make signoff-fpf16``
then ran the whole sign-off in every mode, flat, and the own checks of the
final layout, at commit eb18ebb (39 min on eight cores). The same flow in another build folder
gave a final DEF with the same SHA-256 checksum (``6fe50a5bcca63e35``), so
the stages repeat exactly at eight threads.

A first layout, made before the placement repair read the ``bist``
constraints (run R16, section 3), had its own whole sign-off run. It
failed only on two items that were not in the layout: the pending row of
the final-netlist gate simulation, which now passed and was removed, and
the check ``record``, since ``runs/signoff.csv`` had no row for ``fpf16``
yet. The run below wrote that row.

2 Sign-off
==========

.. code-block:: text

   SIGNOFF PASS fpf16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   PASS  gatesim      24 of 24 items passed, 1227 s
   PASS  lvs          10 of 10 items passed, 1301 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1353 s

No item failed, so no item is listed by class. The figures of both
layouts are given below, at the slow corner for setup and the fast corner
for hold.

=============================  ==================  ==================
Figure                         First layout        Kept layout
=============================  ==================  ==================
Setup slack, func and bist     +0.380 ns           +0.177 ns
Setup slack, shift             -                   +0.865 ns
Hold slack                     +0.087 ns           +0.067 ns
Clock skew, port skew          0.149, 0.076 ns     0.181, 0.119 ns
Clock-pin slew, typical        66 ps               66 ps
Power, stress run              46.75 mW            46.83 mW
Static IR drop, 1.0 x          0.541%              0.548%
Placed cells, utilization      90,384, 57.9%       90,327, 57.9%
Wire length                    5.11 m              5.15 m
Router violations, DRC, LVS    0, 0, clean         0, 0, clean
Gate simulation, final         passes              passes
Default draw, all and control  29/30, 18/20        29/30, 18/20
Lines, branches                100%, 99.8%         100%, 99.8%
=============================  ==================  ==================

The flow's own extraction read the kept layout's setup at +0.313 ns; the
sign-off analysis reads +0.177 ns, since it takes the slow corner with the
extraction rules' capacitance times 1.12. The worst setup paths are engine
0's residual into its weight (29 logic levels, 20 of them adder cells) and
the solver's numerator stage into its fourth stage. The kept layout loses
0.2 ns of setup against the first, and wins the placed timing of mode
``shift`` (run R16); both pass.

3 Own checks
============

In the first run of the own checks, the clock tree and worst path checks
failed before they timed anything:

.. code-block:: text

   Error: clock_tree.tcl, 32 clock tree: nets without parasitics at the slow corner: Found 1080 unannotated drivers.

The 1,080 drivers are the outputs of the 90 spare cell clusters (12 gates
and flip-flops each), which are on no net and so have no parasitics. Both
checks now pass over the outputs of spare cells and still fail on any other
unannotated driver. Both then passed, and the whole set of own checks was
run again (``make LEVEL=fpf16 final-checks``, 18 min) at commit c3f87f5.
A comment in the flow's settings of ``fpf16`` had changed, so that run
rebuilt the layout first, to the same final DEF checksum. The results are
below.

==================================  ======  ============================================
Check                               Result  Figures
==================================  ======  ============================================
Floorplan targets                   pass    core 2664.48 x 1334.34 um, 52.01% as
                                            synthesized with 22,045 um² of spares
Scan chains                         pass    16 chains, four of 541 and twelve of 540
Current density                     pass    sign-off's grid report at 1.0 x, worst
                                            33.6% of the limit
Four-state reset check              pass    RTL and final netlist, three seeds each
Scan shift simulation               pass    8,644 bits captured and unloaded, 1,703
                                            shifts, final netlist
Grid at the stress run              pass    59.86 mW at 1.25 x: VDD 0.673%, VSS
                                            0.696%; worst current 41.9% of the limit
Grid with each line slot under      pass    72.4 mW at 1.25 x: worst 0.820% (slot 0);
BIST                                        worst current 51.3% (slot 2, TopVia1
                                            under the south VDD tap at 2/3)
Clock tree and SRAM clock lead      pass    lead 0.907 ns slow against a need of 0.723;
                                            0.370 ns fast against 0.319
Worst paths                         pass    the flow's extraction reads 0.14 ns
                                            (func) to 0.22 ns (shift) more setup
                                            slack than sign-off
Spare cells                         pass    1,440 cells in 90 clusters, every input
                                            tied, no output on a net, none chained
Top names                           pass    DEF, both netlists, SPEF and GDS: ``fpf16``
==================================  ======  ============================================

The own check of spare cells was seen to fail on an edited copy of a final
DEF, with one spare output joined to a net and one tie connection taken
off (``2 faults``, exit 1). The top name check was seen to fail on the
release's DEF and GDS given as those of ``fpf16`` (``2 failures``, exit 1).

4 Grid
======

The grid of the release is kept unchanged: Metal5 straps of 2 um at a
pitch of 10 um over the macros, TopMetal1 pairs of 5 um at 1/24 of the
width (111.4 um), TopMetal2 pairs of 5 um at 60 um. The stress run's power
rose from 38.5 mW (1.1) to 46.8 mW, and the drop at 1.25 times it from
0.576% to 0.696%, well inside 2%, so no width or pitch needed to change.
The SRAMs take their power from the access counts of the stress run at one
pixel every 16 cycles, as for the release while the row ``sram_power``
of ``signoff/pending`` stands. The drop map is ``doc/fpf16_ir_drop.png``.

The row ``sram_power`` was tried again on this layout. The sign-off power
analysis gives the first depth SRAM 7.4 uW in the stress run, against
77.8 uW from its access counts, so the row stays open with its reason.

5 Not run or not checked
========================

* Density was not checked, since the block is not filled.
* The SRAM clock lead at the fast corner is 27 ps short of the hold need
  when the 5% derates are applied in full to both insertion delays (not
  judged; the sign-off hold check with derates on every path passes at
  +0.067 ns). The release has the same weakness at 8 ps.
* No hand-off view of ``fpf16`` exists yet: its LEF, Liberty, SPEF and
  stand-alone constraints are the next stage.
