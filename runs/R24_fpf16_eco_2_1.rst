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
the changed nets, and runs the release's final stage, the GDS merge and one
timing session for each mode, with six threads. From an empty build
folder the whole target and the picture took 54 s: synthesis 13 s, the
mapping 4 s, the route stage 4.5 s (detailed routing 2.8 s), the final
stage 8.5 s, and the GDS merge, the timing sessions, the lists and the
picture the rest. That rebuild gave every
file again byte for byte (DEF, netlist, SPEF, GDS, lists and picture), and
an unchanged input reruns nothing. The final DEF has the checksum
``4dfba40ecc236b5a``.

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

A spare counts as within reach of a gate when it lies within 600 um
(Manhattan) of every existing cell that the gate joins. At the slow corner
a spare gate costs about 0.2 ns and its wire about 1 ps per um (the
estimate's 5.54 ohm and 0.191 fF a micron behind a driver of a few
kiloohms). The tightest path that the fix joins, the register address into
read-data bit 0 with 1.692 ns in 2.0, then keeps at least 0.25 ns with one
spare and 1,200 um of wire, and the line-buffer paths with about 3.4 ns
keep more than that with three spares. The table gives each gate, the
worst 2.0 setup path that it joins (mode func, slow corner, the flow's
extracted timing) and the spares of its kind within reach in the 2.0 spare
list.

=================  ========  ==========================================  ========  ========  ========================
Gate               Kind      Worst 2.0 path joined                       Slack ns  In reach  Spare chosen
=================  ========  ==========================================  ========  ========  ========================
parity_differs     mux       ``read_parity`` to ``u_linebuf.address_q``  3.383     25        spare_input_1_mux0
write_pair         nand      ``write_valid`` to ``u_linebuf.address_q``  3.609     52        spare_input_2_nand1
cancel_armed       nor       ``read_parity`` to ``u_linebuf.address_q``  3.383     46        spare_input_2_nor1
read_kept          nand      ``read_valid`` to ``u_linebuf.address_q``   3.417     56        spare_window_4_nand0
read_valid_n       inverter  ``read_valid`` to ``u_linebuf.address_q``   3.417     54        spare_window_4_inverter0
read_taken         nor       ``read_valid`` to ``u_linebuf.address_q``   3.417     54        spare_window_4_nor0
column_rows_0      mux       ``column_rows_q2`` to ``column_rows``       7.170     22        spare_window_4_mux0
column_rows_1      mux       ``column_rows_q2`` to ``column_rows``       7.170     22        spare_window_5_mux0
column_rows_2      mux       ``column_rows_q2`` to ``column_rows``       7.170     23        spare_linebuf_2_mux0
column_rows_3      mux       ``column_rows_q2`` to ``column_rows``       7.170     22        spare_input_2_mux0
word_valid_n       nand      ``amp_min_q`` to ``depth_word_q2[14]``      3.905     48        spare_input_2_nand0
word_valid         inverter  ``amp_min_q`` to ``depth_word_q2[14]``      3.905     52        spare_input_2_inverter0
identifier_bit0    mux       ``req_addr_q[4]`` to ``rdata_hold_q[0]``    1.692     8         spare_regs_1_mux0
=================  ========  ==========================================  ========  ========  ========================

The fix needs 6 multiplexers, 3 NAND gates, 2 NOR gates and 2 inverters,
and 34, 58, 54 and 62 of the 90, 180, 180 and 180 placed ones are within
reach of at least one gate of their kind. No AOI21, OAI21, buffer or
flip-flop is used. ``scripts/eco16_map.py`` chooses for each gate the free
spare of its kind with the least summed distance to the cells it joins,
first in the order of the description and then again with all neighbours
known until no choice changes. The longest reach is the identifier's
multiplexer, 520 um from the read-data gate ``_103748_``. The mapping
stops on a net or pin that the 2.0 layout does not have, and did so on a
description with a misspelt net and one with a pin that does not exist.

3 Routing
=========

The route stage joined the 13 spares and moved the 8 sinks, destroyed the
wires of the 38 new or changed nets and routed them with an incremental
global route and a detailed route on Metal1 to Metal5. No cell was added,
moved or resized, no fill was touched, and no antenna diode was needed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26.      (first iteration)
   [INFO DRT-0199]   Number of violations = 0.       (second iteration on)
   [INFO ANT-0002] Found 0 net violations.
   Change 2.1 routed on the 2.0 layout
     nets new or with changed pins              38
     router violations                           0
     antenna violations                          0

The router moved wires of nets that the change did not touch, as it does
on a routed database. A comparison of the two DEFs
(``eco_nets_rerouted.txt``) finds 65 nets whose wiring differs: the 13 new
nets, 25 whose pins changed (nine of them spare tie nets) and 27 that the
router moved alone. One of the 27 is the clock net
``clknet_leaf_209__000311_``, whose buffer and sinks are unchanged, and one
is the tie net of an unused cluster. The sign-off frozen check also counts
65 rerouted nets. Signal wiring grew from 5,135,336 um to 5,137,787 um and
from 689,903 to 690,048 vias. The picture ``doc/fpf16_eco_change.png``
(``make fpf16-eco-picture``) shows the spares and the new and reconnected
nets in one colour and the moved nets in another, over the placed cells.

4 Timing
========

The sign-off slack check (extracted parasitics, 5% OCV) gives the same
worst setup and hold slack as release 2.0 in every mode and corner, within
a picosecond. The table compares the two runs.

=====  ======================  ===========  ===========
Mode   Check and corner        2.0 (R22)    2.1
=====  ======================  ===========  ===========
func   setup, slow             +0.442 ns    +0.442 ns
func   hold, slow              +0.304 ns    +0.305 ns
func   hold, fast              +0.081 ns    +0.082 ns
shift  setup, slow             +0.742 ns    +0.742 ns
shift  hold, slow              +0.304 ns    +0.305 ns
shift  hold, fast              +0.081 ns    +0.082 ns
bist   setup, slow             +0.442 ns    +0.442 ns
bist   hold, slow              +0.304 ns    +0.305 ns
bist   hold, fast              +0.081 ns    +0.082 ns
=====  ======================  ===========  ===========

The new gates lie on paths with margin. The worst setup path through them
is the register address into read-data bit 0, the qualified crossing from
``reg_clk`` timed against its 8.333 ns maximum delay. Its slack fell from
1.692 ns to 1.380 ns with the flow's timing, the multiplexer taking 0.80 ns
with its 520 um output wire. Sign-off reads it as the worst setup item of
mode shift at the slow corner (1.5385 ns before, 1.4475 ns after), below
the mode's recovery figure.

.. code-block:: text

   0.72    5.58 v _103747_/Y (sg13g2_nand4_1)
   0.80    6.38 v spare_regs_1_mux0/X (sg13g2_mux2_1)
   0.31    6.69 ^ _103748_/Y (sg13g2_a22oi_1)
           1.38   slack (MET)

On the line buffer the cancel logic costs more than the distance rule
estimated: ``write_parity`` to ``u_linebuf.men_q[9]`` passes three spares
and went from 3.926 ns to 2.332 ns. The table gives the worst path through
each spare with the flow's timing in mode func (``eco16_timing_func.txt``),
setup at the slow corner and hold at the fast one.

========================  ===========  ===========  =============================================
Spare                     Setup ns     Hold ns      Worst setup path
========================  ===========  ===========  =============================================
spare_input_1_mux0        2.332        0.516        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_input_2_nand1       2.891        0.423        ``write_valid`` to ``u_linebuf.men_q[9]``
spare_input_2_nor1        2.332        0.423        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_window_4_nand0      5.323        0.373        ``write_parity`` to ``column_rows[3]``
spare_window_4_inverter0  3.052        0.400        ``read_valid`` to ``u_linebuf.address_q[4]``
spare_window_4_nor0       2.332        0.400        ``write_parity`` to ``u_linebuf.men_q[9]``
spare_window_4_mux0       5.346        0.326        ``write_parity`` to ``column_rows[0]``
spare_window_5_mux0       5.478        0.297        ``write_parity`` to ``column_rows[1]``
spare_linebuf_2_mux0      5.556        0.242        ``write_parity`` to ``column_rows[2]``
spare_input_2_mux0        5.323        0.343        ``write_parity`` to ``column_rows[3]``
spare_input_2_nand0       3.655        0.448        ``amp_min_q[1]`` to ``depth_word_q2[14]``
spare_input_2_inverter0   3.655        0.448        ``amp_min_q[1]`` to ``depth_word_q2[14]``
spare_regs_1_mux0         1.380        0.590        ``req_addr_q[4]`` to ``rdata_hold_q[0]``
========================  ===========  ===========  =============================================

No repair was needed, and no spare buffer was used.

5 Checks
========

Each group of the sign-off command ran in a folder of its own under
``build/fpf16_eco/signoff``. The table gives the results.

====================================  ======  ==========================================
Groups                                Result  Figures
====================================  ======  ==========================================
frozen                                pass    7 of 7, 0 cells added, removed, resized or
                                              moved, 65 nets rerouted
equiv                                 pass    6 of 6, against the resynthesized RTL
slack, electrical                     pass    63 of 63 and 28 of 28
routing, antenna, clocks              pass    6 of 6, 1 of 1 and 24 of 24, 0 opens,
                                              0 shorts, 0 router markers, 0 antenna
                                              faults, clock skew 0.197 ns as in 2.0
drc                                   pass    3 of 3, 0 violations, without the kit's
                                              extra rules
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
name in the table was changed.

6 Not checked
=============

The bench and the gate-level simulation of the change were not run on the
final netlist, since the cases of the change are not yet committed. The
equivalence check proves the netlist against the resynthesized RTL. The
kit's extra DRC rules, density, power, IR drop, the own checks of the final
layout and a whole sign-off run were not run, and ``make signoff`` does not
yet build this level. The router moved the wires of 27 nets that the change
did not need, one clock leaf among them. They pass routing, timing and the
clock checks, but they enlarge the metal change, and holding them would
need a scratch route with the other nets made special.
