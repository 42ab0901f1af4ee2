.. ----------------------------------------------------------------------------
.. R25_release_2_1.rst  Release 2.1 of fpf16 and its release run
.. ----------------------------------------------------------------------------

===========================================
R25 Release 2.1 of fpf16 and its release run
===========================================

1 Release
=========

Release 2.1 fixes the stale line word in ``fpf16`` as a metal-only change
on the routed layout of 2.0 (run R24), under the level ``fpf16_eco``.
Releases 1.0, 1.1 and 2.0 keep their layouts, bench and verdicts, and the
fault is their erratum (*Chifeng-FPF integration notes*, section 12).

A fresh checkout of commit f3c729f with an empty build folder ran the
steps below one after the other, with eight threads for each layout flow,
while CI and a proof used the same machine. The whole run took 3 h 18 min
38 s.

====================================================================  ==============  =================================================
Step                                                                  Duration        Result
====================================================================  ==============  =================================================
``make signoff``: four layouts, four whole sign-off runs, own checks  1 h 56 min 7 s  SIGNOFF PASS on all four, every own check passes
``make handoff``                                                      28 min 6 s      views of 1.1, 1.0 and 2.0 pass; 2.1 fails (below)
``signoff run signoff/fpf.toml --release``                            11 min 25 s     SIGNOFF PASS, record 20 of 20
``signoff run signoff/fpf_eco.toml --release``                        12 min 59 s     SIGNOFF PASS, record 20 of 20
``signoff run signoff/fpf16.toml --release``                          13 min 42 s     SIGNOFF PASS, record 20 of 20
``signoff run signoff/fpf16_eco.toml --release``                      16 min 19 s     SIGNOFF PASS, record 20 of 20
``make handoff-2.1`` at commit 89224ca, same build folder             0 min 10 s      passes
====================================================================  ==============  =================================================

``make signoff`` rebuilt the final DEFs of run R22 (``bebc1fcfdb3e75d8``,
``2329875a1b816abb``, ``01f2eadfe1ebe484``) and that of run R24 for 2.1
(``e8068278fc4a25bf``). The checkout was unchanged at the end of the run.

The hand-off of 2.1 built every view, and its read-back check then found 96
lines of the abstract differing from the abstract written from the 2.0
database. Both hold the same 101 pin blocks, byte for byte, and the same
lines around them, but the database of 2.1 is read back from the spliced
DEF (run R24), and the abstract writer lists pins in the database's order.
Commit 89224ca compares the abstract pin block by pin block. A copy with
one rectangle of a supply pin moved by 0.1 um still differs, and a copy
with a pin block left open fails. ``make handoff-2.1`` at that commit, in
the same build folder, ran only the read-back check again, since no view
changed, and passed:

.. code-block:: text

   replaced       fpf16.lef against .../release-2.0/fpf16.lef: 0 lines differ, 0 allowed
   replaced       pins_west.txt against .../release-2.0/pins_west.txt: 0 lines differ, 0 allowed
   PASS: abstract, netlists, GDS labels and pin orders agree, and the hand-off timing is
   within 2% of the clock period of sign-off's

The table gives the main sign-off figures of each level in the release
run. The three released levels give the figures of run R22.

=========  =========  ========  ========  ===========  ========  ========
Level      Setup ns   Hold ns   Power mW  Area um²     Mutants   Control
=========  =========  ========  ========  ===========  ========  ========
fpf        +0.616     +0.089    38.16     995,569      29 of 30  18 of 20
fpf_eco    +0.615     +0.089    38.50     1,001,984    29 of 30  18 of 20
fpf16      +0.442     +0.081    47.33     1,345,109    29 of 30  18 of 20
fpf16_eco  +0.441     +0.079    47.32     1,345,109    28 of 30  18 of 20
=========  =========  ========  ========  ===========  ========  ========

The default draw of 2.1 left four survivors. Survivor 14 is in the fix's
own logic: the parity comparison of ``write_blocked`` stuck at 1, so that a
write also waits for a read of the other bank. It shows only where a pixel
and an overrun or lost pixel in the next cycle meet a flush read of the
other bank, when two writes meet and ``write_after_wait`` fails, and no
case holds that. It stays open and needs a case. The others are the test
controller's step register without a reset (11) and engine 1's
``rsp_valid`` in two plane registers (101 and 104, controls), which the
proofs ``test_reset``, ``plane_hold`` and ``plane_read`` cover on the
sources of 1.0 and 2.0; they were not run on the source of 2.1, whose
test controller and engines are those of 2.0.

Of the own checks on 2.1, the grid gives a drop of 0.708% on VSS at 1.25
times the stress power and a worst current density of 40.8% of the limit,
and 46.8% to 51.6% with one slot under BIST. The GDS comparison with 2.0
found no difference below Metal1, and differences on the nine layers in
the table below.

=================  ======  ========  ==============
Layer              GDS     Shapes    Area um²
=================  ======  ========  ==============
Metal1.drawing     8/0     78        3.987
Via1.drawing       19/0    129       4.667
Metal2.drawing     10/0    173       216.431
Via2.drawing       29/0    208       7.469
Metal3.drawing     30/0    129       596.396
Via3.drawing       49/0    85        3.068
Metal4.drawing     50/0    60        736.047
Via4.drawing       66/0    32        1.155
Metal5.drawing     67/0    17        314.138
=================  ======  ========  ==============

CI in a fresh clone of commit f3c729f with an empty HOME passed its 12
steps in 21 min 8 s, while the release run used the machine, against the
aim of 20 minutes.

2 Fix
=====

The released RTL writes no word for an overrun or lost pixel, so the point
at its place is invalid only when the word left there fails the tag check.
Where the slot's last row did not write the column, a word of eight rows
earlier with the same tag is taken (run R23, section 6, and review finding
DR-M2). The fix, ``fpf16/02_stale_word.patch``, lets every pixel of a frame
write its word at its position, an overrun or lost pixel with the valid bit
clear. A write can then follow the one that waits for a flush event's read,
and in that case the read is cancelled and the flush event's column holds
no point (*Chifeng-FPF specification*, sections 5.1, 5.2 and 15). It adds
no state: 13 spare gates carry it, with the identifier's bit 0, which makes
ID read 0x4617. With legal input the outputs are those of 2.0.

3 Model and cases
=================

``fpf16/03_model.patch`` makes the model write every pixel's word and
cancel such a read, and it takes a BIST start from a case's register
writes: the frame in progress is abandoned as the RTL abandons it, the
slots in the mask are left at 0x0000 (the last element of March C- writes
0), and a case that puts a pixel or a flush event into the window of the
start fails. An option switches the fix off, so that each case gives the
outputs of both versions. The 62 model tests pass, and eight of them fail
when the model's default is set to the rules of 2.0.

``tests/cases/fpf16_eco/`` holds every case of ``fpf16`` as the model of
2.1 writes it and 39 cases of the stale line word. Of the released cases,
``lost_first`` differs in one output and ``cut_last`` in two, and six
cases meet one cancelled read. The new cases are listed below with the
outputs in which 2.0 and 2.1 differ. Each of the first eleven groups holds
overruns in the next frame's rows 0 to 3 before, at and after the abandoned
column or the narrower width, and in rows 4 to 7 in other columns, so that
no two overruns fall four rows apart in one column.

======================  ===============================================  =======  ======
Case                    Stream                                           Outputs  Differ
======================  ===============================================  =======  ======
``stale_probe``         8 x 6, 8 x 4 + 5 abandoned (mask 0001), 8 x 6,   115      18
                        overrun at (3, 5)
``stale_gate``          16 x 4 + 5 abandoned (mask 0), 16 x 4, overrun   99       9
                        at (3, 9) (review finding DR-M1)
``stale_column_N``      8 x 6 + N abandoned, 8 x 8, for N = 0, 1, 3,     94-101   0-9
                        6, 7
``stale_slot_N``        abandoned row in slot N = 0 to 3                 82-106   9
``stale_mask_*``        masks 0100 (the abandoned slot), 1011, 1111      98       0, 9, 0
``stale_twice_*``       two abandons before the next frame's row 3       97, 100  6
``stale_narrow_1024``   1,024 x 8, 640 x 4, 1,024 x 3, overruns at       13,824   22
                        (0, 700), (1, 639), (2, 640)
``stale_narrow_640``    640 x 6, 8 x 4, 640 x 4                          6,432    10
``stale_narrow_8``      16 x 8, 8 x 4, 16 x 8                            288      19
``stale_narrow_3rows``  16 x 4, 8 x 3, 16 x 8                            216      19
``*_workaround``        each stream above with a BIST run over all four  -        0
                        slots after each abandon and before each wider
                        frame (19 cases)
======================  ===============================================  =======  ======

Column 0 and masks 0100 and 1111 show no difference, because the fault
cannot arise there. The same cases at 24 and 16 cycles, with the
outputs of the released RTL, are the erratum cases in
``tests/cases/erratum24/`` and ``tests/cases/erratum16/``.

4 Bench
=======

``fpf16/04_bench.patch`` plays a BIST start from a case's register writes,
holds the input in the bench's own analysis of the stream, checks that no
pixel or flush event falls between 3 and 14 cycles after the write (the
span within which the start acts with the bench's clocks) or where the run
can end, checks the edge at which it acts, and after the stream reads
BIST_STATUS 0x0002 and BIST_FAIL 0. The sign-off command takes at most 12
runs, so the 39 cases are played at the end of run ``overlap``, each from a
core reset. A run ``erratum`` plays one case for ``make erratum``. Each of
the new checks failed once: on a pixel inside the window, on a start
during a flush, and on a bench whose window ended at 6 cycles.

On the RTL of 2.1, ``signoff run signoff/fpf16_eco.toml --only
design,bench,coverage`` passed with 100% of lines (1,226) and 477 of 478
branches. On the RTL of 2.0 the same bench fails:

.. code-block:: text

   pixel (4, 0) of frame 5 ... code 3 depth 0, expected code 0 depth 5992
   NO_FIT_COUNT reads 48, stale_column_1.counts gives 44

5 Erratum runs and the trial on 1.1
===================================

``make erratum`` plays the 39 erratum cases on the RTL of each level with
the bench of 2.1, at 24 cycles on 1.0 and 1.1 and at 16 cycles on 2.0 and
2.1, and compares each result with the model's count of differing outputs.
It gave 156 of 156 results as expected in 2 min 28 s, and failed (22 of 39
as expected) when the RTL of 2.0 stood in the column of 2.1.

===============================  ======  =======  ======  ======
Case                             1.0     1.1      2.0     2.1
===============================  ======  =======  ======  ======
``stale_column_1``, ``_3``,      fault   fault    fault   none
``_6``, ``_7``
``stale_gate``, ``stale_probe``  fault   fault    fault   none
``stale_slot_0`` to ``_3``       fault   fault    fault   none
``stale_mask_1011``              fault   fault    fault   none
``stale_twice_*``                fault   fault    fault   none
``stale_narrow_*``               fault   fault    fault   none
``stale_column_0``,              none    none     none    none
``stale_mask_0100``, ``_1111``
every ``*_workaround``           none    none     none    none
===============================  ======  =======  ======  ======

``make erratum-fpf-trial`` applied the fix to a copy of the 1.1 sources
(the identifier hunk aside) and ran the 1.1 bench. With the 1.1 cases, 11
of 12 runs passed and ``overlap`` failed with 7 errors in ``lost_first``
and ``cut_last``, the two cases whose outputs the fix changes:

.. code-block:: text

   pixel (2, 0) of frame 8 completed by flush event 3 ... code 3, expected code 2
   OUTLIER_COUNT reads 0, lost_first.counts gives 1

With the cases that the model of 2.1 writes for two engines every run
passed, and the 39 cases at 24 cycles showed no fault. No layout of ``fpf``
was made.

6 Proof of the fix
=================

``make stale-word-proof`` runs the proof over the input unit, the line
buffer and the window former's column assembly of each release, with one
freely chosen, fixed column of every SRAM kept exactly, ``LINE_WIDTH``,
the pixels, the markers and ``input_hold`` free, and scan, BIST writes and
``sram_hold`` held inactive. Three ghost bits ride with each slot's word:
written by the newest row of its sequence class, written by the row that
was newest at the last accepted eof, and written after that eof. A word
taken by a pixel event must be the newest row's, and one taken by a flush
event the row's at the eof, in both cases written since the reset by a
pixel that was neither an overrun nor lost, at the watched column. The one
case left out is the overlap of *Chifeng-FPF specification*, section 5.3:
a flush event's read of a word that a pixel wrote after the eof that
started the flush. Counter ranges, columns within the line and the rule
that the slots of finished rows hold their newest word are asserted and
proved with the property, so that k-induction closes at depth 20.

==============  ======  ===========================================  =========  ========
Task            Source  Engine                                       Result     Time
==============  ======  ===========================================  =========  ========
``fault``       2.0     bounded, one reset, W = 8                    fails at   605 s
                                                                     step 68
``prove``       2.1     k-induction, depth 20                        passes     18 s
``overlap``     2.1     bounded, the overlap kept                    fails at   247 s
                                                                     step 93
broken lines    2.1     bounded, one copy for each line of the fix   each fails 5-15 s
                                                                     at step
                                                                     37 to 45
==============  ======  ===========================================  =========  ========

The trace of ``fault`` is the released fault: a hold abandons a row after
column 1, a later row of the same slot and tag overruns there, and row 2
takes the old word. The trace of ``overlap`` is the excluded case: row 5 of
the next frame writes column 3, and the flush event (H, 3) takes it. The
proof also passed with a second solver in 6 min 1 s. Without the asserted
invariants a property-directed search had not decided after 20 minutes,
and an earlier form of the property with five-bit row numbers was
undecided after 55 minutes. The whole target took 15 min 34 s.

7 Lines of the fix broken by hand
=================================

``make fix-lines-bench`` makes a copy of the 2.1 sources for each line of
the fix with that line broken, and runs every test of the bench on it. It
fails when a broken copy passes. It took 6 min 27 s.

===================================  ===========================  ===================================================
Line                                 First failing case           First error
===================================  ===========================  ===================================================
valid bit gate                       ``overrun``                  flush output of pixel (4, 7), frame 0: code 0,
                                                                  expected 3
write enable of every pixel          ``lost_first``               flush output of pixel (2, 4), frame 11: code 0,
                                                                  expected 3
read cancel                          ``overrun``                  line buffer assertion ``write_after_wait``
column mask of a cancelled read      none                         not caught by the bench
``read_taken`` in ``write_blocked``  ``overrun``                  line buffer assertion ``write_after_wait``
``read_taken`` in ``group_read``     none                         not caught by the bench
===================================  ===========================  ===================================================

The column mask and the read enable of a cancelled read are caught only by
the proof (the column mask by its property, the read enable by its check
that a read and a write never meet at a macro's pins). No case of the bench
shows either, and both stay listed misses of the bench. ``make
fix-lines-bench`` fails on them, as it must.

8 Not run or unchecked
======================

* The kit's extra DRC rules were not run on the GDS of 2.1; the main rules
  ran in every sign-off run and found nothing, and the base layers are
  those of 2.0, whose extra rules ran beside run R22.
* Only the default mutant draw ran on 2.1 (28 of 30 and 18 of 20). Draws
  with other seeds were not run.
* Two lines of the fix are caught by the proof alone (section 7).
* No case starts a BIST run while a flush runs, because the model refuses
  such a case, and no case combines an abandoned row with a narrower frame.
  The bench lists the stale cases by name, and it takes a BIST start to act
  between 3 and 14 cycles after its write, from its own clock periods.
* The erratum runs used seed 1 alone.
* The fix was tried on the 1.1 sources by RTL simulation only.
* The proof holds scan, BIST writes and ``sram_hold`` inactive, checks the
  words that are taken and not that valid words are, and finds its failing
  traces with one reset and rows of eight pixels.
* The hand-off compares the abstract and pin orders of 2.1 with those
  written again from the 2.0 database by the current scripts, not with
  files kept from the release of 2.0.
* The specification's text of the fix (sections 5.1, 5.2 and 15) was
  committed after the fix's source patch, not before it.
