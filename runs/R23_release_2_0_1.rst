.. ----------------------------------------------------------------------------
.. R23_release_2_0_1.rst  Bench release 2.0.1 and its release run
.. ----------------------------------------------------------------------------

===========================================
R23 Bench release 2.0.1 and its release run
===========================================

1 Release
=========

Version 2.0.1 is a release of the bench, the cases and the reference model
with the silicon of 2.0 unchanged. It covers the two overlap rules of
*Chifeng-FPF interface specification*, section 4.2, answers the survivors
that runs R12, R14 and R19 left open, and repeats every mutant draw on the
final bench. The RTL, the layout flow and the three layouts did not change.
The one change of the flow is a check in the corner scaling of wire
capacitance (section 8). The bench and cases of commit 7abe5d6 are final,
and the later commits change only documents and the way the model holds
the islands of case ``rounding`` (section 9), with every written case byte
for byte the same.

A fresh checkout of commit 7abe5d6 with an empty build folder ran the
steps below one after the other, with eight threads for each layout flow,
while the mutant draws of section 5 and CI used the same machine. The whole
run took 2 h 36 min 56 s.

==================================================  ===============  ========
Step                                                Duration         Result
==================================================  ===============  ========
``make signoff`` (three layouts, three whole        94 min 46 s      pass
sign-off runs, every own check of each)
``make handoff`` (views of 1.1, 1.0 and fpf16)      21 min 18 s      pass
``signoff run signoff/fpf.toml --release``          12 min 0 s       pass
``signoff run signoff/fpf_eco.toml --release``      13 min 15 s      pass
``signoff run signoff/fpf16.toml --release``        15 min 37 s      pass
==================================================  ===============  ========

The layouts were rebuilt with the corner scaling of section 8 and kept the
final DEF checksums of run R22: ``bebc1fcfdb3e75d8`` (1.0),
``2329875a1b816abb`` (1.1) and ``01f2eadfe1ebe484`` (``fpf16``).
``make signoff`` gave these verdicts, and every own check passed on every
level.

.. code-block:: text

   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS fpf16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The bench passed every run on the RTL of each level, the new cases among
them, and the gate simulations passed every run on the synthesized and
final netlists of each level from three random starts and from all ones
(24 of 24 items each). The default mutant draw caught 29 of 30 and 18 of
20 on each level, and coverage was 100% of lines and 99.8% of branches.
The setup and hold slack, power, drop, current density and SRAM clock lead
are those of run R22 to the last digit printed (setup +0.616, +0.615 and
+0.442 ns; hold +0.089, +0.089 and +0.081 ns; 38.16, 38.50 and 47.33 mW).
The power check gives the first depth SRAM of ``fpf16`` 7.37 uW again,
against 77.80 uW from its access counts, so the row ``sram_power`` of
``signoff/pending`` stays open.

``make handoff`` built and read back the views of all three levels, with
the hand-off timing and grid reports of run R22. The three runs with
``--release`` judged the same build with the release bars, and each gave
SIGNOFF PASS with its figures within 2% of ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf16: 30 passed; not applicable: frozen, rebuilt, levels, faults

The checkout was left unchanged, the drop map of ``fpf16`` that the
hand-off draws included.

2 The two overlap rules
=======================

2.1 Specification
-----------------

Overruns can bring a next frame into the flush of its predecessor. Section
4.2 gave two rules for that, and the reference model refused their inputs,
so no case covered them. The details that the section left open were
written into sections 4.2 to 5.3 of the interface specification first,
from what a point-cloud unit that aligns output to input by count needs.

=================================  ============================================================
Detail                             Rule as now specified
=================================  ============================================================
lost pixel's raster position       kept, so every later pixel keeps its own; its markers are
                                   checked as those of any pixel, and an eof on it is accepted
lost pixel's point                 neither read nor written, so later windows see an invalid
                                   point at its place
output count                       the frame has one output fewer; every other output leaves at
                                   L with the markers of its own position
(2, 0) and (2, 1) of the next      lost to a flush event of rows H and H + 1, which needs the
frame                              same line-buffer read; no output is missing, since they
                                   complete no window; stored as usual with the events of row
                                   H + 2, which read nothing (legal back-to-back frames)
rows 0 and 1 of the next frame     read nothing and are never lost
counters                           OVERRUN_COUNT counts overrun pixels as released, a lost
                                   pixel only when it is an overrun itself; FRAME_COUNT counts
                                   each accepted eof; a window without an output is counted by
                                   no decision counter
eof while a flush runs             the old flush's event in the eof's own cycle still takes
                                   place, every later one is dropped, and their windows have no
                                   output, so the old frame carries no ``pix_out_eof``; STATUS
                                   bit 1 stays set to the end of the new flush
LINE_WIDTH pending                 waits for the last event of the flush that cut, so every
                                   frame that starts before it keeps W
=================================  ============================================================

The first text of these sentences counted every lost pixel in
OVERRUN_COUNT and stored (2, 0) and (2, 1) with any flush event. The
first cases failed on the RTL of all three levels on exactly those two
points (OVERRUN_COUNT 0x0015 read where 0x0016 was expected in
``lost_middle``; pixel (1, 0) of the second frame of ``lost_last`` sent
with depth 9959 where 9964 was expected). The two sentences were then read
again against the released documents. OVERRUN_COUNT is defined in section
5.2 as the count of overrun pixels, and section 4.2 defines an overrun by
its spacing alone, so counting a lost pixel that kept the spacing changed a
released register. The specification's event table (*Chifeng-FPF
specification*, section 3.1) gives (2, 0) and (2, 1) a line-buffer read to
load the head register, the same resource that the flush events of rows H
and H + 1 use, and names only the pairs of legal input as able to share a
cycle. Both sentences were corrected to follow the released definitions,
and the cases were written again. The loss of a completing pixel stays
visible to a point-cloud unit, since the line that lacks the output shows
it by the markers of the others.

2.2 Model and cases
-------------------

The model marks a pixel lost when it completes a window, or loads the head
register, in the cycle of a flush event that needs the same resource. A
lost event neither reads nor writes the line buffer and changes no window.
An accepted eof while a flush runs replaces the flush, and the model counts
the dropped events. The cases also showed that the model left the window
unshifted at events of columns 0 and 1 where *Chifeng-FPF specification*,
section 6, shifts an empty column. The two agree until an event of another
frame falls between, so the model now shifts as specified. Every released
case of the three levels stayed byte for byte the same, and
``eco/02_model.patch`` applies with offsets only.

The cases below are written at 24 cycles (``tests/cases``) and at 16 cycles
(``tests/cases/fpf16``, by the 1.1 model with three engines), and 1.1 gets
its decision counts through ``eco/03_cases.patch``. Every case has W = 8
and a first frame of four rows at the spacing, which writes every word that
the next frame can read. F k is flush event k of the first frame.

===============  ==============================================================
Case             What it drives
===============  ==============================================================
``lost_first``   next frame at one pixel a cycle; at 24 cycles (2, 3) is lost on
                 F1, at 16 cycles (0, 5) meets F1 and (2, 5) is lost on F2
``lost_middle``  (3, 4) lost on F10, 1.5 S after the pixel before it, so not an
                 overrun
``lost_last``    two overruns bring the next frame one event ahead: rows 0 and 1
                 meet F4 to F15 and are stored, (2, 0) is lost on F16, (2, 1)
                 meets F17 and is stored, (2, 2) is lost on F18
``cut_first``    eof of the second frame just after F1; F2 to F18 dropped
``cut_middle``   eof between F9 and F10; F10 to F18 dropped
``cut_last``     eof between F17 and F18; F18, which carries the first frame's
                 eof output, dropped
``cut_lost``     eof pixel (3, 7) on F9: lost, its eof accepted, F10 to F18
                 dropped; at 16 cycles (2, 1) is also lost, on F2
``cut_width``    LINE_WIDTH = 10 pending; a frame that starts after the old
                 flush would have ended but while the new one runs keeps W = 8,
                 the next takes 10
===============  ==============================================================

Run ``overlap`` plays the eight cases after ``extremes`` (TB-23). Every
output is checked for its cycle, code, depth and markers, and OVERRUN_COUNT,
MARKER_ERRORS, FRAME_COUNT and, on 1.1 and ``fpf16``, the decision counters
are read through the port against the case. Where an eof cuts a flush,
STATUS is read with its sample edges after the cut flush would have ended
and before the new one ends. The bench's own stream model follows both
rules and takes the frame widths from the case text.

2.3 Results
-----------

Run ``overlap`` passes on the RTL of all three levels, and in the release
run on the synthesized and final netlists of each, from three random starts
and from all ones (section 1). The RTL therefore does what the interface
specification now says, and no row was added to ``signoff/pending``.

Each passing check was seen to fail on a copy of ``rtl/fpf_input.sv``
broken by hand for it, in run ``overlap`` of ``fpf``.

* An eof while a flush runs does not restart it: ``cut_first`` fails with
  "unexpected output pixel; next expected is pixel (0, 6) of frame 15
  completed by flush event 1 ...".
* A completing pixel in a flush cycle is stored: ``lost_first`` fails with
  "pixel (3, 4) of frame 11 completed by flush event 7 at cycle 360054
  (eof + 168): code 0 depth 1087, expected code 3 depth 0".
* STATUS bit 1 is cleared after a cut: "cut_first: STATUS 0000 at cycle
  364796, after the cut flush would have ended at 364789, expected frame
  active 0 and flush running 1", and the same in the four other cut cases.
* LINE_WIDTH is latched at a sof while a cutting flush runs: ``cut_width``
  fails with "pixel (2, 7) of frame 27 completed by flush event 18 at cycle
  377003 (eof + 432): markers 0000, expected 0011".

The first text of the specification (section 2.1) also served as a wrong
expectation, and the checks of OVERRUN_COUNT and of the outputs near
(2, 0) failed on it, as quoted there.

3 Survivors answered by tests
=============================

3.1 Rows abandoned at a chosen column
-------------------------------------

Survivor 8 c 105 holds bit 1 of ``pixel_seq_q`` at 0 during an input hold
at a row start. The check of ``abandoned_row`` saw it only when the
window of the overrun centre was fitted, which depended on the random pixel
data drawn before it (run R19). TB-24 in run ``reset_core`` adds seven
frames abandoned by a BIST start at columns 5, 1, 7, 6, 0, 3 and 0, after a
core reset and a frame before them, with the abandoned row's sequence
numbers 2, 4, 5, 6, 7, 7 and 6, so that every bit is 0 and 1 at the hold.
Six holds are a run of one slot and one a start with mask 0, a hold of one
cycle at a row start. The frames lie exactly on one plane, with amplitudes
from a generator state of their own, so no earlier draw decides a fit. The
next frame has one overrun in each of rows 0 to 3. Each overrun pixel's
window must leave with code 3 and depth 0, and the window beside it must
pass with code 0 and its input depth, which shows that a valid centre there
is fitted. The check of ``abandoned_row`` stays as it was.

3.2 BIST failures and the end of a run
--------------------------------------

A BIST failure first seen in a threshold SRAM (5 a 27 of run R12, 5 a 28 of
``fpf16``) is reached through the ports alone. Scan mode stops a run, and
each capture compares the word of the SRAM's last read by the pixel path.
TB-25 in run ``bist`` writes, for each slot and bank, four rows of depth 0
after ``rst_n`` at THR_SCALE 256, with amplitude 1 (threshold 2016) in that
bank's columns and 4095 (threshold 0) elsewhere, enters scan mode in element
0 of that slot and captures. BIST_STATUS must read 0x0005, BIST_FAIL only
bit 8 + 2 x slot + bank, and BIST_FAIL_ADDR that SRAM at address 0. Section
6 of the interface specification now states what a stopped run compares,
and that the lowest SRAM index is recorded where several fail in one read.

The end cycle of a run (8 c 90 and 8 c 111, the BIST's wait constants) is
now stated in section 6: from the edge T at which the start write takes
effect (e4 of the write), ``A_BIST_EN`` rises at T + 5, each slot takes
5,128 cycles, and done is set at T + 5,128 n + 7 for n slots. TB-26 takes
the start and one BIST_STATUS read at ``reg_clk`` edges at least 0.5 ns from
every ``clk`` edge, so that each e1 is exact, and the read must return busy
when its e2 is before the end and done from it on. With the bench's clocks
the read lands one edge before the end and at it for one slot, at the end
for four slots, and two edges either side for two slots, since no
``reg_clk`` edge falls nearer.

3.3 Rounding and range cases of the solver
------------------------------------------

*Chifeng-FPF specification*, section 7.3, now lists where the solver loses
precision and which way each step rounds: the determinant keeps its upper
16 bits, the reciprocal rounds toward zero, the coefficients round to
nearest with a half rounding up, the clamp to -524288 to 524287 holds
however far outside the quotient lies, and the replaced depth rounds a
half up before its clamp. Case ``rounding``, played in run ``small`` on every
level, holds two frames found by a search in the model.

* Frame 1 (TB-28): ten islands of three points of weight 5 and D = 125
  whose numerator has bit 22 as its highest bit, in each lane and sign, so
  that the aligned numerator overflows and each coefficient is clamped.
* Frame 2 (TB-27): twelve full windows whose second fit has one coefficient
  within 2^10 of a rounding edge of its product (2^-29 of a unit), above and
  below in each lane, with a point exactly 1.5 thresholds off the plane,
  where one unit of error moves it between weights 5 and 0 and so changes
  the replaced depth by about 45.

Survivor 9 a 11, the scale's range check of lane a, needs a plane about
33,555 to 67,108 depth units from the centre depth at the centre with
D = 125, not the slope of 33,000 per pixel that run R12 estimated. A
triangle such as (1, 2), (2, 1), (2, 2) reaches 65,529, and frame 1 holds
six such islands. Survivor 6 a 6 of the ``fpf16`` draw 6 (the split
quotient's low addend, bit 7 of the power-of-two term, stuck at 0) is
equivalent: the term is added only for a power-of-two D, where the product
is N 2^(27 - n) 2^16 + 2^38, and losing 128 moves the coefficient only when
that product is a multiple of 2^39, which needs bit 7 of the term to be 0
already. No window can show it, and no proof was written.

3.4 Checks seen to fail
-----------------------

Each check failed on the mutant that it answers, run from the sign-off
command's mutated RTL of its draw with the new bench, and on a copy of the
RTL broken by hand for it. Every copy without its change passed.

=====  ======================================  ==================================================
Check  Failed on                               First error line
=====  ======================================  ==================================================
TB-24  8 c 105 of the 1.1 and 1.0 draws 8,     ``window of the overrun pixel (0, 4) after 6 + 4
       and the same change by hand             rows and a row abandoned at column 5 by BIST mask
                                               0001: valid 1 code 0 depth 6006``
TB-24  a hold that never advances the line     ``... column 5 by BIST mask 0001: valid 1 code 0
       sequence                                depth 6004``
TB-25  5 a 28 of the ``fpf16`` draw 5, and     ``BIST of slot 3 stopped in element 0 after
       SRAM 14 reported as 15 by hand          threshold words only in bank 0: BIST_FAIL_ADDR:
       (5 a 27)                                address 13 reads 9e00, expected 9c00``
TB-25  threshold SRAMs compared with the       ``... BIST_STATUS 0001 after 160 captures, expected
       depth SRAM's capture                    busy with fail``
TB-26  8 c 90 of the 1.1 and 1.0 draws 8, and  ``BIST of mask 0100: BIST_STATUS read with e2 at
       a drain wait of 3 cycles by hand        T + 5134 gave 0002, expected 0001 (done from T +
                                               5135)``
TB-26  8 c 111 of the 1.0 draw 8, and a        ``... e2 at T + 5135 gave 0001, expected 0002
       release wait of 3 cycles by hand        (done from T + 5135)``
TB-27  7 a 22 (``fpf`` draw 7)                 ``pixel (2, 2) of frame 12 completed at cycle
                                               40481: code 1 depth 7576, expected code 1 depth
                                               7529``
TB-27  8 a 5 (``fpf`` draw 8)                  ``pixel (2, 47) of frame 12 completed at cycle
                                               41561: code 1 depth 8282, expected code 1 depth
                                               8333``
TB-27  4 a 13 (``fpf16`` draw 4)               ``pixel (2, 32) of frame 12 completed at cycle
                                               29255: code 1 depth 7695, expected code 1 depth
                                               7649``
TB-27  rounding term 2^30 - 1 by hand, so a    ``pixel (2, 7) of frame 12 completed at cycle
       half rounds down                        40601: code 1 depth 6504, expected code 1 depth
                                               6459``
TB-28  9 a 11 (``fpf`` draw 9)                 ``pixel (2, 2) of frame 11 completed at cycle
                                               34025: code 3 depth 0, expected code 1 depth
                                               16383``
TB-28  the scale without its saturation, by    ``pixel (2, 2) of frame 11 completed at cycle
       hand                                    34025: code 3 depth 0, expected code 1 depth
                                               16383``
=====  ======================================  ==================================================

The mutants of TB-24 and TB-26 and the hand copies of TB-24 to TB-26 ran
with the bench before the overlap and rounding cases joined it, and those
of TB-27 and TB-28 with the bench before TB-23 to TB-26. The draws of
section 5 ran on the final bench.

4 Survivors answered by proofs
==============================

The survivors that runs R12 and R14 argued equivalent without a proof now
have proofs in ``make mutant-proofs`` (sources of 1.0) and ``make
mutant-proofs-fpf16``. A unit that is the same file at both levels is
proved once, in ``make mutant-proofs``. Where the bit or instance of a
mutant was not known from its record, the proof covers every choice.
Registers behind a clock gate load through the gate's enable, since the
proofs take one step per ``clk`` edge, and where a mutant changes a few
registers, its copies stand beside one original and every read is shown to
see the original's value (k-induction). The solver core proof covers 64-bit
sums and runs on z3.

==========================  ==============================  ===========  ==================================
Proof task                  Survivors                       Result       Check that must fail, where
==========================  ==============================  ===========  ==================================
``engine_shadow centre``    6 c 111                         pass, <1 s   centre loaded every cycle, step 10
``window_column prove``     8 a 9; ``fpf16`` 8 a 10         pass, 6 s    valid bit set in the constant,
and ``prove16``                                             and 7 s      step 2
``engine_shadow invalid``   8 a 9; ``fpf16`` 8 a 10         pass, 1 s    any threshold at valid points,
                                                                         step 2
``singular_core prove``     2 a 4; ``fpf16`` 2 a 5 (solver  pass, <1 s   every plane compared, step 7
                            core side)
``capture_gate prove``      2 a 18, 8 a 20, 9 a 15;         pass, <1 s   gate opens a cycle late, step 33
                            ``fpf16`` 2 a 18, 8 a 22,
                            9 a 14 (after a macro's first
                            read)
``linebuf_hold prove``      2 c 106, 3 a 29                 pass, <1 s   hold two cycles early, step 5
``solver_return16 first``,  ``fpf16`` 9 a 7, 8 c 104, and   pass, 164,   engine 1's entry moments never
``entry``, ``free``         any pass bits in every rank     311, 261 s   loaded, step 11
``engine_shadow row``       ``fpf16`` 3 c 92                pass, <1 s   row bit set at every step, step 4
``engine_shadow offset``    ``fpf16`` 4 c 100               pass, <1 s   offset reloaded late, step 3
==========================  ==============================  ===========  ==================================

``make mutant-proofs`` took 33 min 47 s and ``make mutant-proofs-fpf16``
36 min 42 s (29 and 27 min before), both at commit eaf2de0 of the proofs
with the RTL of this release, exit 0, with every task and every check that
must fail as expected. The checks that must fail are variants made for
each proof, not copies of the RTL broken by hand. With the hold gate's
signal one cycle early, a bounded check of 40 steps found no failure.

These are still argued only, each with its reason:

* 8 a 17 (``fpf16`` 8 a 16), the write data hold path: the property rests
  on the ratio of the two clock periods. A model with both clocks at their
  periods, the resets at their minimum lengths and a four-phase master was
  undecided after 30 minutes, and was not kept.
* 9 a 16 (``fpf16`` 9 a 15), the inverted SRAM clock: the proofs replace
  the macros by stand-ins that return a free word at each read, and a macro
  that samples half a period early differs only in what its reads return.
  A proof needs the macro's array, which no model here holds.
* 2 a 4 (``fpf16`` 2 a 5), on the engine's side: the solver core is proved,
  but other plane bits change the moments of the window's later requests,
  so a proof must pair each result with its request. A model of the window
  former, engines and solver together was not finished.
* The capture gates before a macro's first read since reset, and the
  output unit's rule that an engine's results are read only with its
  ``res_valid``, on which the centre and threshold proofs end: argued from
  the RTL, not proved (a proof with two output units was undecided after
  10 minutes).

5 Draws on the final bench
==========================

``make draws``, ``make draws-eco`` and ``make draws-fpf16`` ran seeds 2 to 9
on the bench of commit 7abe5d6, in a clone of that commit, with the mutant
group alone and four cores a level, the three levels side by side (48, 50
and 60 minutes). The table gives the mutants caught over all modules and in
control logic, with those that the command's own proof replaced after the
plus sign. "Before" is the last draw of each seed on the one bench: runs R14,
section 7, for 1.0 and 1.1 (commit 8b84082) and run R14, section 6, for
``fpf16``.

====  ==============  ==============  ==============  ==============  ==============  ==============
Seed  1.0 before      1.0 after       1.1 before      1.1 after       fpf16 before    fpf16 after
====  ==============  ==============  ==============  ==============  ==============  ==============
2     27, 18          27 +2, 18 +2    27, 19          27 +2, 19 +3    27 +3, 19 +4    27 +3, 19 +4
3     27, 20          27 +1, 20 +2    27, 20          27 +1, 20 +2    28 +2, 19 +2    28 +2, 19 +2
4     28, 20          28 +1, 20       28, 20          28 +1, 20       27 +1, 19 +1    28 +1, 19 +1
5     29, 19          30, 19          29, 19          30, 19          29, 19          30, 19
6     30, 18          30, 18 +4       30, 18          30, 18 +4       29, 19 +3       29, 19 +3
7     28, 20          29, 20 +2       28, 20          29, 20 +2       28, 20 +1       28, 20 +1
8     26, 16          27 +2, 19 +2    26, 17          27 +2, 19       27 +1, 17       27 +1, 19
9     25, 20          26 +1, 20       25, 20          26 +1, 20       24 +1, 20       25 +1, 20
====  ==============  ==============  ==============  ==============  ==============  ==============

Every draw of 1.0 and 1.1 now passes both bars (26 of 30 and 14 of 20),
against seven of eight on each before, when draw 9 missed by one. Seven of
the eight draws of ``fpf16`` pass. Its draw 9 catches 25 of 30, one under
the bar, and stays a listed miss: four of its five survivors are proved
equivalent by the project's own proofs, which the command does not count,
and one is argued only. The new catches are 5 a 27 or 5 a 28 (TB-25), 7 a
22 and 8 a 5 (TB-27), 9 a 11 (TB-28, on all three levels), 4 a 13 of
``fpf16`` (TB-27), and 8 c 90, 8 c 105 and 8 c 111 (TB-24, TB-26; 8 c 111
on 1.0 alone). The survivors of the eight draws, the same changes on every
level under their own numbers, are answered as below.

===============================  ============================================  ===============================
Survivors (1.0 numbers;          Change                                        Answer
``fpf16`` where it differs)
===============================  ============================================  ===============================
2 a 3 (``fpf16`` 2 a 4), 4 a 23  SRAM wrapper's scan gate of ``A_MEN``, the    listed: outputs in scan mode
(``fpf16`` 4 a 24)               window's head clock gate test pin             are not specified (run R12)
2 a 4 (``fpf16`` 2 a 5)          bit 9 of the singular plane's constant        proof ``singular_core`` for the
                                                                               solver core; the engine side
                                                                               argued (section 4)
2 a 18, 8 a 20, 9 a 15           capture clock gates' test pins                proof ``capture_gate`` after a
(``fpf16`` 2 a 18, 8 a 22,                                                     macro's first read; before it
9 a 14)                                                                        argued
2 c 94                           scan mode loaded in every step                proof ``test_step`` (R12)
2 c 106, 3 a 29                  line buffer's hold gate of ``A_MEN``          proof ``linebuf_hold``
3 a 4, 3 a 27                    flush sequence bit, ``flush_short_q``         proofs ``input_flush seq`` and
                                                                               ``short`` (R12)
``fpf16`` 3 c 92, 4 c 101        engine 2's residual row and row offset (4 c   proofs ``engine_shadow row`` and
                                 100 in run R14)                               ``offset``
4 a 19                           lower rounding clamp, bit 4 of the value      proof ``round_clamp`` (R12)
5 c 100, 6 c 100 (``fpf16``      engine 0's ``plane_c_q``, the solver's entry  proofs of run R06,
6 c 101), 8 c 104, 9 a 7         pass and rank                                 ``solver_order`` (R12),
                                                                               ``solver_return16`` (R14, R23)
6 c 111                          engine 0's result centre through pass 2       proof ``engine_shadow centre``
``fpf16`` 6 a 6                  split quotient's low addend, bit 7            equivalent by the argument of
                                                                               section 3.3; no proof
7 a 9 (``fpf16`` 7 a 10)         ``win_valid_q`` without reset                 proof ``window_reset`` (R12)
``fpf16`` 7 a 13                 rank of the solver, ``rank_next`` bit         proof ``solver_return16 rank``
                                                                               (R14)
8 a 9 (``fpf16`` 8 a 10)         threshold bit of an invalid point             proofs ``window_column`` and
                                                                               ``engine_shadow invalid``
8 a 17 (``fpf16`` 8 a 16)        write data hold path                          argued only (section 4)
9 a 9                            waiting write's parity                        proof ``linebuf_wait`` (R12)
9 a 16 (``fpf16`` 9 a 15)        SRAM clock inverted                           argued only (section 4)
``fpf16`` 9 a 29                 engine 2's ``singular_q`` after               proof ``singular16`` (R19)
                                 ``final_pending_q``
===============================  ============================================  ===============================

The draws of seeds 12 and 13 ran once on each level after the others, as
they came out. They were not used to write any test.

====  ==============  ==============  ==============
Seed  1.0             1.1             fpf16
====  ==============  ==============  ==============
12    29, 17 +1       29, 17 +1       28, 17 +1
13    28, 19 +1       28, 19 +1       28, 20 +2
====  ==============  ==============  ==============

All six pass both bars. Their survivors were recorded and classified only
as far as below, from reading the RTL, with the ``fpf16`` numbers in
parentheses; none was answered by a new test.

=======================  ===========================================  ==========================================
Survivor                 Change                                       Class
=======================  ===========================================  ==========================================
12 a 21 (12 a 22)        lower rounding clamp, bit 3 of the constant  not reached: moves the clamp by 8 units
                         -524288                                      of 1/16 depth, which needs a coefficient
                                                                      that close to the lower limit
12 c 105, 13 a 6         engine 1's entry pass never loaded, and its  argued equivalent as 6 c 100 of engine 0
                         pass bit 1 read as 0 there (two engines)     (proof ``solver_order``); engine 1 has no
                                                                      proof of its own
(12 c 108, 13 a 28)      the same for engine 2 of ``fpf16``           proof ``solver_return16 free``, which
                                                                      leaves the pass bits of every rank free
12 c 91 (12 c 92)        the BIST's test of a zero mask, inverted in  equivalent as read, not proved: without
                         the logic of its wait counter                the load, the hold of a run still ends at
                                                                      T + 4 on the hold delay, after the wait
                                                                      of 3 would have run out, and the counter
                                                                      is 0 at every start; TB-26 times those
                                                                      edges
12 c 101 (12 c 103)      the test controller's ``shift_q`` stuck at   not reached: SCAN_OUT would also load at
                         1                                            a capture, and no run reads it after a
                                                                      capture whose tails differ from those of
                                                                      the last shift; no test
13 a 9 (13 a 10),        a leading-zero bit of the scale's range      not analysed
13 c 95, (12 a 5)        check, a bit of the window's
                         ``since_load_q`` count, the window's column
                         valid bit of stage 5 stuck at 1 in its load
=======================  ===========================================  ==========================================

The default draw of each level, in the release run's sign-off, caught 29
of 30 and 18 of 20, as in release 2.0. Its survivors are the test
controller's ``step_q`` without reset and engine 1's plane registers loaded
without or regardless of ``rsp_valid``, proved equivalent by ``test_reset``
(run R06) and ``plane_hold``, ``plane_read`` and ``plane_equiv`` (runs R06
and R14).

6 A weakness found by a probe
=============================

A copy of the bench that moves TB-24's overrun in row 3 to the column at
which the row was abandoned, or a later one, fails on the 1.1 RTL without
any mutant in all five cases abandoned in mid-row:

.. code-block:: text

   window of the overrun pixel (3, 5) after 6 + 4 rows and a row abandoned
   at column 5 by BIST mask 0001: valid 1 code 0 depth 6015

The hold advances the line sequence by one, so the next frame's row 3
falls in the abandoned row's slot. In the columns that the abandoned row
never wrote, that slot still holds an older row whose tag equals the new
row's, and the word passes the tag check. The interface specification,
section 4.2, gives an overrun pixel an invalid point, and *Chifeng-FPF
specification*, section 5.1, names only two overruns four rows apart as an
exception. The case needs a row abandoned in mid-row by a BIST start, a
slot that the run did not clear, and an overrun in the next frame's row 3
at or after that column. It is listed as an open item of the RTL and was
not added to the bench, since a run that fails without a mutant stops the
coverage and mutant checks of every level. A fix belongs to the next
change of the RTL, as does a case for it.

7 Bench, coverage and CI
========================

In the release runs, with the machine loaded in both, the twelve runs took
6.9 s together on the RTL of ``fpf`` (sign-off figure ``rtl_simulation_s``),
7.2 s on 1.1 and 8.3 s on ``fpf16``, against 7.0, 7.5 and 6.3 s in run
R22, well within the 40 s that the sign-off allows. Simulated time grew in
runs ``overlap``, ``reset_core``, ``bist`` and ``small``. Coverage is
unchanged:

=========  ================  ================  ==========================
Level      Lines             Branches          Branch not reached
=========  ================  ================  ==========================
fpf        1,200 of 1,200    462 of 463        ``fpf_engine.sv`` line 69
fpf_eco    1,230 of 1,230    482 of 483        as above
fpf16      1,226 of 1,226    477 of 478        as above
=========  ================  ================  ==========================

CI (``.ci/run``) ran in a fresh clone of commit 8703df5 with an empty build
folder and an empty HOME, beside the release run, and passed all eleven
steps in 17 min 25 s (19 min 40 s at release 2.0). Without the model's
change of section 9 its three model tests would have searched six times.

8 Corner scaling of wire capacitance
====================================

``flow/corner_rc.tcl`` scaled only the lines of the kit's RC file that end in
``-capacitance VALUE`` and passed over the rest in silence. It now reads every
line. It stops the stage on a line that it does not understand, on a line
with no capacitance that is not a via's resistance, on a capacitance that
is not a number, and on a file that gives no capacitance at all, and it
prints the scaled value of each entry by corner into the stage's log. The
release, which sets no scale, says so and goes on. Each failure was seen
on an altered copy of the RC file, read by the router with the settings of
``fpf16``:

.. code-block:: text

   no capacitance    corner_rc: no_cap.tcl line 3 has no capacitance: set_layer_rc
                     -layer Metal1 -resistance 8.54576E-03                    exit 1
   not a number      corner_rc: bad_value.tcl line 4 has a capacitance that is not a
                     number: ... -capacitance 1.69121E-04fF                   exit 1
   continued line    corner_rc: continued.tcl line 17 not understood:
                     set_layer_rc -layer TopMetal1 \                          exit 1
   vias alone        corner_rc: vias_only.tcl gives no capacitance to scale   exit 1
   the kit's file    corner_rc: corner slow, capacitance x 1.12 on 7 entries:
                     Metal1 1.12e-10, Metal2 0.0001894, ...                   exit 0

The release run rebuilt the three final DEFs with the checksums of run R22,
and the stage logs of ``fpf16`` hold the lines above for both corners.

9 Islands of case rounding
==========================

The search for the islands of case ``rounding`` takes about 40 s, and it ran
in every model test and case check, which took ``make model-test`` from
1 min 12 s to 2 min 45 s. The model now holds the islands as the search
found them, and ``make rounding-islands`` searches again and fails where
they differ (seen failing on a copy with one depth changed). ``make
model-test`` takes 1 min 3 s, and every written case is byte for byte the
same as at commit 7abe5d6.

10 Not run or not checked
=========================

* The hand-broken copies of TB-23 ran on ``fpf`` alone. The mutants that
  TB-24 to TB-28 answer ran from the draws named in section 3.4, not from
  every level's draw with the same seed; the draws of section 5 repeat them
  on the final bench.
* Mutant 6 a 6 of ``fpf16`` was not simulated (its mutant bench build did
  not finish in an hour); it is argued equivalent in section 3.3.
* The mutant proofs were not repeated after the last commits of the bench,
  since they read only the RTL and ``tests/formal``.
* The kit's extra DRC rules were not run again. The three GDS files come
  from the final DEFs of run R22, on which they passed.
* Draws with seeds 10 and 11 were not repeated on this bench. Three of the
  survivors of seeds 12 and 13 were not analysed (section 5).
* The weakness of section 6 has no case in the bench, and its fix and cone
  were not worked out.
* The layout pictures were not drawn again, since the layouts did not
  change.
