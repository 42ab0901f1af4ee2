.. ----------------------------------------------------------------------------
.. R05_signoff.rst  Sign-off run of the frozen design
.. ----------------------------------------------------------------------------

=======================================
R05 Sign-off run of the frozen design
=======================================

1 Run
=====

A fresh checkout of commit 55c33b4, beside the locked limits and with an
empty build folder, ran ``make signoff`` with eight threads: synthesis to
GDS, the whole sign-off run, and every own check, the grid analysis with one
line slot under BIST included. It took 20 minutes 50 seconds and exited 0.
The sign-off figures equal those recorded in ``runs/signoff.csv`` by run
R04, so the check ``record`` passed.

2 Result
========

The verdict was SIGNOFF PASS. The report's check lines were these:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  placement    3 of 3 items passed, 32 s
   PASS  bench        16 of 16 items passed, 39 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 66 s
   PASS  macros       7 of 7 items passed, 95 s
   PASS  crossings    11 of 11 items passed, 104 s
   PASS  coverage     3 of 3 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 139 s
   PASS  electrical   28 of 28 items passed, 140 s
   PASS  corners      15 of 15 items passed, 151 s
   PASS  slack        63 of 63 items passed, 159 s
   PASS  clocks       24 of 24 items passed, 233 s
   PASS  constrained  26 of 26 items passed, 233 s
   PASS  exceptions   3 of 3 items passed, 233 s
   PASS  sdc          30 of 30 items passed, 234 s
   PASS  gatesim      24 of 24 items passed, 315 s
   PASS  power        4 of 4 items passed, 354 s
   PASS  mutants      2 of 2 items passed, 362 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  ir           2 of 2 items passed, 436 s
   PASS  lvs          10 of 10 items passed, 578 s
   PASS  drc          3 of 3 items passed, 597 s
   PASS  rtl          7 of 7 items passed, 668 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fpf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks printed these lines:

.. code-block:: text

   core 2434.56 x 1220.94 um, aspect 1.994
   utilization 52.00% as synthesized, 57.88% as placed
   check_floorplan: all targets met
     VDD        TopMetal2  (402.36, 1223.50)      6.070 mA  39.979 mA   15.2%
     VDD        TopMetal2  (1217.08, 1223.50)     5.186 mA  39.979 mA   13.0%
     VDD        TopMetal2  (2031.80, 1223.50)     6.549 mA  39.979 mA   16.4%
     VDD        TopMetal2  (809.72, 5.00)         6.653 mA  39.979 mA   16.6%
     VDD        TopMetal2  (1624.44, 5.00)        7.337 mA  39.979 mA   18.4%
     VSS        TopMetal2  (819.72, 1223.50)      6.882 mA  39.979 mA   17.2%
     VSS        TopMetal2  (1634.44, 1223.50)     7.162 mA  39.979 mA   17.9%
     VSS        TopMetal2  (412.36, 5.00)         5.690 mA  39.979 mA   14.2%
     VSS        TopMetal2  (1227.08, 5.00)        5.252 mA  39.979 mA   13.1%
     VSS        TopMetal2  (2041.80, 5.00)        6.809 mA  39.979 mA   17.0%
   Worst: 25.3% (VDD wire on Metal5 at (398.45, 1215.88))
   PASS: every strap, via and tap under 70% of the limit
   rtl seed 1: XCHECK PASS: outputs known for 1503 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 25.520 ns
   rtl seed 2: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 18.800 ns
   rtl seed 3: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 17.040 ns
   netlist seed 1: XCHECK PASS: outputs known for 1503 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 25.520 ns
   netlist seed 2: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 18.800 ns
   netlist seed 3: XCHECK PASS: outputs known for 1502 clk and 313 reg_clk edges after reset, 24 pixels out, reg_clk phase 17.040 ns
   PASS chains balanced: 431 to 432 flops at SCAN_OUT
   PASS capture: 6906 of 6906 unloaded bits known
   SCAN PASS: 52 checks, 1376 shifts, 1200.8 us simulated, reg_clk phase 25.520 ns, 2 s
   slot 0 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.67   0.556  pass   FILLER_162_0/VDD (6.7200, 619.9200)                          5.46
     VSS      6.71   0.560  pass   FILLER_163_0/VSS (6.7200, 623.7000)                          5.84
   slot 1 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.44   0.537  pass   FILLER_162_0/VDD (6.7200, 619.9200)                          5.14
     VSS      6.48   0.540  pass   FILLER_163_0/VSS (6.7200, 623.7000)                          5.16
   slot 2 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.46   0.539  pass   FILLER_147_4373/VDD (2105.7600, 559.4400)                    5.34
     VSS      6.45   0.538  pass   FILLER_133_5005/VSS (2407.4400, 510.3000)                    5.52
   slot 3 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.70   0.558  pass   FILLER_147_4373/VDD (2105.7600, 559.4400)                    6.23
     VSS      6.68   0.557  pass   FILLER_133_5005/VSS (2407.4400, 510.3000)                    6.11
   slot 0 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.67   0.556  pass   FILLER_162_0/VDD (6.7200, 619.9200)                          5.46
     VSS      6.71   0.560  pass   FILLER_163_0/VSS (6.7200, 623.7000)                          5.84
   slot 1 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.44   0.537  pass   FILLER_162_0/VDD (6.7200, 619.9200)                          5.14
     VSS      6.48   0.540  pass   FILLER_163_0/VSS (6.7200, 623.7000)                          5.16
   slot 2 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.46   0.539  pass   FILLER_147_4373/VDD (2105.7600, 559.4400)                    5.34
     VSS      6.45   0.538  pass   FILLER_133_5005/VSS (2407.4400, 510.3000)                    5.52
   slot 3 under BIST, 4 SRAMs at 2.582 mW each, block 48.47 mW (scale 1), limit 1.60% (19.2 mV)
     VDD      6.70   0.558  pass   FILLER_147_4373/VDD (2105.7600, 559.4400)                    6.23
     VSS      6.68   0.557  pass   FILLER_133_5005/VSS (2407.4400, 510.3000)                    6.11
   build/bistgrid/slot0/density.txt:Worst: 36.6% (VDD wire on Metal5 at (398.45, 1215.88))
   build/bistgrid/slot1/density.txt:Worst: 32.8% (VSS wire on Metal1 at (1161.13, 3.78))
   build/bistgrid/slot2/density.txt:Worst: 33.5% (VDD wire on Metal1 at (1219.13, 1224.72))
   build/bistgrid/slot3/density.txt:Worst: 35.1% (VSS wire on Metal5 at (2041.80, 11.28))

The same build folder was then judged with the release bars
(``signoff run signoff/fpf.toml --release``, at commit 54fe83c, whose
changes since 55c33b4 are documents and a chain check for CI), which allow
no open item. The
verdict was again ``SIGNOFF PASS fpf: 30 passed; not applicable: frozen,
rebuilt, levels, faults``.

3 Not run
=========

The kit's extra DRC rules and metal density were not run, since the
configuration sets ``extra_rules = false`` for a block of this size. The
grid analysis under BIST takes the stress run's logic power for the rest of
the block, which overstates it while the pixel stream is stopped.
