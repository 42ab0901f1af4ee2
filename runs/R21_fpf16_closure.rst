.. ----------------------------------------------------------------------------
.. R21_fpf16_closure.rst  Closure of fpf16
.. ----------------------------------------------------------------------------

=========================
R21 Closure of fpf16
=========================

1 Setup margin against the flow
===============================

The worst setup paths of the first full pass (run R17) were engine 0's
residual into its weight and the solver's numerator stage into its fourth
stage. On the first path, two ``sg13g2_nor3_1`` gates drove 56 and 58 fF
with slews of 1.1 ns, and each took about 1 ns. The flow's repairs had left
them, since on the extraction rules' capacitance these gates were within
their limits and the path met timing with margin. The sign-off timing
extracts the layout once and writes the slow corner's SPEF with a
capacitance unit of 1.12 pF and the fast corner's with 0.88 pF.

The cause was therefore corrected in the flow of ``fpf16``. Its repairs at
placement, after the clock tree and after global routing now estimate every
wire with the kit's capacitance times 1.12 at the slow corner and 0.88 at
the fast one (``flow/corner_rc.tcl``). The final stage and the clock tree and
worst path reports read a copy of the final SPEF for each corner, with its
capacitance unit scaled the same way. The release leaves the scale empty,
and a rebuild of 1.0 in a scratch folder gave its final DEF checksum
``bebc1fcfdb3e75d8`` again.

Two layouts were built (``make fpf16-gds`` in scratch folders, eight threads,
under 2 min each) and judged by the sign-off command's timing and routing
checks alone. The first had only the scaled repairs. It raised sign-off
setup to +0.643 ns, but its SRAM clock lead failed the derated case of
section 2 by 13 ps. The second also built the lead longer, and it was kept.
The table below gives the figures, setup at the slow corner and hold at
the fast one.

=====================================  ==========  ==========  ==========
Figure                                 First pass  Scaled      Kept
                                       (R17)       repairs     layout
=====================================  ==========  ==========  ==========
Setup after the clock tree, flow       +0.360 ns   +0.296 ns   +0.361 ns
Setup after global routing, flow       +0.471 ns   +0.370 ns   +0.204 ns
Setup of the final layout, flow        +0.313 ns   +0.453 ns   +0.232 ns
Setup, sign-off, func and bist         +0.177 ns   +0.643 ns   +0.442 ns
Setup, sign-off, shift                 +0.865 ns   +1.468 ns   +0.742 ns
Hold, sign-off                         +0.067 ns   +0.090 ns   +0.081 ns
Global-route edges over adjusted       335         326         307
capacity
Router violations                      0           0           0
Cells, without fill                    90,327      91,996      90,699
=====================================  ==========  ==========  ==========

The flow now reads 0.21 ns less setup slack than sign-off on the same worst
path (engine 1's row select into its weight). Its own extraction gives the
nets about 5.6% more capacitance in all than sign-off's extraction, so with
the scale applied it is pessimistic, where before it was optimistic by
0.14 ns. The worst paths of the kept layout are engine 1's row select into
its weights (36 logic levels) in func and bist, and the reset fan-out from
``rst_n`` in shift.

2 SRAM input hold at the fast corner
====================================

The own check of the SRAM clock lead took the need at nominal delays. With
the 5% derates applied in full to both insertion delays, the lead of the
first pass (0.370 ns at the fast corner) was 27 ps short of that case,
which was not judged. The sign-off run's own tables time every SRAM input
path with its wires, the derates and the common clock path's credit. Their
worst hold slack at an SRAM input at the fast corner was +0.337 ns on the
first pass. The layout with scaled repairs left the derated case 13 ps
short. The kept layout builds the lead to 0.65 ns at the slow corner, and
the check now judges the derated case for ``fpf16`` and prints the sign-off
figure beside it.

.. code-block:: text

   SRAM lead on the register mean: least 0.414 ns (...g_slot[0].g_bank[0].u_threshold.u_macro/A_BIST_CLK), mean 0.423 ns
   hold need = hold 0.344 + uncertainty 0.050 - launch 0.119 + register spread 0.035 = 0.310 ns, margin 0.103 ns
   with the derates on both insertion delays (judged): ... = 0.391 ns, margin 0.023 ns
   sign-off hold at SRAM inputs, fast_1p32V_m40C: worst +0.329 ns (bist, u_linebuf.g_slot[0].g_bank[0].u_threshold.u_macro/A_DIN[2])

The check was seen to fail on a copy of the sign-off tables with one SRAM
input's hold slack edited to -0.012 ns, on a missing timing folder, and on
the layout with the release's lead of 0.50 ns (derated need 0.393 ns against
a lead of 0.380 ns). The releases keep their bar with the sign-off figure
printed beside it, since their layouts are frozen.

3 Sign-off of the kept layout
=============================

``make signoff-fpf16`` at commit 15ac0da rebuilt the kept layout to the same
final DEF (``01f2eadfe1ebe484``) and ran the whole sign-off and every own
check in 31 min. The whole run failed only on the check ``record``, whose
row still held the first pass's setup slack:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.44164, recorded as 0.17728 (within 0.167)

A whole run with ``--record`` then wrote the kept layout's figures to
``runs/signoff.csv`` (15 min):

.. code-block:: text

   SIGNOFF PASS fpf16: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... die_area_um2=3.5883e+06 ... cell_area_um2=1.3451e+06 wire_length_um=5.1353e+06
   power_mw=47.334 period_ns=8.333 setup_slack_ns=0.44164 hold_slack_ns=0.081301 ...

The die-area goal of the frozen outline passes (3,588,350 um², within
3,586,000 to 3,591,000).

Every own check passed. Their figures are given below.

==================================  ======  ============================================
Check                               Result  Figures
==================================  ======  ============================================
Floorplan targets                   pass    52.01% as synthesized with spares, 58.22%
                                            as placed
Scan chains                         pass    16 chains, four of 541 and twelve of 540
Current density                     pass    sign-off's grid at 1.0 x, worst 32.0%
                                            (TopVia1 under the south VDD tap at 2/3)
Four-state reset check              pass    RTL and final netlist
Scan shift simulation               pass    8,644 bits captured and unloaded
Grid at the stress run              pass    60.48 mW at 1.25 x: VDD 0.678%, VSS 0.708%;
                                            worst current 40.8%
Grid with each line slot under      pass    73.0 mW at 1.25 x: worst 0.833% (slot 0);
BIST                                        worst current 51.7% (slot 2)
Clock tree and SRAM clock lead      pass    lead 1.105 ns slow against 0.715, 0.414 ns
                                            fast against 0.310 (derated 0.391)
Worst paths                         pass    see section 1
Spare cells                         pass    1,440 cells in 90 clusters
Top names                           pass    DEF, both netlists, SPEF and GDS: ``fpf16``
==================================  ======  ============================================

The stress run draws 47.33 mW by the sign-off power analysis (46.83 mW on
the first pass). The row ``sram_power`` was tried again on this layout with
the sign-off command of this run: it gives the first depth SRAM 7.37 uW
against 77.80 uW from its access counts, so the row stays open.

4 Not run or not checked
========================

* The two trial layouts were judged by the checks ``slack``,
  ``electrical`` and ``clocks`` (the first also ``antenna`` and
  ``routing``) only. The kept layout had the whole run.
* The release bars and the hand-off views of the kept layout are judged
  in the release run of 2.0.
