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
