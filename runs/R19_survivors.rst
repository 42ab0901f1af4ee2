.. ----------------------------------------------------------------------------
.. R19_survivors.rst  Survivors 9 a 29 and 8 c 105
.. ----------------------------------------------------------------------------

==================================
R19 Survivors 9 a 29 and 8 c 105
==================================

1 Run
=====

Two survivors that run R14 left without an answer were analysed with the
bench, the cases and the RTL as they are. The ``fpf16`` draw with seed 9
was repeated (``make LEVEL=fpf16 draws DRAW_SEEDS=9``) and gave 24 of 30
and the control bar, as in run R14. The proofs of ``make
mutant-proofs-fpf16`` ran with the new ones at commit 04027bd, from a copy
of the target's files, and every task ended as expected (1,893 s, exit 0).

2 Survivor 9 a 29
=================

The mutant inverts the value after ``if (final_pending_q)`` in engine 2's
logic of ``singular_q`` (``fpf_engine``, line 463), so ``singular_q`` loads
the complement of its next value in every cycle. It toggles while it holds
and stores the pass 0 and pass 1 results inverted.

A result returns exactly 10 cycles after its request, and an engine makes
its next request 10 cycles after a return, so the three returns of one
window come 20 cycles apart, and loads of one engine are at least 48
cycles apart. After an even number of cycles the inverted flag is right
again, at the pass 1 return and at the final return, which is the only
place it is read. It reaches no output but ``res_fit_ok``. The mutant is
therefore equivalent.

The proof ``singular16`` holds the window former of three engines, the
three engines and the solver, with a mutated copy of engine 2 beside the
original and the returned plane left free, and asserts that both give the
same ``res_fit_ok``.

=============================  ========  ========  ==================================
Task                           Expected  Result    Note
=============================  ========  ========  ==================================
``singular_cone16.ys``         pass      pass      only ``res_fit_ok`` reads the flag
``singular16 prove``           pass      pass      abc pdr, 145 to 272 s
``singular16 response``        fail      fail      flag inverted only in return
                                                   cycles, step 65
``singular16 odd``             fail      fail      engine 2's return one cycle late,
                                                   an odd round trip, step 68
=============================  ========  ========  ==================================

Draw 9 stays at 24 of 30 in the sign-off's count, which replaces only the
mutants that its own proof settles. With 9 a 29 proved it would be 25,
one under the bar.

3 Survivor 8 c 105
==================

The mutant holds bit 1 of ``pixel_seq_q`` at 0 during an input hold at a
row start. Under both benches the row is abandoned at ``pixel_seq_q`` 2,
the mutant gives the next frame's row 0 the sequence 1, and the stale word
at (2, 3) passes the tag check, so the window of the overrun centre (1, 3)
reaches an engine with a valid centre. The check of ``abandoned_row``
sees this only if that window is fitted. Its pixels come from the bench's
random scene (depth noise, one pixel in 20 raised by 1,500, one in 20 with
depth 0, one in 25 with low amplitude).

The one bench adds two resets during output pixels to ``reset_core``, so
it draws other random values before ``abandoned_row`` (3,207 pixels
driven instead of 3,124). There the window's fit ends singular in both
trials, and the window leaves with code 3 whether or not the stale centre
is let in. Under the old 1.1 bench it was fitted in one trial of two. The
catch of run R12 was therefore the luck of the random data. A copy of the
one bench with only the old four reset markers failed on the mutant with
the old bench's message at the same cycle (108,748 ns: *window of the
overrun pixel (1, 3) after a row abandoned by BIST mask 1: valid 1 code
0*).

A later bench change can draw the pixels of ``abandoned_row``'s two
frames without noise, outliers, zero depths or low amplitudes, so that the
stale centre is always fitted. The bench is locked for now, and the
survivor stays listed.

4 Not run or not checked
========================

* The copy of the bench with four markers ran on the mutant only, not on
  the RTL without a mutant, and was not kept.
* 8 c 105 was not run on the ``fpf`` and ``fpf16`` configurations with
  that copy.
* The counterexamples of the two tasks that must fail were read only as
  far as the failing assertion and its step.
