.. ----------------------------------------------------------------------------
.. design_review.rst  Review findings on the plan and their fixes
.. ----------------------------------------------------------------------------

==========================
Chifeng-FPF design review
==========================

1 Scope
=======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it. A second
review of the plan followed with six more cases. Every finding below held for
the plan as it stood. The fix is now part of *Chifeng-FPF specification* or
*Chifeng-FPF interface specification*, and the last column names the
testbench run (``+test=NAME``) or flow run that covers it.

2 First review
==============

The findings of the first review are listed below.

=====  ========  ===============================  ==============================  =========================
ID     Severity  Failing case                     Fix                             Covered by
=====  ========  ===============================  ==============================  =========================
DR-1   serious   Scan access hung at the first    The whole access path is        ``scan`` on RTL and on
                 SCAN_IN write, because the       unchained and on the ungated    the stitched netlist;
                 clk side of the handshake sat    clock, only the configuration   the scan shift script
                 behind the root clock gate, and  registers are chained, and      of the layout flow
                 leaving scan mode restarted the  leaving scan mode resets the
                 pipeline from the shifted data.  core for 16 cycles.
DR-2   serious   A reset of one domain after an   Either reset clears the         ``reset_core``,
                 odd number of transfers left     handshake on both sides, each   ``reset_port``,
                 the toggles unequal, so the      synchronized into its own       ``reset_both``
                 last write was replayed or a     clock, and a held request is
                 spurious acknowledge was sent.   served once after both end.
DR-3   serious   A frame that followed the flush  The flush runs on its own       ``wide``, ``overlap``,
                 closely lost up to 1,281         schedule and the next frame is  ``small``
                 pixels.                          accepted during it.
DR-4   serious   The last columns of a line       Latency is counted from the     every streaming run
                 share their last window pixel,   event that completes the        checks each pixel's
                 so a latency counted from it     window in stream order.         latency
                 could not be equal.
DR-5   serious   A solver taking one request per  With two engines the solver     trial synthesis in
                 cycle was about 31,000 cells.    takes one request every two     *Chifeng-FPF run table*
                                                  cycles and shares its
                                                  multipliers.
DR-6   serious   A dropped early pixel shifted    An overrun keeps its position   ``overrun``
                 the rest of its line.            and leaves with code 3.
DR-7   serious   ``A_BIST_EN`` could change next  BIST entry stops the pixels     ``bist``, with the
                 to a line-buffer access.         and holds both enables low a    assertion in the SRAM
                                                  cycle on each side.             wrapper
DR-8   minor     An inclusive reading of the      An overrun is a pixel fewer     ``workload`` (no overrun
                 overrun rule dropped every       than S cycles after the         at exactly 24 cycles),
                 second pixel at full rate.       previous one.                   ``overrun``
DR-9   minor     The BIST loads each active       The grid over the macros is     own IR and current
                 macro 40 times more than the     also analysed with the BIST's   density run with one
                 stress run.                      activity.                       slot under BIST
DR-10  minor     The planned SRAM clock skew      Both the skew and delay cells   slow and fast hold
                 alone left about 0.2 ns of       on the shared address and data  reports on the SRAM
                 hold into the macros.            nets.                           pins after the tree
=====  ========  ===============================  ==============================  =========================

3 Second review
===============

The cases of the second review are listed below. All six held for the plan.

=====  ========  ===============================  ==============================  =========================
ID     Severity  Failing case                     Fix                             Covered by
=====  ========  ===============================  ==============================  =========================
DR-11  serious   Flush events counted as events   Overrun spacing is measured     ``small`` (frame gap of
                 for the overrun rule, so a       from the previous input pixel   34 cycles), ``overlap``
                 legal next frame 34 cycles       only.
                 after eof was all overruns.
DR-12  serious   Restarting the line slot at      ``line_seq`` continues across   ``small`` (H = 6 and 5),
                 sof let the next frame replace   frames, so the next frame's     ``workload`` frame of six
                 a row that the flush still       row 0 replaces the oldest row.  lines
                 needed when H is not a multiple
                 of 4.
DR-13  serious   A next-frame write could meet a  A write waits one cycle when a  ``sparse`` (252 writes
                 flush read on one SRAM, and      read of its bank parity is at   wait), ``overlap`` (pixel
                 pixel (2, 0) could shift the     the pins; columns 0 and 1 go    (2, 0) between the last
                 window before the last flush     to a head register and the      two flush events)
                 window was handed over.          last flush events do not
                                                  change the window.
DR-14  serious   Unit weights in the plain fit    Valid points of the plain fit   model unit tests (corner
                 made one support and floor       have weight 15.                 and L cases); ``workload``
                 unable to serve all three fits,
                 so a flying pixel on an L of
                 three points was passed.
DR-15  serious   With case analysis on the BIST   The ``bist`` mode holds only    timing of mode ``bist``
                 enable in both fast modes, the   scan mode, so these paths are   in the sign-off run
                 path to ``A_BIST_EN`` was never  timed at 8.333 ns.
                 timed at 120 MHz.
DR-16  serious   ``reg_rst_n`` asserting next to  Both sides are cleared          ``reset_port``
                 a write strobe could load some   synchronously through their
                 bits of a register and not       own synchronizers, and the
                 others.                          request registers stay
                                                  unchanged meanwhile.
=====  ========  ===============================  ==============================  =========================

4 Review of change 1.1
======================

The interface change and the change plan of version 1.1 (the decision
counters, *Chifeng-FPF specification*, section 13) were reviewed before
their RTL was written, by a reviewer who had not written them. The reviewer
worked through a clear meeting a count, saturation, each reset in mid-frame,
scan shift over the new flip-flops, and the wires from the output unit to
the register file. The findings are listed below.

=====  ========  ===============================  ==============================  =========================
ID     Severity  Failing case                     Fix                             Covered by
=====  ========  ===============================  ==============================  =========================
DR-17  serious   The plan kept the 1.0 clock      The frozen comparison keeps     frozen check of the
                 tree and placement, yet added    ports, pins, pin order,         change's sign-off run
                 sinks and buffers to the tree    outline, placement and clock
                 and removed the old read         tree, and excepts by name only
                 multiplexer, so a frozen         the new flip-flops, the new
                 comparison could not pass.       clock buffers and the removed
                 Taking out all fill could        gates. Fill is put back where
                 rename fill along whole rows.    no new cell stands, and the
                                                  comparison does not count it.
DR-18  serious   65,535 fitted pixels take 1.57   The three counters share one    ``registers`` (NO_FIT_COUNT
                 million cycles, so no short      saturating incrementer, so the  saturated by overruns);
                 bench run can saturate           burst of code-3 pixels          mutants on the patched
                 REPLACED_COUNT or OUTLIER_COUNT  exercises the saturation of     RTL
                 and a mutant of their            all three.
                 saturation would survive.
DR-19  minor     The new buffer was planned on    The new buffer hangs on         clock-tree report and
                 the net that feeds the leaf      ``clknet_6_6_0__000307_``, so   fast-corner hold of the
                 buffers, one buffer too low for  the new flip-flops lie as deep  change's layout
                 the stated depth.                as OVERRUN_COUNT.
DR-20  minor     The reset and scan-enable nets   Each tree gets a new buffer on  fanout check of the
                 at the counters carry eight      the nearest net with room and   sign-off run; recovery
                 pins, so joining them would      six leaf buffers of its own.    and shift timing
                 break the fanout limit or make
                 repair split 1.0 nets.
DR-21  minor     The clear and read windows were  The interface specification     ``registers``, clear and
                 not given at the ports, so a     gives them by the clk edges     read during the code-3
                 bench could not predict them     after the reg_clk edge that     burst
                 with outputs every cycle.        takes the request.
DR-22  minor     Software cannot tell 1.0 from    The integration notes say so;   not testable at the
                 1.1: the ID stays, and 0x0D to   the ID is kept because nothing  ports
                 0x0F read 0 after reset in       else at the ports may change.
                 both.
DR-23  minor     Two section references of the    Corrected.                      not applicable
                 interface specification
                 pointed to the wrong sections.
=====  ========  ===============================  ==============================  =========================

5 Bench gaps found by mutant draws
==================================

The mutant check of the sign-off run draws its sample from a seed. The
default draw passed its bars, but draws with seeds 2 to 9 on versions 1.0
and 1.1 left survivors in logic that no run exercised or observed, and four
of the eight draws of each version missed the bar of 26 of 30 (run R12).
Each gap was closed by testing the behaviour that the specifications
state, not the single mutant, and the statements that a test needed were
added to *Chifeng-FPF interface specification*. The new checks are listed
below with the run that holds them.

=====  ==================================  ====================================  ==============
ID     Behaviour that was not tested       Check added                           Run
=====  ==================================  ====================================  ==============
TB-1   The acknowledge and read data of    48 back-to-back accesses, each        ``registers``,
       the register port, cycle by cycle   acknowledged exactly five reg_clk     every run
                                           periods after its request
                                           (section 5.1); reg_rdata may change
                                           only where reg_ack rises
TB-2   A counter clear decoded from the    every counter made nonzero, every     ``registers``
       wrong address                       other address written, then each
                                           counter cleared alone
TB-3   A counter read while it counts      MARKER_ERRORS read during stray       ``overrun``
                                           pixels in every cycle, each read
                                           within two of the count at its
                                           sampling edge
TB-4   The first pixel after rst_n         one pixel at edge 1 to 4 after        ``reset_core``
                                           rst_n rises; taken from edge 3 on
                                           (section 3)
TB-5   rst_n during an output pixel, and   rst_n falling between edges while a   ``reset_core``,
       the outputs while no pixel is sent  pixel with eol or sol is sent; every  every run
                                           output 0 at once, and depth, code
                                           and markers 0 whenever
                                           pix_out_valid is low (sections 3
                                           and 4.5)
TB-6   A sof inside a frame after a        LINE_WIDTH written in a frame, then   ``registers``
       LINE_WIDTH write                    a stray sof in row 2
TB-7   An overrun whose window finds an    late pixel, so the overrun finds      ``registers``,
       engine free                         its engine idle and still leaves      ``overlap``
                                           code 3 (section 4.2)
TB-8   A row abandoned by BIST             BIST with mask 0, then slot 0 only,   ``reset_core``
                                           abandons a frame in row 2; an
                                           overrun in the next frame leaves
                                           code 3
TB-9   The threshold over the whole        case ``thresholds``: THR_SCALE 1 to   ``small``
       amplitude range and every scale     0xFFFF, AMP_MIN 0 to 100, amplitude
                                           0 to 4095, outliers at the last
                                           offset that passes and one beyond
TB-10  The solver at its limits            case ``limits``: clamp edges of the   ``sparse``
                                           plane, determinants of 1 to 64,
                                           just under each floor, a reciprocal
                                           just below an integer, exact halves
                                           of the rounding, interval weights of
                                           disjoint bits
TB-11  Depth and threshold at their ends,  case ``extremes``: depths 0 and       ``overlap``
       and fits that meet in the solver    16383, THR_SCALE 0xFFFF, output
                                           clamp, pixels 40 cycles apart
TB-12  Which SRAMs a BIST run tests, and   scan mode entered late in element 1   ``bist``
       the fail mask, first failure and    of a slot stops the run, so the
       status of a failing run             first read of element 2 fails in
                                           the slot's four SRAMs (section 6);
                                           masks 1011, 0110, 1100, 1000 and
                                           1010 stopped in its second slot
TB-13  A start with mask 0                 done without fail, every result 0     ``bist``
TB-14  The length of the core reset        a sof at each edge e20 to e25 after   ``scan``
       after scan mode                     the write leaving scan mode; taken
                                           from e23 (section 7)
=====  ==================================  ====================================  ==============

The bench became one bench for ``fpf``, ``fpf_eco`` and ``fpf16``, and
the draws with seeds 10 and 11 and the three-engine runs (run R14) added
the checks below.

=====  ==================================  ====================================  ==============
ID     Behaviour that was not tested       Check added                           Run
=====  ==================================  ====================================  ==============
TB-15  rst_n during the output pixel of    rst_n falling while a pixel with eof  ``reset_core``
       eof and of sof                      is sent, then one with sof; every
                                           output 0 at once (section 3)
TB-16  Unmapped addresses while the        frames give known counts of every     ``registers``
       counters hold counts                code, then every unmapped address is
                                           written and read: it reads 0 and
                                           every counter keeps its count
TB-17  The decision counters after a       counters cleared before each further  every run that
       run's further cases                 case and checked against its counts   plays two
                                           file and the pixels sent              cases
TB-18  The stress run's rate               every input exactly S after the       ``workload``
                                           previous, the outputs spanning
                                           exactly (n - 1) S cycles
TB-19  The first flush output of a frame   observed first flush output against   every run
                                           eof + S + 67, as the case states
TB-20  Solver requests that meet, three    cases ``three_requests`` and          ``small``,
       engines                             ``two_requests``, every output        ``sparse``
                                           judged at its cycle; the waits are
                                           checked by the solver's assertions
TB-21  Engine 1's pass-0 request meeting   ``fpf16`` case ``overrun``: a next    ``overrun``
       engine 2's pass-1 request           frame whose overruns bring it into
                                           the running flush (interface
                                           specification, section 4.2)
TB-22  A final fit singular on every       ``extremes`` played again after       ``overlap``
       engine                              frames that move the engine turn, so
                                           that window (0, 39) meets each
                                           engine
=====  ==================================  ====================================  ==============

The two overlap rules of the interface specification, section 4.2, the
survivors that no test reached (a row abandoned at a row start, a first
failure in a threshold SRAM, the end cycle of a BIST run) and the solver's
rounding and range cases that random data reaches about once in 2^29
(*Chifeng-FPF specification*, section 7.3) added the checks below (run
R23).

=====  ==================================  ====================================  ==============
ID     Behaviour that was not tested       Check added                           Run
=====  ==================================  ====================================  ==============
TB-23  A next-frame pixel that meets a     cases ``lost_first``,                 ``overlap``
       flush event, and an eof while a     ``lost_middle``, ``lost_last``,
       flush runs                          ``cut_first``, ``cut_middle``,
                                           ``cut_last``, ``cut_lost`` and
                                           ``cut_width`` at 24 and 16 cycles;
                                           every output, the counters and
                                           STATUS against the model (section
                                           4.2)
TB-24  A row abandoned by BIST at each     frames exactly on one plane,          ``reset_core``
       column and line sequence number,    abandoned at columns 0, 1, 3, 5, 6
       with stale centers that a fit       and 7 with every bit of the row's
       would take                          sequence number both ways, by a
                                           whole slot run or a hold of one
                                           cycle; an overrun in each of rows 0
                                           to 3 of the next frame leaves code 3
                                           and the pixel beside it passes with
                                           its depth (section 4.2)
TB-25  A BIST failure first seen in a      four rows of depth 0 after rst_n,     ``bist``
       threshold SRAM                      thresholds above 0 in one bank only,
                                           scan mode entered in element 0 of
                                           each slot; BIST_FAIL and
                                           BIST_FAIL_ADDR name SRAM 8 + 2 x
                                           slot + bank (section 6)
TB-26  The cycle at which a BIST run ends  start and BIST_STATUS reads at        ``bist``
                                           reg_clk edges 0.5 ns clear of clk;
                                           busy one edge before T + 5,128 n + 7
                                           and done at it, for 1, 2 and 4
                                           slots, as near as the two clocks
                                           allow (section 6)
TB-27  A coefficient within 2^-29 of a     case ``rounding``, frame 2: second    ``small``
       rounding edge                       fits within 2^10 of an edge of the
                                           product, above and below, in each
                                           lane, with a point that one unit of
                                           error moves between weights 5 and 0
TB-28  A numerator that overflows the      case ``rounding``, frame 1: three     ``small``
       alignment, D below 128              points of D = 125 whose numerator
                                           has bit 22 set, in each lane and
                                           sign, clamped and replaced
=====  ==================================  ====================================  ==============

Mutants that change no output under any input were proved in
``make mutant-proofs``, each beside a check that must fail. The survivors
left after these checks, and the reason for each, are listed in runs R12 and R23.

6 Review of the speed grade fpf16
=================================

The plan of the speed grade ``fpf16`` (*Chifeng-FPF specification*,
section 14) was reviewed before its source was built, by a reviewer who
read the requirements, the plan, the released specification and the RTL
and worked the three-engine cases by hand, without simulation. The
dispatch, the flush at 16 cycles and the solver's order of service held
when read cycle by cycle. The findings are listed below.

=====  ========  ===============================  ==============================  =========================
ID     Severity  Failing case                     Fix                             Covered by
=====  ========  ===============================  ==============================  =========================
DR-F1  serious   The limits of ``fpf`` reject     ``fpf16`` has limits of its     function sign-off of
                 three engines: a ceiling of      own: 155,200 cells, at most     ``signoff/fpf16.toml``,
                 68,000 cells against 77,600,     16 cycles per pixel, and no     ``workload`` prints
                 24 cycles per pixel, which a     outline until its RTL freeze.   16.0 cycles per pixel
                 part that never ran faster                                       (run R14)
                 would pass, and the 1.0
                 outline.
DR-F2  serious   The released RTL with three      The source is the released RTL  ``registers`` reads the
                 engines is neither 1.1 nor a     with the 1.1 patch and a patch  ID and the counters
                 new part: it reads 0 at 0x0D     of its own (engines, ID 0x4616  after reset on RTL and
                 to 0x0F and the ID of 1.0, and   and top ``fpf16``); trial       netlist; trial
                 the size rests on an older       synthesis repeated on it.       synthesis in run R14;
                 netlist.                                                         the 1.0 and 1.1 DEFs
                                                                                  rebuilt unchanged in
                                                                                  run R15
DR-F3  serious   The bench and every case were    The bench takes spacing and     every run of the bench
                 timed for 24 cycles: the first   engine count from the           on ``fpf16``, cases
                 flush output leaves at eof + 83  configuration, and the model    written at S = 16 with
                 at S = 16, not eof + 91, and a   writes the cases at S = 16,     the meeting cases
                 23-cycle pixel is legal; no      with meetings of three          (run R14)
                 case met three solver            requests.
                 requests.
DR-F4  minor     Spare cells against the fixed    Spares are physical cells of    floorplan stage and own
                 utilization and the chains.      the layout, inside the 52%      floorplan check count
                                                  outline, outside the chains,    the spares in the 52%;
                                                  never in the RTL.               own spare cell check
                                                                                  (inputs tied, outputs
                                                                                  free, none chained) and
                                                                                  chain check on the
                                                                                  layout of run R17
DR-F5  minor     Two parts under one macro name,  The top and every view of the   top ``fpf16`` in the
                 and CI grown by a 77,600-cell    derivative are named            function sign-off; CI
                 flow.                            ``fpf16``; CI runs only its     runs its design and
                                                  function groups.                bench groups; own check
                                                                                  of top names on the
                                                                                  DEF, netlists, SPEF and
                                                                                  GDS of run R17; the
                                                                                  hand-off views name
                                                                                  ``fpf16`` (GDS top,
                                                                                  LEF macro, Liberty
                                                                                  cell) and are read
                                                                                  back (run R20)
=====  ========  ===============================  ==============================  =========================

7 Review of change 2.1
======================

The plan of change 2.1 of ``fpf16`` (*Chifeng-FPF specification*, section
15) was reviewed before its source was written, by a reviewer who read the
requirements, the plan, the released RTL and patches, the tag rule, the
notes on spare cells and the record of the fault, and worked the cases by
hand, without a flow or a simulation. The findings are listed below with
the check or run that covers each.

=====  ========  ===============================  ==============================  =========================
ID     Severity  Failing case                     Fix                             Covered by
=====  ========  ===============================  ==============================  =========================
DR-M1  serious   A spare flip-flop clocked from   The fix adds no state, so no    own spare cell check of
                 the nearest leaf is behind a     spare flip-flop is used and     2.1 (13 gates used, no
                 functional clock gate, on the    no clock is joined; a used      flip-flop) and the
                 SRAM branch or on ``reg_clk``,   flip-flop would take a leaf     frozen check keeping
                 and misses a mask-0 BIST start.  that only the root gate         ``clock_tree``, which
                                                  precedes.                       fails on any sink that
                                                                                  a spare flip-flop adds
                                                                                  to a clock; case
                                                                                  ``stale_gate`` (mask-0
                                                                                  start at column 5,
                                                                                  overrun at (3, 9)) on
                                                                                  RTL and on the
                                                                                  synthesized and final
                                                                                  netlists (run R25)
DR-M2  serious   A narrower frame leaves words    The rule covers every word      cases ``stale_narrow_*``
                 that pass the check with no      that the slot's last row did    in run ``overlap`` of
                 hold at all.                     not write: every pixel writes   2.1; ``make erratum`` on
                                                  its word, so no stale word      every level; the proof
                                                  remains.                        ``make stale-word-proof``
                                                                                  with ``LINE_WIDTH`` free
                                                                                  (run R25)
DR-M3  serious   A stitched spare flip-flop       No flip-flop is added, so the   own chain check on the
                 unbalances the chains and        chains keep their lengths       2.1 chain file and scan
                 changes the published lengths.   and the patterns of 2.0 hold.   shift simulation of all
                                                                                  16 chains on the 2.1
                                                                                  final netlist (run R25)
DR-M4  minor     The frozen table keeps the       The table keeps ports, pins,    ``--only frozen`` passes
                 clock tree and the logic,        pin order, outline,             on 2.1 (run R24) and
                 which a used flip-flop and a     placement, base layers and      fails on a copy of 2.0
                 functional change break.         the clock tree; logic is        with one logic cell
                                                  judged by ``equiv`` against     moved (``make
                                                  the resynthesized source.       frozen-negative``)
=====  ========  ===============================  ==============================  =========================

The frozen table names no exception: a used spare keeps its place and
cells, so it changes no kept item, and the check refuses an exception that
matches no change. The spares used are listed in the table's comments,
which ``make check-fpf16-eco-frozen`` keeps in step with the mapping.
