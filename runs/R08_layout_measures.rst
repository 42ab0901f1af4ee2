.. ----------------------------------------------------------------------------
.. R08_layout_measures.rst  SRAM power, congestion and clock trees measured
.. ----------------------------------------------------------------------------

===================================================
R08 SRAM power, congestion and clock trees measured
===================================================

1 Run
=====

These measurements read the layout of run R05, rebuilt with the outline
fixed in the settings (commit c72bbbf) (the floorplan database came out
byte-identical, and so did the final DEF). The sign-off power table is that
of the last whole sign-off run on the same DEF. Nothing in the design or the
layout was changed by them.

2 SRAM power
============

The sign-off power analysis gave each SRAM 3.4 to 4.1 uW in the stress run
(0.060 mW for all 16), where the access counts and the Liberty give about
50 uW. The trace was done in three steps.

The counts were taken by a second top module around the testbench
(``tests/srampower/fpf_sram_count_tb.sv``), which samples ``A_MEN``,
``A_WEN`` and ``A_REN`` of every macro at each rising edge of ``clk`` in the
workload run. Over 123,150 cycles of the stress run the SRAM of slot 0, bank
0, depth saw 1,920 reads, 640 writes and 1,280 cycles with ``A_WEN`` high
while ``A_MEN`` was low. The macros of slots 2 and 3 saw 320 writes and
1,600 such cycles.

The Liberty view at the analysed corner (typical, 1.20 V, 25 C) gives the
energy of a rising edge of ``A_CLK`` by the state of the three enables: 19.57
pJ for a read, 23.47 pJ for a write, 0.53 pJ with only ``A_WEN`` high and
none with all three low. The pins' own energies are below 0.1 pJ a toggle.
So the slot 0 macro draws 52.0 uW and a slot 2 macro 44.9 uW, 0.775 mW in
all.

The activity reaches the macro's pins under the wrapper's names. The
sign-off activity file gives ``A_MEN`` a duty of 0.0208, ``A_WEN`` and
``A_REN`` 0.0156 each and ``A_CLK`` 240 million transitions a second, which
are the counted figures, and no pin is left unannotated. The macro's
internal power is not left out either, but it is computed from each pin's
probability alone. A read state then has a probability of 0.0208 x 0.984 x
0.0156 = 0.00032 per edge, where the enables rise together and the counted
probability is 0.0156. That reproduces the 3.4 to 4.1 uW.

The cause therefore lies in how the sign-off command evaluates a macro's
state-dependent power, and nothing in the project changes it. The item is
listed as open, with a reason that starts with 'tool:'. The grid analyses
of the project (``make grid-stress`` and ``make bist-grid``) stand in: each
takes every cell's power from the sign-off table and each SRAM's from the
counts and the Liberty (``scripts/sram_access_power.py``), and is solved in
OpenROAD. Run with the table's own SRAM figures at 1.0 times the power, that
analysis gives 5.41 mV and 25.3%, the sign-off drop and the density check's
figure of run R05, so the two analyses agree.

The figures before and after are given below. The stress run is analysed at
1.25 times its power against the 2% limit, and the BIST case adds one line
slot at an access every cycle (2.582 mW a macro) on top of the stress run.

=====================================  ===========  ===========
Figure                                 Before       After
=====================================  ===========  ===========
Power, stress run                      38.16 mW     38.87 mW
SRAM power, all 16                     0.060 mW     0.775 mW
Drop VDD / VSS at 1.0 times            0.451% /     0.456% /
                                       0.451%       0.457%
Drop VDD / VSS at 1.25 times           0.564% /     0.571% /
                                       0.564%       0.571%
Worst current density at 1.25 times    31.6%        32.2%
Worst slot under BIST, drop            0.56% (1.0)  0.704%
Worst slot under BIST, density         36.6% (1.0)  46.1%
=====================================  ===========  ===========

The BIST figures before were taken at 1.0 times the power. Both analyses
now use 1.25 times, as the drop limit of the requirements does.

3 Congestion
============

``make congestion`` routes the final database globally again in a session
of its own, reads the router's capacity and usage of each GCell (339 x 170
GCells of 7.2 um), and draws the picture ``doc/fpf_congestion.png``. The
share of each layer that the flow's layer adjustments hold back is taken off
both usage and capacity, so that 1.0 stays the overflow line. That global
route had no overflow. The flow's own global route of stage 5_1 ended with
12 edges over capacity, which detailed routing resolved (run R03), so the
picture is not exactly the guides that the detailed router followed.

=======  ================  =====================  =============
Layer    Median, router's  Median, over allowed   GCells at 1.0
=======  ================  =====================  =============
Metal2   0.867             0.600                  1,572
Metal3   0.706             0.375                  333
Metal4   0.333             0.167                  820
Metal5   0.353             0.214                  1
=======  ================  =====================  =============

The hottest window of 50 um (0.90 of the allowed tracks) lies in the
solver's multiplier logic at x 2203 to 2254 um, y 619 to 670 um, and five of
the eight hottest windows are in the solver between x 1900 and 2360 um,
with 1,000 to 1,500 cells each. Every one of the eight holds a TopMetal1
strap pair. Each crossing of a Metal1 rail with a TopMetal1 strap is a via
stack that closes tracks on Metal2 to Metal5, so in the logic band Metal4
reads 0.57 under the straps against 0.19 between them, and Metal2 0.66
against 0.47.

The second hot region is below the pin edge of the north strip at x 806 to
921 um, y 950 to 1001 um, where the capture registers of the line buffer,
the window former's column registers and the start of the window fan-out to
both engines meet. Metal3 (0.84) and Metal5 (0.74) are hottest there,
because the fan-out runs east along the strip under the Metal5 straps. The
moment buses from the engines into the solver are not a hot spot: the band
from x 1200 to 1600 um, beside the register port's gap, reads 0.51 to 0.57.

4 Clock trees
=============

``make clock-tree`` reads the final database with the flow's extraction at
the slow and at the fast corner, one corner per session, with the
functional constraints and propagated clocks, and takes each arrival midway
between early and late.

==============================  =====  ========================  ========================
Tree                            Pins   Slow min / max / skew     Fast min / max / skew
==============================  =====  ========================  ========================
clk, registers                  6,976  1.979 / 2.136 / 0.157     0.842 / 0.921 / 0.079
clk, SRAM A_CLK and A_BIST_CLK  32     1.182 / 1.187 / 0.005     0.532 / 0.536 / 0.004
reg_clk, registers              51     0.484 / 0.485 / 0.002     0.213 / 0.214 / 0.001
SRAM lead / need                -      0.878 / 0.654             0.353 / 0.285
==============================  =====  ========================  ========================

The clock tree stage builds the lead to 0.50 ns on placement parasitics.
On the routed layout it came out at 0.88 ns at the slow corner, so the SRAM
read paths have 0.38 ns less setup margin than planned; they still pass.
The need is derived in *Chifeng-FPF specification*, section 5.4. With the
5% derates applied to both insertion delays in full, the need at the fast
corner would be 0.362 ns, 8 ps above the lead. That figure is reported and
not judged, because the sign-off hold check applies the derates to every
SRAM input path with its wires, and the worst SRAM input there has 0.358 ns
of hold slack. A copy of the clock constraints with a hold uncertainty of
0.15 ns made the check fail at the fast corner (need 0.385 ns against 0.353
ns).

5 Checks seen to fail
=====================

The new checks were each run once on a bad input. The floorplan check, with
one VDD source of the power analysis moved 20 um east in a copy of the
configuration, printed four failures:

.. code-block:: text

   FAIL power analysis source VDD TopMetal2 (1237.08, 1223.50) is no tap centre in the tap table
   FAIL tap table tap VDD TopMetal2 (1217.08, 1223.50) is no power analysis source
   FAIL power analysis source VDD TopMetal2 (1237.08, 1223.50) is no tap centre in the DEF
   FAIL DEF tap VDD TopMetal2 (1217.08, 1223.50) is no power analysis source

The floorplan stage, with utilization bounds of 53% to 54%, stopped with
``floorplan: utilization 52.00% of the frozen core lies outside 53% to
54%``. The stress-run grid analysis, with a limit of 0.5%, failed on both
rails (``VDD 6.85 0.571 FAIL``). The clock-tree check failed as section 4
says.

6 Not done
==========

The congestion picture is not drawn from the flow's own global route. The
clock check looks only at the worst hold path into each SRAM input.
