.. ----------------------------------------------------------------------------
.. R06_mutants.rst  Surviving mutants of the sign-off mutant check
.. ----------------------------------------------------------------------------

==================================================
R06 Surviving mutants of the sign-off mutant check
==================================================

1 Run
=====

The mutant check of the whole sign-off run left five survivors of its draw,
three of the 30 mutants over all modules and two of the 20 in control logic.
Each was traced to a state or sequence that no run reached, or shown to be
unobservable. Three new checks went into the testbench, and the other three
mutants were proved equivalent with the open formal tools (SBY with ABC's
PDR, ABC's signal correspondence and ``dprove``, and Yices for the checks
that must fail). ``make mutant-proofs`` runs every proof from
``tests/formal`` in about ten minutes. The RTL and the draw are unchanged.

The survivors are listed below, numbered as the command numbers them.

======  ===========================================================  ===============
Number  Change                                                       Answer
======  ===========================================================  ===============
4       engine 1: ``sweep_pass_q[0]`` read as 0 in the test           new check in
        ``sweep_pass_q == 2'd0`` that loads ``singular_q``            ``registers``
9       test controller: ``step_q`` has no reset                      proved
                                                                      equivalent
10      register file: ``frame_count_q[12]`` stuck at 0               new check in
                                                                      ``overrun``
101     engine 1: ``plane_b_q`` loads when ``rsp_valid`` is low       proved
                                                                      equivalent
104     engine 1: ``plane_c_q`` loads in every cycle                  proved
                                                                      equivalent
======  ===========================================================  ===============

2 Mutants answered by tests
===========================

2.1 Mutant 4, singular flag of the plain fit
--------------------------------------------

With the bit read as 0, the flag of the first reweighted fit replaces the
flag of the plain fit instead of joining it, so a singular plain fit is
forgotten. The weights of passes 1 and 2 never exceed the plain fit's 15, so
their weight sum and determinant never exceed the plain fit's. With constant
parameters a singular plain fit therefore makes every later fit singular, and
the mutant changes nothing. It shows only when MIN_SUPPORT or DET_FLOOR is
lowered between the plain fit and the first reweighted fit of one window, and
no run wrote a parameter during a stream.

The ``registers`` run now plays the small case under MIN_SUPPORT 511, which
no weight sum reaches, and lowers it to 90 and raises it again 37 times
while the case plays. Each lowering is requested a few cycles after a
window's plain fit has returned (slot cycle 17), at offsets that step
through the slot. Every window is judged from the slot timing of *Chifeng-FPF
specification*, section 7.1: a window whose plain fit returned before any
write was in flight must leave with code 3, one whose three fits all fell
under 90 must match the case, and any other may give either. In a typical
run 38 windows were held to code 3, 7 to the case and 141 were free, and 19
to 21 of the lowerings came within four cycles of a fitted window's plain
fit, which the run requires to be more than 0.

2.2 Mutant 10, FRAME_COUNT bit 12
---------------------------------

Bit 12 is first set by the 4,096th frame, and no run ended more than a few
frames. The ``overrun`` run now clears the counters and sends 4,100 frames
of W = 8 and H = 3, the smallest that *Chifeng-FPF interface specification*,
section 4.1 allows, with one pixel in every cycle. Every pixel but the first
is then an overrun, and each eof restarts the flush, so the outputs of the
burst are not judged. The run reads FRAME_COUNT 4,100, OVERRUN_COUNT
saturated at 0xFFFF and no marker error, and after the last flush has left,
one frame at full spacing whose outputs are judged, and FRAME_COUNT 4,101.

2.3 Failure on the mutated RTL
------------------------------

Each check was run once on a copy of the RTL with the mutation made by hand
(engine 1 alone for mutant 4), and failed. The first error lines were these:

.. code-block:: text

   mutant 4, registers: ERROR at 1298044.910 ns, cycle 155772: pixel (3, 2) of frame 3
     completed at cycle 155705: code 0 depth 5798, expected code 3 depth 0
   mutant 10, overrun: ERROR at 877871.289 ns, cycle 105349: after 4,100 frames of one
     pixel per cycle: FRAME_COUNT: address 0c reads 0004, expected 1004

2.4 Run times
-------------

The burst adds 98,400 cycles to the ``overrun`` run and the support changes
about 6,000 cycles to ``registers``. The times of one start are given below,
from the sign-off check of the netlists on the current layout (24 of 24
items passed).

===========  =========  =============  ==============  ==============
Run          Simulated  RTL            Synthesized     Final netlist
===========  =========  =============  ==============  ==============
overrun      892 us     0.87 s         6.3 to 7.1 s    11.4 to 11.9 s
registers    1.34 ms    0.73 s         7.1 to 8.0 s    17.8 to 19.1 s
reset_core   797 us     0.64 s         6.0 to 7.2 s    11.6 to 12.4 s
===========  =========  =============  ==============  ==============

All twelve runs took 7.8 s together on the RTL.

3 Proofs
========

3.1 Mutant 9, test controller step without reset
------------------------------------------------

Without its reset, ``step_q`` keeps stepping while the controller is held in
reset, and from any step it reaches STEP_HOLD or STEP_IDLE within two clock
edges. The controller's reset comes through the reset synchronizer, which
holds it for at least two ``clk`` edges, and the write strobes that start a
shift or capture stay low for one more cycle after it ends. The step is
therefore idle, or in STEP_HOLD, which changes nothing, before any command
can arrive.

The proof compares the test controller with its mutant on one set of inputs,
with the reset synchronizer and the register file that makes the strobes,
from any power-up state and under any sequence of ``rst_n``, port requests
and resets. ABC's PDR proved every output equal. A second proof with the
synchronizer replaced by any reset of at least two cycles also passed, and
a reset of one cycle gave a counterexample at step 2, as it must.

The ``reset_core`` run also gained a check for the reset in scan mode:
``rst_n`` in each cycle of a SCAN_IN write in scan mode, 39 offsets, after
which TEST_CTRL, SCAN_OUT and SCAN_IN read their reset or written values and
a THR_SCALE write must read back, which needs the core clock. It catches a
step register that holds its value through the reset, which stops the core
clock (``THR_SCALE written after rst_n at 50698 ps into a scan shift: address
02 reads 0a00, expected 3007``), but not the mutant of the draw.

3.2 Mutants 101 and 104, plane registers of engine 1
----------------------------------------------------

Mutant 101 loads ``plane_b_q`` in every cycle without ``rsp_valid`` and holds
it in the cycle with it, and mutant 104 loads ``plane_c_q`` in every cycle.
The solver writes an engine's plane up to two cycles before its
``rsp_valid`` and keeps it until that engine's next result. The engine reads
``plane_c_q`` only while the row offset is formed (``offset_valid_q`` or
``residual_valid_q``, the five cycles after the response) and ``plane_b_q``
only in the residual stage. In those cycles both mutated registers hold the
plane of the last response, so the mutants differ only where nothing reads
them.

The argument was checked in three steps, each a proof with a check beside
it that must fail:

1. Plane hold. On the window former, both engines and the solver, with
   every other input free and the solver's datapath cut to a free value, PDR
   proved that after ``rsp_valid`` in cycle r no new plane arrives in cycles
   r + 1 to r + 5 and no ``rsp_valid`` in r + 1 to r + 6 (184 s). The same
   property with the second gap widened to 8 cycles fails at step 70, where
   the final plane of one window and the first of the next are 8 cycles
   apart.
2. Registers where read. In the same design, registers that load as the
   mutants do were proved equal to ``plane_b_q`` in every cycle with
   ``residual_valid_q`` and to ``plane_c_q`` in every cycle with
   ``offset_valid_q`` or ``residual_valid_q`` (221 s). The same assertions
   one cycle earlier fail at step 23.
3. Engine equivalence. The fit engine was compared with each mutant in a
   two-copy miter with shared inputs. The plane hold of step 1 is built into
   the inputs rather than assumed: within the hold, ``rsp_valid`` is masked
   and the held plane replaces ``rsp_plane``. Every output port is asserted
   equal in every cycle after reset, together with invariants that say where
   the copies may differ (the mutated register outside the hold, and the
   residual, weight and row registers only in cycles whose valid bits mark
   them as not consumed). The multipliers and the weight table are cut to
   free values, and both copies take the same value whenever the inputs of
   the cut logic are equal. ABC first merged the registers that are equal in
   both copies (``scorr``) and then proved the rest with ``dprove``. With the
   hold shortened, the same miter without the invariants fails on an output.

   The results are listed below.

   ======  ==================  ============  ==================  ======================
   Mutant  Latches after       Proof         Hold shortened to   Shortened hold
           merging (of 2,727)
   ======  ==================  ============  ==================  ======================
   101     1,094               proved, 42 s  r + 1 to r + 4      fails at step 13, 53 s
   104     0                   proved, 6 s   r + 1 to r + 3      fails at step 46, 17 s
   ======  ==================  ============  ==================  ======================

   The proof runs ABC directly on the model that SBY would write, because
   SBY's ABC engine accepts no ``dprove`` and reports an unknown result when
   every output is reduced to a constant.

The engine's own clock gate feeds only the window register, so the proofs
take one step per edge of the core clock. Scan mode, BIST and the register
port reach the engines only through that clock, ``scan_mode`` and the
parameters, which the proofs leave free.

4 Result
========

The mutant check was run again with the new checks (``signoff run
signoff/fpf.toml --only lock,design,bench,coverage,mutants``). Every item
passed, with these lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 39 s
   PASS  coverage     3 of 3 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 155 s
           note: survivor 9 (all): rtl/fpf_test.sv:59: u_test.step_q is never reset
           note: survivor 101 (control): ... plane_b_q
           note: survivor 104 (control): ... plane_c_q

The caught counts before and after are given below.

==============  ==================  ==================  =====
Draw            Before              After               Bar
==============  ==================  ==================  =====
all             27 of 30, 1 proved  29 of 30, 1 proved  26
                equivalent          equivalent
control         18 of 20            18 of 20            14
==============  ==================  ==================  =====

The three survivors left are those proved equivalent above. The command's
own proof, from a start of zeros and about a minute on the whole design,
decides none of them. Line coverage stayed at 99% (1,188 of 1,200) and
branch coverage at 98.7% (457 of 463).

5 Not checked
=============

The proof of mutants 101 and 104 rests on the plane hold of step 1, proved
on the window former, both engines and the solver with the solver's
datapath cut. Its invariants are proved by signal correspondence and
``dprove``, not shown inductive on their own. A plain miter of the whole
engine against each mutant was not tractable: the bounded check reached
only step 6 in 20 minutes, and induction did not finish. The stitched
netlist was not considered, since a scan capture from a shifted-in state can load any
register and the mutants are changes of the RTL. With random initial values
before the first reset, the RTL runs stop at the SRAM wrapper's enable
assertion in any run, before and after this change.
