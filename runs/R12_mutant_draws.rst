.. ----------------------------------------------------------------------------
.. R12_mutant_draws.rst  Mutant draws of other seeds and the bench
.. ----------------------------------------------------------------------------

===============================================
R12 Mutant draws of other seeds and the bench
===============================================

1 Run
=====

The mutant check draws 30 mutants over all modules and 20 in control logic
from a seed. The default draw of the sign-off passed its bars on both
versions, but the draws with seeds 2 to 9 did not all pass. Each draw was
run with ``make draws`` (1.0) and ``make draws-eco`` (1.1 on its patched
copy), which run ``signoff run CONFIG --only
lock,design,bench,coverage,mutants --seed N`` in a folder of its own for
each seed and tabulate the caught counts from each run's report. A draw
whose run fails or leaves no readable report is shown as failed. With the
folder of seed 3 missing, the target printed ``3  -  -  FAILED: no
report`` and exited 1.

The draws before the change were run on commit 3fe3e8b. The RTL, the
flow, both layouts and the draw itself were not changed. The bench, the
reference model, the cases and the patches of 1.1 were.

2 Draws before the change
=========================

The caught counts of the draws are listed below, as ``caught/drawn``, with
the mutants that the command's own proof found equivalent after ``+``. The
bars are 26 of 30 and 14 of 20.

====  ==============  ==============  ==============  ==============
Seed  1.0 all         1.0 control     1.1 all         1.1 control
====  ==============  ==============  ==============  ==============
2     20/30 +2        15/20 +2        21/30 +2        16/20 +3
3     22/30 +1        17/20 +2        22/30 +1        18/20 +2
4     26/30 +1        17/20           26/30 +1        17/20
5     28/30           17/20           28/30           18/20
6     27/30           17/20 +4        27/30           17/20 +4
7     27/30           19/20 +2        27/30           19/20 +2
8     25/30 +2        14/20 +2        25/30 +2        15/20
9     20/30 +1        20/20           20/30 +1        20/20
====  ==============  ==============  ==============  ==============

Draws 2, 3, 8 and 9 missed the bar of 26 on both versions. The draws of
1.1 hold the same survivors as those of 1.0, under their own numbers where
the patched register file moved the numbering, except that the command
proved the line buffer's hold gate (1.0 seed 2, number 106) equivalent in
the 1.1 draw of seed 2.

3 Survivors and their answers
=============================

Each survivor of the 1.0 draws is listed below by seed, bar (a for all,
c for control) and number, with the reason why the bench missed it and
the answer. "Not reached" means no run drove the logic into the state
where the mutant acts, "not observed" that the change never reached an
output that a run judged. The checks TB-1 to TB-14 are described in
*Chifeng-FPF design review*, section 5.

3.1 Register port, register file, resets, input unit and line buffer
--------------------------------------------------------------------

=========  ==================================  ==========================  ==========================
Survivor   Change                              Why missed                  Answer
=========  ==================================  ==========================  ==========================
2 a 2      completion term of the port         not observed: the           TB-1
           (``toggles_equal`` inverted)        acknowledge came early and
                                               no check timed it
2 a 13     core reset synchronizer, first      not reached: no pixel in    TB-4
           stage without reset                 the first edges after
                                               rst_n
2 a 25     ``in_valid_q`` without reset        as 2 a 13                   TB-4
3 a 4      flush schedule's sequence bit       equivalent                  proof ``input_flush
           read inverted                                                   seq``
3 a 25     ``~frame_active_q`` stuck at 1      not reached: no sof in a    TB-6
                                               frame after a LINE_WIDTH
                                               write
3 a 27     ``flush_short_q`` reset to 1        equivalent                  proof ``input_flush
                                                                           short``
3 c 95     MARKER_ERRORS clear decode stuck    not observed: the counter   TB-2
           at 1                                was 0 at other writes
4 a 2      reciprocal table bit 4 stuck at 0   not reached: amplitudes     TB-9
                                               under 32 at a decision
                                               limit
4 a 21     core reset synchronizer, first      as 2 a 13                   TB-4
           stage stuck at 1
5 c 90     read data loaded on writes          not observed: no read of a  TB-3
                                               changing register
5 c 103    input's no-fit hand-off stuck at 0  not observed: every         TB-7
                                               overrun met a busy engine
6 c 101    port read data loaded in every      not observed: reg_rdata     TB-1
           cycle                               was read only at the
                                               acknowledge
8 a 17     write data register's hold path     equivalent at the clocks    argued only, no proof;
           stuck at 1 in bit 7                 of the interface            survivor
                                               specification
8 a 24     core reset synchronizer, first      as 2 a 13                   TB-4
           stage stuck at 1
8 c 105    line sequence after a row           not reached                 TB-8
           abandoned by BIST
9 a 4      ``pix_out_eol`` without reset       not reached: rst_n never    TB-5
                                               fell during an eol
9 a 9      waiting write's parity loaded when  equivalent                  proof ``linebuf_wait``
           not blocked
=========  ==================================  ==========================  ==========================

Mutant 8 a 17 changes the write data only while a request waits behind
the core reset that follows scan mode. At the clock periods of the
interface specification the clk side takes the data at most four clk edges
after the port takes the request, before the next reg_clk edge, so no legal
master reaches it. No proof was written.

3.2 Solver, engines, window former and output unit
--------------------------------------------------

=========  ==================================  ==========================  ==========================
Survivor   Change                              Why missed                  Answer
=========  ==================================  ==========================  ==========================
2 a 4      constant bit of the singular plane  equivalent: a singular fit  argued only, no proof;
                                               leaves code 3 and the       survivor
                                               plane is not read
2 a 15     power-of-two addend, lane b         not reached: no exact half  TB-10 (frame 5)
                                               with a power-of-two D
2 a 20     divider's divisor bit 8 stuck at 0  not observed                TB-10 (frame 4)
2 a 21     upper rounding clamp, bit 6         not reached                 TB-10 (frame 1)
2 c 101    window's no-fit hand-off stuck at   not reached: no overrun     TB-11 (frame 2)
           0                                   found its engine free
3 a 16     scale's range check, lane c         not reached: needs D of 3   TB-10 (frame 2)
                                               or less
3 a 20     upper rounding clamp, bit 7         not reached                 TB-10 (frame 1)
4 a 19     lower rounding clamp, bit 4 of the  equivalent                  proof ``round_clamp``
           value
4 c 109    engine 0's ``plane_c_q`` loads      not reached: no request     TB-11 (frame 2)
           without ``rsp_valid``               waited two cycles
5 a 15     leading-zero count for D under 64   not reached                 TB-10 (frame 2)
5 c 100    engine 0's ``plane_c_q`` loads in   equivalent                  proof of run R06
           every cycle                                                     (mutant 104, same
                                                                           change of the module)
6 a 12     numerator sum bit 2                 not observed for large D    TB-10 (frame 2)
6 a 15     divider's remainder bit stuck at 1  not observed                TB-10 (frame 4)
6 a 18     leading-zero constant for D of 16   not reached                 TB-10 (frame 2)
           to 31
6 c 100    solver's entry pass of engine 0     equivalent                  proof ``solver_order``
           never loaded
6 c 111    engine 0's result centre loads      equivalent: read only with  argued only, proof not
           through pass 2                      ``res_valid``               finished; survivor
7 a 9      ``win_valid_q`` without reset       equivalent                  proof ``window_reset``
7 a 22     quotient sum bit 3                  reached only at exact       not answered; survivor
                                               rounding boundaries with
                                               that bit set
8 a 5      rounding constant, bit 2            needs a product within      not answered; survivor
                                               2^-29 of a boundary
8 a 9      threshold bit 4 of an invalid       equivalent: invalid points  argued only, no proof;
           point                               weigh 0                     survivor
8 c 97     as 4 c 109                          as 4 c 109                  TB-11 (frame 2)
8 c 104    entry pass loaded only without a    equivalent                  proof ``solver_order
           request                                                         inverted``
9 a 1      weight interval 1 also taken in     not observed: the default   TB-10 (frame 6)
           interval 0                          weights hide it
9 a 7      rank of engine 0's new request      equivalent: each engine     proof ``solver_return``
                                               still gets its own result
9 a 11     scale's range check, lane a, bit    needs a plane slope of      not answered, likely
           22 stuck at 0                       33,000 depth units per      unreachable; survivor
                                               pixel or more
=========  ==================================  ==========================  ==========================

3.3 Memory BIST, test controller, SRAM wrapper and clock gates
--------------------------------------------------------------

=========  ==================================  ==========================  ==========================
Survivor   Change                              Why missed                  Answer
=========  ==================================  ==========================  ==========================
2 a 3      SRAM wrapper's scan gate of         shows only in outputs in    open: the outputs in scan
           ``A_MEN`` stuck                     scan mode, or after an      mode are not specified;
                                               access in flight at scan    survivor
                                               entry
2 a 5      BIST slot membership                not observed: a passing     TB-12
                                               run never shows which
                                               SRAMs it tested
2 a 18,    capture clock gate's test pin       equivalent: the capture     argued only, no proof;
8 a 20,    inverted or stuck at 1              register is read only       survivors
9 a 15                                         right after a read
2 c 94     scan mode loaded in every step      equivalent                  proof ``test_step``
2 c 104,   first-failure capture               not reached: no run failed  TB-12
3 c 90
2 c 106,   line buffer's hold gate of          equivalent: the enables     argued only; the command
3 a 29     ``A_MEN`` removed                   are low while the hold is   proved it in the 1.1 draw
                                               high                        of seed 2; survivors in
                                                                           1.0
2 c 111    ``op_read`` stuck at 0              not reached: no run failed  TB-12
3 a 3,     slot register and slot membership   not observed                TB-12
3 a 30
3 c 109,   exit reset counter after scan mode  not observed: the length    TB-14
7 a 6,                                         of that reset was never
9 a 12                                         timed
4 a 23     window's clock gate test pin stuck  shows only in outputs in    open, as 2 a 3; survivor
           at 0                                scan mode
4 c 93,    SRAM wrapper's scan gate of         not reached: no run failed  TB-12
4 c 95,    ``A_BIST_MEN``
7 c 94
5 a 27     first failing SRAM 14 reported as   needs a failing run whose   open; survivor
           15                                  first failing SRAM is a
                                               threshold SRAM
8 c 90,    BIST wait constants                 move the end of a run by a  open: the specification
8 c 111                                        few cycles                  gives only 10 x 512
                                                                           cycles per slot;
                                                                           survivors
8 c 96     slot register not updated for the   not observed                TB-12
           second slot
9 a 2      BIST address bit 6 inverted         not reached: no run failed  TB-12
9 a 16     SRAM clock inverted                 equivalent at zero delay    argued only, no proof;
                                                                           survivor
9 a 26     fail flag at the start of a run     not reached: no run failed  TB-12
=========  ==================================  ==========================  ==========================

4 Tests, proofs and their failures
==================================

Each new check failed on the mutants that it answers, rebuilt into the new
bench from the draw's mutated RTL, and on at least one copy of the RTL
broken by hand for it. The first error lines are given below, shortened.

====  ==========================  ==========================================================
Test  Failed on                   First error line
====  ==========================  ==========================================================
TB-1  mutant 2 a 2                ``back-to-back access 0 (write 1) of address 02
                                  acknowledged 120000 ps after its request, expected 200000 ps``
TB-1  mutant 6 c 101              ``reg_rdata changed from 4650 to 0280 without a rising
                                  reg_ack``
TB-1  port without its late       ``... acknowledged 160000 ps after its request, expected
      acknowledge stage           200000 ps``
TB-1  read data loaded at the     ``reg_rdata changed from 0000 to 0400 without a rising
      accept                      reg_ack``
TB-2  mutant 3 c 95; clear        ``after writes to every other address: MARKER_ERRORS:
      decoded from four address   address 0b reads 0000, expected 0003``
      bits
TB-3  mutant 5 c 90               ``MARKER_ERRORS read at cycle 107200 during a pixel per
                                  cycle gave 122, expected 106 +- 2``
TB-3  read data four cycles late  ``... gave 110, expected 106 +- 2``
TB-4  mutants 2 a 13, 2 a 25,     ``MARKER_ERRORS after a pixel without sof at rising edge 2
      4 a 21, 8 a 24; one-stage   after rst_n rose: address 0b reads 0001, expected 0000``
      synchronizer
TB-5  mutant 9 a 4                ``outputs 1 ps after rst_n fell during an output pixel:
                                  valid 0 depth 0000 code 0 markers 0010``
TB-5  ``pix_out_sol`` without     ``rst_n low, yet depth 0000, code 0 and markers 0100``
      reset
TB-5  code not cleared without    ``pix_out_valid low, yet depth 0000, code 3 and markers
      a pixel                     0000``
TB-6  mutant 3 a 25               ``pixel (0, 7) of frame 9 ...: markers 0000, expected 0010``
TB-6  width latched at every sol  ``pixel (1, 7) of frame 3 ...: markers 0010, expected 0000``
TB-7  mutant 5 c 103; no-fit      ``pixel (1, 0) of frame 8 ...: window completed by an overrun
      only for row-2 overruns     left with code 0``
TB-8  mutant 8 c 105              ``window of the overrun pixel (1, 3) after a row abandoned
                                  by BIST mask 1: valid 1 code 0``
TB-8  line sequence stepped back  ``... BIST mask 0: valid 1 code 0``
TB-9  mutant 4 a 2                ``pixel (2, 5) of frame 5 ... code 1 depth 2076, expected
                                  code 0 depth 5904``
TB-9  AMP_MIN compared with >     ``pixel (0, 0) of frame 5 ...: code 3 depth 0, expected code
                                  0 depth 2000``
TB-10 mutants 2 a 21, 3 a 20;     ``pixel (2, 7) of frame 3 ... code 3 depth 0, expected code
      upper clamp 524255          0 depth 3100``
TB-10 mutants 3 a 16, 5 a 15,     ``pixel (1, 12) of frame 4 ... code 3 depth 0, expected code
      6 a 12, 6 a 18              0 depth 6480``
TB-10 leading-one search from     ``pixel (1, 43) of frame 4 ... code 3, expected code 0 depth
      bit 3                       8118``
TB-10 floor in units of 32        ``pixel (1, 26) of frame 5 ... code 0 depth 10073, expected
                                  code 3``
TB-10 mutants 2 a 20, 6 a 15      ``pixel (2, 22) of frame 6 ... depth 10723, expected 10722``
TB-10 last reciprocal bit 1       ``pixel (2, 2) of frame 6 ... depth 8336, expected 8337``
TB-10 mutant 2 a 15               ``pixel (2, 2) of frame 7 ... depth 3627, expected 3624``
TB-10 rounding term 2^38 - 256    ``pixel (2, 7) of frame 7 ... depth 6403, expected 6404``
TB-10 mutant 9 a 1; interval 1    ``pixel (0, 41) of frame 8 ... depth 10924, expected 10925``
      also taken in interval 0
TB-11 output clamp at 16382       ``pixel (7, 6) of frame 3 ... depth 16382, expected 16383``
TB-11 mutant 2 c 101; dispatch    ``pixel (2, 19) of frame 4 ... code 1 depth 325, expected
      ignoring no-fit             code 3``
TB-11 mutants 4 c 109, 8 c 97     ``pixel (0, 28) of frame 4 ... depth 941, expected 925``
TB-11 ``plane_a_q`` loaded        ``pixel (0, 4) of frame 4 ... depth 579, expected 582``
      without ``rsp_valid``
TB-12 mutant 2 a 5                ``BIST_FAIL: address 12 reads 0703, expected 0303``
TB-12 mutant 2 c 104              ``BIST_FAIL_ADDR after a later capture: address 13 reads
                                  8000, expected 8400``
TB-12 mutants 2 c 111, 9 a 26;    ``BIST_STATUS 0001 after 160 captures, expected busy with
      A_BIST_MEN ungated in scan  fail``
TB-12 mutant 3 a 3                ``BIST_FAIL: address 12 reads 0c0c, expected 0303``
TB-12 mutant 8 c 96               ``mask 1010 stopped in slot 3: BIST_FAIL: address 12 reads
                                  0c0c, expected c0c0``
TB-12 highest failing SRAM taken  ``BIST_FAIL_ADDR: address 13 reads 9200, expected 8000``
      first
TB-13 mask 0 leaves done low      ``BIST_STATUS after a start with mask 0: address 11 reads
                                  0000, expected 0002``
TB-14 mutants 3 c 109, 7 a 6,     ``sof at e21 after the write leaving scan mode started a
      9 a 12; exit reset of 13    frame``
      cycles
====  ==========================  ==========================================================

Mutants 3 a 30, 3 c 90, 4 c 93, 4 c 95, 7 c 94 and 9 a 2 were also seen
to fail TB-12.

The proofs added to ``make mutant-proofs`` are listed below. Each stands
beside a check that must fail. The whole target passed in 29 min 27 s.

=====================  ===============================  ============  ===============================  ===================
Proof                  What it shows                    Result        Check that must fail             Result
=====================  ===============================  ============  ===============================  ===================
``test_step``          scan mode commands never meet    PASS, 13 s    request toggle left free         fails at step 79
                       a shift or capture step (2 c 94)
``input_flush seq``    sequence bit read inverted is    PASS, 74 s    bit inverted only where the      fails at step 32
                       read right (3 a 4)                             flush event reads it
``input_flush short``  ``flush_short_q`` reset to 1     PASS, 81 s    ``flush_short_q`` never loaded   fails at step 32
                       is loaded before use (3 a 27)
``linebuf_wait``       waiting parity taken a cycle     PASS, 1 s     parity inverted                  fails at step 56
                       early is the same (9 a 9)
``round_clamp``        value bits 0 to 18 read as 0 in  PASS, 1 s     bit 19                           fails at step 0
                       the lower compare (4 a 19)
``window_reset``       ``win_valid_q`` cleared by the   PASS, 63 s    ``turn_q`` without reset         fails at step 4
                       first edge of any reset (7 a 9)
``solver_order``       engine 0's entry pass never      PASS, 3 s     entry moments not loaded         fails at step 2
                       decides the order (6 c 100,      and 2 s
                       8 c 104)
``solver_return``      each engine gets its own result  PASS, 74 s    entry moments not loaded         fails at step 11
                       (9 a 7)
=====================  ===============================  ============  ===============================  ===================

The two ``input_flush`` miters hold the data inputs at 0 to keep the
threshold multiplier out, and ``input_cones.ys`` checks that those inputs
reach only the depth word and the threshold. The solver proofs assume that
the requests of one engine are at least 8 cycles apart, which the slot table
gives. ``test_step`` also fails, as it must, on a mutant that treats a
SCAN_IN write outside scan mode as a shift (step 59).

5 Draws after the change
========================

The bench was final at commit a332ca2, and the draws were run again on it
with ``make draws`` and ``make draws-eco`` for seeds 2 to 11. Seeds 10 and
11 were run here for the first time, after the bench was final, and were
not used to write any test. The counts are listed below as before.

====  ==============  ==============  ==============  ==============
Seed  1.0 all         1.0 control     1.1 all         1.1 control
====  ==============  ==============  ==============  ==============
2     27/30 +2        18/20 +2        27/30 +2        19/20 +3
3     27/30 +1        20/20 +2        27/30 +1        20/20 +2
4     28/30 +1        20/20           28/30 +1        20/20
5     29/30           19/20           29/30           19/20
6     30/30           18/20 +4        30/30           18/20 +4
7     28/30           20/20 +2        28/30           20/20 +2
8     26/30 +2        16/20 +2        26/30 +2        18/20
9     25/30 +1        20/20           25/30 +1        20/20
10    28/30 +1        18/20 +2        27/30 +1        18/20 +2
11    24/30 +2        17/20           24/30 +2        17/20
====  ==============  ==============  ==============  ==============

Seven of the eight draws 2 to 9 pass both bars on each version. Draw 9
misses the bar of 26 by one on both versions, with 25 of 30. Its five
survivors are 9 a 7 and 9 a 9, proved equivalent above, 9 a 15 and 9 a 16,
argued equivalent without a proof, and 9 a 11, which no test reaches. The
command's own proof, run for about a minute on the whole design, decides
none of them, so they count against the bar.

Of the new draws, seed 10 passes and seed 11 misses the bar with 24 of 30
on both versions. Its survivors over all modules are these:

* bit 2 of the solver's entry passes stuck at 0 in the rank of a waiting
  request;
* ``pix_out_eof`` without a reset. TB-5 resets during output pixels with
  eol or sol, and checks the outputs under rst_n only at falling clk edges,
  after the first rising edge has cleared them. No run asserts rst_n
  during the last pixel of a frame, so the missing reset of eof, and
  likewise of sof, is not seen. This is a gap of TB-5;
* the test controller's root clock gate inverted in its pulse step;
* quotient sum bit 3 stuck at 0, a rounding case like 7 a 22;
* a capture clock gate's test pin stuck at 1, as 8 a 20;
* a constant bit of the scale's saturated value.

Apart from ``pix_out_eof``, these were not analysed.

In control logic seed 11 leaves the scan exit condition stuck at 0, BIST's
start stuck at 1 in the load of ``remaining_q`` and engine 1's singular
flag after the final fit inverted, also not analysed.

Seed 10 of 1.1 left a survivor in the new logic of the change: NO_FIT_COUNT
decoded without address bit 4, so that a write or read of 0x1F also reaches
it. No run accesses 0x1F while NO_FIT_COUNT is not 0. The draw passes its
bars, but this is a gap of the 1.1 bench.

6 Bench time and coverage
=========================

The simulated time of the runs that changed is given below. The other
runs are unchanged.

==========  =============  =============
Run         Before         After
==========  =============  =============
small       51 us          238 us
overrun     892 us         926 us
registers   1.34 ms        1.45 ms
reset_core  797 us         908 us
sparse      361 us         868 us
overlap     2.57 ms        2.76 ms
bist        1.47 ms        1.67 ms
scan        1.05 ms        1.05 ms
==========  =============  =============

The twelve runs took 9.8 s together on RTL before (sign-off figure
``rtl_simulation_s`` of the seed 2 draw on a loaded machine) and 9.5 s
after, under the same load. Coverage rose on 1.0 from 99.0% of lines (1,188
of 1,200) and 98.7% of branches (457 of 463) to 100% of lines and 99.8% of
branches (462 of 463), and on 1.1 from 99.0% and 98.8% to 100% and 99.8%
(482 of 483). The gate simulations of every run on the synthesized and
final netlists of both versions passed in release run R13.

7 Not checked
=============

The following were not done or not checked:

* Proofs for the survivors argued equivalent (2 a 4, 6 c 111, 8 a 9, 8 a
  17, the capture clock gates' test pins, the line buffer's hold gate and
  the inverted SRAM clock). The proof of 6 c 111 was attempted and did not
  finish in 420 s, while its check that must fail did fail.
* Tests for 7 a 22 and 8 a 5 (rounding cases about 2^-29 likely per
  coefficient), 9 a 11 (a plane slope that three-point fits do not reach;
  larger point sets were not searched) and 5 a 27 (a failing BIST run whose
  first failing SRAM is a threshold SRAM).
* 2 a 3 and 4 a 23 change outputs only in scan mode, where the
  specification leaves the outputs free. 8 c 90 and 8 c 111 move the end
  of a BIST run by a few cycles, and the specification gives only 10 x 512
  cycles per slot.
* The counters of 1.1 are checked after the first case of each run, not
  after the second cases (``thresholds``, ``limits``, ``extremes``).
* Seeds 10 and 11 show the gaps named in section 5. The bench was not
  changed after them.
