.. ----------------------------------------------------------------------------
.. R01_trial_synthesis.rst  Trial synthesis with two and three engines
.. ----------------------------------------------------------------------------

==============================================
R01 Trial synthesis with two and three engines
==============================================

1 Purpose
=========

The number of fit engines was to be set from the cell count of the first
synthesis of the whole block, choosing the value nearest the planned 34,000
cells. Both builds below are the complete RTL at commit c5404c6, synthesized
at the slow corner (1.08 V, 125 C) with the technology LEF, 8.333 ns on
``clk``, 0.25 ns of setup uncertainty and the two clocks asynchronous.

2 Result
========

The two builds gave the figures below. The area includes the 16 SRAMs
(725,000 um²), and the slack is the synthesis tool's layout estimate.

============  ======  =========  =============  ========================
NUM_ENGINES   Cells   Registers  Area (um²)     Worst slack (estimate)
============  ======  =========  =============  ========================
2             55,734  6,821      1,523,070      +0.17 ns
3             77,600  8,639      1,802,164      +0.23 ns
============  ======  =========  =============  ========================

The unit synthesis runs made alongside the RTL split the two-engine build as
follows: solver 25,884 cells, each engine 9,075, front end 6,013, register
port, register file, test controller, BIST and output unit together 3,142.
The latest paths are in the engines' weight-and-accumulate stage
(``weight_q`` to ``row_wz_q`` with two engines, ``accumulate_row_q`` to
``sum_yz_q`` with three).

3 Decision
==========

``NUM_ENGINES`` is 2, the value nearest the planned size. Neither value is
near 34,000, so the planned size in the specification is corrected to about
56,000 cells. No function was cut or added to move the figure. The plan's
estimate missed mainly in the solver, whose multipliers cost about 3.9 cells
per partial-product bit in a library without a full-adder cell, and in the
engines, whose registers are about half their area.

4 Not checked
=============

Timing here is the synthesis tool's estimate only. Placed timing with scan
flip-flops, clock gates and 5% derates is the next run.
