.. ----------------------------------------------------------------------------
.. spec.rst  Chifeng-FPF specification
.. ----------------------------------------------------------------------------

===========================
Chifeng-FPF specification
===========================

:Version: 2.2
:Release: commit cfa1d8a, release run R27 of *Chifeng-FPF run table*
          (changes 1.2 of fpf and 2.2 of fpf16; version 2.1: commit
          f3c729f, release run R25; version 2.0.1: commit 7abe5d6, release
          run R23; version 2.0: commit 91db34e, release run R22; version
          1.1: commit 96be665, release run R11; version 1.0: commit
          891b145, release run R09)

1 Design
========

Chifeng-FPF is the flying-pixel and multipath outlier filter of an indirect
time-of-flight depth processor. It sits between the phase-to-depth unit on
its west edge and the point-cloud unit on its east edge. Each pixel's depth
is compared with a plane fitted robustly to its 5x5 neighborhood, and the
pixel is passed, replaced by the plane's value or invalidated. The block is
built flat in IHP SG13G2 as one hardened level and top module ``fpf``. It
runs at 120 MHz (8.333 ns), holds 16 SRAM macros of 512x16 and about 56,000
standard cells, and has one sizing parameter, ``NUM_ENGINES``, of 2 or 3,
set to 2. Version 2.0 adds the speed grade ``fpf16``, the same filter with
``NUM_ENGINES`` set to 3, which takes one pixel every 16 cycles and is built
as a block of its own (section 14). Version 2.0.1 adds the solver's rounding
(section 7.3) and changes only the bench, the cases and the reference model.
Version 2.1 is a change of ``fpf16`` alone, made on its routed layout, that
fixes the stale line word of the earlier versions (sections 5.1 and 15).
Versions 1.2 of ``fpf`` and 2.2 of ``fpf16`` are changes on the routed
layouts of 1.1 and 2.1 that keep ``reg_rdata`` from taking a read value at
the edge at which a reset reaches the register port (section 16).

The ports, the pixel stream, the registers and the test access are given in
*Chifeng-FPF interface specification*. This document gives the function
exactly, the pipeline, the clocking and the physical plan. Symbols used
throughout are S = 48 / ``NUM_ENGINES`` (the pixel spacing), W (line width)
and H (frame height).

2 Data flow
===========

The units form one pipeline from west to east, as listed below. The cell
counts are those of the trial synthesis with two engines (run R01 of
*Chifeng-FPF run table*). The plan's estimate of 34,000 cells was corrected
to about 56,000 at that run, because no value of ``NUM_ENGINES`` comes near
it (three engines give 77,600).

===============  ===================  ==========================================  =======
Unit             Module               Function                                    Cells
===============  ===================  ==========================================  =======
Input unit       fpf_input            pixel register, validity, threshold,         1,766
                                      position, markers, overrun, flush events
Line buffer      fpf_linebuf          16 SRAM wrappers, address and write            766
                                      pipelines, capture registers
Window former    fpf_window           column assembly, 5x5 window, masks,          3,536
                                      engine dispatch
Fit engine       fpf_engine           one window per slot of 48 cycles, three      9,075
                                      fits                                         each
Solver           fpf_solver           shared 3x3 solve by Cramer's rule           25,884
Output unit      fpf_output           decision, code, markers, output register     1,183
Register port    fpf_regport,         request and acknowledge port, register       1,072
                 fpf_regs             file
Test             fpf_bist, fpf_test   memory BIST, scan access                       887
===============  ===================  ==========================================  =======

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``fpf_sram``, ``fpf_clock_gate``, ``fpf_sync`` and
``fpf_reset_sync``. The scan chain ends sit behind ``fpf_scan_link``.

3 Events
========

3.1 Event kinds
---------------

Every change of the window is an event at one raster position (r, c). The
kinds of event and the resources they use are given below. A pixel event is
an input pixel that is accepted into a frame, and a flush event is made by
the input unit after ``pix_in_eof`` (interface specification, section 4.3).
Rows H and H + 1 of a frame are the flush rows.

==========================  ==========  ===========  =================  ============
Event                       SRAM read   SRAM write   Window             Completes
==========================  ==========  ===========  =================  ============
pixel, row 0 or 1           no          yes          unchanged          nothing
pixel, row 2, column 0, 1   yes         yes          head register      nothing
pixel, row >= 2, else       yes         yes          see section 6      see 3.2
overrun pixel               no          no           as above, with an  see 3.2
                                                     invalid column
flush, rows H and H + 1     yes         no           see section 6      see 3.2
flush, row H + 2, col 0, 1  no          no           empty column in M  see 3.2
==========================  ==========  ===========  =================  ============

An event at (r, c) completes the window centered at (r - 2, c - 2) when
c >= 2 and r >= 2, and the window centered at (r - 3, W - 2 + c) when c < 2
and r >= 3. Every pixel of a frame is the center of exactly one completed
window.

Note that a flush event and a pixel event of the next frame can fall in the
same cycle. Only the kinds in the rows above can meet in one cycle with legal
input (a flush of row H with a pixel of row 0, H + 1 with row 1, and H + 2
with row 2), and they use different resources. The front end carries both in
one cycle.

3.2 Engine dispatch
-------------------

Windows go to the engines in turn. A window goes to the engine whose turn it
is when that engine's last slot began at least 48 cycles before. Otherwise,
and for a window completed by an overrun pixel, the window is not fitted: a
no-fit token takes its place, the turn does not advance, and the pixel
leaves with code 3 at the normal latency.

With legal input, window-completing events are at least S cycles apart, so
every window is fitted. A window whose center is invalid still takes an
engine and advances the turn. Parameters are taken as they stand in the
pixel's input register cycle (AMP_MIN, THR_SCALE) or in the cycle in which
they are used by the engines, the solver and the output unit (weights, support, floor,
decision limits). The next frame's first completing pixel (2, 2)
follows the last flush event by at least S cycles.

4 Input unit
============

4.1 Validity and threshold
--------------------------

The input depth d is valid when d is not 0 and the amplitude is at least
``AMP_MIN``. The noise threshold is the amplitude's reciprocal times the
programmed scale. With a = max(amp, 1), e the index of the leading one of a,
and f bits 10 to 6 of ``a << (11 - e)``::

    RT[f]     = floor(2^21 / (65 + 2 f))          f = 0 .. 31
    recip     = RT[f] >> e
    threshold = min(65535, (recip * THR_SCALE) >> 12)

At the reset value of THR_SCALE (2560), an amplitude of 1,000 gives a
threshold of 20 depth units and an amplitude of 100 gives 202.

4.2 Position and frame control
------------------------------

The input unit counts the column (0 to W - 1) and the row of each pixel, and
a line sequence number ``line_seq`` of three bits that advances at every row
of every frame, without restarting at ``pix_in_sof``. Row r of a frame is
stored in line slot ``line_seq mod 4``. The next frame's row 0 takes the
sequence number after the previous frame's last row, so it replaces the
oldest row, which the flush's row H reads before it is written (section 5.3).
The marker rules and the overrun rule are those of the interface
specification, section 4. The spacing counter restarts at every cycle with
``pix_in_valid`` high, dropped and held pixels included, and only pixels
accepted into a frame are counted as overruns. Pixels are ignored and not
counted while a BIST run is busy or scan mode is on, and at the edge of a
BIST start whose slot mask is 0. When a hold
abandons a frame in mid-row, ``line_seq`` advances by one, so that the words
of the partial row fail the tag check of the next frame's row 0. The latched
line width resets to 640, and the cycle of the flush's last event counts as
a cycle with the flush running.

The threshold product is split in two cycles: two partial products are
registered in cycle E+2, and their sum and clamp feed the write data
registers in cycle E+3. The flush events of a frame carry the positions
(H, 0) to (H + 2, 1) and the frame's own W.

5 Line buffer
=============

5.1 Organization
----------------

Each of the four line slots has an even and an odd column bank for depth and
the same for threshold, which is 16 SRAMs (RM_IHPSG13_1P_512x16_c2_bm_bist)
for lines of up to 1,024 pixels. Column c is at address c / 2 of the bank of
its parity. SRAM index i = 8 * kind + 2 * slot + bank, with kind 0 for depth
and 1 for threshold. The words are given below.

==========  =========================================================
Word        Bits
==========  =========================================================
depth       [15] tag, [14] valid, [13:0] depth
threshold   [15:0] threshold
==========  =========================================================

The tag is bit 2 of the row's ``line_seq``. A word read for row q is taken
as valid only when its valid bit is set and its tag equals bit 2 of
``line_seq`` of row q.

In version 2.1 of ``fpf16`` every pixel of a frame writes its word at its
position, and an overrun or lost pixel writes it with the valid bit
cleared (section 15). The words of a slot are therefore always those of
its last row, up to that row's width, and a word is taken as valid only
where the row that reads it wrote it with a valid point. A row that a hold
abandons leaves its partial words in its slot, and a frame narrower than
the one before leaves older rows' words beyond its width, but every later
row of that slot writes each column that is read for it before the read.
The SRAM contents after power-up are unknown, and ``line_seq`` resets to 0.
No window reads a word that was never written.

The one exception is the overlap of section 5.3. Where overruns let the
next frame run ahead of the flush, its row 4 + k takes the slot and tag of
the old frame's row H - 4 + k, and a flush event that reads that slot
later takes the new frame's point, as *Chifeng-FPF interface
specification*, section 4.3, allows.

In versions 1.0, 1.1 and 2.0 an overrun or lost pixel writes nothing, so
its point reads as invalid only when the word left in its place fails the
check. That word was written four rows earlier, with the other tag, where
the slot's previous row wrote the column. The rule fails where that row did
not write it, and a word of eight rows earlier, with the same tag, is then
taken. This happens in three cases.

* Two overruns fall in one column four rows apart.
* A hold abandons a row in mid-row, and the next row of that slot, row 3 of
  the next frame, has an overrun at or after the abandoned column.
* A frame is narrower than the one before, and the next wider frame has an
  overrun beyond the narrower width in a row whose slot then holds a word
  with its tag.

An overrun in the first rows after a reset can also make a window read a
word that was never written. The second and third cases are the erratum
of these versions, with its workaround in *Chifeng-FPF integration notes*.

5.2 Pipeline
------------

Cycle E is the cycle in which the event's pixel is on the input ports, or the
flush event's cycle. The front end's stages are given below.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
E      pixel on the ports
E+1    input register, position, validity, overrun check, reciprocal table
E+2    event record; threshold product; read address registers of the event's
       parity near each strip
E+3    SRAM read (address and enables at the macro pins); write address and
       data registers of the previous cycle's write
E+4    capture registers beside each macro load the read data
E+5    column assembly: tag and valid check, slot to row order, row mask
E+6    window update and hand-off to an engine (window valid at the engine
       input)
E+7    slot cycle 0 of the engine
=====  ==========================================================================

A pixel's write reaches the macro pins one cycle after its read would (in
cycle E+4). When a read of the same bank parity is at the pins in that cycle,
the write waits one cycle. Reads are at least S cycles apart, so a write
waits at most once, and writes never queue. Only the macros in use have
``A_MEN`` raised.

In version 2.1 an overrun or lost pixel writes too, so a write can follow
the waiting one in the next cycle. That happens only where such a pixel
comes one cycle after a pixel whose write meets the read of a flush event.
The read is then cancelled in cycle E+2 of the flush event, the waiting
write goes at once, and the flush event's column holds no point, as if its
rows lay outside the frame. With legal input a pixel never follows another
in the next cycle, so no read is ever cancelled.

5.3 Order of reads and writes
-----------------------------

With legal input the next frame's pixel (0, c) arrives no earlier than the
flush event (H, c), and (1, c) no earlier than (H + 1, c), because both
streams advance at S cycles per position and the next frame starts at least
S cycles after ``pix_in_eof``. Each such pixel therefore writes its word after
the flush has read the word it replaces. Overrun pixels write nothing (an
invalid word in version 2.1), and the spacing of later pixels is measured
from them, so after overruns the next frame can run ahead of the flush. The line buffer then follows the
actual order of reads and writes, and the outcome is the one that the
reference model gives for the same cycles.

5.4 Macro timing
----------------

The macro's clock-to-output is 6.25 ns at the slow corner, so read data is
registered at once in capture registers beside each macro's pins. The macro's
input hold is 0.85 to 0.93 ns at the slow corner, so the SRAM clock pins are
planned about 0.5 ns ahead of the register tree's mean arrival, and delay
cells are placed on the shared address and data nets ahead of their fan-out.
Each wrapper ties ``A_DLY`` to 1 and the bit masks to all ones, uses the
macro's BIST port for the BIST, and holds ``A_MEN`` and ``A_BIST_MEN`` low
in scan mode.

The SRAM clock lead is the register tree's mean clock arrival less the
arrival at an SRAM clock pin (``A_CLK`` or ``A_BIST_CLK``). The lead covers
the hold of an SRAM input launched by a register with no delay cell on its
path when::

    lead >= H + U - T + (A_m - A_r)

H is the largest hold time of the macro's address, data and control inputs
at the slews of the final layout, and U is the hold uncertainty of ``clk``.
T is the shortest launch delay into an SRAM input, which is the clock-to-
output of sg13g2_sdfrbpq_1 at the smallest load of its table, because most
SRAM inputs have no delay cell. A_r is the earliest clock arrival of a
register that drives an SRAM input and A_m is the register tree's mean. The
need is taken at nominal delays. The sign-off hold check applies the 5%
derates to every SRAM input path with its wires. The figures of the final
layout (run R08 of *Chifeng-FPF run table*) are given below in ns.

=======================  =======  =======
Term                     Slow     Fast
=======================  =======  =======
H (``A_ADDR``)           0.876    0.347
U                        0.050    0.050
T                        0.289    0.119
A_m - A_r                0.017    0.007
Required lead            0.654    0.285
=======================  =======  =======

The lead is built to 0.5 ns at the slow corner on placement parasitics.
The build measures it again on the final layout at both corners and fails
when it falls below the required lead.

6 Window former
===============

The window former keeps the last five columns of five rows in a main
register M (oldest column first) and the first two columns of the current
line in a head register. A column holds, for each of the rows r - 4 to r, the
point's valid bit, depth and threshold. An event at column c >= 3 shifts its
column into M. An event at column 2 loads M with two empty columns, the two
head columns and its own column. An event at column 0 or 1 shifts an empty
column into M when it completes a window (section 3.1). A pixel of row 2 or
later and a flush event of rows H and H + 1 at column 0 or 1 write their
column into the head register. An overrun pixel's column is all invalid. The window handed to an engine is always M,
taken straight from its flip-flops.

Points of rows outside 0 to H - 1 and of columns outside 0 to W - 1 are
handed over as invalid, with depth and threshold 0. The flush's last two
events need no read and write nothing into the head register, so the next
frame's (2, 0) and (2, 1) can arrive before them without disturbing their
windows. The row count of the window former saturates at 4, and only a
frame of three rows masks a row above row 0 during its flush.

The window bus to the engines packs point p = 5 i + j (row i from the top,
y = i - 2, column j from the left, x = j - 2) in bits [31 p + 30 : 31 p] as
{valid, depth[13:0], threshold[15:0]}. The center pixel's output markers go
with it.

7 Fit engines and solver
========================

7.1 Slot
--------

An engine holds its window for a slot of exactly 48 cycles, during which it
makes three fits. The steps are listed below. The result of the final fit
leaves the engine at slot cycle 58, while the engine may already hold its
next window.

=====================================================  ============  =========
Step                                                   Slot cycles   Length
=====================================================  ============  =========
pass 0, plain fit                                      0 to 6        7
request 1 to the solver                                7
solver round trip 1                                    7 to 17       10
pass 1, reweighted against plane 1                     17 to 26      10
request 2                                              27
solver round trip 2                                    27 to 37      10
pass 2, reweighted against plane 2                     37 to 46      10
request 3                                              47            1
final plane received                                   57
result to the output unit                              58
=====================================================  ============  =========

7.2 Weights and moments
-----------------------

For point (x, y) with depth d and threshold t, z = d - d_c, where d_c is the
center depth. In pass 0 every valid point has weight 15, so that the
support and the determinant floor have the same scale in all three fits. In
passes 1 and 2 the residual against the previous plane (a, b, c in 1/16
units) and its weight are::

    r = 16 z - (a + b x + c y)
    q = number of k with |r| >= 8 M_k t,  M = (1, 2, 3, 4, 6, 8, 12)
    w = weight q of {WEIGHT_HI, WEIGHT_LO} for a valid point, else 0

M is in half thresholds, so the intervals end at 0.5, 1, 1.5, 2, 3, 4 and 6
thresholds. Each fit accumulates nine moments over the 25 points: the sums
of w, wx, wy, wx², wxy, wy², wz, wxz and wyz. Their ranges and the packing of
the request are given in the table below.

========  ============  ========================
Moment    Width         Range
========  ============  ========================
sw        9, unsigned   0 to 375
sx, sy    10, signed    -300 to 300
sxx, syy  10, unsigned  0 to 750
sxy       11, signed    -540 to 540
sz, sxz,  24, signed    below 2^23 in magnitude
syz
========  ============  ========================

The request packs {sw, sx, sy, sxx, sxy, syy, sz, sxz, syz}, most significant
first, in 132 bits.

7.3 Solver arithmetic
---------------------

The solver computes the plane z = a + b x + c y from the normal equations by
Cramer's rule with one reciprocal of the determinant. Every step is exact
integer arithmetic::

    C00 = sxx syy - sxy²     C01 = sxy sy - sx syy    C02 = sx sxy - sxx sy
    C11 = sw syy - sy²       C12 = sx sy - sw sxy     C22 = sw sxx - sx²
    D   = sw C00 + sx C01 + sy C02
    Na  = C00 sz + C01 sxz + C02 syz
    Nb  = C01 sz + C11 sxz + C12 syz
    Nc  = C02 sz + C12 sxz + C22 syz
    singular = D = 0  or  D < 64 DET_FLOOR  or  sw < MIN_SUPPORT
    n   = index of the leading one of D
    Dn  = D >> (n - 15) for n >= 15, else D << (15 - n)
    R   = floor(2^31 / Dn)
    a   = floor((Na R + 2^(n + 11)) / 2^(n + 12)), and b, c alike from Nb, Nc
    a, b, c clamped to -524288 .. 524287, and all 0 when singular

The plane is in 1/16 depth units relative to the center depth. D is never
negative and below 2^28, the cofactors fit in 21 bits and the numerators in
47 bits. With weight 15, a frame corner of nine points has a weight sum of
135 and D = 1,093,500, and three points in an L have 45 and D = 3,375, so
the reset values of MIN_SUPPORT (90) and DET_FLOOR (256, that is 16,384)
fit the corner and reject the L.

A window is not fitted when any of its three fits is singular.

Precision is lost only at the steps listed below. Every sum and product
between them is exact, so a coefficient whose product N R lies within 2^-29
of a 1/16 unit above or below a half must still round as the formula gives.

==================  ========================  ===============================================
Step                Result                    Rounding
==================  ========================  ===============================================
normalization       Dn                        bits of D below the upper 16 dropped
reciprocal          R = floor(2^31 / Dn)      toward zero, 2^15 <= R <= 2^16, and R = 2^16
                                              only for a power-of-two D
coefficient         a, b, c in 1/16 units     to nearest, a half rounds up (2.5 to 3, -2.5
                                              to -2)
clamp               a, b, c                   to -524288 .. 524287, however far outside the
                                              exact quotient lies
replaced depth      section 8                 to nearest depth unit, a half rounds up, then
                                              clamped to 1 .. 16383
==================  ========================  ===============================================

7.4 Solver timing
-----------------

A request in slot cycle t returns in cycle t + 10. The round trip is one
transport register each way, up to two cycles of waiting and a solver core of
six cycles. With two engines the core takes one request every two cycles and
shares each multiplier between the two cycles. With three engines it takes
one every cycle. Requests that meet wait in order of age (a request that
already waited first, then the later pass, then the lower engine), and a
return delay absorbs the wait, so every result arrives exactly 10 cycles
after its request. Two engines' requests
are at least one cycle apart or in the same cycle, and an engine's requests
are at least 8 cycles apart (slot cycle 47, then cycle 7 of its next slot),
so no request waits more than two cycles.

8 Output unit
=============

The output unit takes the final plane a, the center pixel and the fit flag,
and decides as follows, with t_c the center threshold and the limits of the
DECISION register in half thresholds::

    no fit       if the window was not fitted, the center is invalid, or a fit was singular
    pass         else if |a| < 8 t_c PASS_LIMIT
    replaced     else if |a| < 8 t_c REPLACE_LIMIT, depth = clamp(d_c + floor((a + 8) / 16), 1, 16383)
    outlier      else

The result is registered twice, so the pixel leaves at E + 67, as
counted in the table below. The latency requirement is read from the event
that completes the window, which is the last pixel of the window only for
an interior pixel. Read from the last pixel itself, it cannot hold for every
pixel, because three windows end with the last pixel of a line and nine
with the last pixel of a frame, and the block sends one pixel per cycle.

===========================================  ======
Stage                                        Cycles
===========================================  ======
input register                               1
input register to window in the engine       6
slot up to the final request                 47
final solver round trip                      10
engine result register                       1
decision register                            1
output register                              1
total L from the completing event            67
===========================================  ======

A no-fit token is delayed in the output unit by the same 59 cycles as an
engine's window, so the output order and the latency are kept.

9 Clocks and resets
===================

9.1 Clock domains
-----------------

The block has the two clocks and resets listed below.

==========  ===============================  ==========  ==========================
Clock       Period                           Reset       Domain
==========  ===============================  ==========  ==========================
clk         8.333 ns (40 ns in scan shift)   rst_n       everything but the port
reg_clk     40 ns, asynchronous to clk       reg_rst_n   register port interface
==========  ===============================  ==========  ==========================

The register file lives on ``clk``. A port request is passed to ``clk`` by a
toggle through a two-flop synchronizer, and the acknowledge returns the same
way. Address, write and write data are registered on the ``reg_clk`` side
when the request is taken and held until the acknowledge has returned, and
the read data is held on the ``clk`` side, so every multi-bit crossing is
qualified by a synchronized toggle.

9.2 Reset behavior
------------------

``rst_n`` clears the core asynchronously through a reset synchronizer. The
``reg_clk`` side sees it through a two-flop synchronizer and clears its
handshake state synchronously, with ``reg_ack`` low. The port's registers
still take a completion or a request at the edge at which the synchronized
reset falls and are cleared one edge later, so ``reg_ack`` and, from
versions 1.2 and 2.2 on, ``reg_rdata`` are gated with the synchronized
resets and go low at that edge (section 16). ``reg_rst_n`` reaches
the ``reg_clk`` side through a two-flop synchronizer, so its state is
cleared synchronously and the request registers stay unchanged for at least
one ``reg_clk`` edge. It reaches the ``clk`` side through another two-flop
synchronizer, which clears the ``clk`` side synchronously. A write strobe on
``clk`` lasts one cycle and a synchronous clear cannot cut it, so a register
holds its old or its new value. The ``clk`` side is cleared within three
``clk`` cycles of the assertion, before the ``reg_clk`` side clears its
toggle (at least two ``reg_clk`` edges), so no toggle is left unequal.

A core reset clears the acknowledge toggle at the moment that it reaches
the ``reg_clk`` side's synchronizer. The acknowledge toggle therefore passes
three flip-flops on the ``reg_clk`` side and the reset two, so the port is
cleared before a toggle changed by the reset can be taken for an
acknowledge. The read data is held through a core reset, because an
acknowledge that crossed just before the reset can still be taken.

The minimum lengths follow from this. For ``rst_n``, the ``reg_clk`` side
must see the reset and clear its toggle before the core leaves reset:
two synchronizer edges and one clearing edge are 3 ``reg_clk`` periods
(120 ns), and the minimum is set at 8 periods (320 ns). For ``reg_rst_n``,
the two-flop synchronizer and one clearing edge need 3 periods, and the
minimum is set at 4 (160 ns).

10 Test
=======

10.1 Modes
----------

The table below gives the three timing modes. Each mode has its own SDC,
sharing one file of clocks and port budgets.

=====  ========  ========  ===============================================
Mode   clk       reg_clk   Held by case analysis
=====  ========  ========  ===============================================
func   8.333 ns  40 ns     scan mode 0, scan enable 0, BIST enable 0
shift  40 ns     40 ns     scan mode 1, scan enable 1
bist   8.333 ns  40 ns     scan mode 0
=====  ========  ========  ===============================================

The ``bist`` mode leaves the BIST enable free, so that the paths into the
SRAMs' ``A_BIST_EN`` are timed at 8.333 ns.

10.2 Scan
---------

The chained flip-flops sit behind one root clock gate, which is open in
functional mode and which the test controller opens for one ``clk`` cycle
per shift or capture in scan mode. Every functional clock gate has its test
enable tied to scan mode. The access path is not chained and stays on the
ungated clock: the port interface on ``reg_clk``, the handshake
synchronizers, the ``clk`` side of the handshake (edge detect, decode, write
strobes, read multiplexer, read-data hold and acknowledge), the test
controller and the reset synchronizers. The configuration registers are
chained. In scan mode the core's reset synchronizer is bypassed, so
``rst_n`` reaches the flip-flops directly. The 16 chains run from the
SCAN_IN word to the SCAN_OUT word and are stitched by location after global
placement, balanced within one flip-flop.

10.3 Memory BIST
----------------

The memory BIST runs March C- at 120 MHz through the macros' BIST ports, one
line slot at a time, as given in the interface specification, section 6.
Each active macro then draws about 2 mA, 40 times its share in the stress
run, so the grid over the macros is also analysed with the BIST's activity.
Every wrapper checks by assertion that neither enable is high in the cycle
before, of or after a change of ``A_BIST_EN``.

11 Floorplan and power grid
===========================

The outline is a rectangle about twice as wide east-west as tall, at 52%
utilization (cells and macros over the core), fixed at RTL freeze. The SRAMs
form two strips flush with the core's north and south edges, eight macros
each, with their pin edges facing the central band. The north strip holds
the depth line buffers (orientation R0) and the south strip the threshold
line buffers (MX). The north strip has a gap near its middle for the
register port's pins and wires. The central band holds the logic in data-flow
order from west to east. Signals are routed on Metal1 to Metal5.

The power grid has Metal1 rails on every row, Metal5 straps over the macros
crossing their Metal4 supply pins, TopMetal1 straps north to south and
TopMetal2 straps east to west. Each rail is fed by five TopMetal2 taps on the
north and south edges: VDD at 1/6, 1/2 and 5/6 of the width on the north
edge and 1/3 and 2/3 on the south edge, and VSS at 1/3 and 2/3 on the north
edge and 1/6, 1/2 and 5/6 on the south edge. Static drop is held to 1.6% of
the supply per rail at the stress run's power, which is 2% at 1.25 times that
power. Current density is held under 70% of the technology's DC limit in
every strap, via and tap.

12 RTL freeze
=============

The RTL is frozen from commit 709cf5e on, and the outline with it. The
outline follows from 52% utilization of the synthesized cell and macro area
(820,689 um² of standard cells and 724,949 um² of SRAM, as the floorplan
stage reads them) at an aspect of about 2:1. The core area is
1,545,638 um² / 0.52 = 2,972,381 um². Its height is rounded to a whole
number of 3.78 um rows (323 rows, 1220.94 um) and its width to a whole
number of 0.48 um sites (2434.56 um), which gives an aspect of 1.994. The die
adds a margin of 4.80 um east and west and 3.78 um north and south. The sizes below are set once in the flow's settings. The floorplan
stage reports the utilization that each synthesis gives in the fixed core,
and stops when it leaves 50% to 54%.

======  ==========================  ===============
Item    Size                        Area
======  ==========================  ===============
Die     2444.16 x 1228.50 um        3,002,651 um²
Core    2434.56 x 1220.94 um        2,972,452 um²
======  ==========================  ===============

The supply taps at the fractions of section 11 then stand at the coordinates
given in *Chifeng-FPF integration notes*, section 3, and the sign-off power
analysis is fed at their centres. A later change of the RTL needs a reason
from a report, a review or a failing test.


13 Change 1.1: decision counters
================================

13.1 Function
-------------

Version 1.1 adds three counters of the output decisions, REPLACED_COUNT,
OUTLIER_COUNT and NO_FIT_COUNT, at addresses 0x0D to 0x0F of the register
file (*Chifeng-FPF interface specification*, sections 5.2 and 5.3). Nothing
else at the ports changes: the pixel stream, the latency of 67 cycles and
the throughput of 24 cycles per pixel stay as in version 1.0.

The counters sit in ``fpf_regs`` beside OVERRUN_COUNT and are built the same
way: 16 bits each, on the gated core clock, cleared by ``rst_n``
asynchronously and by a write strobe of their address synchronously, with
the clear ahead of the increment, and held at 0xFFFF. They count from the
output registers, ``pix_out_valid`` and ``pix_out_code``, which reach the
register file as three more inputs of ``fpf_regs``. Only one pixel with one
code leaves in a cycle, so the counters share one saturating incrementer,
which takes the count of the pixel's code. A burst of pixels of any one code
therefore exercises the saturation of all three, which matters because a
short testbench run can reach 0xFFFF only with code 3 (65,535 fitted pixels
take 1.57 million cycles). The read multiplexer gets the three addresses.
The counters are the only new flip-flops (48). The read-data hold register
keeps its flip-flops, and only its input cone changes.

13.2 Change on the released layout
----------------------------------

The 1.0 RTL, testbench and flow stay as released, so that the flow rebuilds
the 1.0 database unchanged. The change to the RTL, the testbench, the
reference model and the test cases is kept as patches, which the build
applies to a copy. The patched RTL is synthesized with the same script as
1.0, and the change is made on the final 1.0 database by four scripted
stages, each of which saves its database.

==========  ==============================================================
Stage       Work
==========  ==============================================================
patch       registers whose input cone differs between the 1.0 and the
            patched netlist are found by comparing the two netlists; the
            cones of those registers are copied from the patched netlist
            into the database (registers keep their names, new gates and
            nets get new ones), the new flip-flops are scan flip-flops,
            and gates of 1.0 that drive nothing any more are removed
place       each new cell is put at the centre of the cells it connects,
            the fill cells under and beside the new cells are taken out,
            and the new cells are legalized with every 1.0 cell locked;
            the new flip-flops join the clock, reset and scan-enable
            trees and the scan chains, and placement is checked before
            routing
route       repair of slew, capacitance, fanout, setup and hold with every
            1.0 cell and every net outside the change held, incremental
            global route, wires removed only on nets whose pins changed,
            detailed route, antenna repair, and fill of the freed sites
            under names of its own
final       database, DEF, netlist, extraction and timing report, with the
            same names as the 1.0 stage, and the GDS merge
==========  ==============================================================

13.3 Clock, reset and scan of the new flip-flops
------------------------------------------------

The leaf nets of the register file's part of the ``clk_core`` tree already
carry eight sinks each, the fanout limit of the library. The new flip-flops
therefore get leaf buffers of their own, eight flip-flops to a leaf, below
one new buffer. That buffer hangs on ``clknet_6_6_0__000307_``, the net
above the buffer that drives OVERRUN_COUNT's leaves, and is of that
buffer's kind, so that the new flip-flops lie as many buffers below that
net as OVERRUN_COUNT does. The nets of the reset and scan-enable trees at
the neighbouring counters are full too. The new flip-flops therefore get
reset and scan-enable leaf buffers of their own in the same way, below a
new buffer on the nearest net of each tree that has room for one more
pin.

The 48 flip-flops join the 16 chains three to a chain, between each chain's
last flip-flop and its SCAN_OUT link, so that the chains keep within one
flip-flop of each other (434 and 435 flip-flops) and end at the same
links. The chain order is written again for the hand-off.

13.4 Wires and timing
---------------------

The three new inputs of the register file run from the output registers
near (1,600, 550) um to the register file near (600, 800) um, about 1,250 um
in the central band. They are timed at 8.333 ns within the core clock, and
repair buffers them. The clear strobe, the read multiplexer and the
counters stay within the register file's area.

13.5 Bounds of the change
-------------------------

No 1.0 cell moves, and the ports, pins, pin order and outline of 1.0 stay.
The clock tree of 1.0 stays with its cells and places, and gains only the
new buffer on ``clknet_6_6_0__000307_``, the new leaf buffers and the 48
new flip-flops as sinks. The frozen comparison of the change's sign-off
keeps ports, pins, pin order, outline, placement and the clock tree, and
excepts by name only the new cells, the new flip-flops, the 1.0 gates that
the change removes and the fill cells taken out under the new cells. The
cells added and the nets rerouted are bounded by what the synthesized
cones need. The bounds, and the counts that the change reached,
are derived in the change's run record in *Chifeng-FPF run table* and stand
as goals of the change's sign-off configuration.


14 Speed grade fpf16
====================

14.1 Function
-------------

The speed grade ``fpf16`` is the filter of version 1.1, decision counters
included, built with ``NUM_ENGINES`` = 3 for cameras that need
7.5 Mpixel/s. Its top module and level are named ``fpf16``, so that none of
its views shares a name with one of ``fpf``. Its source is the released RTL
with the patch of change 1.1 and a patch of its own, applied to a copy, so
the released source and layouts of 1.0 and 1.1 do not change. The patch of
``fpf16`` sets the engine count, the identifier and the top's name, and
carries the fixes that the three-engine runs needed (section 14.6). No spare
logic is in the RTL. Spare cells for metal-only changes are physical cells
of the layout, like taps and decaps.

The ports, the registers, the decision rule, the line buffers, the BIST and
the scan access are those of version 1.1. What differs is listed below.

==========================  ==================  ==================
Item                        fpf 1.1             fpf16
==========================  ==================  ==================
Fit engines                 2                   3
Pixel spacing S             24 cycles           16 cycles
Overrun                     under 24 cycles     under 16 cycles
Flush event spacing         24 cycles           16 cycles
Solver requests taken       every second cycle  every cycle
Solver multipliers          shared by 2 cycles  one per product
ID register                 0x4650              0x4616
Stress run                  24.0 cycles/pixel   16.0 cycles/pixel
==========================  ==================  ==================

The slot of section 7.1, the solver round trip of 10 cycles and the latency
L = 67 are unchanged.

14.2 Stream timing
------------------

A pixel that arrives fewer than 16 cycles after the previous input pixel is
an overrun, so a pixel 15 cycles after its neighbour is counted and leaves
with code 3, and one 16 cycles after it is filtered normally. The 23-cycle
pixel that is an overrun at two engines is legal here. An accepted
``pix_in_eof`` at cycle E starts 2W + 2 flush events at E + 16k for k = 1 to
2W + 2, and the output of flush event k is on ``pix_out_*`` in cycle
E + 16k + 67. The first flush output therefore leaves at E + 83, and with
W = 640 the last at E + 20,579. The next frame may start 16 cycles after
``pix_in_eof``.

The stress run is six 640-pixel lines at one pixel every 16 cycles, with
depth noise that keeps every weight changing. It must give 16.0 cycles per
output pixel, and every pixel's latency must be 67 cycles.

14.3 Engines and solver
-----------------------

Windows go to the three engines in turn (section 3.2). Windows that
complete at least 16 cycles apart find the engine of their turn free,
because its last slot began at least 48 cycles before.

The solver core takes one request every cycle. Each of its products has a
multiplier of its own, so the core has no multiplier shared between cycles.
An engine requests at slot cycles 7, 27 and 47, and slots start at least 16
cycles apart, so requests of different engines meet only when their slots
started 20 or 40 cycles apart. The cases are given below, for slots that
started at cycles t, t + 20 and t + 40.

=========================  =================  ==========================  =========
Slots                      Cycle of meeting   Requests, in order served   Waits
=========================  =================  ==========================  =========
t and t + 20               t + 27             pass 1 of t, pass 0 of      0, 1
                                              t + 20
t and t + 20               t + 47             pass 2 of t, pass 1 of      0, 1
                                              t + 20
t and t + 40               t + 47             pass 2 of t, pass 0 of      0, 1
                                              t + 40
t, t + 20 and t + 40       t + 47             pass 2 of t, pass 1 of      0, 1, 2
                                              t + 20, pass 0 of t + 40
=========================  =================  ==========================  =========

Requests are served in order of age, as in section 7.4: a request that
already waited goes first, then the later pass, then the lower engine. The
older slot always brings the later pass, so the order of age does not
depend on which engine holds which slot. An engine requests at most once in
20 cycles, and its next slot's first request comes at least 8 cycles after
its last, so no new request can join while two are waiting, and no request
waits more than two cycles. A request can join while one waits, as with
slots started at t - 19, t and t + 20, whose requests arrive two at t + 27
and one at t + 28. The one that waited then goes ahead of the later pass,
and each waits one cycle. The return delay absorbs the wait, so every
result arrives exactly 10 cycles after its request. The third request of a
meeting of three leaves the core in the cycle before its engine takes the
plane, so that case has no cycle to spare.

14.4 Test access
----------------

BIST, scan access and the register file are those of version 1.1. Pixel
acceptance after a BIST run or after scan mode starts at the next
``pix_in_sof``, as before. The scan chains are stitched by the layout flow,
16 chains balanced within one flip-flop. The netlist has 8,765
flip-flops, of which 121 belong to the unchained access path, so the
layout's stitch gives four chains of 541 flip-flops and twelve of 540,
8,644 in all (run R17). The spare flip-flops of section 14.8 are plain
flip-flops outside the chains. The hand-off lists the chain order.

14.5 Size and outline
---------------------

The trial synthesis of the derivative's own source with the release's
synthesis script gives the figures below (run R14 of *Chifeng-FPF run
table*). The earlier three-engine source of run R01, without the decision
counters, gave 77,600 cells. Synthesized alone with the same library and
clock, the units take the cell counts below, which add up to 74,867 because
the whole block is synthesized flat and repaired as one.

=============================  ================
Figure                         fpf16
=============================  ================
Cells, SRAMs included          79,661
Flip-flops                     8,765
Area with the 16 SRAMs         1,826,778 um²
Standard-cell area             1,101,829 um²
Worst slack, synthesis         +0.15 ns
estimate
=============================  ================

======================  ======  ==========
Unit                    Cells   Flip-flops
======================  ======  ==========
Solver                  38,192  2,133
Fit engine, each        8,988   1,330
Window former           3,564   1,213
Input unit              1,822   267
Output unit             1,238   337
Line buffer (no SRAM)   784     377
Register file           1,257   227
BIST                    698     123
Test controller         187     43
Register port           161     51
======================  ======  ==========

The RTL of the derivative is frozen from its first full pass on (run R17),
which called for no RTL change, and the outline with it. Its netlist is
that of run R14. A later change of its RTL needs a reason from a report, a
review or a failing test.

The floorplan stage reads 1,102,154 um² of standard cells (the library's
cell sizes, a little more than the synthesis report's figure above),
22,043 um² of spare cells (2% of it) and 724,949 um² of SRAM. At 52% these need a core of
1,849,146 um² / 0.52 = 3,556,050 um². At an aspect of about 2:1 that is 353
rows of 3.78 um by 5,551 sites of 0.48 um, and the die adds the margins of
section 12. The outline below is frozen from the derivative's RTL freeze on,
set in the flow's settings of ``fpf16``, and the floorplan stage stops when
the utilization leaves 50% to 54%.

======  ==========================  ===============  ===========
Item    Size                        Area             Aspect
======  ==========================  ===============  ===========
Die     2674.08 x 1341.90 um        3,588,348 um²    1.993
Core    2664.48 x 1334.34 um        3,555,322 um²    1.997
======  ==========================  ===============  ===========

The utilization as synthesized, spares included, is 52.01%.

14.6 Three-engine faults
------------------------

The three-engine source was run against the reference model at 16, 20 and
40 cycles per pixel, with three requests meeting, overruns, overlapping
frames and widths 8, 9 and 1,024 (run R14). One fault was found and fixed
in the patch of ``fpf16``. It is listed below with what covers it.

=====  ==========================  ============================  ============================
No.    Fault                       Fix                           Covered by
=====  ==========================  ============================  ============================
F16-1  The engine turn has two     The window former reads only  synthesis of ``fpf16`` fails
       bits with three engines,    the slot counters that        on any read that can pass an
       and its fourth value read   exist, so a turn of 3 frees   array's end; it failed on
       past the three slot         no engine. Only a scan shift  the unfixed source
       counters, leaving the       can load 3, and leaving scan
       dispatch undefined in the   mode resets the core, so no
       netlist.                    port can show the fault.
=====  ==========================  ============================  ============================

The fault cannot arise with two engines, whose one-bit turn names an engine
in both values, so the sources of 1.0 and 1.1 keep their form. The solver
of ``fpf16`` also asserts that the core takes every request within two
cycles and that each plane is in its return register when ``rsp_valid`` is
high, so that a wait that the ports cannot show fails the bench's runs.

14.7 Floorplan and placement
----------------------------

The floorplan of section 11 carries over to the wider outline. The strips
keep their macro spacing of 4.80 um and their gap of 163.20 um, so each
strip is 2,086.40 um wide and centred, with its first macro 293.76 um from
the die's west edge. The band between the strips' capture rows runs from
214.02 to 1120.32 um above the core's south edge, 906.30 um in all. The pins
keep the release's order on each edge, at the same pitch, centred on the
band (west and east) and on the north strip's gap. The supply taps stand at
the fractions of section 11 of the new width, at the coordinates of the
floorplan stage's tap table, which the sign-off power analysis reads as its
sources.

The placer left to itself put the output unit on the west edge, beside the
input unit whose delayed centre pixels it reads, and mixed the engines'
registers with the window former's. Regions therefore hold the units below
during global placement. A region holds its unit's registers, whose names
survive the flat synthesis, and every gate whose outputs reach only those
registers. The placer closes a region to every other cell, so the regions
are taken off once global placement ends, which leaves room inside them for
the repair buffers, the hold cells and the clock tree. The window former,
the input unit, the line buffer control and the register file need no
region: with the engines and the solver held, they settle west of the
engines and beside the strips by their wires alone.

The table below gives the regions, in um from the core's lower left corner.

==========  ===================  ======================  ======  =======
Region      Registers            Box (x0, y0, x1, y1)    Cells   Filled
==========  ===================  ======================  ======  =======
Engine 0    ``gen_engine[0].*``  700, 818, 1500, 1120    9,260   0.67
Engine 1    ``gen_engine[1].*``  700, 516, 1500, 818     9,253   0.67
Engine 2    ``gen_engine[2].*``  700, 214, 1500, 516     9,235   0.66
Solver      ``u_solver.*``       1520, 214, 2400, 1120   41,896  0.64
Output      ``u_output.*``       2420, 450, 2664, 880    1,339   0.29
==========  ===================  ======================  ======  =======

The engines are stacked north to south, so that each window bus and each
moment bus runs east to west in its engine's third of the band. The supply
and demand of routing tracks in the band were estimated as follows. Metal3
and Metal5 run east to west at a pitch of 0.42 um, and Metal2 and Metal4
north to south at 0.48 um. Global routing holds back 0.65, 0.50, 0.15 and
0.15 of the tracks of Metal2 to Metal5, as for the release, which leaves
3.21 tracks per um of height east to west and 2.50 per um of width north to
south. The straps over the macros lie on Metal5
over the strips only, so the band loses only the stacked vias from
TopMetal1 to the Metal1 rails, about 9% of its north-south tracks.

==========================  ============  ==================  =========
Crossing                    Wires         Tracks              Share
==========================  ============  ==================  =========
Window bus into one         775           970 (302 um of      80%
engine's row                              height)
Window bus north-south,     775           875 (350 um of      89%
between two engine rows                   width)
Moment bus out of one       132           970                 14%
engine's row
==========================  ============  ==================  =========

The window former drives each of its 775 window bits (25 points of 31 bits)
to all three engines, so the bits must also spread north to south over the
window former's width, and that crossing is the tightest. The global route
agrees: its edges over the adjusted capacity lie north to south around the
window former's boundary with the engines (run R16), none of them is over
the real capacity, and detailed routing ends without a violation.

The placement repair of ``fpf16`` uses the constraints of the later repairs
(mode ``bist`` with scan mode left free), because in scan mode ``rst_n``
reaches every chained flip-flop over the synchronizers' bypass, and across
this width the functional repair left that fan-out 1.4 ns short of recovery
in mode ``shift`` at placement (run R16).

14.8 Spare cells
----------------

Spare cells for metal-only changes are placed by a stage of the layout
flow after the scan chains are stitched, as physical cells. A cluster holds
two NAND2, two NOR2, two inverters, an AOI21, an OAI21, a MUX2, a strong
buffer (``sg13g2_buf_8``) and two flip-flops (``sg13g2_dfrbpq_1``), with
three tie-low cells and one tie-high cell, 245 um² in all. Every input is
tied low, but the flip-flops' ``RESET_B``, which is tied high, and no tie
cell drives more than eight inputs. No output is connected. The flip-flops
are plain flip-flops outside the 16 scan chains, and their clock pin is
tied low.

The number of clusters makes their area 2% of the synthesized cell area,
90 clusters and 22,045 um² in ``fpf16``. Every unit with registers gets one
cluster, and the rest are shared out by register count. Each cluster is
placed at the register nearest the middle of its share of the unit's
registers, so the clusters spread over each unit. The flow writes the list
of spare cells (name, cell and place) from the final layout, and an own
check fails on a spare cell with an input that no tie cell drives, an
output on a net, or a place in a chain.

A spare flip-flop gets its clock in a metal-only change from the clock
tree's branch nearest to it. The leaves of the tree already drive the
library's limit of eight clock pins each, so the change cuts the flip-flop's
clock pin from its tie and joins it to the output of its cluster's spare
buffer, whose input joins the net above the nearest leaf buffer (a median
34 um away in run R16). Hold and skew at the new flip-flop are then timed
again.

14.9 Power grid
---------------

The grid of section 11 carries over with every width and pitch unchanged:
Metal5 straps of 2 um at a pitch of 10 um over the macros, TopMetal1 pairs
of 5 um at 1/24 of the block width (111.42 um) and TopMetal2 pairs of 5 um
at a pitch of 60 um, fed by the ten taps. The stress run of ``fpf16`` at one
pixel every 16 cycles draws 47.3 mW by the sign-off power analysis, with the
SRAMs taken from their access counts, and the grid holds it with margin
(run R21), as the table below shows.

==================================  =============  ================  ==========
Case, at 1.25 x the stress run      Block power    Worst drop        Worst
                                                                     current
==================================  =============  ================  ==========
Stress run                          60.5 mW        0.708% (VSS)      40.8%
One line slot under BIST            73.0 mW        0.833% (VSS,      51.7%
                                                   slot 0)           (slot 2)
==================================  =============  ================  ==========

The limits are 2% of the supply per rail and 70% of the technology's DC
limit in every strap, via and tap.

14.10 Timing closure
--------------------

The sign-off timing extracts the final layout once and takes its
capacitance 1.12 times at the slow corner and 0.88 times at the fast
corner. The repairs of the first full pass read the extraction rules'
values at both corners, so they stopped where sign-off still read 0.14 ns
less setup slack than the flow (run R17). The repairs of ``fpf16`` at
placement, after the clock tree and after global routing therefore estimate
every wire with its capacitance scaled by the same factors at each corner.
The final stage, the clock tree report and the worst path report read a
copy of the SPEF for each corner, with its capacitance unit scaled in the
same way. The release keeps the rules' values, and its layouts do not
change.

The SRAM clock lead of section 5.4 is built to 0.65 ns at the slow corner
instead of 0.50 ns, so that at the fast corner it also covers the hold need
with the 5% derates applied in full to both insertion delays. The own
check judges that derated case for ``fpf16``. Beside it, the check gives the
worst hold slack at any SRAM input from the sign-off run's own tables, in
which every SRAM input path is timed with its wires, the derates and the
credit of the common clock path. The earlier SRAM clock costs the address
and data paths into the SRAMs about 0.1 ns of their setup slack of more
than 5 ns, and gives the same to the read path out of them.

The table below compares the first full pass with the kept layout (run R21
of *Chifeng-FPF run table*). The flow's figures use the constraints of its
repairs (mode ``bist`` with scan mode left free), and the sign-off figures
are those of the slow corner for setup and the fast corner for hold.

=====================================  ===============  ===============
Figure                                 First pass       Kept layout
=====================================  ===============  ===============
Setup after the clock tree, flow       +0.360 ns        +0.361 ns
Setup after global routing, flow       +0.471 ns        +0.204 ns
Setup of the final layout, flow        +0.313 ns        +0.232 ns
Setup, sign-off, func and bist         +0.177 ns        +0.442 ns
Setup, sign-off, shift                 +0.865 ns        +0.742 ns
Hold, sign-off                         +0.067 ns        +0.081 ns
SRAM clock lead, fast corner           0.370 ns         0.414 ns
Derated hold need at the SRAMs, fast   0.397 ns         0.391 ns
Worst SRAM input hold, sign-off, fast  +0.337 ns        +0.329 ns 
Cells, without fill                    90,327           90,699
=====================================  ===============  ===============

15 Change 2.1 of fpf16
======================

15.1 Function
-------------

Version 2.1 of ``fpf16`` removes the stale line word of versions 1.0, 1.1
and 2.0 (section 5.1). Every pixel accepted into a frame writes its depth
word at its position. A pixel that is neither an overrun nor lost writes its
point as before, and an overrun or lost pixel writes the same word with the
valid bit cleared. The rule needs no new state, so it fits a change of the
metal layers alone. Its source is a patch of its own on the source of
``fpf16``, and the level is named ``fpf16_eco``. The top module, the macro
name, the ports and the layout's cells and places are those of ``fpf16``.

The table below gives what a user sees of the change.

=============================  =====================  =====================
Item                           fpf16 2.0              fpf16 2.1
=============================  =====================  =====================
ID register                    0x4616                 0x4617
Overrun or lost pixel          writes nothing         writes an invalid word
Stale word after an abandoned  taken as valid         never taken
row or a narrower frame
Two overruns four rows apart   older point taken      invalid
in one column
Flush read meeting a write     never happens          read cancelled, its
that cannot wait                                      column holds no point
=============================  =====================  =====================

Outcomes differ from those of 2.0 only where an overrun or lost pixel is
involved. With legal input the outputs are those of 2.0, cycle for cycle.

15.2 Write scheduling
---------------------

The write of an overrun or lost pixel takes the same path as any write,
in cycle E+4 at the SRAM pins. A read cancel is decided in cycle E+2 of the
reading event from four registers of the input unit, and it is given by
the expression below. The line buffer then treats the read as not made,
and the input unit clears bits 3 to 0 of the event's row mask, so the
column assembly of section 6 takes none of the captured words.

::

    read_cancel = read_valid & write_valid & write_valid_q2
                & (read_parity == write_parity)

write_valid_q2 is the write request of the next cycle. Only a flush event
can meet this, because a pixel that reads is never within S cycles of an
earlier pixel.

16 Changes 1.2 of fpf and 2.2 of fpf16
======================================

16.1 Function
-------------

In versions 1.0, 1.1, 2.0 and 2.1 a read that completes at the edge at
which a synchronized reset reaches the register port loads its value into
``reg_rdata`` there, while ``reg_ack`` is held low, and the next edge
clears it. ``reg_rdata`` then changes at an edge at which ``reg_ack`` does
not rise, against *Chifeng-FPF interface specification*, section 5.1. The
changes gate ``reg_rdata`` with the two synchronized resets, as ``reg_ack``
already is. Each of the 16 bits is the read data register ANDed with the
port's ready signal, so ``reg_rdata`` is 0 from the edge at which either
reset reaches the port. The request registers can still take a request at
that edge, but the ``clk`` side is held in reset through it and the next
edge, so such a request is never served. Nothing else of the port, the core
or the test access changes, and the ID register keeps its value.

The same patch is applied to the source of version 1.1 (level
``fpf_eco2``, top ``fpf``) and to that of version 2.1 (level
``fpf16_eco2``, top ``fpf16``). The gate is outside every timing path of
``clk``. Its paths end at the ``reg_rdata`` outputs, whose budget is that of
the register port.

16.2 Changes on the released layouts
------------------------------------

Both changes are made on the routed layout that they change, and only the
nets whose pins change are routed, in a session in which every other net
is held as it lies. The library allows a fanout of 8, and the port's ready
signal already drives six pins in 1.1 and three in 2.1, so two inverters on
the NAND of the synchronized resets drive eight of the new gates each. The
table below gives the two changes.

=============================  ============================  ============================
Item                           1.2 on 1.1                    2.2 on 2.1
=============================  ============================  ============================
Gates of the 16 bits           16 new AND2 cells             29 spare cells: 3 MUX2 with
                                                             A0 tied, and 13 NAND-type
                                                             gates, each with an inverter
Copies of the port's ready     2 new inverters               2 spare inverters
signal
Cells moved or removed         none                          none
Base layers                    changed where the new cells   unchanged (metal-only)
                               stand
Nets new or with changed pins  35                            61
=============================  ============================  ============================

Release 1.1 has no spare cells, so each new gate of 1.2 takes a site of a
run of fill cells near its data register. The site must be clear of the
Metal1 wires and vias of other nets, and no Metal2 wire of another net may
cross one of its pins, because those wires are held. The gates of 2.2 take
the free spares of the four clusters nearest to the register port (section
14.8). Those clusters do not hold sixteen multiplexers, so most bits use a
NAND2, an AOI21 with B1 tied or an OAI21 with A2 tied as the NAND, and an
inverter, a NOR2 with B tied or an OAI21 with its inputs joined as the
inverter.

