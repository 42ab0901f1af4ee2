.. ----------------------------------------------------------------------------
.. R02_placement.rst  First placement of the full design
.. ----------------------------------------------------------------------------

=================================
R02 First placement of the design
=================================

1 Run
=====

The complete RTL at commit c5404c6 with two engines was synthesized at the
slow corner, floorplanned at 52% utilization, given scan flip-flops, placed
globally and legalized, by the flow at commit 96c02ce (``make place``).
Timing is at the slow corner in mode ``func`` with placement parasitics, 5%
derates and 0.25 ns of setup uncertainty. Hold is with ideal clocks.

2 Cause and fix
===============

With electrical repair alone, placed setup failed by 1.514 ns on 268 flops.
The report grouped the misses by unit as follows.

=============  =====  =========  ========  =====================================================
Unit           Flops  Worst ns   Total ns  Worst path
=============  =====  =========  ========  =====================================================
u_solver       226    -1.514     -181.096  g_quotient_shared.digit[0] to rsp_plane[45]
gen_engine[1]  7      -1.389     -5.510    select_row_q[2] to weight_q[1][0]
u_output       16     -1.316     -14.981   engine res_valid_q to decision_code_q[1]
gen_engine[0]  19     -1.059     -6.210    select_row_q[2] to weight_q[1][3] (SCD pin)
=============  =====  =========  ========  =====================================================

Synthesis spends every picosecond that its own layout estimate leaves on
area, so every long path arrived at placement with no margin, and the
misses were the unbuffered nets of those paths. Setup repair at placement
buffered them and closed every unit without an RTL change. Timing-driven
global placement gave the same placement as plain, and removing the
synthesis buffers before placement made the worst slack worse (-2.46 ns),
so neither was kept.

3 Result
========

The figures before and after setup repair are given below.

============================  ========  ========  ================  ==============  ==========  ======
Stage                         WNS ns    TNS ns    Hold ns           Congestion      Area um²    Util %
                                                  slow / fast
============================  ========  ========  ================  ==============  ==========  ======
synthesis, tool estimate      +0.19     -         -                 -               821,201     52.00
detailed placement, repair    -1.514    -415.6    -0.292 / -0.138   54 / 69         965,560     56.85
of slews and loads only
detailed placement, setup     +0.515    0         -0.268 / -0.127   8 / 8           959,395     56.64
repair (kept)
============================  ========  ========  ================  ==============  ==========  ======

Congestion is the global router's estimate as places and tracks over
capacity. Mode ``shift`` gives +0.784 ns and mode ``bist`` +0.515 ns on the
same database. The worst setup paths that remain per unit are the SRAM read
into the capture registers (+0.515 ns), the solver's first stage into the
numerator operands (+0.558 ns) and the engines' weight-and-accumulate stage
(+0.581 ns).

4 Open
======

Hold into the SRAMs' ``A_ADDR`` pins misses by 0.268 ns with ideal clocks.
The planned early SRAM clock and the delay cells of the specification,
section 5.4, are built with the clock tree. The scan chains are not
stitched, so each flop's scan input is tied to its own data net.
