.. ----------------------------------------------------------------------------
.. R14_fpf16_function.rst  Function of the speed grade fpf16
.. ----------------------------------------------------------------------------

=======================================
R14 Function of the speed grade fpf16
=======================================

1 Run
=====

The speed grade ``fpf16`` (*Chifeng-FPF specification*, section 14) was
built as a patched copy of the 1.1 sources with three engines, run
against the reference model, synthesized once, and judged by the sign-off
command's function groups on one bench shared with ``fpf`` and
``fpf_eco``. No layout was built. The figures below come from commit
2526f21 unless a run names another, and the final function and draw runs
used a fresh clone of that commit with an empty build folder.

2 Trial synthesis
=================

``make fpf16-synth`` ran the release's synthesis script on the derivative's
source, before and after the fix of section 3. The slack is the synthesis
tool's layout estimate, and the ideal-clock figures are those of its path
report.

==============================  ===================  ===================
Figure                          Before the fix       After the fix
==============================  ===================  ===================
Cells, 16 SRAMs included        80,033               79,661
Flip-flops                      8,765                8,765
Area with the SRAMs             1,832,658 um²        1,826,778 um²
Standard-cell area              1,107,709 um²        1,101,829 um²
Slack, layout estimate          +0.22 ns             +0.15 ns
Latest path                     solver ``stage4``    engine 0
                                to ``stage5``        ``depth_q`` to
                                                     ``row_wz_q``
Ideal-clock worst and total     -1.21 / -181.7 ns    -1.52 / -333.1 ns
==============================  ===================  ===================

The count is 2.7% over the estimate of 77,600 cells from run R01, whose
source had no decision counters, and half the locked ceiling of 155,200.
The cells by unit, from each unit synthesized alone, and the outline that
52% utilization gives with 2% of spare cells (353 rows by 5,551 sites,
2664.48 x 1334.34 um) are in the specification, section 14.5. The
ideal-clock figures are of the same kind as the release's, whose
synthesis read -1.53 ns.

3 Faults found at three engines
===============================

The three-engine RTL was simulated against the model before the bench
was extended: the solver alone with 12 seeds of about 16,200 requests
each (three requests in one cycle with all six assignments of passes, two
in every pair and order, extreme moments and limits), and the whole block
against ``run(..., num_engines=3)`` at 16, 20 and 40 cycles per pixel,
with spacings of 16 to 40, overlapping frames, widths 8, 9 and 1,024,
overruns at 15 and 1 cycles, and 19 random streams. Every output matched
in cycle, code, depth and markers, in Verilator on RTL and in the
four-state simulator on RTL and on the synthesized netlist.

One fault was found by reading the synthesis log, which warned that the
window former read ``since_load_q[turn_q]`` past its end (F16-1 in the
specification, section 14.6). The turn has two bits with three engines,
and its fourth value names no engine. A four-state RTL simulation with the
turn loaded with 3 for one cycle gave ``pix_out_code`` unknown on all 168
outputs of a W = 8 stream. After the fix every output had a defined code.
Only a scan shift can load that value, and leaving scan mode resets the
core, so no port-level run can show it. The synthesis rule of ``fpf16``
now fails on that warning, and it did fail on the unfixed source. With two
engines the turn has one bit and both values name an engine, so 1.0 and
1.1 do not have the fault.

The patch also adds two assertions to the derivative's solver: every
request is taken within two cycles, and every plane is in its return
register when ``rsp_valid`` rises. On hand-broken copies the first fired at
the first three-request meeting of a copy that took a request only every
second cycle, and the second on a copy whose result came one cycle late.

The gate simulation of the synthesized netlist found one fault of a case,
not of the design. From the third random start, run ``overrun`` gave code
3 for pixels (2, 22) to (2, 26) of frame 0 where the model gave pass. The
case's overruns at (2, 7) and (3, 24) of the first frame after reset left
words that were never written, which the specification leaves unknown and
the gate simulation fills at random. The overruns were moved to row 4,
and case generation now rejects a read of a word never written since
reset (it raised on the old case). All twelve runs then passed on the
synthesized netlist from three random starts and from all ones.

4 Bench
=======

``tb/`` is now the one bench of ``fpf``, ``fpf_eco`` and ``fpf16``. The
configuration reaches it as the design file's bench defines (top module,
engine count, decision counters, identifier and case folder), and the
spacing is 48 divided by the engine count. The bench of 1.1, which was a
patch, is folded in behind the counters' define. The model writes the
cases of ``fpf16`` at 16 cycles into ``tests/cases/fpf16/``, with three
cases of its own: ``three_requests`` (664 cycles with three requests),
``two_requests`` (826 cycles with two, every pair of passes with the older
slot on the lower and on the higher engine) and ``full_rate`` (widths 8, 9
and 1,024 at exactly 16 cycles, the next frame 16 cycles after eof). The
checks added are listed in *Chifeng-FPF design review*, section 5 (TB-15 to
TB-22), each with the mutant or broken copy that it was seen to fail on.

The runs of one configuration took 6.4 to 11.1 s together on RTL.
``workload`` printed ``FIGURE cycles_per_pixel 16.000`` and
``FIGURE latency_cycles 67`` for every pixel of ``fpf16``.

5 Function sign-off
===================

``make LEVEL=fpf16 function`` ran ``signoff run signoff/fpf16.toml --only
lock,design,bench,coverage,mutants`` in the fresh clone, and every group
passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  mutants      2 of 2 items passed, 438 s

Coverage is 100% of lines (1,226 of 1,226) and 477 of 478 branches, as
high as on 1.1 (482 of 483). The branch left is the same on all three
configurations: the then arm of the row clamp in ``fpf_engine`` (line 69),
which a row counter that stops at 4 never takes. The default draw caught
29 of 30 over all modules and 18 of 20 in control logic. Its survivors are
``step_q`` without a reset (proof ``test_reset`` of run R06) and engine 1's
two plane-register mutants 101 and 104 (proofs ``plane_hold``,
``plane_read`` and ``plane_equiv`` of run R06, and ``plane_hold16`` with
three engines). Mutant 6, a rank bit of the solver that only the meeting
of TB-21 reaches, survived before that case and is now caught by run
``overrun``.

``signoff run signoff/fpf16.toml --only gatesim`` ran all twelve runs on
the synthesized netlist from three random starts and from all ones, and
every one passed. Its item for the final netlist cannot run, because
``fpf16`` has no layout yet, and it stands open in ``signoff/pending``.

6 Draws of other seeds
======================

``make LEVEL=fpf16 draws`` ran the mutant groups with seeds 2 to 9 in the
fresh clone, four seeds at a time in two folders. The counts are
``caught/drawn``, with the mutants that the command's own proof found
equivalent after ``+``. The bars are 26 of 30 and 14 of 20.

====  ==============  ==============  ==========
Seed  All             Control         Result
====  ==============  ==============  ==========
2     27/30 +3        19/20 +4        pass
3     28/30 +2        19/20 +2        pass
4     27/30 +1        19/20 +1        pass
5     29/30           19/20           pass
6     29/30           19/20 +3        pass
7     28/30           20/20 +1        pass
8     27/30 +1        17/20           pass
9     24/30 +1        20/20           missed
====  ==============  ==============  ==========

Seven of the eight draws pass both bars. Draw 9 misses the bar of 26 over
all modules by two, as the two-engine draw 9 of run R12 missed it by one.

The survivors of draws 2 to 7, of a draw on the bench before TB-21 and
TB-22, and of the default draw are classified below, by seed, bar (a for
all, c for control) and number. The final draws 2 to 7 left the same
survivors less 2 c 102, which TB-22 now catches, and the default draw
("d") no longer leaves 6. "Not reached" means that no run drove the logic
into the state where the mutant acts, "not observed" that the change never
reached an output that a run judged. A proof marked "two engines" ran on
the source of 1.0, and one named with 16 is its three-engine version on
the source of ``fpf16``, run by ``make mutant-proofs-fpf16`` (27 min 24 s,
every proof and every check that must fail ended as expected).

==========  ===================================  ============================  ====================================
Survivor    Change                               Class and reason              Answer
==========  ===================================  ============================  ====================================
d a 6       rank compare of the solver, bit of   equivalent (see below)        handled apart
            ``rank_next``
d a 11      ``step_q`` of the test controller    equivalent: cleared before    proof ``test_reset`` (R06); the
            without reset                        its first use                 test controller is the same module
                                                                               at three engines, so it carries
                                                                               over unchanged
d c 101,    engine 1's ``plane_b_q`` loaded      equivalent: the returned      proofs ``plane_hold``,
d c 104,    without ``rsp_valid``, and           plane is held for five        ``plane_read`` and
5 c 100     ``plane_c_q`` (engine 1, and         cycles after ``rsp_valid``    ``plane_equiv`` (R06, two
            engine 0 in 5 c 100) loaded in       and read only in them         engines); the hold is proved again
            every cycle                                                        at three engines in
                                                                               ``plane_hold16``; the engine-level
                                                                               proof does not depend on the count
2 a 4       depth wrapper's scan gate of         not observed: changes         open, as R12 2 a 3; survivor
            ``A_MEN`` stuck at 0                 outputs only in scan mode
2 a 5       bit 9 of the singular plane's        equivalent: a singular fit    argued only, as R12 2 a 4;
            constant                             leaves code 3 and its plane   carries over, the engine is
                                                 is not read                   unchanged
2 a 18      capture clock gate 6, test pin       equivalent: the capture       argued only, as R12 2 a 18
            inverted                             register is read only right
                                                 after a read
2 c 94      TEST_CTRL write acts on scan mode    equivalent                    proof ``test_step`` (R12); same
            in every step                                                      module, carries over unchanged
2 c 102     engine 2 ignores the singular flag   not reached: the one window   new check in run ``overlap``
            of its final fit                     with a valid center whose     (below)
                                                 final fit alone is singular
                                                 (case extremes, pixel
                                                 (0, 39)) goes to engine 0
3 a 4       flush schedule's sequence bit read   equivalent                    proof ``input_flush seq`` (R12,
            inverted                                                           two engines, S = 24); proved again
                                                                               at S = 16 in ``input_flush16``
3 a 27      ``flush_short_q`` reset to 1         equivalent                    proof ``input_flush short`` (R12,
                                                                               S = 24); again at S = 16 in
                                                                               ``input_flush16``
3 c 92      engine 2's ``residual_row_q`` left   equivalent: the row index is  argued only, no proof
            at 6 instead of 4 after a sweep      clamped to 4 where it
                                                 selects a row, and every
                                                 other use is gated by
                                                 ``residual_valid_q`` or
                                                 ``accumulate_valid_q``
4 a 13      bit 2 of the split quotient's        not reached: moves the sum    none; survivor, like R12 7 a 22
            registered partial sum stuck at 0    by 2^10, which reaches the    and 8 a 5. The split quotient
                                                 coefficient (bit 39 on) only  exists only with three engines
                                                 within 2^10 of a rounding
                                                 boundary
4 a 19      lower rounding clamp, bit 4 of the   equivalent                    proof ``round_clamp`` (R12);
            value                                                              module alone, carries over
4 a 24      window's head clock gate test pin    not observed: outputs in      open, as R12 4 a 23; survivor
            stuck at 0                           scan mode only
4 c 100     engine 2's row offset steps in       equivalent: the offset is     argued only
            every cycle                          reloaded before every sweep
                                                 and is read only through the
                                                 residuals of the sweep's
                                                 five rows
5 a 28      first failing SRAM, constant bit 0   not reached: needs a failing  open, as R12 5 a 27; survivor
                                                 run whose first failing SRAM
                                                 is a threshold SRAM
6 a 6       split quotient's low addend, bit 7   not reached: needs an exact   none; survivor. Like R12 2 a 15,
            of the power-of-two term stuck at 0  rounding half with a          which TB-10 answers for one lane
                                                 power-of-two D in this lane   and bit; a case for this lane was
                                                 with bit 7 of the scaled      not written. Three engines only
                                                 numerator set
6 c 101     engine 1's entry pass never loaded   equivalent (see below)        new proof ``solver_return16 pass``;
                                                                               R12's ``solver_order`` holds only
                                                                               for two engines
7 a 10      ``win_valid_q`` without reset        equivalent: cleared by the    proof ``window_reset`` (R12, two
                                                 first edge of any reset       engines); proved again on the
                                                                               fpf16 window with three engines in
                                                                               ``window_reset16``
7 a 13      bit 0 of engine 2's pass read as 0   equivalent (see below)        new proof ``solver_return16
            in its rank                                                        rank``
==========  ===================================  ============================  ====================================

Mutants 6 c 101 and 7 a 13 change only the ranks of the solver's
requests. The comparison still orders the pending requests strictly, by
rank and then engine, so the core takes exactly one in every cycle. An
engine requests at most once in 8 cycles, so at most two requests are
ahead of any other, every wait stays within two cycles in any order, and
the return delay hides the order. R12's ``solver_order`` argued instead
that two requests never wait together, which is not true with three
engines (a meeting of three leaves two waiting), so it does not carry over.

The survivors of draws 8 and 9 are the two-engine survivors of run R12
under their new numbers, with two more:

* 8 a 10 (window column constant), 8 a 16 (write data hold path), 8 a 22
  and 9 a 14 (capture clock gates' test pins), 9 a 15 (inverted SRAM
  clock): argued equivalent only, as 8 a 9, 8 a 17 and the clock gate and
  SRAM clock mutants of run R12.
* 8 c 90 (BIST wait constant): open, as in run R12; the specification
  gives only 10 x 512 cycles a slot.
* 8 c 104 (entry pass loaded only without a request) and 9 a 7 (engine
  0's pass bit read as 1 in its rank): equivalent by the argument above for
  6 c 101 and 7 a 13, argued without a proof of their own.
* 9 a 9 (waiting write's parity): proof ``linebuf_wait`` of run R12; the
  line buffer is the same module at three engines.
* 9 a 11 (range check of the solver's scaling): not reached, as in run
  R12.
* 8 c 105 (``pixel_seq_q`` bit 1 held at 0 during an input hold at a row
  start): not reached. The 1.1 bench of run R12 caught it in ``reset_core``
  (a row abandoned by a BIST of slot 0), and the one bench does not, on
  any of the three configurations. The check is the same text in both
  benches, and the cause was not found.
* 9 a 29 (engine 2's ``singular_q`` inverted after ``final_pending_q``):
  new with three engines, not analysed, and no answer.


7 Draws of 1.0 and 1.1 on the one bench
=======================================

``make draws`` and ``make LEVEL=fpf_eco draws`` ran seeds 2 to 11 on the
one bench of commit 8b84082, before TB-21, TB-22 and the new shape of the
``fpf16`` overrun case. They are compared below with the draws after the
change of run R12, as all and control caught.

====  ==============  ==============  ==============  ==============
Seed  1.0, R12        1.0, one bench  1.1, R12        1.1, one bench
====  ==============  ==============  ==============  ==============
2     27, 18          27, 18          27, 19          27, 19
3     27, 20          27, 20          27, 20          27, 20
4     28, 20          28, 20          28, 20          28, 20
5     29, 19          29, 19          29, 19          29, 19
6     30, 18          30, 18          30, 18          30, 18
7     28, 20          28, 20          28, 20          28, 20
8     26, 16          26, 16          26, 18          26, 17
9     25, 20          25, 20          25, 20          25, 20
10    28, 18          28, 18          27, 18          28, 18
11    24, 17          25, 17          24, 17          25, 17
====  ==============  ==============  ==============  ==============

Draw 11 catches one more on both versions (``pix_out_eof`` without a
reset, TB-15), and draw 10 of 1.1 one more (NO_FIT_COUNT decoded without
address bit 4, TB-16). Draw 8 of 1.1 catches one fewer in control logic:
its new survivor is 8 c 105, described in section 6. Draws 9 and 11 still
miss the bar of 26 on both versions. The later bench changes add a
second play of ``extremes`` to run ``overlap`` on every configuration and
touch the three-engine cases; these draws were not repeated on them. The
default draw of both versions on the final bench passed in release run
R15.

8 Not run or not checked
========================

The following were not done or not checked:

* No layout of ``fpf16``: outline, floorplan, spare cells, grid, timing,
  the scan chains' real lengths and the hand-off name check (DR-F4 and
  the hand-off part of DR-F5) belong to its layout.
* Survivor 9 a 29 was not analysed, and 8 c 105 is no longer caught on
  1.1; neither has an answer. 4 a 13 and 6 a 6, rounding cases of the
  three-engine quotient, have no test. 2 a 5, 2 a 18, 3 c 92, 4 c 100, 8 c
  104 and 9 a 7 are argued equivalent without a proof of their own.
* The model refuses two input patterns that the interface specification
  defines (section 4.2): a next-frame pixel that completes a window in the
  cycle of a flush event, and an eof accepted while a flush runs. No case
  covers those two rules.
* The solver's assertions of ``fpf16`` check the waits in every RTL run,
  but the mutant check's netlist has no assertions, so there a late plane
  is caught only where it changes an output.
* The draws of 1.0 and 1.1 were not repeated on the final bench.
