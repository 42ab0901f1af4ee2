.. ----------------------------------------------------------------------------
.. R20_fpf16_handoff.rst  Hand-off views of fpf16
.. ----------------------------------------------------------------------------

=============================
R20 Hand-off views of fpf16
=============================

1 Run
=====

The hand-off stages were extended to the speed grade, and ``make
LEVEL=fpf16 handoff-views`` built every view of ``fpf16`` into
``build/handoff-fpf16`` from the final database of run R18 (final DEF
``6fe50a5bcca63e35``, the one that sign-off judged), with the scripts of
commit 520b60e. The layout products of ``build/fpf16`` were given to make
as old files (``-o``), so that no layout stage ran. The grid reports read
the stress and BIST analyses of run R17 as they stand.

One attempt went through ``make handoff-fpf16``, whose sub-make does not
take make's ``-o``. Since flow inputs in the working tree had changed, it
rebuilt every layout stage of ``build/fpf16`` before the views. The final
database that sign-off judged was copied back from another build folder
of the same final DEF, the 31 inputs under ``build/fpf16`` that the
sign-off report records matched their checksums again, and the views were
built anew from it. The figures below come from that build.

2 Antenna diodes
================

The first build failed in the timing read-back, once per SPEF:

.. code-block:: text

   FAIL: SPEF: [WARNING STA-1648] build/handoff-fpf16/fpf16_slow_1p08V_125C.spef line 4326147, instance ANTENNA_2:A not found.
   FAIL: func setup: faults in the hand-off netlist, SPEF or constraints: 6

The router's antenna repair placed two diodes (``ANTENNA_1`` and
``ANTENNA_2``, ``sg13g2_antennanp``) in ``fpf16``, where the releases have
none. The logical netlist left them out with the other physical cells, but
the parasitics still name their pins as loads. The diodes now stay in both
netlists, and the netlists of 1.0 and 1.1 do not change.

3 Views and checks
==================

Every view was built and both read-back checks passed. The table below
gives the timing of the views against the sign-off figures of run R17.

======  =====  ===============  ========  ========  ==========
Mode    Check  Corner           Hand-off  Sign-off  Difference
======  =====  ===============  ========  ========  ==========
func    setup  slow_1p08V_125C  0.178     0.177     +0.001
func    hold   fast_1p32V_m40C  0.070     0.067     +0.003
shift   setup  slow_1p08V_125C  0.834     0.865     -0.031
shift   hold   fast_1p32V_m40C  0.070     0.067     +0.003
bist    setup  slow_1p08V_125C  0.178     0.177     +0.001
bist    hold   fast_1p32V_m40C  0.070     0.067     +0.003
======  =====  ===============  ========  ========  ==========

.. code-block:: text

   abstract: obstruction rectangles by layer: Metal1 1, Metal2 47, Metal3 57, Metal4 1, Metal5 1, TopMetal1 47, TopMetal2 44
   PASS: OpenROAD reads the abstract and 3 Liberty views, each with every port of fpf16
     pin places     99 of 99 abstract pins on the edge and position of their order
     supply taps    10 of 10 at the tap table's coordinates
     outline        2674.08 x 1341.90 um, as the die
   PASS: abstract, netlists, GDS labels and pin orders agree, and the hand-off timing is within 2% of the clock period of sign-off's
   PASS: stress run: drop within 2.0% at 1.25 times the power, current density at most 41.9% of the DC limit
   PASS: line slot 2 under memory BIST: drop within 2.0% at 1.25 times the power, current density at most 51.3% of the DC limit

The worst hold path of the views is the pixel output ``pix_out_eof`` at
0.070 ns. With the block's own constraints on the same netlist and
parasitics it holds by 0.164 ns, because those time the reference
register's clock on the early path, where the stand-alone constraints
carry the late arrival at the fast corner as a number. The other figures
of the integration notes (*Chifeng-FPF integration notes*, section 10) come
from these views and from run R17.

A copy of the views with the abstract's pin ``pix_out_code[0]`` moved
5.04 um south made the read-back check fail, as it must:

.. code-block:: text

   FAIL: the GDS label pix_out_code[0] on Metal3 at (2673.680, 650.790) lies on no Metal3 shape of its pin in the abstract
   FAIL: pin pix_out_code[0] of the abstract is not on the east edge at 650.790 um, where its pin order places it
   FAIL: 2 faults in the hand-off views

A second copy with the pin ``reg_ack`` removed from the abstract failed
both checks:

.. code-block:: text

   FAIL: OpenROAD reads no pin reg_ack in the abstract
   FAIL: port reg_ack of fpf16.v is no signal pin of the abstract
   FAIL: the GDS labels reg_ack, which is no signal pin of the abstract
   FAIL: pins_north.txt lists reg_ack, which is no signal pin of the abstract

4 Releases
==========

The views of 1.0 and 1.1 were not rebuilt. The commands that ``make
handoff-1.0`` and ``make handoff-1.1`` run were compared with those of the
previous scripts and differ only in the options that name the top
(``fpf``), the new checks' inputs and the grid analyses, which the reports
now read without running them again. The abstract and pin orders of 1.1,
built in a scratch folder by the old and the new scripts, are the same
files, and pass the new checks of pin place, released order, taps and
outline. The stand-alone constraints of each mode, written by both scripts
from the same arrival tables, are the same files. Each SPEF now begins
with a note of how its corner was made, which is the only change to the
release's views.

5 Not run or not checked
========================

The whole hand-off of 1.0 and 1.1 was not run again. No layout stage of
``fpf16`` ran. The spare cell list of ``make LEVEL=fpf16 final-spares``
gives name, cell and place only, so the hand-off writes its own from the
final database, with cluster and unit.
