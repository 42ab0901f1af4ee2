.. ----------------------------------------------------------------------------
.. R10_eco_counters.rst  Change 1.1 on the released layout
.. ----------------------------------------------------------------------------

========================================
R10 Change 1.1 on the released layout
========================================

1 Run
=====

The decision counters of change 1.1 (*Chifeng-FPF specification*, section
13) were made on the final database of release 1.0 by the stages
``eco_1_patch``, ``eco_2_place`` and ``eco_3_route`` and the release's final
stage, at commits 35e383d to 96be665, with eight layout threads. The
release's database was the one of run R09, whose DEF it equals byte for byte.
The four stages take about a minute together. A whole sign-off run of the
change (``make LEVEL=fpf_eco signoff-level``) and every own check on its final
layout (``make LEVEL=fpf_eco final-checks``) followed, on the layout of commit
a3905c4, which the later commits leave unchanged (the final DEF of
commit 96be665 is the same file).

2 Patch
=======

The patched RTL synthesized to 57,893 cells, 595 more than the release's
57,298, with 7,075 registers against 7,027. A random simulation of both
netlists, 65,536 words on every flip-flop output and port, found 16
registers whose input had changed (``u_regs.rdata_hold_q[15:0]``) and 48
new ones (the three counters). A first draw of 4,096 words found only 15,
because bit 13 of the read data differs only when the address is one of
the three new ones, the strobe is set and the counter bit is 1. The longer
draw found all 16, and the equivalence checks of the sign-off run below
prove the result. A comparison by structure alone had flagged 4,033
registers, since the whole netlist is synthesized again and its gates
differ, so it serves only to take existing nets (33).

.. code-block:: text

   registers with a new cone            16
   registers added                      48
   cone cells added                    570
   nets taken from the release          33
   released cells removed              237
   nets with changed pins              357

The 237 removed cells are the part of the released read multiplexer that
drove nothing else. The input cones of the read-data hold register held
328 released cells, and the other 91 serve other logic too.

3 Placement
===========

The first attempt placed each new cell at the centre of all its neighbours.
The counters' logic then strung out along the wires to the output registers
(new cells up to x = 1,533 um), which would have made long wires of the
counter outputs instead of the three wires that the plan gives. Leaving
out neighbours more than 400 um from the model register kept every new cell
within 500 to 695 um in x and 650 to 941 um in y. Legalization with every
released cell locked moved 108 new cells over more than 12 rows (at most
154 um), because the register file's rows are full, and no released cell.
The picture ``doc/fpf_eco_cells.png`` shows the result.

.. code-block:: text

   new cells placed                    639
   new flops clocked                    48
   new clock leaves                      6
   flops added to each chain             3
   released cells moved                  0

The 639 cells are the 570 cone cells, the 48 flip-flops and 21 tree
buffers: for each of the clock, reset and scan-enable trees one node buffer
and six leaf buffers, eight flip-flops to a leaf.

4 Routing and timing
====================

The route stage held every released cell and every net whose pins had not
changed, removed the wires of 328 nets and routed them and the new nets
again. Detailed routing ended with no violation, and two antenna faults were
mended by jumpers in global routing.

The first route repaired only what failed. The sign-off slack check then
found the counters' new paths worst, at 0.373 ns against the release's
0.616 ns:

.. code-block:: text

   Startpoint: u_output.pix_out_code[0]$_DFF_PP0_
   Endpoint: u_regs.replaced_count_q[2]$_DFFE_PP0P_
      load_slew14122/X, load_slew14123/X     the wire from the output registers, 0.45 ns
      eco_cell_238 ... eco_cell_562          code select and shared incrementer, 24 cells
                                        0.3735   slack (MET)

The route stage now repairs the changed nets to a setup margin of 0.60 ns.
That took 84 repair cells instead of 44, and the release's solver path is
the worst again. With the flow's extraction the worst new path, from
``pix_out_code[1]`` to ``no_fit_count_q[2]``, has 0.994 ns at the slow
corner, and the worst new hold path, the read-data hold register's own
feedback, 0.172 ns at the fast corner.

5 Result
========

The whole sign-off run of the change gave SIGNOFF PASS, 30 checks passed,
and its figures were recorded in ``runs/signoff.csv`` under ``fpf_eco``. The
frozen comparison passed with the excepted 237 removed cells and 55 changes
of the clock tree (48 flip-flops and seven buffers). The table compares the
two sign-off runs.

=====================  ==============  ==============
Figure                 1.0 (R09)       1.1 (this run)
=====================  ==============  ==============
Setup slack            +0.616 ns       +0.615 ns
Hold slack             +0.089 ns       +0.089 ns
Cells synthesized      57,282          57,877
Cell area              995,569 um²     1,001,984 um²
Wire length            3,218 mm        3,271 mm
Power, stress run      38.16 mW        38.50 mW
Static drop (command)  0.451%          0.455%
Cells added            -               681
Cells removed          -               237
Cells resized, moved   -               0, 0
Nets rerouted          -               1,517
=====================  ==============  ==============

The bounds of the change stand as goals of its configuration, derived from
the synthesized cone: cells added at most (570 + 48 + 21) x 1.2 = 767, a
fifth more for repair; cells removed at most the 328 released cells of the
read-data hold cones; nets rerouted at most twice the change's own nets
with a fifth more for repair, (639 + 376) x 1.2 x 2 = 2,436, since the
router also moves neighbouring wires to make room (1,517 - 681 - 328 = 508
of them here). All four goals passed. The wire length grew by 53 mm, of
which the 681 new nets hold 68 mm. The new flip-flops and the spread of
the legalized cells over 200 by 300 um make these nets about 100 um long on
average.

The own checks on the final layout all passed:

.. code-block:: text

   utilization 52.22% as synthesized, 58.10% as placed
   chains: 16 chains of 434 to 435 flip-flops, 6954 in all
   PASS register 0x0d reads d5a7: 16 of 16 chained bits in chain file order
   stress run, block 49.02 mW of which SRAMs 0.968 mW (scale 1.25), limit 2.00% (24.0 mV)
     VDD      6.88   0.574  pass
     VSS      6.91   0.576  pass
     Worst: 32.6% (VDD wire on Metal5 at (398.45, 1215.88))
   slot 3 under BIST ... VDD 8.47 0.705, VSS 8.45 0.704, Worst: 44.4%
   PASS clock tree: the SRAM clock lead covers hold at the slow and fast corner

The grid figures move by 0.003 to 0.005 points of drop and 0.4 points of
density against run R09, at 1.25 times the power.

6 Not run or not checked
========================

The kit's extra DRC rules were not run on the changed layout. The mutant
check of the sign-off run drew its default sample. Draws with seeds 2 and 3,
run on the patched copy to put more mutants on the new logic, caught every
mutant in the new logic but passed only 21 and 22 of 30 overall; their
survivors lie in logic of 1.0 (BIST, solver, input unit, line buffer, test
controller), which the released bench does not reach, and are listed as a
weakness in the README. The three survivors of the default draw are those
that run R06 proved equivalent. ``fpf_test.sv`` and ``fpf_engine.sv`` are the
same files in the patched copy, so those proofs hold for it, and they were
not run again.
