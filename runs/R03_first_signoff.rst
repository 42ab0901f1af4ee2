.. ----------------------------------------------------------------------------
.. R03_first_signoff.rst  First routed layout and whole sign-off run
.. ----------------------------------------------------------------------------

==============================================
R03 First routed layout and whole sign-off run
==============================================

1 Run
=====

The RTL at commit b713739 was carried through scan stitching, clock tree,
routing and GDS by the flow of commit 7ab55bc, and the sign-off command ran
whole on the result (``signoff run signoff/fpf.toml``, about 14 minutes on
eight cores).

2 Stages
========

The figures of each stage are given below, at the slow corner in mode
``func`` unless stated.

============================  ========  =================  ===========  ==========  ======  ======
Stage                         WNS ns    Hold ns slow/fast  Overflow     Area um²    Cells   Util %
============================  ========  =================  ===========  ==========  ======  ======
detailed placement            +0.529    -0.274 / -0.132    19 (est.)    969,080     63,210  56.99
                                        (ideal clocks)
clock tree and repair         +0.502    +0.312 / +0.101    -            995,518     64,598  57.88
global route                  +0.696    +0.310 / +0.101    0 real       995,569     64,605  57.88
detailed route                -         -                  DRC 0,
                                                           antenna 0
final, extracted              +0.608    +0.298 / +0.092    -            995,569     64,605  57.88
============================  ========  =================  ===========  ==========  ======  ======

Hold into the SRAM inputs was -0.035 ns slow and -0.216 ns fast after the
tree alone, +0.648 and +0.102 ns after hold repair with the SRAM clock 0.49 ns
ahead of the register mean and 37 delay cells on the shared SRAM nets, and
+0.934 and +0.358 ns after routing.

Two failures of an earlier trial of this run were fixed before it: the
repair stages read the constraints of mode ``bist`` and leave scan mode free,
because with ``func`` alone the shift mode missed recovery by 1.05 ns on 267
endpoints and the BIST enable broke the slew limit by up to 2.85 ns. The
ports got buffers, because ``port_buffers`` failed on 49 ports.

3 Sign-off
==========

Every layout, timing, logic and deck check passed. The main figures are
these:

=======================  ===================
Figure                   Value
=======================  ===================
setup slack              +0.616 ns (bist, slow)
hold slack               +0.089 ns (fast)
clock skew, port skew    0.161 ns, 0.075 ns
clock slew at registers  61 ps
power, stress run        38.2 mW
static IR drop           0.45% (limit 1.6%)
router violations, DRC   0, 0
LVS                      clean
=======================  ===================

The report's three failures were not in the layout:

- ``coverage`` error: ``run test=workload ... pixel (0, 0) of frame 0 ...
  code 3 depth 0, expected code 0 depth 1577`` in the build with line
  coverage only. The engine's own unit bench showed the same under line
  coverage and passed without it. The simulator took the row function called
  inside an array index for a side effect. The row became a signal of its
  own at commit 709cf5e, and coverage then passed.
- ``mutants`` fail: the pending row had become stale, since the ``sparse``
  case had raised the score to 27 of 30. The row was removed.
- ``record`` error: ``runs/signoff.csv has no row for fpf``. The next whole
  run records it.

The own current-density check on this run's grid report passed with the
worst segment at 25.3% of the 125 C limit (Metal5 beside the north VDD tap
at 1/6) and every tap below 18.4%.

4 Not run
=========

The kit's extra DRC rules and density were not run. The grid analysis with
one line slot under BIST (DR-9) was not run here.
