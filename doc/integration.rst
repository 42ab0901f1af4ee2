.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the fpf block
.. ----------------------------------------------------------------------------

================================
Chifeng-FPF integration notes
================================

1 Block
=======

``fpf`` is delivered as one hardened block with its GDS, LEF abstract,
Liberty views, final netlist, SPEF and the SDC of each mode. The block sits
between the phase-to-depth unit on its west edge and the point-cloud unit on
its east edge, with the register port on its north edge. The figures below
are those of run R02 (*Chifeng-FPF run table*). The outline is fixed at RTL
freeze, and the pin and tap positions follow from it.

=============  ==========================
Item           Value
=============  ==========================
Die            2444.16 x 1228.50 um
Core           2434.56 x 1220.94 um
Signal layers  Metal1 to Metal5
Supply layers  Metal5, TopMetal1, TopMetal2
=============  ==========================

2 Pins
======

The signal pins lie on three edges, as given below. The flow writes each
edge's order, layer and pin centres to ``build/fpf/pins_west.txt``,
``pins_east.txt`` and ``pins_north.txt``, which are handed to the
neighbours. Each depth bit of the output stands at the same height as the
same bit of the input, so the neighbours can route straight across.

=====  ========  ========  ========================================================
Edge   Layer     Pitch     Order
=====  ========  ========  ========================================================
west   Metal3    5.04 um   north to south: pix_in_depth[13:0], pix_in_valid, clk,
                           rst_n, pix_in_sof, pix_in_sol, pix_in_eol, pix_in_eof,
                           pix_in_amp[11:0]
east   Metal3    5.04 um   north to south: pix_out_depth[13:0], pix_out_valid,
                           pix_out_sof, pix_out_sol, pix_out_eol, pix_out_eof,
                           pix_out_code[1:0]
north  Metal2    2.88 um   west to east in the gap of the north SRAM strip:
                           reg_clk, reg_rst_n, reg_req, reg_write, reg_addr[7:0],
                           reg_wdata[15:0], reg_ack, reg_rdata[15:0]
=====  ========  ========  ========================================================

3 Supply
========

Each rail is fed from the chip's core ring by five TopMetal2 taps of 5 x 10 um
on the north and south edges, listed below with the lower left corner of each
tap. The taps are the block's only supply pins.

=====  ======  ========  ==========  ==========
Net    Edge    Fraction  x (um)      y (um)
=====  ======  ========  ==========  ==========
VDD    north   1/6       399.86      1218.50
VDD    north   1/2       1214.58     1218.50
VDD    north   5/6       2029.30     1218.50
VDD    south   1/3       807.22      0.00
VDD    south   2/3       1621.94     0.00
VSS    north   1/3       817.22      1218.50
VSS    north   2/3       1631.94     1218.50
VSS    south   1/6       409.86      0.00
VSS    south   1/2       1224.58     0.00
VSS    south   5/6       2039.30     0.00
=====  ======  ========  ==========  ==========

The static drop inside the block is held to 1.6% of the supply at the
stress run's power. The chip's own drop up to the taps adds to it, so the
chip's budget must leave room for the block's share.

4 Clocks, resets and timing
===========================

``clk`` (120 MHz) and ``reg_clk`` (25 MHz) are asynchronous, and every
crossing between them inside the block is synchronized. Port budgets are
counted from the mean clock arrival at the block's registers, as given in
*Chifeng-FPF interface specification*, section 2.2. The SDC of each mode is
``constraints/fpf_func.sdc``, ``fpf_shift.sdc`` and ``fpf_bist.sdc``, all
sourcing ``constraints/fpf_clocks.sdc``. In mode ``shift`` the chip must
run ``clk`` at 25 MHz (40 ns).

Both resets may be asserted asynchronously and must last at least their
minimum lengths (320 ns for ``rst_n`` and 160 ns for ``reg_rst_n``) with both
clocks running.

5 Test
======

Scan and memory BIST are reached only through the register port, so the
chip's test controller drives the block with register writes (interface
specification, sections 6 and 7). The 16 scan chains and their order are
written by the flow to ``build/fpf/3_2_scan_chains.txt``. Registers that
reset to 1 are built from reset flip-flops that hold the complement, so a
pattern generator must invert those bits. The capture registers beside the
SRAMs hold unknown values after power-up until each SRAM has been read, for
example by one BIST run.
