.. ----------------------------------------------------------------------------
.. R24_fpf16_eco_2_1.rst  Change 2.1 of fpf16 on spare cells
.. ----------------------------------------------------------------------------

==========================================
R24 Change 2.1 of fpf16 on spare cells
==========================================

1 Run
=====

The fix of the stale line word (change 2.1) was made as a metal-only change
on the final database of release 2.0, whose DEF has the checksum
``01f2eadfe1ebe484`` of run R22. ``make fpf16-eco`` resynthesizes the fixed
RTL for the equivalence check, maps the fix onto placed spare cells, routes
the changed nets with every other net held, and runs the release's final
stage, the GDS merge and one timing session for each mode, with six
threads. From an empty build folder, on four cores, the whole target took
64 s: synthesis 11 s, the mapping 6 s, the edits 1 s, the scratch route
9 s (detailed routing 6 s), the splice 2 s, the database and its check
3 s, the final stage 10 s, and the GDS merge, the timing sessions and the
lists the rest.
That rebuild gave every file again byte for byte (DEF, netlist, GDS,
lists, timing and picture). The final DEF has the checksum
``e8068278fc4a25bf``.

2 Mapping
=========

No state is added, so the fix needs gates only. They are described in
``flow/eco16_gates.txt`` against the nets of the 2.0 netlist, which were
traced from each register named by the fix:

* ``read_cancel`` is ``read_valid & cancel_armed``, with ``cancel_armed``
  the NOR of ``~(write_valid & write_valid_q2)`` and the parity difference,
  a multiplexer on ``read_parity`` between ``write_parity`` and the output
  of its existing inverter ``_076823_``.
* The two functional sinks of ``read_valid`` (``_076854_/B`` and
  ``_076857_/A``) take ``read_taken``, the NOR of ``~read_valid`` and
  ``cancel_armed``. The scan input of ``read_address[7]`` keeps the raw
  flop output.
* Each of ``column_rows[3:0]`` loads a multiplexer that passes
  ``column_rows_q2`` while ``~read_cancel`` is asserted and the spare's own
  tie-low input otherwise.
* ``write_valid_q2`` loads ``_028563_``, the output of the existing inverter
  ``_099403_``, which is ``pixel_event``. No spare is needed for it.
* ``depth_word_q2[14]`` loads the AND of ``_044442_`` (``depth_valid``) and
  ``_051249_`` (``pixel_live & ~spacing_short``), a NAND gate and an
  inverter.
* The identifier's bit 0 is the OR of read-data bit 0 (``_032907_``) and
  ``_000878_``, which decodes address 0x00 from ``u_regport.req_addr_q``
  alone. A multiplexer selected by ``_000878_`` gives the OR without a tie
  cell. ``_032907_`` had one sink, so only the hold register of read-data
  bit 0 and through it ``reg_rdata[0]`` see the change.

At the slow corner a spare gate costs about 0.2 ns and its wire about 1 ps
per um (the estimate's 5.54 ohm and 0.191 fF a micron behind a driver of a
few kiloohms). The tightest path that the fix joins, the register address
into read-data bit 0 with 1.692 ns in 2.0, keeps more than 0.25 ns with one
spare and 1,200 um of wire, and the line-buffer paths with about 3.4 ns
keep more than that with three spares.

``scripts/eco16_map.py`` chooses for each gate the free spare of its kind
with the least summed distance to the cells it joins, first in the order
of the description and then again with all neighbours known until no
choice changes. Because the route holds every other net's wires (section
3), a spare is left out when a Metal2 wire of another net crosses one of
its signal pins within half a track (0.24 um). The table gives the spare
chosen for each gate and its longest distance to a cell that it joins.

=================  ========  ========================  ========
Gate               Kind      Spare chosen              Reach um
=================  ========  ========================  ========
parity_differs     mux       spare_input_2_mux0        161.6
write_pair         nand      spare_window_3_nand0      100.1
cancel_armed       nor       spare_window_3_nor1       126.5
read_kept          nand      spare_window_3_nand1      441.1
read_valid_n       inverter  spare_window_4_inverter0  79.0
read_taken         nor       spare_window_4_nor1       126.5
column_rows_0      mux       spare_window_3_mux0       324.4
column_rows_1      mux       spare_window_1_mux0       570.7
column_rows_2      mux       spare_engine1_5_mux0      647.9
column_rows_3      mux       spare_linebuf_2_mux0      255.7
word_valid_n       nand      spare_input_2_nand0       76.4
word_valid         inverter  spare_input_2_inverter1   76.7
identifier_bit0    mux       spare_engine1_10_mux0     484.6
=================  ========  ========================  ========

The fix needs 6 multiplexers, 3 NAND gates, 2 NOR gates and 2 inverters.
No AOI21, OAI21, buffer or flip-flop is used. The longest reach is the
multiplexer of ``column_rows[2]``, 648 um from its flop, on a path with
more than 4 ns of slack. The mapping stops on a net or pin that the 2.0
layout does not have, and did so on a description with a misspelt net and
one with a pin that does not exist.

3 Routing
=========

The router of the flow moves the wires of regular nets near a change,
whether they are FIXED or not, and marking them dont_touch does not stop
it. The first route of the change, an incremental global route and a
detailed route on the edited database, moved 27 nets that the change does
not touch, among them the clock net ``clknet_leaf_209__000311_`` and the
tie net of an unused spare cluster.

The route is therefore split into sessions:

* ``flow/eco16_1_patch.tcl`` applies the edits to the released database,
  destroys the wires of the changed nets, and writes the patched database,
  its DEF and the list of changed nets.
* ``flow/eco16_2_route.tcl`` reads the patched DEF into a scratch session,
  makes every other signal net special with its wires copied shape by
  shape, and runs a global and a detailed route on Metal1 to Metal5, so
  that only the changed nets are routed. The session starts from the DEF
  because this edit crashes on a database read from the .odb.
* ``scripts/eco16_splice.py`` copies the changed nets' wiring from the
  scratch DEF into the patched DEF. It stops when a changed net is missing
  or has other pins, or when the scratch route added a via of its own.
* ``flow/eco16_3_database.tcl`` reads the spliced DEF, checks the whole
  layout with the router's rule check and the antenna check, and writes
  the database for the final stage.

With the spares of the first mapping, the scratch route could not close.
It left 8 violations after 35 rounds at ``spare_regs_1_mux0`` and
``spare_window_4_mux0``, whose pins lie under held Metal2 wires of
``_000880_``, ``clknet_leaf_209__000311_`` and ``_025610_``. These are the
wires that the first route had moved. The mapping now leaves such spares
out (section 2), and the route of the new spares closed in its second
iteration.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5.       (first iteration)
   [INFO DRT-0199]   Number of violations = 0.       (second iteration on)
   [INFO ANT-0002] Found 0 net violations.
   Change 2.1 routed on the 2.0 layout
     nets new or with changed pins              39
     router violations                           0
     antenna violations                          0

No cell was added, moved or resized, no fill was touched, and no antenna
diode was needed. ``scripts/eco16_lists.py`` compares the DEFs of 2.0 and
2.1 net by net and fails when a net outside the change list differs. It
failed as intended on the DEF of the first route, with 27 such nets. The
table compares the two routes.

===============================  ===========  ===========
Nets whose wiring differs        First route  Held route
===============================  ===========  ===========
new nets                         13           13
nets whose pins changed          25           26
nets moved by the router alone   27           0
total                            65           39
===============================  ===========  ===========

The nets whose pins changed include 11 spare tie nets, two more than
before, because the new spares lie in more clusters. The sign-off frozen check also counts
39 rerouted nets. The picture ``doc/fpf16_eco_change.png`` (``make
fpf16-eco-picture``) shows the spares and the changed nets over the placed
cells.

4 Timing
========

The sign-off slack check (extracted parasitics, 5% OCV) passes in every
mode and corner. The table gives the worst setup or recovery item at the
slow corner and the worst hold or removal item at both corners, for
release 2.0, the first route and the held route. Every figure moved by
at most 9 ps from 2.0.

=====  ======================  ===========  ===========  ===========
Mode   Check and corner        2.0 (R22)    First route  Held route
=====  ======================  ===========  ===========  ===========
func   setup, slow             +0.442 ns    +0.442 ns    +0.441 ns
func   hold, slow              +0.304 ns    +0.305 ns    +0.313 ns
func   hold, fast              +0.081 ns    +0.082 ns    +0.079 ns
shift  setup, slow             +0.742 ns    +0.742 ns    +0.733 ns
shift  hold, slow              +0.304 ns    +0.305 ns    +0.313 ns
shift  hold, fast              +0.081 ns    +0.082 ns    +0.079 ns
bist   setup, slow             +0.442 ns    +0.442 ns    +0.441 ns
bist   hold, slow              +0.304 ns    +0.305 ns    +0.313 ns
bist   hold, fast              +0.081 ns    +0.082 ns    +0.079 ns
=====  ======================  ===========  ===========  ===========

The new gates lie on paths with margin. The worst setup path through them
is the register address into read-data bit 0, the qualified crossing from
``reg_clk`` timed against its 8.333 ns maximum delay. Its slack fell from
1.692 ns to 1.119 ns with the flow's timing. The multiplexer lies 485 um
from the read-data gate ``_103747_``, which now drives that wire and takes
1.00 ns, and the multiplexer takes 0.82 ns. Sign-off reads it as the
worst setup item of mode shift at the slow corner (1.5385 ns in 2.0,
1.1752 ns now), above the mode's recovery figure.

.. code-block:: text

   1.00    5.84 v _103747_/Y (sg13g2_nand4_1)
   0.82    6.66 v spare_engine1_10_mux0/X (sg13g2_mux2_1)
   0.30    6.95 ^ _103748_/Y (sg13g2_a22oi_1)
           1.12   slack (MET)

The table gives the worst path through each spare with the flow's timing
in mode func (``eco16_timing_func.txt``), setup at the slow corner and
hold at the fast one.

========================  ===========  ===========  =============================================
Spare                     Setup ns     Hold ns      Worst setup path
========================  ===========  ===========  =============================================
spare_input_2_mux0        2.243        0.588        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_window_3_nand0      2.769        0.521        ``write_valid`` to ``u_linebuf.men_q[9]``
spare_window_3_nor1       2.243        0.521        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_window_3_nand1      4.186        0.554        ``write_parity`` to ``column_rows[2]``
spare_window_4_inverter0  2.973        0.425        ``read_valid`` to ``u_linebuf.address_q[4]``
spare_window_4_nor1       2.243        0.425        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_window_3_mux0       4.491        0.396        ``write_parity`` to ``column_rows[0]``
spare_window_1_mux0       4.368        0.497        ``write_parity`` to ``column_rows[1]``
spare_engine1_5_mux0      4.186        0.633        ``write_parity`` to ``column_rows[2]``
spare_linebuf_2_mux0      4.757        0.306        ``write_parity`` to ``column_rows[3]``
spare_input_2_nand0       3.665        0.444        ``amp_min_q[1]`` to ``depth_word_q2[14]``
spare_input_2_inverter1   3.665        0.444        ``amp_min_q[1]`` to ``depth_word_q2[14]``
spare_engine1_10_mux0     1.119        0.604        ``req_addr_q[4]`` to ``rdata_hold_q[0]``
========================  ===========  ===========  =============================================

No repair was needed, and no spare buffer was used.

5 Checks
========

Each group of the sign-off command ran in a folder of its own under
``build/fpf16_eco/signoff_hold``. The table gives the results.

====================================  ======  ==========================================
Groups                                Result  Figures
====================================  ======  ==========================================
frozen                                pass    7 of 7, 0 cells added, removed, resized or
                                              moved, 39 nets rerouted
equiv                                 pass    6 of 6, against the resynthesized RTL
slack, electrical                     pass    63 of 63 and 28 of 28
routing, antenna, clocks              pass    6 of 6, 1 of 1 and 24 of 24
drc                                   pass    3 of 3, without the kit's extra rules
                                              and density
lvs                                   pass    10 of 10, the SRAMs as black boxes
====================================  ======  ==========================================

A first frozen run with the 13 spares as exceptions failed, because an
exception must match a change and no kept item (places, masters, fill,
pins, ports and clock tree) changes for a spare:

.. code-block:: text

   FAIL  frozen       7 of 8 items passed, 89 s
           fail listed: 13 frozen.except names that match no change: spare_input_1_mux0, ...

The frozen table therefore lists the spares in its comments and has no
exception. ``make check-fpf16-eco-frozen`` compares the committed table with
the one that the mapping gives, and it failed as intended when one spare's
name in the table was changed. It passes on the table of the new spares.

6 Not checked
=============

The bench and the gate-level simulation of the change were not run on the
final netlist, since the cases of the change are not yet committed. The
equivalence check proves the netlist against the resynthesized RTL. The
kit's extra DRC rules, density, power, IR drop, the own checks of the final
layout and a whole sign-off run were not run, and ``make signoff`` does not
yet build this level. The new mapping places ``column_rows[2]`` 648 um
from its flop, beyond the 600 um that the first mapping kept to, on a path
with more than 4 ns of slack.
