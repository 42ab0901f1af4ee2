.. ----------------------------------------------------------------------------
.. interface.rst  Ports, pixel stream and registers of fpf
.. ----------------------------------------------------------------------------

=====================================
Chifeng-FPF interface specification
=====================================

:Version: 2.2
:Release: commit cfa1d8a, release run R27 of *Chifeng-FPF run table*
          (changes 1.2 of fpf and 2.2 of fpf16; version 2.1: commit
          f3c729f, release run R25; version 2.0.1: commit 7abe5d6, release
          run R23; version 2.0: commit 91db34e, release run R22; version
          1.1: commit 96be665, release run R11; version 1.0: commit
          891b145, release run R09)

1 Overview
==========

The block ``fpf`` filters a raster stream of depth pixels from the
phase-to-depth unit on its west edge and sends the filtered stream to the
point-cloud unit on its east edge. A register port on the north edge sets its
parameters, reports its counters and gives access to the memory BIST and to
scan. All pixel ports are synchronous to ``clk`` and all register ports to
``reg_clk``. The two clocks are asynchronous.

``NUM_ENGINES`` is the only design parameter. Its value sets the pixel
spacing ``S = 48 / NUM_ENGINES`` (24 cycles with two engines, 16 with
three). Every figure below that depends on it is given for two engines, with
the three-engine value in parentheses. Version 2.0 is the speed grade
``fpf16`` with three engines, whose ports differ only as section 8 gives.
Version 2.0.1 states the overlap of frames with overruns (section 4.2) and
the BIST run's end cycle (section 6) and changes no port or register.
Version 2.1 of ``fpf16`` writes the point of an overrun or lost pixel as
invalid (section 4.2) and reads 0x4617 from ID (section 8). Versions 1.2 of
``fpf`` and 2.2 of ``fpf16`` clear ``reg_rdata`` at the edge at which a reset
reaches the register port (section 3), and change no port or register.

2 Ports
=======

2.1 Port list
-------------

The block has the ports listed in the table below. Widths are in bits.

================  =====  =====  ========  ==========================================
Port              Dir    Width  Clock     Function
================  =====  =====  ========  ==========================================
clk               in     1      -         core clock, 120 MHz
rst_n             in     1      -         core reset, active low
reg_clk           in     1      -         register port clock, 25 MHz
reg_rst_n         in     1      -         register port reset, active low
pix_in_valid      in     1      clk       input pixel present
pix_in_depth      in     14     clk       input depth
pix_in_amp        in     12     clk       input amplitude
pix_in_sof        in     1      clk       first pixel of a frame
pix_in_sol        in     1      clk       first pixel of a line
pix_in_eol        in     1      clk       last pixel of a line
pix_in_eof        in     1      clk       last pixel of a frame
pix_out_valid     out    1      clk       output pixel present
pix_out_depth     out    14     clk       filtered depth
pix_out_code      out    2      clk       filter decision
pix_out_sof       out    1      clk       first pixel of a frame
pix_out_sol       out    1      clk       first pixel of a line
pix_out_eol       out    1      clk       last pixel of a line
pix_out_eof       out    1      clk       last pixel of a frame
reg_req           in     1      reg_clk   access request
reg_write         in     1      reg_clk   1 for a write, 0 for a read
reg_addr          in     8      reg_clk   register address
reg_wdata         in     16     reg_clk   write data
reg_ack           out    1      reg_clk   access done
reg_rdata         out    16     reg_clk   read data
================  =====  =====  ========  ==========================================

2.2 Port timing
---------------

Inputs are sampled on the rising edge of their clock and outputs change after
it. The budgets below count from the mean clock arrival at the block's
registers. Inputs are driven by a cell of the strength of ``sg13g2_buf_2``
and every output is loaded with 20 fF.

==============================  =====  ========  ========================
Ports                           Edge   Clock     Budget outside the block
==============================  =====  ========  ========================
pix_in_*                        west   clk       3.7 ns input delay
pix_out_*                       east   clk       3.3 ns output delay
reg_req, reg_write, reg_addr,   north  reg_clk   16 ns input delay
reg_wdata
reg_ack, reg_rdata              north  reg_clk   16 ns output delay
==============================  =====  ========  ========================

3 Resets
========

Each reset is asserted low and may be asserted at any time, independently of
the other and of either clock. Both clocks must run while a reset is low.
The minimum lengths below cover every synchronizer, pipeline and handshake
that a reset must clear.

=========  ============================  ==========================================
Reset      Minimum length                What it clears
=========  ============================  ==========================================
rst_n      8 reg_clk periods (320 ns)    all core state, the register file (to the
                                         reset values of section 5.2), the clk side
                                         of the register handshake, and, through
                                         a synchronizer, the reg_clk side of it
reg_rst_n  4 reg_clk periods (160 ns)    the reg_clk side of the handshake and,
                                         through a synchronizer, the clk side of
                                         it; the register file keeps its contents
=========  ============================  ==========================================

While ``rst_n`` is low, pixels are ignored, every ``pix_out_*`` output is
low from the fall of ``rst_n`` on, without waiting for a ``clk`` edge, and a
held register request is not acknowledged. After it ends, the filter is
between frames, so pixels up to the first ``pix_in_sof`` are dropped and
counted as marker errors (section 4.1). ``reg_ack`` and ``reg_rdata`` are
low from the second rising edge of ``reg_clk`` after either reset is
asserted. In versions 1.0, 1.1, 2.0 and 2.1, ``reg_rdata`` is cleared only at
the third edge, and a read that completes at the second edge shows its
value there for one cycle without ``reg_ack``.

The core leaves reset through a two-flop synchronizer on ``clk``. A pixel
sampled at the first or second rising edge of ``clk`` after ``rst_n`` rises
is ignored, as during the reset, and pixels are taken from the third edge
on. An edge that falls within the recovery time of the rise may not count
as the first.

A register request that the port still holds when a reset of either domain
ends is served exactly once after both resets have ended, and acknowledged
once. A write that was served before a reset and whose request is still held
afterwards is therefore executed a second time. After both resets have
ended, the port takes no request before the third rising edge of
``reg_clk`` after the later one ends, so a request held through a reset or
raised in the first cycle after it is taken at that edge. An edge that falls
within the recovery time of the rise may not count as the first.

A reset of ``reg_rst_n`` alone never changes a register of the register file
and never interrupts the pixel stream. A write whose strobe falls in the
cycle in which the ``clk`` side is cleared either completes or does not
start, so a register always holds its old or its new value.

4 Pixel stream
==============

4.1 Input
---------

A pixel is present on a rising edge of ``clk`` at which ``pix_in_valid`` is
high. The source sends frames in raster order, each line of exactly W
pixels, where W is the ``LINE_WIDTH`` register, and each frame of H >= 3
lines. The markers are given in the table below. There is no backpressure.

========  ==================================================
Marker    Set on
========  ==================================================
sof       pixel (0, 0) of a frame
sol       every pixel of column 0
eol       every pixel of column W - 1
eof       pixel (H - 1, W - 1) of a frame
========  ==================================================

The input depth is valid when ``pix_in_depth`` is not 0 and ``pix_in_amp``
is at least ``AMP_MIN``. A pixel with an invalid depth still takes its place
in the raster.

The filter counts rows and columns itself. A pixel with ``pix_in_sof``
starts a frame at (0, 0) when the filter is between frames (after reset,
after an accepted ``pix_in_eof``, or after a BIST run or scan mode). The
position then advances by one column per pixel and wraps to the next row
after column W - 1. The rules for markers that disagree with this count are
given below. Each such pixel adds one to ``MARKER_ERRORS``.

===============================================  ========================================
Case                                             Outcome
===============================================  ========================================
pixel between frames without pix_in_sof          dropped, no output
pix_in_sof inside a frame                        marker ignored, pixel kept at its place
pix_in_sol or pix_in_eol not matching the        marker ignored, pixel kept at its place
column
pix_in_eof not in column W - 1 or in a row       marker ignored, frame goes on
below 2
===============================================  ========================================

4.2 Spacing and overrun
-----------------------

Pixels must be at least S cycles apart (24, or 16 with three engines). A
pixel that arrives fewer than S cycles after the previous pixel with
``pix_in_valid`` high is an overrun and adds one to ``OVERRUN_COUNT``. An
overrun pixel keeps its raster position, but it reads nothing from the line
buffer, and in version 2.1 it writes its point there as invalid. The column
of five points that it brings into the window is therefore invalid, and
later windows see an invalid point at the pixel itself. In versions 1.0,
1.1 and 2.0 it writes nothing, and later windows can then see an older
row's point at its place (*Chifeng-FPF specification*, section 5.1, and
the erratum in *Chifeng-FPF integration notes*). The window that it completes (section 4.4) is not fitted and leaves
with code 3 at the normal latency, so the output count is kept.

Overruns can move the rest of the stream earlier, so that a pixel of the
next frame that completes a window falls in the same cycle as a flush event.
Only one window can complete in a cycle. The flush event then goes first,
and the pixel's event is lost: the pixel is not stored and its window has no
output. A ``pix_in_eof`` accepted while a flush is still running starts a
new flush, and the rest of the old one is dropped. Neither case can arise
without overruns.

A lost pixel keeps its raster position, so every later pixel keeps its own,
and its markers are checked and counted as those of any pixel. A
``pix_in_eof`` on a lost pixel is accepted where its position allows it.
Like an overrun pixel, a lost pixel reads nothing and writes its point as
invalid in version 2.1 (nothing in 1.0, 1.1 and 2.0), so later windows see
an invalid point at its place. OVERRUN_COUNT
counts it only when it is an overrun pixel itself. Its frame has one output
fewer. Every other output leaves at the normal latency with the markers of
its own position, so the gap shows in the line that lacks the output.

Pixels (2, 0) and (2, 1) of the next frame complete no window, but they
read the line buffer to load the head of the frame's first windows
(*Chifeng-FPF specification*, section 3.1). In the cycle of a flush event of
rows H and H + 1, which reads the line buffer too, such a pixel is lost in
the same way, and no output is missing, because it completes no window. The
flush events of row H + 2 read nothing, so (2, 0) and (2, 1) meet them with
legal input and are stored as usual. The pixels of rows 0 and 1 read
nothing and are never lost.

When a ``pix_in_eof`` cuts a running flush, an event of the old flush in the
cycle of that eof still takes place, ahead of the eof pixel, and every later
event of the old flush is dropped. The windows that the dropped events would
have completed have no output, so the old frame leaves fewer outputs, and
none of them carries ``pix_out_eof``. The new flush follows section 4.3 from
the new eof. Each frame adds one to FRAME_COUNT at its own accepted eof, and
STATUS bit 1 stays set until the last event of the new flush.

In version 2.1 an overrun or lost pixel that comes one cycle after a pixel
can meet a flush event whose read the earlier pixel's write must wait for.
That flush event's read is then not made, and the window it updates holds
no point in its column, as if those rows lay outside the frame. This needs
two pixels in consecutive cycles, so it never happens with legal input.

Note that the spacing is measured from input pixels only. The flush events
of section 4.3 never make a pixel an overrun.

4.3 Frame end and flush
-----------------------

An accepted ``pix_in_eof`` at cycle E starts the flush, which consists of
2W + 2 flush events at cycles E + kS for k = 1 to 2W + 2. They complete the
windows of the frame's last two rows. The flush runs on its own schedule
whatever the input does.

The next frame may start at any time after ``pix_in_eof``, subject only to
the spacing rule. Its pixels are filtered normally. Where overruns bring its
rows 2 and later in before the flush ends, the flush events and these pixels
share the line buffer and the window, so the windows of either frame can
hold points of the other (*Chifeng-FPF specification*, sections 5.3 and 6),
and the outputs of the two frames interleave, each frame's in raster order.
A new ``LINE_WIDTH`` takes effect at the first ``pix_in_sof`` that arrives
while no flush is running, so both frames of an overlap use the same W. A
flush cut by a later ``pix_in_eof`` (section 4.2) is replaced by the new
flush, which runs to its own last event. A pending ``LINE_WIDTH`` therefore
waits for that event, and every frame that starts before it keeps W.

4.4 Windows and latency
-----------------------

Each output pixel is the center of a 5x5 window. Points of the window that
lie outside the frame are not used. The event that completes the window
centered at stream position k = rW + c (row r, column c) is the input pixel
or flush event at stream position k + 2W + 2. For an interior pixel this is
the last pixel of its window. For the last two columns of a line it is one
of the first two pixels of the next line, and for the last two rows of a
frame it is a flush event.

Every pixel leaves exactly L = 67 cycles after the event that completes its
window. If the completing pixel is sampled at the rising edge that ends cycle
E, the output pixel is on ``pix_out_*`` during cycle E + 67. For a flush
event, E is its cycle from section 4.3. Outputs leave in raster order, one
for every pixel of every frame that was started with an accepted
``pix_in_sof`` and ended with an accepted ``pix_in_eof``. The windows of lost
pixels and of dropped flush events are the exceptions (section 4.2), and
have no output. A frame that a BIST run, scan mode or a reset abandons
leaves only the outputs whose windows were completed before.

4.5 Output
----------

``pix_out_valid`` is high for one cycle for each output pixel and low
otherwise. While it is low, ``pix_out_depth``, ``pix_out_code`` and the
four output markers are 0, except in scan mode, where the chains may hold
any value (section 7). The output markers are computed from the pixel's
position, so they are correct even where the input markers were not. The code has the
values below.

====  ===========  =========================================================
Code  Name         Depth sent
====  ===========  =========================================================
0     pass         the input depth
1     replaced     the depth of the fitted plane at the pixel
2     outlier      0
3     no fit       0; the input depth was invalid, a fit was singular, or the
                   window was not fitted (overrun)
====  ===========  =========================================================

The decision rule and the fit arithmetic are given in *Chifeng-FPF
specification*, sections 7 and 8.

5 Register port
===============

5.1 Handshake
-------------

An access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and
holds all four until it sees ``reg_ack`` high. The block raises ``reg_ack``
when the access is done, with ``reg_rdata`` valid for a read (0 for a write).
``reg_rdata`` changes only at the edge at which ``reg_ack`` rises, and either
reset clears it to 0. The master then lowers ``reg_req``, and the block
lowers ``reg_ack`` within two ``reg_clk`` edges. The master may raise
``reg_req`` again once ``reg_ack`` is low. An access takes about five
``reg_clk`` cycles. Outside the resets and the core reset after scan mode,
``reg_ack`` rises at the fourth rising edge of ``reg_clk`` after the edge
that takes the request, so a master that raises ``reg_req`` at a falling edge
sees the acknowledge five periods later. This count holds at the clock
periods of section 2.2, where the ``clk`` side answers within one ``reg_clk``
period. An answer that changes close to a ``reg_clk`` edge may take one edge
more to pass the synchronizer. Every address can be read or written.
Unmapped addresses read 0 and ignore writes, and they are acknowledged like
any other.

5.2 Registers
-------------

The registers are listed below. All are 16 bits wide, and unused bits read
0. RW registers read back what was written, after the clamp where one is
given. "Clear" means that any write sets the counter to 0. Counters
saturate at 0xFFFF. In scan mode, writes to the RW parameter registers
(0x01 to 0x08) are ignored.

=======  ===============  ======  =======  ==================================================
Address  Name             Access  Reset    Contents
=======  ===============  ======  =======  ==================================================
0x00     ID               RO      0x4650   block identifier (0x4616 in fpf16 2.0, 0x4617 in
                                           fpf16 2.1 and 2.2, section 8)
0x01     LINE_WIDTH       RW      640      [10:0] W; the written 16-bit value is clamped
                                           to 8..1024 (0x0800 reads 1024)
0x02     THR_SCALE        RW      2560     [15:0] threshold scale
0x03     AMP_MIN          RW      16       [11:0] least amplitude of a valid depth
0x04     WEIGHT_LO        RW      0x9CEF   weights of intervals 0 to 3, [3:0] is interval 0
0x05     WEIGHT_HI        RW      0x0136   weights of intervals 4 to 7, [3:0] is interval 4
0x06     MIN_SUPPORT      RW      90       [8:0] least weight sum of a fit
0x07     DET_FLOOR        RW      256      [15:0] determinant floor, in units of 64
0x08     DECISION         RW      0x00C4   [3:0] pass limit, [7:4] replace limit, each in
                                           half thresholds
0x09     STATUS           RO      0        [0] frame active, [1] flush running, [2] BIST
                                           busy, [3] scan mode, [4] input held, set by a
                                           BIST start and cleared by the next accepted
                                           pix_in_sof or a core reset
0x0A     OVERRUN_COUNT    RO      0        overrun pixels; clear
0x0B     MARKER_ERRORS    RO      0        pixels with a marker error; clear
0x0C     FRAME_COUNT      RO      0        frames ended with an accepted eof; clear; wraps
0x0D     REPLACED_COUNT   RO      0        output pixels sent with code 1; clear (new in 1.1)
0x0E     OUTLIER_COUNT    RO      0        output pixels sent with code 2; clear (new in 1.1)
0x0F     NO_FIT_COUNT     RO      0        output pixels sent with code 3; clear (new in 1.1)
0x10     BIST_CTRL        RW      0        [0] start (write 1; reads 0), [7:4] slot mask
0x11     BIST_STATUS      RO      0        [0] busy, [1] done, [2] fail
0x12     BIST_FAIL        RO      0        bit i set when SRAM i failed
0x13     BIST_FAIL_ADDR   RO      0        [8:0] first failing address, [12:9] its SRAM,
                                           [15] valid
0x20     TEST_CTRL        RW      0        [0] scan mode, [1] capture (write 1; reads 0)
0x21     SCAN_IN          RW      0        chain heads; a write in scan mode shifts
0x22     SCAN_OUT         RO      0        chain tails of the last shift
=======  ===============  ======  =======  ==================================================

5.3 Decision counters
---------------------

REPLACED_COUNT, OUTLIER_COUNT and NO_FIT_COUNT are new in version 1.1. In
version 1.0 the addresses 0x0D to 0x0F read 0 and ignore writes. Each counter
adds one for every output pixel sent with its code (section 4.5). An output
pixel that is on ``pix_out_*`` in the ``clk`` cycle that ends at edge E is
counted at E. Pixels sent with code 0 are not counted, and neither are the
windows of section 4.2 that have no output. A counter stops at
0xFFFF and holds that value until it is cleared or reset.

Any write to a counter's address clears that counter and no other. Where
the clear and a counted pixel fall on the same edge, the clear wins and
that pixel is not counted (section 5.4).

The port takes a request at the rising edge of ``reg_clk`` at which it
first samples ``reg_req`` high while idle. Let e1 be the first rising edge
of ``clk`` after it, and e2, e3 and so on the edges that follow. The
request synchronizer takes the request at e1, or at e2 where the two clocks
are too close for its first stage. The table below gives which counted
pixels an access includes, by the edge E at which each was counted.

=====================  =================  ============  ==================
Access                 E up to            E free        E from
=====================  =================  ============  ==================
read                   e2: in the value   e3            e4: not in it
clear                  e4: cleared        e5            e6: counted after
                                                        the clear
=====================  =================  ============  ==================

A read samples the counters at e3 (or e4), and a clear takes effect at e4
(or e5). Pixels counted at the free edge may fall on either side.
OVERRUN_COUNT, MARKER_ERRORS and FRAME_COUNT count a pixel, or an accepted
``pix_in_eof``, at the second rising edge of ``clk`` after the edge that
samples it, and the table holds for them with E taken as that edge.

The counters are part of the core. ``rst_n`` clears all three to 0, also in
the middle of a frame, and they count again from the first output pixel
after the reset. A reset of ``reg_rst_n`` alone leaves them unchanged, and
they go on counting. A BIST run leaves them unchanged, apart from the
pixels already in the pipeline, which still leave and are counted. The
counters are chained flip-flops: in scan mode a shift moves scan data
through them, and leaving scan mode resets the core, which clears them to 0.
A read in scan mode returns whatever the chains hold, and a write in scan
mode has no effect on the counters, because their clock runs only for a
shift or a capture.

5.4 Requests that meet
----------------------

The outcome where two requests meet on one register or resource is given in
the table below.

======================================  ===================================================
Case                                    Outcome
======================================  ===================================================
parameter write (0x02 to 0x08) during   takes effect at e4 (or e5) of section 5.3, so a
traffic                                 pixel sampled at that edge or later takes a new
                                        AMP_MIN or THR_SCALE; a window in flight may use
                                        the old or the new value of the others (order
                                        free), so parameters should be written between
                                        frames
LINE_WIDTH write during a frame         takes effect at the next pix_in_sof with no flush
                                        running
counter clear in the cycle of an        the clear wins and the event is not counted;
increment                               this holds for the decision counters too
read of a decision counter in the       returns the count before or after that pixel
cycle in which a pixel is counted       (order free)
BIST start while BIST busy              the start is ignored, the slot mask is stored,
                                        and the run keeps its own slots
BIST start during traffic               the frame is abandoned, as in section 6
BIST start in scan mode                 ignored
capture outside scan mode               ignored; TEST_CTRL bit 0 still takes effect
SCAN_IN write outside scan mode         stored, no shift
access during a BIST run or in scan     served normally
mode
scan mode entered during a BIST run     the run stops, busy, and each capture steps it by
                                        one operation with the SRAMs disabled (section 6)
======================================  ===================================================

6 BIST
======

A write of BIST_CTRL with bit 0 set starts March C- at 120 MHz on every line
slot selected in bits [7:4], slot 0 first, one slot (four SRAMs) at a time.
The SRAM index used by BIST_FAIL and BIST_FAIL_ADDR is
``i = 8 * kind + 2 * slot + bank``, with kind 0 for depth and 1 for
threshold and bank 0 for even columns. The run is as follows.

1. Pixel acceptance stops at once. The frame in progress and its flush are
   abandoned, and outputs already in the pipeline still leave.
2. ``A_MEN`` and ``A_BIST_MEN`` are held low for at least one cycle on each
   side of every change of ``A_BIST_EN``.
3. Each slot is tested with the elements w0; up (r0, w1); up (r1, w0);
   down (r0, w1); down (r1, w0); r0, with words 0x0000 and 0xFFFF, one
   operation per cycle (10 x 512 cycles per slot).
4. BIST_STATUS shows busy until the last slot ends, then done, and fail when
   any SRAM failed.
5. Pixels are accepted again from the next ``pix_in_sof``.

A mask of 0 ends the run at once with done set and no fail, and abandons
the frame like any start. A reset during a run drops ``A_BIST_EN`` next to
an access, which the macro forbids. The line buffer's contents are not kept
across a reset, so this does no harm, but the SRAM wrapper's assertion
reports it in simulation.

The run is timed from the ``clk`` edge T at which the start write takes
effect, which is e4 of the write in the timing of section 5.3 (e5 where the
two clocks are too close). Busy is set and pixel acceptance stops at T. The
first slot's ``A_BIST_EN`` rises at T + 5, after the pixel path's last
accesses have left the SRAM pins and its enables are low. Each slot then
takes 5,128 cycles: three with ``A_BIST_EN`` high before its 5,120
operations, three after them while the last read is captured and compared,
and two with ``A_BIST_EN`` low. The next slot's ``A_BIST_EN`` rises at the
end of these, and after the last slot done is set two cycles later. The
edges are given below for the j-th slot tested of n selected, each event
taking effect at its edge.

======================  ===================================================
Edge                    Event
======================  ===================================================
T                       BIST_STATUS busy, pixel input held
T + 5,128 j - 5,123     ``A_BIST_EN`` of the slot rises
T + 5,128 j - 5,120     first operation of the slot at the SRAM pins
T + 5,128 j - 1         last operation of the slot at the SRAM pins
T + 5,128 j + 3         ``A_BIST_EN`` of the slot falls
T + 5,128 n + 7         BIST_STATUS done, busy cleared
======================  ===================================================

A read of BIST_STATUS therefore returns done when T + 5,128 n + 7 is its e2
or an earlier edge, and busy when that edge is its e4 or a later one. A
start with a mask of 0 sets done at T.

Scan mode entered during a run stops the run with BIST_STATUS busy. No
operation reaches the SRAMs in scan mode. Each capture cycle advances the
run by one operation, and a shift loads the run's state with scan data like
that of any chained flip-flop. A read made in a capture cycle returns the
word of the last read that the SRAM performed before scan mode, and it is
compared and recorded as in a normal run. A run stopped in element 1
(r0, w1) of a slot therefore fails at the first read of element 2, in all
four SRAMs of the slot at address 0. The results of such a run are given
below.

================  =====================================================
Register          Value after the failing read
================  =====================================================
BIST_STATUS       0x0005 (busy and fail)
BIST_FAIL         bits 2 x slot, 2 x slot + 1, 8 + 2 x slot and
                  9 + 2 x slot
BIST_FAIL_ADDR    valid, SRAM 2 x slot, address 0
================  =====================================================

Later failing reads add to BIST_FAIL but never change BIST_FAIL_ADDR.
Where several SRAMs fail in one read, BIST_FAIL_ADDR names the lowest
index. A start written in scan mode is ignored, and leaving scan mode
resets the core, which ends the run and sets the three registers to 0.

A run stopped in element 0 of a slot, before the slot's first read,
compares at the first read of element 1 the word of each SRAM's last read
before the run, which the pixel path made. Every pixel event from row 2 on
and every flush event of rows H and H + 1 reads column c at address c / 2 in
the SRAMs of the column's parity in all four slots, depth and threshold
alike. After a frame that ended with its flush, each SRAM therefore returns
the word of the last column of its parity in the row held by its slot. The
words are given in *Chifeng-FPF specification*, sections 4.1 and 5.1. The
first four rows after ``rst_n`` are held by slots 0 to 3 with tag 0, so
a pixel with depth 0 leaves a depth word of 0x0000 there, and its threshold
word is the threshold of its amplitude at the THR_SCALE of the frame. Such a
run fails first in SRAM 8 + 2 x slot + bank when only the threshold words
of that bank are not 0, for example after a frame of four rows with depth 0
whose columns of the other parity give a threshold of 0.

7 Scan access
=============

Scan is reached through the register port. Writing TEST_CTRL bit 0 with 1
enters scan mode. Pixels are then ignored, the SRAMs are disabled, and the
chained flip-flops receive a clock only for a shift or a capture. Each write
of SCAN_IN gives one shift of the 16 chains, whose heads take bits 0 to 15
of the written word. SCAN_OUT then holds the bits that left the chain tails
in that shift. A write of TEST_CTRL with bits 0 and 1 set gives one capture
cycle. Writing TEST_CTRL bit 0 with 0 leaves scan mode and resets the core
for 16 cycles, so the pipeline does not restart from the shifted contents.
The parameter registers and the counters of the register file, the
decision counters of version 1.1 among them, are part of the chains and
return to their reset values. SCAN_IN and SCAN_OUT keep their values, and
only ``rst_n`` clears them. Pixels are accepted again from the next ``pix_in_sof``, and no
output pixel leaves before it.

The edges e1, e2 and so on of section 5.3 are counted from the rising edge
of ``reg_clk`` at which the port takes the write that leaves scan mode. The
write takes effect at e4 (or e5), and the core reset ends so that the first
pixel that the input can accept is the one sampled at e23 (or e24). A
``pix_in_sof`` sampled at e22 or earlier is ignored.

Before the chains are stitched in the layout flow, each chain has length 0,
so the heads of a shift appear in SCAN_OUT at once. A test that shifts a
marker pattern longer than the longest chain and checks that it returns
intact after at most that many shifts therefore holds for the RTL and for
the stitched netlist.

8 Speed grade fpf16
===================

The speed grade ``fpf16`` has the ports, the register map and the behaviour
of version 1.1 with three engines, so every figure of this document given in
parentheses for three engines holds for it. Its top module is ``fpf16``. The
items that a user sees differ as listed below.

==============================  ================================================
Item                            fpf16
==============================  ================================================
ID (0x00)                       0x4616 from reset in version 2.0, 0x4617 in 2.1
                                and 2.2
Pixel spacing S                 16 cycles; a pixel fewer than 16 cycles after the
                                previous input pixel is an overrun (section 4.2)
Flush                           events at E + 16k for k = 1 to 2W + 2 after an
                                accepted pix_in_eof at E; first flush output in
                                cycle E + 83 (sections 4.3 and 4.4)
Next frame                      pix_in_sof may follow pix_in_eof after 16 cycles
Throughput                      one pixel every 16 cycles, 7.5 Mpixel/s
Latency                         67 cycles from the completing event, as before
Scan chains                     16, four of 541 flip-flops and twelve of 540
                                (section 7)
==============================  ================================================

Everything else, the resets and their lengths, the handshake, the counters,
the requests that meet on one register, the BIST and the scan access, is as
in sections 3 to 7.

Version 2.1 of ``fpf16`` writes the point of an overrun or lost pixel as
invalid (section 4.2) and reads 0x4617 from ID, which is how software tells
it from 2.0. Its ports, pin order, outline and timing budgets are those of
2.0. Its scan chains keep the lengths above, because the change adds no
flip-flop. Version 2.2 differs from 2.1 only in ``reg_rdata`` at a reset
(section 3), as version 1.2 of ``fpf`` differs from 1.1, and reads ID as 2.1
does.
