.. ----------------------------------------------------------------------------
.. R16_fpf16_placement.rst  Floorplan and placement of fpf16
.. ----------------------------------------------------------------------------

========================================
R16 Floorplan and placement of fpf16
========================================

1 Run
=====

The netlist of run R14 (79,661 cells, unchanged) was floorplanned, given
scan flip-flops, placed globally, stitched, given spare cells and legalized
by the release's stages with the settings of ``fpf16`` (``make fpf16-place``,
eight threads), at commits 0749999 and eb18ebb. The floorplan stage reads
1,102,154 um² of cells, 22,043 um² of spares and 724,949 um² of SRAM, which
fill 52.01% of the core of 2664.48 x 1334.34 um (specification, section
14.5). Placed timing is at the slow corner with placement parasitics, 5%
derates, 0.25 ns of setup uncertainty, scan flip-flops and clock gates, one
session a mode (``make LEVEL=fpf16 place-modes``).

2 Units
=======

Without regions, global placement put the output unit on the west edge
next to the input unit, which feeds its delayed centre pixels, and spread
the engines' registers among the window former's, with parts of the solver
on both sides of the engines. Regions that held only the units' registers
stopped the placer (GPL-0301, 233% of the remaining rows asked for), since
the placer closes every region to all other cells and the units' gates
then had no room. Each region now holds its unit's registers and every gate
whose outputs reach only those registers, and the regions are taken off
after global placement. The window former and the input unit got no region
and settled west of the engines by their wires alone.

The placed registers by unit are in ``doc/fpf16_units.png``: input unit at
the west pins, window former west of the engines over the whole band, the
three engines stacked north to south, the solver east of them and the
output unit at the east pins. The 90 spare cell clusters spread over every
unit.

3 Shift mode at placement
=========================

The first placement repaired with the functional constraints, as the
release does. Mode ``shift`` then missed by 1.408 ns on the recovery of the
solver's flip-flops:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_solver.u_core.g_numerator_split.moment_q[13]$_DFF_PP0_
             (recovery check against rising-edge clock clk)
      0.091    0.101 ^ input59/X (sg13g2_buf_1)
      ...      (43 repair buffers and 2 gates from the west pin to the east end)
      0.465    9.387 ^ load_slew6186/X (sg13g2_buf_1)
            9.394   data arrival time
            7.987   data required time
           -1.408   slack (VIOLATED)

In scan mode ``rst_n`` reaches every chained flip-flop over the reset
synchronizers' bypass, which the functional constraints hold off, so the
first repair left that net as a chain of slew buffers across the 2.6 mm
width. The release's block is narrower and met the same path with +1.165
ns. The placement repair of ``fpf16`` now reads the constraints of the later
repairs (mode ``bist`` with scan mode free), as its settings say.

=======================  =========  =========  =========  ==============
Placement repair         func ns    shift ns   bist ns    Congestion
=======================  =========  =========  =========  ==============
functional constraints   +0.379     -1.408     +0.379     260 / 345
bist, scan mode free     +0.262     +1.106     +0.262     295 / 381
(kept)
=======================  =========  =========  =========  ==============

Congestion is the global router's estimate as places and tracks over the
adjusted capacity. The worst path of each mode in the kept placement is
given below.

======  ========  =================================================================
Mode    Slack ns  Path
======  ========  =================================================================
func    +0.262    ``u_solver.u_core.stage1[129]`` to ``u_solver.u_core.stage2[96]``
shift   +1.106    ``u_regport.req_addr_q[5]`` to ``u_regs.rdata_hold_q[0]``, the
                  register request's crossing bound of 8.333 ns
bist    +0.262    as in ``func``
======  ========  =================================================================

The worst functional paths of the kept placement, each
unit's worst, are the solver's first stage into its second (+0.262 ns), the
engines' weights into their row sums (+0.344 to +0.422 ns) and the SRAM read
into the capture registers (+0.431 ns).

4 Congestion
============

The track estimate of the specification, section 14.7, put the tightest
crossing north to south beside the window former, where its 775 window bits
spread to the three engine rows (89% of the tracks), and the east-west
entry into each engine row next (80%). The global route of the routed
layout (``make LEVEL=fpf16 congestion``, ``doc/fpf16_congestion.png``) has
no GCell over its capacity. Its hottest windows all lie between x = 830 and
1,125 um and y = 625 and 820 um, at the window former's boundary with engine
1 and engine 0, with 0.94 to 0.97 of the allowed Metal2 and Metal4 tracks
in use, and the mean usage by 200 um column is highest (0.77) from 800 to
1,000 um. That is where the estimate put the window bus.

.. code-block:: text

   Hottest windows of the worst layer that do not overlap
      0.967  x   986.4 to  1036.8  y   691.2 to   741.6  registers: gen_engine[1].u_engine 72
      0.966  x   914.4 to   964.8  y   684.0 to   734.4  registers: gen_engine[1].u_engine 58
      0.961  x   885.6 to   936.0  y   756.0 to   806.4  registers: gen_engine[0].u_engine 56, gen_engine[1] 32

5 Not done
==========

The track estimate was written while the first placements ran, not before
them. The regions' boxes were set by reading the unregioned placement, and
no other arrangement of the engines was tried.
