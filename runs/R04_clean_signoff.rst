.. ----------------------------------------------------------------------------
.. R04_clean_signoff.rst  Clean rebuild and whole sign-off run
.. ----------------------------------------------------------------------------

==========================================
R04 Clean rebuild and whole sign-off run
==========================================

1 Run
=====

A fresh checkout of commit 709cf5e, beside the locked limits and with an
empty build folder, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis
to GDS with eight threads, the whole sign-off run, and the own checks. It
took 12 minutes 54 seconds. The sign-off command recorded its main figures
in ``runs/signoff.csv``.

2 Result
========

The verdict was SIGNOFF PASS, and every own check passed. The layout's
figures equal those of run R03, because the flow repeats exactly at a fixed
thread count and the RTL change of commit 709cf5e does not change the logic.
The report's check lines were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 69 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  macros       7 of 7 items passed, 101 s
   PASS  crossings    11 of 11 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 174 s
   PASS  electrical   28 of 28 items passed, 178 s
   PASS  corners      15 of 15 items passed, 181 s
   PASS  slack        63 of 63 items passed, 187 s
   PASS  clocks       24 of 24 items passed, 275 s
   PASS  exceptions   3 of 3 items passed, 275 s
   PASS  constrained  26 of 26 items passed, 275 s
   PASS  sdc          30 of 30 items passed, 276 s
   PASS  gatesim      24 of 24 items passed, 341 s
   PASS  mutants      2 of 2 items passed, 364 s
   PASS  power        4 of 4 items passed, 382 s
   PASS  routing      6 of 6 items passed, 430 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  lvs          10 of 10 items passed, 615 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  rtl          7 of 7 items passed, 665 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fpf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS chain file: 6906 flops in 16 chains of 431 to 432, 156 readable at the port
   PASS register port: ID reads 4650
   PASS memory BIST over all slots before scan: BIST_STATUS reads 0002
   PASS scan mode entered: STATUS reads 0018
   PASS chain  0: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 432 and 448, 48 bits back intact
   PASS chain  1: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 433 and 449, 48 bits back intact
   PASS chain  2: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 434 and 450, 48 bits back intact
   PASS chain  3: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 435 and 451, 48 bits back intact
   PASS chain  4: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 436 and 452, 48 bits back intact
   PASS chain  5: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 437 and 453, 48 bits back intact
   PASS chain  6: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 438 and 454, 48 bits back intact
   PASS chain  7: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 439 and 455, 48 bits back intact
   PASS chain  8: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 440 and 456, 48 bits back intact
   PASS chain  9: length 432 at SCAN_OUT, 432 in the chain file, markers out at shifts 441 and 457, 48 bits back intact
   PASS chain 10: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 441 and 457, 49 bits back intact
   PASS chain 11: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 442 and 458, 49 bits back intact
   PASS chain 12: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 443 and 459, 49 bits back intact
   PASS chain 13: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 444 and 460, 49 bits back intact
   PASS chain 14: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 445 and 461, 49 bits back intact
   PASS chain 15: length 431 at SCAN_OUT, 431 in the chain file, markers out at shifts 446 and 462, 49 bits back intact
   PASS chains balanced: 431 to 432 flops at SCAN_OUT
   PASS register 0x03 reads 0135: 12 of 12 chained bits in chain file order
   PASS register 0x02 reads 8484: 16 of 16 chained bits in chain file order
   PASS register 0x0c reads 140f: 16 of 16 chained bits in chain file order
   PASS register 0x01 reads 06b1: 11 of 11 chained bits in chain file order
   PASS register 0x0a reads 6758: 16 of 16 chained bits in chain file order
   PASS register 0x0b reads 290f: 16 of 16 chained bits in chain file order
   PASS register 0x08 reads 00a6: 8 of 8 chained bits in chain file order
   PASS register 0x04 reads 6214: 16 of 16 chained bits in chain file order
   PASS register 0x05 reads 2e08: 16 of 16 chained bits in chain file order
   PASS register 0x07 reads a6a7: 16 of 16 chained bits in chain file order
   PASS register 0x10 reads 00a0: 4 of 4 chained bits in chain file order
   PASS register 0x06 reads 0164: 9 of 9 chained bits in chain file order
   PASS register 0x03 reads 0f1c: 12 of 12 chained bits in chain file order
   PASS register 0x02 reads 8d3b: 16 of 16 chained bits in chain file order
   PASS register 0x0c reads 136a: 16 of 16 chained bits in chain file order
   PASS register 0x01 reads 07d1: 11 of 11 chained bits in chain file order
   PASS register 0x0a reads f483: 16 of 16 chained bits in chain file order
   PASS register 0x0b reads 956a: 16 of 16 chained bits in chain file order
   PASS register 0x08 reads 005e: 8 of 8 chained bits in chain file order
   PASS register 0x04 reads 075a: 16 of 16 chained bits in chain file order
   PASS register 0x05 reads 2342: 16 of 16 chained bits in chain file order
   PASS register 0x07 reads 1736: 16 of 16 chained bits in chain file order
   PASS register 0x10 reads 00d0: 4 of 4 chained bits in chain file order
   PASS register 0x06 reads 0021: 9 of 9 chained bits in chain file order
   PASS capture: 6906 of 6906 unloaded bits known
   PASS unload: 7430 bits shifted in after the capture return in order, 0 wrong
   PASS scan mode left: STATUS reads 0000
   PASS LINE_WIDTH reads 640 after scan mode, reset value 640
   PASS no pix_out_valid before pix_in_sof: 0 outputs in 2000 cycles after scan mode, 8 stray pixels sent
   PASS frame after scan mode: 24 of 24 pixels out
   PASS FRAME_COUNT reads 1

The own checks printed these lines:

.. code-block:: text

   core 2434.56 x 1220.94 um, aspect 1.994
   utilization 52.00% as synthesized, 57.88% as placed
   check_floorplan: all targets met
   Worst: 25.3% (VDD wire on Metal5 at (398.45, 1215.88))
   PASS: every strap, via and tap under 70% of the limit
   rtl seed 1: XCHECK PASS: outputs known for 1503 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 25.520 ns
   rtl seed 2: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 18.800 ns
   rtl seed 3: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 17.040 ns
   netlist seed 1: XCHECK PASS: outputs known for 1503 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 25.520 ns
   netlist seed 2: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 18.800 ns
   netlist seed 3: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 17.040 ns
   PASS chains balanced: 431 to 432 flops at SCAN_OUT
   SCAN PASS: 52 checks, 1376 shifts, 1200.8 us simulated, reg_clk phase 25.520 ns, 2 s

3 Not run
=========

The kit's extra DRC rules and metal density were not run, since the
configuration sets ``extra_rules = false`` for a block of this size. The
grid analysis with one line slot under BIST (DR-9) was not part of this
run.
