.. ----------------------------------------------------------------------------
.. index.rst  Chifeng-FPF run table
.. ----------------------------------------------------------------------------

======================
Chifeng-FPF run table
======================

Every run that decided something is listed below, with its record. Slack is
at the slow corner in mode ``func``, hold with the clocks that the stage
had, congestion as global-route places and tracks over capacity, and area
as standard-cell area.

====  ===================  ==========  ========  ========  ================  ==========  =====  ===========
Run   Stage reached        Commit      WNS ns    TNS ns    Hold ns           Congestion  DRC    Area um²
====  ===================  ==========  ========  ========  ================  ==========  =====  ===========
R01   synthesis, 2 and 3   c5404c6     +0.17     -         -                 -           -      798,121
      engines                          (est.)                                                   (2 engines)
R02   detailed placement   96c02ce     +0.515    0         -0.268 (ideal)    8 / 8       -      959,395
R03   routed, whole        7ab55bc     +0.616    0         +0.089            0           0      995,569
      sign-off
R04   clean rebuild,       709cf5e     +0.616    0         +0.089            0           0      995,569
      SIGNOFF PASS
R05   make signoff, all    55c33b4     +0.616    0         +0.089            0           0      995,569
      own checks, PASS
R06   mutant check with    2467a51     -         -         -                 -           -      -
      new tests, proofs
R07   DRC with the kit's   c72bbbf     -         -         -                 -           0      -
      extra rules
R08   SRAM power,          c72bbbf     -         -         -                 0           -      995,569
      congestion, clock                                                      new route
      trees
R09   release run: make    891b145     +0.616    0         +0.089            0           0      995,569
      signoff, handoff,
      --release, PASS
R10   change 1.1 on the    a3905c4     +0.615    0         +0.089            0           0      1,001,984
      1.0 layout,
      sign-off PASS
R11   release run of 1.1:  96be665     +0.615    0         +0.089            0           0      1,001,984
      both levels,
      handoff, --release,
      PASS
R12   mutant draws 2 to    a332ca2     -         -         -                 -           -      -
      11 with the new
      bench, both levels
R13   release run of the   a332ca2     +0.615    0         +0.089            0           0      1,001,984
      new bench: both
      levels, handoff,
      --release
R14   fpf16: trial         2526f21     +0.15     -         -                 -           -      1,101,829
      synthesis, function              (est.)                                                   (fpf16)
      sign-off, draws
R15   release run of 1.0   2526f21     +0.615    0         +0.089            0           0      1,001,984
      and 1.1 on the one
      bench: make signoff
R16   fpf16: floorplan,    eb18ebb     +0.262    0         -0.273 (ideal)    295 / 381   -      1,307,732
      regions, spares,                                                       (adjusted)         (fpf16)
      detailed placement
R17   fpf16: first full    eb18ebb     +0.177    0         +0.067            0           0      1,332,916
      pass, whole                                                                               (fpf16)
      sign-off PASS, own
      checks
R18   release run of 1.0   2042705     +0.615    0         +0.089            0           0      1,001,984
      and 1.1; clean run   6b7d713     +0.177    0         +0.067            0           0      1,332,916
      of fpf16, its extra                                                                       (fpf16)
      DRC rules, CI
R19   survivors 9 a 29     04027bd     -         -         -                 -           -      -
      and 8 c 105
R20   fpf16: hand-off      520b60e     +0.178    -         +0.070            -           -      -
      views, read-back                 (views)             (views)
      check
R21   fpf16: closure,      15ac0da     +0.442    0         +0.081            0           0      1,345,109
      repairs on scaled                                                                         (fpf16)
      wires, longer SRAM
      lead, whole
      sign-off
R22   release run of 2.0:  91db34e     +0.616    0         +0.089            0           0      995,569
      three layouts,                   +0.615              +0.089                                1,001,984
      whole sign-off and               +0.442              +0.081                                1,345,109
      own checks,                                                                               (1.0, 1.1,
      hand-off, release                                                                         fpf16)
      bars
R23   bench release        7abe5d6     +0.616    0         +0.089            0           0      995,569
      2.0.1: overlap                   +0.615              +0.089                                1,001,984
      rules, survivors,                +0.442              +0.081                                1,345,109
      draws; release run                                                                        (1.0, 1.1,
      of the three levels                                                                       fpf16)
R24   change 2.1 of        f60d579     +0.441    0         +0.079            -           0      1,345,109
      fpf16 on spare                                                                            (fpf16)
      cells: route, sign-
      off groups
R25   release run of 2.1:  f3c729f     +0.616    0         +0.089            0           0      995,569
      four layouts, whole              +0.615              +0.089                                1,001,984
      sign-off and own                 +0.442              +0.081                                1,345,109
      checks, hand-off,                +0.441              +0.079                                1,345,109
      release bars; fix,                                                                        (1.0, 1.1,
      proof, cases,                                                                             2.0, 2.1)
      erratum runs
R26   changes 1.2 and      2824175     +0.615    0         +0.089            -           0      1,002,100
      2.2: bench, layout               +0.441              +0.079                                1,345,110
      changes, whole                                                                            (1.2, 2.2)
      sign-off and own
      checks
R27   release run of 1.2   cfa1d8a     +0.615    0         +0.089            0           0      1,002,100
      and 2.2: six                     +0.441              +0.079                                1,345,110
      layouts, whole                                                                            (1.2, 2.2)
      sign-off and own
      checks of 1.2 and
      2.2, hand-off,
      release bars
====  ===================  ==========  ========  ========  ================  ==========  =====  ===========

The records are *R01 Trial synthesis with two and three engines*, *R02
First placement of the design*, *R03 First routed layout and whole
sign-off run*, *R04 Clean rebuild and whole sign-off run*, *R05 Sign-off
run of the frozen design*, *R06 Surviving mutants of the sign-off mutant
check*, *R07 DRC with the kit's extra rules*, *R08 SRAM power, congestion
and clock trees measured*, *R09 Release run of version 1.0*, *R10 Change
1.1 on the released layout*, *R11 Release run of version 1.1*, *R12
Mutant draws of other seeds and the bench*, *R13 Release run of the
extended bench*, *R14 Function of the speed grade fpf16*, *R15 Release
run on the one bench*, *R16 Floorplan and placement of fpf16*, *R17
First full pass of fpf16*, *R18 Release run and clean run of fpf16*,
*R19 Survivors 9 a 29 and 8 c 105*, *R20 Hand-off views of fpf16*, *R21 Closure of fpf16*, *R22
Release run of version 2.0*, *R23 Bench release 2.0.1 and its release
run*, *R24 Change 2.1 of fpf16 on spare cells*, *R25 Release 2.1
of fpf16 and its release run* and *R26 Changes 1.2 and 2.2: read data at a
reset* and *R27 Release run of versions 1.2 and 2.2*. Runs R10,
R11 and R13 give the slack and area of version 1.1.
