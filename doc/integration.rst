.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the fpf block
.. ----------------------------------------------------------------------------

================================
Chifeng-FPF integration notes
================================

1 Block
=======

``fpf`` is delivered as one hardened block. It sits between the
phase-to-depth unit on its west edge and the point-cloud unit on its east
edge, with the register port on its north edge. The outline is fixed from
RTL freeze on (*Chifeng-FPF specification*, section 12), and the pin and tap
positions follow from it. The origin is the lower left corner of the die.

=============  ==============================================
Item           Value
=============  ==============================================
Die            2444.16 x 1228.50 um
Core           2434.56 x 1220.94 um, 4.80 um in from east and
               west, 3.78 um from north and south
Signal layers  Metal1 to Metal5
Supply layers  Metal1 rails, Metal5 over the SRAMs, TopMetal1
               and TopMetal2
Supply         VDD and VSS, 1.20 V nominal
=============  ==============================================

Version 1.1 changes the register map only: it adds the decision counters
REPLACED_COUNT, OUTLIER_COUNT and NO_FIT_COUNT at 0x0D to 0x0F
(*Chifeng-FPF interface specification*, section 5.3). It was made on the
routed layout of version 1.0, so the pins, supply taps, outline and
abstract are those of 1.0, and the port budgets and clock insertion delays
are unchanged within the figures given below. The scan chains grow by
three flip-flops each. The ID register reads 0x4650 in both versions, and
0x0D to 0x0F read 0 after reset in both, so software cannot tell the two
apart at reset. A read of one of the three counters after pixels with
codes 1 to 3 have left tells them apart.

The speed grade ``fpf16`` is a block of its own, with top module and macro
name ``fpf16``, a die of 2674.08 x 1341.90 um (*Chifeng-FPF specification*,
section 14.5), the same pin order on each edge and supply taps at the same
fractions of its width. The views and figures of sections 1 to 9 are those
of ``fpf``, and section 10 gives those of ``fpf16``.

``make handoff`` builds the views of version 1.1 listed below into
``build/handoff`` from the final database of the change, those of version
1.0 into ``build/handoff-1.0`` and those of ``fpf16`` into
``build/handoff-fpf16``, and checks each set as section 9 describes.
``make handoff-1.1``, ``make handoff-1.0`` and ``make handoff-fpf16`` build
one set each.

=================================  ==========================================================
View                               Files
=================================  ==========================================================
GDS                                ``fpf.gds``
Final netlist                      ``fpf.v`` (logic cells and SRAMs), ``fpf_physical.v``
                                   (with fill cells and supply connections, for LVS)
Constraints by mode                ``fpf_func.sdc``, ``fpf_shift.sdc``, ``fpf_bist.sdc``
Floorplan abstract                 ``fpf.lef``
Timing views                       ``fpf_slow_1p08V_125C.lib``, ``fpf_typ_1p20V_25C.lib``,
                                   ``fpf_fast_1p32V_m40C.lib``
Parasitics                         ``fpf_slow_1p08V_125C.spef``, ``fpf_typ_1p20V_25C.spef``,
                                   ``fpf_fast_1p32V_m40C.spef``
Pin orders                         ``pins_west.txt``, ``pins_east.txt``, ``pins_north.txt``
Scan chain order                   ``fpf_scan_chains.txt``
IR drop and electromigration       ``grid_stress.txt``, ``grid_bist_slot0.txt``
=================================  ==========================================================

2 Pins
======

The signal pins lie on three edges, as given below. Every pin is a
rectangle 0.20 um wide and 0.80 um deep on the die edge. Each pin order file
lists the pins in the order in which the neighbour must route them, with
layer, direction and the position of the pin centre along the edge. Each
depth bit of the output stands at the same height as the same bit of the
input, so the neighbours can route straight across.

=====  ======  =======  =====================================  ====================================
Edge   Layer   Pitch    Order                                  Span
=====  ======  =======  =====================================  ====================================
west   Metal3  5.04 um  north to south: pix_in_depth[13:0],    33 pins, y 533.6 to 694.9 um
                        pix_in_valid, clk, rst_n, pix_in_sof,
                        pix_in_sol, pix_in_eol, pix_in_eof,
                        pix_in_amp[11:0]
east   Metal3  5.04 um  north to south: pix_out_depth[13:0],   21 pins, y 594.1 to 694.9 um
                        pix_out_valid, pix_out_sof,
                        pix_out_sol, pix_out_eol,
                        pix_out_eof, pix_out_code[1:0]
north  Metal2  2.88 um  west to east: reg_clk, reg_rst_n,      45 pins, x 1158.5 to 1285.2 um, in
                        reg_req, reg_write, reg_addr[7:0],     the gap of the north SRAM strip
                        reg_wdata[15:0], reg_ack,
                        reg_rdata[15:0]
=====  ======  =======  =====================================  ====================================

The budgets outside the block are those of *Chifeng-FPF interface
specification*, section 2.2: 3.7 ns for the pixel inputs and 3.3 ns for the
pixel outputs on ``clk``, and 16 ns each way for the register port on
``reg_clk``. Each input is driven by a cell of the strength of
``sg13g2_buf_2``, and each output is loaded with 20 fF. In the stand-alone
constraints the budgets are counted from the block's clock arrival at the
setup corner (for ``-max``) and at the hold corner (for ``-min``), written in
as numbers with the reference register named in each file's header.

3 Supply
========

Each rail is fed from the chip's core ring by five TopMetal2 taps of 5 x 10
um on the north and south edges, which are the block's only supply pins. The
abstract gives them as POWER and GROUND pins. The table below gives the
lower left corner of each tap, its centre, and its current at 1.25 times the
stress run's power, for version 1.1 (run R11 of *Chifeng-FPF run table*).
The currents of version 1.0 (run R09) lie within 0.2 mA of them.

=====  ======  ========  ==================  ====================  ========
Net    Edge    Fraction  Lower left (um)     Centre (um)           Current
=====  ======  ========  ==================  ====================  ========
VDD    north   1/6       399.86, 1218.50     402.36, 1223.50       7.8 mA
VDD    north   1/2       1214.58, 1218.50    1217.08, 1223.50      6.7 mA
VDD    north   5/6       2029.30, 1218.50    2031.80, 1223.50      8.4 mA
VDD    south   1/3       807.22, 0.00        809.72, 5.00          8.6 mA
VDD    south   2/3       1621.94, 0.00       1624.44, 5.00         9.4 mA
VSS    north   1/3       817.22, 1218.50     819.72, 1223.50       8.9 mA
VSS    north   2/3       1631.94, 1218.50    1634.44, 1223.50      9.2 mA
VSS    south   1/6       409.86, 0.00        412.36, 5.00          7.3 mA
VSS    south   1/2       1224.58, 0.00       1227.08, 5.00         6.7 mA
VSS    south   5/6       2039.30, 0.00       2041.80, 5.00         8.7 mA
=====  ======  ========  ==================  ====================  ========

The core ring must reach every tap on TopMetal2 and overlap the whole tap,
so that each tap is fed at the die edge. Each rail draws about 32.7 mA in
the stress run and 40.9 mA at 1.25 times that power. The block's own static
drop at 1.25 times the stress power is 0.58% per rail, and 0.71% with one
line slot under memory BIST. The requirement of 2% per rail covers the block and
the chip's grid up to the taps together, so the chip's grid must hold its
drop to the taps under 1.29% of the supply. The worst tap carries 24% of the
technology's DC limit at 125 C.

4 Keep-outs and routing over the block
======================================

The abstract obstructs Metal1 to Metal5 over the whole block, except a notch
of one minimum spacing around each signal pin, so chip routing must not
enter those layers inside the outline. On TopMetal1 and TopMetal2 the
abstract obstructs only the block's own straps (24 TopMetal1 pairs north to
south and TopMetal2 pairs east to west every 60 um), and chip routing may
use the tracks between them. A chip wire on TopMetal2 over the block must
keep the kit's spacing to the straps and must not touch the taps except
where the core ring joins them.

5 Clocks and resets
===================

``clk`` (120 MHz) and ``reg_clk`` (25 MHz) are asynchronous, and every
crossing between them inside the block is synchronized. The chip's clock
tree must balance each clock to the block's insertion delay, given below
from the final layout of version 1.1 (run R11 of *Chifeng-FPF run table*),
measured from the clock pin to the register clock pins. The figures of
version 1.0 (run R08) lie within 0.02 ns of them.

==========================  ===================  ===================
Tree                        Slow, mean (range)   Fast, mean (range)
==========================  ===================  ===================
clk, registers              2.067 (1.979-2.150)  0.890 (0.843-0.924)
clk, SRAM clock pins        1.185 (1.181-1.189)  0.534 (0.531-0.536)
reg_clk, registers          0.485 (0.484-0.486)  0.214 (0.213-0.215)
==========================  ===================  ===================

The SRAM clock pins run ahead of the register tree's mean arrival by 0.88 ns
at the slow corner and 0.35 ns at the fast corner, which holds the SRAM
inputs. The lead is inside the block and needs nothing from the chip. In
mode ``shift`` the chip must run ``clk`` at 25 MHz (40 ns).

Both resets are active low, may be asserted asynchronously and must last
at least 320 ns (``rst_n``) and 160 ns (``reg_rst_n``), with both clocks
running (*Chifeng-FPF interface specification*, section 3).

6 Register port
===============

The register port is a request and acknowledge handshake on ``reg_clk``.
Its transfer rules, the register map and the outcome of requests that meet
are given in *Chifeng-FPF interface specification*, section 5. The port
accepts no transfer while either side is in reset.

7 Test access
=============

Scan and memory BIST are reached only through the register port, so the
chip's test controller drives the block with register writes.

==========================  ===========================================================
Action                      Register writes
==========================  ===========================================================
enter scan mode             TEST_CTRL = 0x1
one shift of all 16 chains  SCAN_IN = bits for the 16 chain heads; SCAN_OUT then holds
                            the 16 bits that left the chain tails
one capture cycle           TEST_CTRL = 0x3
leave scan mode             TEST_CTRL = 0x0 (the core is then reset for 16 cycles)
start BIST                  BIST_CTRL = slot mask in [7:4], bit 0 set
BIST result                 BIST_STATUS: busy, done, fail; BIST_FAIL: failing SRAMs;
                            BIST_FAIL_ADDR: first failing address and its SRAM
==========================  ===========================================================

The 16 chains hold 434 or 435 flip-flops each in version 1.1 (431 or 432
in 1.0), and the three new counters' bits stand at the end of each chain,
next to its SCAN_OUT bit. ``fpf_scan_chains.txt``
lists each chain's flip-flops by instance name, index 0 next to the chain's
bit of SCAN_IN. Registers that reset to 1 are built from reset flip-flops
that hold the complement, so a pattern generator must invert those bits. The
capture registers beside the SRAMs hold unknown values after power-up until
each SRAM has been read, for example by one BIST run. The details are in
*Chifeng-FPF interface specification*, sections 6 and 7.

8 Fill and density
==================

The block holds filler cells in its rows and no metal or active fill. The
chip's fill is run over the merged GDS and must keep the kit's spacing to
every shape of the block, leave the SRAM macros unfilled, and keep fill off
the signal pins and the supply taps. The kit's density rules were not run on
the block alone, so the chip's density check must cover windows that lie over
the block. The block's DRC, with the kit's main and extra rules, is clean
without fill (runs R07 and R09).

9 Corners, views and their checks
=================================

The views are made at the three corners listed below. The SRAM's Liberty
has no -40 C view, so its fast view is the one characterized at -55 C,
which each fast Liberty states in its header.

==================  ===============================  ==================================
Corner              Cells                            SRAM
==================  ===============================  ==================================
slow_1p08V_125C     1.08 V, 125 C                    1.08 V, 125 C
typ_1p20V_25C       1.20 V, 25 C                     1.20 V, 25 C
fast_1p32V_m40C     1.32 V, -40 C                    1.32 V, -55 C
==================  ===============================  ==================================

The parasitics of each corner are extracted from the final layout, the slow
and fast ones with the resistance and capacitance scaled to the kit's
corner rules. The check of ``make handoff`` holds the abstract's pins to
the netlist's ports and to the GDS's labels, reads each Liberty view with
every port, and times the hand-off netlist with each mode's stand-alone
constraints and the SPEF. Its worst slack must lie within 2% of the clock
period of the sign-off figures. The hand-off hold slack is 0.04 ns below
the sign-off figure, because the stand-alone constraints give the output
paths no clock reconvergence credit against the port budgets.

The SRAM's timing and power rest on the kit's own model of the macro and
are estimates in that sense: its setup, hold and clock-to-output in every
timing figure, and its energy per access in the power and grid figures. The
SRAM's power in the grid analyses is computed from the access counts of the
stress run and the Liberty's energy per access, because the sign-off power
analysis gives the macros about a tenth of that (run R08).

10 Speed grade fpf16
====================

``fpf16`` is a block of its own, with top module and macro name ``fpf16``.
It is the filter of version 1.1 with three fit engines. It takes one pixel
every 16 cycles instead of 24, with the same latency of 67 cycles from the
event that completes a window, the same ports, register map and test
access, and an ID register that reads 0x4616. The items below differ from
1.1 for the chip. Everything else in sections 4 to 9 holds for ``fpf16``
as written.

==========================  ===============================================
Item                        fpf16
==========================  ===============================================
Die                         2674.08 x 1341.90 um
Core                        2664.48 x 1334.34 um, with the margins of ``fpf``
Pins                        the layers, pitch, size and order of section 2,
                            at the positions of section 10.1
Supply taps                 ten TopMetal2 taps at the fractions of section
                            3 of the new width (section 10.2)
Stress power                47.3 mW at one pixel every 16 cycles (38.5 mW
                            for 1.1 at one pixel every 24 cycles)
Scan chains                 16 chains of 540 or 541 flip-flops
Spare cells                 1,440 cells in 90 clusters (section 10.4)
==========================  ===============================================

The figures of this section come from the final layout of run R21 of
*Chifeng-FPF run table* and its hand-off views. ``make handoff-fpf16`` builds the views below into
``build/handoff-fpf16``, each named after the top, and checks them as
section 9 describes.

=================================  ==========================================================
View                               Files
=================================  ==========================================================
GDS                                ``fpf16.gds`` (top cell ``fpf16``)
Final netlist                      ``fpf16.v``, ``fpf16_physical.v``
Constraints by mode                ``fpf16_func.sdc``, ``fpf16_shift.sdc``, ``fpf16_bist.sdc``
Floorplan abstract                 ``fpf16.lef`` (macro ``fpf16``)
Timing views                       ``fpf16_slow_1p08V_125C.lib``, ``fpf16_typ_1p20V_25C.lib``,
                                   ``fpf16_fast_1p32V_m40C.lib``
Parasitics                         ``fpf16_slow_1p08V_125C.spef``, ``fpf16_typ_1p20V_25C.spef``,
                                   ``fpf16_fast_1p32V_m40C.spef``
Pin orders                         ``pins_west.txt``, ``pins_east.txt``, ``pins_north.txt``
Scan chain order                   ``fpf16_scan_chains.txt``
Spare cells                        ``fpf16_spare_cells.txt``
IR drop and electromigration       ``grid_stress.txt``, ``grid_bist_slot0.txt`` to
                                   ``grid_bist_slot3.txt``
=================================  ==========================================================

10.1 Outline and pins
---------------------

The pins keep the layers, pitch, size and order of section 2. Each edge's
pins are centred as in 1.1, at the positions given below. The pin order
files give every pin's position along its edge in routing order.

=====  ======  =========================================
Edge   Layer   Span
=====  ======  =========================================
west   Metal3  33 pins, y 590.3 to 751.6 um
east   Metal3  21 pins, y 650.8 to 751.6 um
north  Metal2  45 pins, x 1273.7 to 1400.4 um, in the gap
               of the north SRAM strip
=====  ======  =========================================

The abstract obstructs Metal1 to Metal5 over the whole block but for the
notch round each signal pin, and on TopMetal1 and TopMetal2 only the
block's own straps (24 TopMetal1 pairs north to south at 111.42 um and
TopMetal2 pairs east to west every 60 um), as section 4 describes for
``fpf``. Chip routing may use the TopMetal1 and TopMetal2 tracks between
the straps, with the kit's spacing to them and off the taps.

10.2 Supply
-----------

The ten TopMetal2 taps are 5 x 10 um, as in section 3. Their positions and
their currents at 1.25 times the stress run's power are given below.

=====  ======  ========  ==================  ====================  ========
Net    Edge    Fraction  Lower left (um)     Centre (um)           Current
=====  ======  ========  ==================  ====================  ========
VDD    north   1/6       438.18, 1331.90     440.68, 1336.90       9.1 mA
VDD    north   1/2       1329.54, 1331.90    1332.04, 1336.90      8.1 mA
VDD    north   5/6       2220.90, 1331.90    2223.40, 1336.90      10.7 mA
VDD    south   1/3       883.86, 0.00        886.36, 5.00          10.7 mA
VDD    south   2/3       1775.22, 0.00       1777.72, 5.00         11.8 mA
VSS    north   1/3       893.86, 1331.90     896.36, 1336.90       10.9 mA
VSS    north   2/3       1785.22, 1331.90    1787.72, 1336.90      11.8 mA
VSS    south   1/6       448.18, 0.00        450.68, 5.00          9.0 mA
VSS    south   1/2       1339.54, 0.00       1342.04, 5.00         8.3 mA
VSS    south   5/6       2230.90, 0.00       2233.40, 5.00         10.4 mA
=====  ======  ========  ==================  ====================  ========

Each rail draws 40.3 mA in the stress run and 50.4 mA at 1.25 times its
power. The block's own static drop at that power is given below with the
worst current density, as a share of 70% of the technology's DC limit at
125 C. The chip's grid must hold its drop to the taps under 1.16% of the
supply, which with the worst case below keeps the 2% of the specification.

==============================  =======  =======  ==========================
Case, at 1.25 x                 VDD      VSS      Worst current density
==============================  =======  =======  ==========================
Stress run                      0.678%   0.708%   40.8% (TopVia1 under the
                                                  south VDD tap at 2/3)
Line slot 0 under BIST          0.783%   0.833%   46.9%
Line slot 1 under BIST          0.774%   0.812%   47.7%
Line slot 2 under BIST          0.781%   0.808%   51.7%
Line slot 3 under BIST          0.804%   0.830%   50.1%
==============================  =======  =======  ==========================

The worst tap carries 29.6% of its limit in the stress run.

10.3 Clocks
-----------

The insertion delays below are measured as in section 5, from the clock
pin to the clock pins of the registers and SRAMs.

==========================  ===================  ===================
Tree                        Slow, mean (range)   Fast, mean (range)
==========================  ===================  ===================
clk, registers              2.402 (2.306-2.495)  0.973 (0.927-1.016)
clk, SRAM clock pins        1.282 (1.267-1.298)  0.550 (0.542-0.559)
reg_clk, registers          0.356 (0.355-0.359)  0.145 (0.145-0.147)
==========================  ===================  ===================

The SRAM clock pins run ahead of the register tree's mean arrival by at
least 1.105 ns at the slow corner and 0.414 ns at the fast corner, against
a hold need of 0.715 ns and 0.310 ns at nominal delays, and of 0.391 ns at
the fast corner with the 5% derates applied in full to both insertion
delays (*Chifeng-FPF specification*, section 14.10). The sign-off timing,
which applies the derates to every path and credits the common clock path,
holds the SRAM inputs by at least 0.329 ns at the fast corner. The lead is
inside the block and needs nothing from the chip.

10.4 Test access and spare cells
--------------------------------

The 16 chains hold 541 flip-flops each in four chains and 540 in the other
twelve, listed in ``fpf16_scan_chains.txt`` as in section 7. The spare
flip-flops stand in no chain.

The block holds 1,440 spare cells in 90 clusters for a metal-only change.
Each cluster holds two NAND gates, two NOR gates, two inverters, an AOI21
and an OAI21 gate, a multiplexer, a strong buffer (``sg13g2_buf_8``), two
flip-flops (``sg13g2_dfrbpq_1``) and their tie cells. Every spare input is
tied low, but the flip-flops' ``RESET_B``, which is tied high, and no spare
output is connected. ``fpf16_spare_cells.txt`` lists each spare cell with
its cell, the lower left corner of its place, its orientation, its cluster
and the unit that the cluster was placed for.

A metal-only change cuts a spare input from its tie cell and joins it to
the net it needs. A spare flip-flop's clock pin is cut from its tie and
joined to the output of its cluster's spare buffer, whose input joins the
clock net above the nearest leaf buffer of the tree, because the leaves
already drive eight clock pins each, the library's limit. Hold and skew at
the new flip-flop must then be timed again (*Chifeng-FPF specification*,
section 14.8).

10.5 Checks
-----------

The read-back check of section 9 passes on the views of ``fpf16``. Its
slacks against the sign-off figures are given below in ns.

======  =====  ===============  ========  ========
Mode    Check  Corner           Hand-off  Sign-off
======  =====  ===============  ========  ========
func    setup  slow_1p08V_125C  +0.449    +0.442
func    hold   fast_1p32V_m40C  +0.011    +0.081
shift   setup  slow_1p08V_125C  +0.717    +0.742
shift   hold   fast_1p32V_m40C  +0.011    +0.081
bist    setup  slow_1p08V_125C  +0.449    +0.442
bist    hold   fast_1p32V_m40C  +0.011    +0.081
======  =====  ===============  ========  ========

The stand-alone constraints cannot carry the credit of the common clock
path for the output hold budgets, which they count from the late clock
arrival at the fast corner, where the block's own constraints time the
reference register's clock on the early path. This costs the pixel outputs
0.100 ns of hold slack. ``pix_out_eol`` holds by 0.111 ns in the sign-off
timing and by 0.011 ns with the stand-alone constraints, which makes it the
worst hold path of the views. The worst internal hold path holds by 0.081 ns
in the sign-off timing.

The SRAM's setup, hold and clock-to-output and its energy per access come
from the kit's model of the macro, as section 9 says. They underlie every
timing figure of this section, the SRAM clock lead and the supply figures.

11 Version 2.1 of fpf16
=======================

11.1 What changed
-----------------

Version 2.1 removes the stale line word of section 12 from ``fpf16``. Every
pixel of a frame now writes its depth word, and an overrun or lost pixel
writes it as invalid (*Chifeng-FPF specification*, section 15). With legal
input the outputs are those of 2.0, cycle for cycle. The ID register reads
0x4617, where 2.0 reads 0x4616, so a driver reads ID once after reset to
learn whether the workaround of section 12.3 is needed.

The change was made on the routed layout of 2.0 with the spare cells of
section 10.4 and new wires on Metal1 to Metal5 alone. It adds no
flip-flop, so the scan chains, their lengths and the scan patterns of 2.0
hold for 2.1. The macro name, the abstract, the pin orders, the supply
taps, the outline and the port budgets are those of 2.0.

11.2 Views of 2.1
-----------------

``make handoff-2.1`` builds the views of 2.1 into ``build/handoff-fpf16-2.1``
and checks them as section 9 describes. ``make handoff`` builds them after
those of ``fpf16``. The views are those of section 10, each named after the
top, with the change list below added.

=================================  ==========================================================
View                               Files
=================================  ==========================================================
Change list                        ``fpf16_change_list.txt``
=================================  ==========================================================

The change list has three sections, each headed by its name and count and
given as a table with the columns below. Lines that start with ``#`` are
comments.

========================  ===========================================  ==================================
Section                   One row per                                  Columns
========================  ===========================================  ==================================
Spare cells used          connection of a used spare cell (the count   instance, master, pin, net, gate
                          is of cells)
Nets rerouted             net whose wires changed                      net, cause
Mask layers that differ   GDS layer that differs from the 2.0 GDS      layer, gds, shapes, area_um2, texts
========================  ===========================================  ==================================

The mask layers come from an exclusive-or of the 2.1 GDS against the 2.0
GDS, layer by layer, with every cell flattened into the top. Metal1 to
TopMetal2 and their vias may differ. Every other layer of the kit's layer
table, and any layer that the table does not name, must show no
difference, or ``make LEVEL=fpf16_eco gds-xor`` fails and no change list is
written. Only the masks in this section are made again for 2.1.

``fpf16_spare_cells.txt`` lists every spare cell as in section 10.4, the
used ones included. A later change can take any spare that the change list
does not name.

11.3 Checks of the views
------------------------

Besides the checks of section 9, the hand-off check of 2.1 compares its
abstract and pin orders line by line with those written from the 2.0
database, and fails on any difference. It also holds the change list to
its counts, its spare cells to the components of the layout and its mask
layers to the metal layers of the kit's LEF/DEF layer map. The spare cell
check of the final layout counts the used spares against the change list.
A used spare must be connected exactly as the list gives, and an unused
one keeps its tied inputs and open outputs.

12 Erratum of versions 1.0, 1.1 and 2.0
=======================================

12.1 Conditions
---------------

An overrun pixel writes nothing into the line buffer in these versions,
so its point is invalid only when the word left at its place fails the tag
check (*Chifeng-FPF specification*, section 5.1). The check lets an older
row's point through in two cases that ordinary operation can reach.

* A BIST start or an entry into scan mode while a frame runs abandons a row
  at a column c greater than 0. A BIST start with a slot mask of 0, which
  holds the input for one cycle, is enough. The next frame then has an
  overrun at column c or later in its row 3, the row that lands in the
  abandoned row's slot. The overrun pixel's point is taken from the row
  eight rows before it, where it was written with the same tag.
* A frame is narrower than the frame before it, and a later frame is wider
  again, with an overrun beyond the narrower width in a row whose slot
  holds a word of the wider frame with the same tag. With frames of 1,024
  pixels and eight rows, then 640 pixels and four rows, then 1,024 pixels,
  an overrun at (0, 700) takes a word of the first frame.

Both need an overrun, so a source that keeps the pixel spacing of
*Chifeng-FPF interface specification*, section 4.2, never meets them.
OVERRUN_COUNT shows whether a frame had one.

12.2 What the point-cloud unit sees
-----------------------------------

The windows that hold the overrun pixel's position, up to 25 output pixels
of the next two rows and columns, take the stale point as a valid one with
its old depth and threshold. Fits of those windows can move, so outputs
near the overrun can be replaced or marked as outliers with other values
than the interface specification gives. The overrun pixel's own output
leaves with code 3, as specified, and the counts and markers are unaffected.

12.3 Workaround
---------------

A BIST run over all four slots leaves every word 0x0000, whose valid bit is
clear, so no word can pass the check until a row writes it again. The
driver applies it as follows.

1. After a BIST start or scan mode that may have abandoned a frame, and
   before a frame wider than the one before it, write BIST_CTRL with 0x00F1
   and wait for done (about 20,500 cycles of ``clk``, 171 us at 120 MHz).
2. Then start the next frame as usual.

On version 2.1 (ID 0x4617) the workaround is not needed and does no harm.

13 Versions 1.2 of fpf and 2.2 of fpf16
=======================================

13.1 What changed
-----------------

Versions 1.2 and 2.2 remove the erratum of section 14 from ``fpf`` 1.1 and
``fpf16`` 2.1. ``reg_rdata`` is gated with the register port's synchronized
resets, as ``reg_ack`` is, so it goes to 0 at the edge at which a reset
reaches the port and never shows a read value without ``reg_ack``
(*Chifeng-FPF specification*, section 16). Everything else that a user or
the chip sees is that of 1.1 and 2.1, the ID register included.

Version 1.2 was made on the routed layout of 1.1 with 16 new AND gates
placed in free sites, and version 2.2 on the routed layout of 2.1 with 29
spare cells and new wires on Metal1 to Metal5 alone. Neither adds a
flip-flop, so the scan chains and patterns of 1.1 and 2.1 hold. The macro
names, abstracts, pin orders, supply taps, outlines and port budgets are
those of 1.1 and 2.1, and the insertion delays of sections 5 and 10.3 are
unchanged.

13.2 Views of 1.2 and 2.2
-------------------------

``make handoff-1.2`` builds the views of 1.2 into ``build/handoff-1.2``, and
``make handoff-2.2`` those of 2.2 into ``build/handoff-fpf16-2.2``. Both sets
are the views of sections 4 and 10, checked as section 9 describes, and
``make handoff`` builds them after the earlier versions. The hand-off check
compares the abstract and pin orders of each with those written from the
database that it changes, 1.1 or 2.1, and fails on any difference.

The views of 2.2 add a change list in the form of section 11.2, against
2.1, whose mask section comes from an exclusive-or of the 2.2 GDS against
the 2.1 GDS (``make LEVEL=fpf16_eco2 gds-xor-2.2``). The spare cell check
of 2.2 reads the change lists of 2.1 and 2.2 together, since the layout
holds both changes. The new cells of 1.2 stand in sites of the fill cells
of 1.1, so its base layers change there, and every mask of 1.2 is made
again.

14 Erratum of versions 1.0 to 2.1: read data at a reset
=======================================================

In versions 1.0, 1.1, 2.0 and 2.1, a read that completes at the second
rising edge of ``reg_clk`` after a reset is asserted puts its value on
``reg_rdata`` at that edge, while ``reg_ack`` stays low, and the third edge
clears it. The reset must fall between about 80 and 120 ns after the edge
that takes the read at the port's clock of 40 ns. ``reg_rdata`` also keeps
an earlier value up to the third edge, where the specification clears it
at the second.

A master that reads ``reg_rdata`` only while ``reg_ack`` is high never sees
either, since ``reg_ack`` stays low from the second edge on and the held
request is served again after the reset. Such a master needs no
workaround. A master or monitor that samples ``reg_rdata`` without
``reg_ack`` must ignore it from the assertion of a reset until the first
acknowledge after the reset. Versions 1.2 and 2.2 keep the ID of 1.1 and
2.1, because no workaround depends on the version.

