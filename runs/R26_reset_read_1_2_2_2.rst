.. ----------------------------------------------------------------------------
.. R26_reset_read_1_2_2_2.rst  Changes 1.2 and 2.2, read data at a reset
.. ----------------------------------------------------------------------------

=====================================================
R26 Changes 1.2 and 2.2: read data at a reset
=====================================================

1 Fault
=======

On ``fpf`` 1.1 and ``fpf16`` 2.1, a read held through a reset that reaches
the register port at the edge at which the read completes shows its value
on ``reg_rdata`` for one ``reg_clk`` cycle while ``reg_ack`` stays low, and
the next edge clears it. The port's registers take the completion at the
edge at which the two-flop reset synchronizers take ``port_ready`` low, and
only ``reg_ack`` was gated with ``port_ready``. The same cause leaves an
earlier value on ``reg_rdata`` up to the third edge of a reset, where
``reg_ack`` is low from the second. The request registers can also take a
request at that edge, but the ``clk`` side is held in reset through it and
the next edge, so such a request is never served and no port output shows
it.

The patch ``eco2/01_rtl.patch`` gates ``reg_rdata`` with ``port_ready`` as
``reg_ack`` is. It applies to the sources of 1.1 (level ``fpf_eco2``,
release 1.2) and of 2.1 (level ``fpf16_eco2``, release 2.2).

2 Bench
=======

The bench patch ``eco2/02_bench.patch`` was written from the interface
specification by a helper that had not read the fix. Its monitor checks at
every ``reg_clk`` edge of every run that ``reg_rdata`` changes only where
``reg_ack`` rises, or to 0 while a reset is low or within three edges after
it, and that it is 0 from the second edge of a reset on. Runs
``reset_core`` and ``reset_port`` first hold a read of ID through ``rst_n``
(320 ns) and through ``reg_rst_n`` alone (160 ns), falling at 200 times
1 ns apart from 19.5 ns before to 179.5 ns after the edge that takes the
read. Each read must be acknowledged once, with the ID of the
configuration.

``make reset-read-bench`` runs both on each level and on a copy of each
with the fix taken out. The table gives its result at the commit of this
record. A first version of the monitor held ``reg_rdata`` to 0 only from
the fourth edge of a reset, and found 40 of 200 times on each unfixed copy
(80.5 to 119.5 ns after the taking edge, the fault as reported). The
interface specification now gives the second edge, as for ``reg_ack``, and
the monitor holds it.

==========  ========  ==========  ===========================
Level       Copy      Run         Assertion times that failed
==========  ========  ==========  ===========================
fpf_eco2    fixed     reset_core  0 of 200
fpf_eco2    fixed     reset_port  0 of 200
fpf_eco2    unfixed   reset_core  100 of 200
fpf_eco2    unfixed   reset_port  100 of 200
fpf16_eco2  fixed     reset_core  0 of 200
fpf16_eco2  fixed     reset_port  0 of 200
fpf16_eco2  unfixed   reset_core  100 of 200
fpf16_eco2  unfixed   reset_port  100 of 200
==========  ========  ==========  ===========================

Every one of the twelve runs passed on both patched levels in the
simulator (helper's runs, seed 1), and the sign-off bench group runs them
again (section 4).

3 Layouts
=========

Both changes are made on the final database of the release that they
change, with the scripts of change 2.1: the edits, a scratch route of the
changed nets with every other net held as special wiring, the splice of
their wires into the patched DEF, and the release's final stage.

Release 1.1 has no spare cells. ``scripts/eco2_sites.py`` gives each new
gate a site in a run of fill cells near the cells that drive it, clear of
the Metal1 wires and vias of other nets, with no Metal2 wire of another
net over its pins. A first try let the legalizer place the gates. It put
them on fill sites under held Metal1 wires, and the scratch route ended
with 77 violations (57 shorts, 20 spacing) and 9 antenna faults. With the
cleared sites the route closed with none.

The gates of 2.2 go onto the free spares of the clusters nearest to the
register port (``flow/eco2_gates_fpf16.txt``). Those hold three
multiplexers, so the other bits use NAND-type and inverter-type spares.

The first layouts drove the new gates from ``port_ready`` itself, which
then drove 17 pins on 1.2 and 19 on 2.2. The sign-off ``electrical`` group
failed on the library's fanout limit of 8 on 2.2. Two inverters on the
NAND of the synchronized resets now give two copies of ``port_ready`` for
eight gates each.

=============================  =====================  =====================
Item                           1.2 on 1.1             2.2 on 2.1
=============================  =====================  =====================
Cells                          18 new (16 AND2,       31 spares (9 INV2,
                               2 INV2)                7 NAND2, 5 NOR2,
                                                      4 AOI21, 3 OAI21,
                                                      3 MUX2)
Longest reach of a gate        51.6 um                499.5 um
Nets new                       18                     31
Nets with changed pins         17                     30
Other nets whose wires moved   0                      0
Router and antenna faults      0                      0
Final DEF                      ``833fd0612b275e37``   ``83a112b43dab7790``
=============================  =====================  =====================

.. code-block:: text

   Change 1.2 routed on the 1.1 layout
     nets new or with changed pins              35
     router violations                           0
     antenna violations                          0
   Change 2.2 routed on the 2.1 layout
     nets new or with changed pins              61
     router violations                           0
     antenna violations                          0

4 Sign-off
==========

Each level had one whole sign-off run with ``--record``, which wrote its
rows of ``runs/signoff.csv``, and then every own check of its final layout
(``make LEVEL=... final-checks``). A first whole run of ``fpf16_eco2``
without ``--record`` passed every group but ``record``, which had no row
to compare with.

==============================  ==================  ==================
Figure                          fpf_eco2 (1.2)      fpf16_eco2 (2.2)
==============================  ==================  ==================
Verdict                         SIGNOFF PASS        SIGNOFF PASS
Setup slack, slow, func         +0.615 ns           +0.441 ns
Hold slack, fast                +0.089 ns           +0.079 ns
Synthesized cells (reference)   57,831              80,180
Cell area, without fill         1,002,100 um²       1,345,110 um²
Wire length                     3.273 m             5.150 m
Power, stress run               38.51 mW            47.32 mW
Bench, coverage, mutants        pass                pass
Equivalence, frozen             pass                pass
Own checks                      all 9 pass           12, 11 pass
==============================  ==================  ==================

On 2.2 the static drop is 0.708% at the stress run and 0.833% with one
line slot under BIST, and the worst current density 40.8% and 51.6%, the
figures of 2.1. On 1.2 they are 0.576%, 0.709%, 32.6% and 46.5%, the
figures of 1.1. The GDS comparison with 2.1 finds every base layer
identical and nine metal and via layers changed:

.. code-block:: text

   PASS: base layers identical, 9 metal layers differ: Metal1.drawing (8/0),
   Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0),
   Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0),
   Via4.drawing (66/0), Metal5.drawing (67/0) (35 layers, 272 s)

The spare check of 2.2 failed in that pass of the own checks, because the
2.0 GDS, which the change list of 2.1 needs, had not been built in that
build folder. Run again once it was, it passed and found 44 used spares
connected as the change lists of 2.1 and 2.2 give. ``make signoff`` builds
that GDS first, and in the release run R27 every own check passed in one
pass.

5 Not run or open
=================

The release bars (``--release``) and the hand-off views of 1.2 and 2.2 were
not run here; the release run R27 runs them. The four earlier levels had no
sign-off run in this record: their layouts rebuilt with the final DEF
checksums of runs R22 and R25. The bench's weaknesses are listed in the
README: the monitor samples at falling edges, and both resets together are
not swept.
