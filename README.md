# Chifeng-FPF

Chifeng-FPF is the flying-pixel and multipath outlier filter of an indirect
time-of-flight depth processor, built flat in IHP SG13G2 at 120 MHz as the
hardened block `fpf`. It takes a raster stream of 14-bit depth pixels from
the phase-to-depth unit on its west edge, fits three planes (one plain, two
reweighted) to each pixel's 5x5 neighborhood, and passes, replaces or
invalidates the pixel towards the point-cloud unit on its east edge, a fixed
67 cycles after the event that completes its window. Four lines of depth and
threshold sit in 16 SRAMs of 512x16. Registers, memory BIST and scan are
reached through a request and acknowledge port on the north edge. The
speed grade `fpf16` is the same filter with three fit engines, taking one
pixel every 16 cycles; its layout has had its first full pass, with its RTL
and outline frozen, and its hand-off views are built and checked.

![Routed layout](doc/fpf_routed.png)

The picture shows the routed design: the depth line buffers on the north
edge, the threshold line buffers on the south edge, and the logic between
them from the input unit in the west to the output unit in the east, with
the register port's pins in the gap of the north strip. Version 1.1 differs
from it only around the register file, which `doc/fpf_eco_cells.png` shows
with the 681 cells that the change added. The congestion picture is
`doc/fpf_congestion.png` and the static drop map `doc/fpf_ir_drop.png`, both
of version 1.0.

**Release 1.1, signed off.** Version 1.1 adds three counters of the filter's
decisions (REPLACED_COUNT, OUTLIER_COUNT and NO_FIT_COUNT at 0x0D to 0x0F,
interface specification, section 5.3), made as a functional ECO on the
routed database of version 1.0 (specification, section 13). The bench of
both versions was then extended so that mutant draws with other seeds are
caught as well as the default one (run R12): 14 new checks, three new cases
of the reference model and eight new proofs of equivalent mutants. The
release run R13 took a fresh checkout of commit a332ca2 with an empty build
folder through `make signoff`, which rebuilt both layouts to the same final
DEFs as release run R11 and gave SIGNOFF PASS on both configurations
(`signoff/fpf.toml` and `signoff/fpf_eco.toml`) with every own check passing
on both layouts; then `make handoff`, `make handoff-1.0` and `signoff run
... --release` on both configurations. The 1.0 RTL and flow stay as
released; change 1.1 is the patches in `eco/` and the stages
`flow/eco_*.tcl`. Release run R18 repeated `make signoff` from a fresh
checkout of commit 2042705, after the layout of `fpf16` had changed shared
flow files, with the same final DEFs, SIGNOFF PASS on both configurations
and every own check passing; of the commits after 2042705, those that touch
the flow change only checks that were run again on both final layouts and
passed (run R18). One item stays open as a fault of the sign-off command, and two
of the draws 2 to 11 still miss a bar (below).

**Speed grade fpf16, first full pass, RTL frozen, hand-off views built.** `fpf16`
is the function of 1.1 with `NUM_ENGINES` = 3 (specification, section 14;
interface specification, section 8), built by `make fpf16-src` from the
released sources, the patches of 1.1 and its own patch in `fpf16/`. Its
layout is made by the release's stages with its own settings
(`flow/settings_fpf16.tcl`): a frozen core of 2664.48 x 1334.34 um at
52.01% with 2% of spare cells, the three engines stacked north to south
between the window former and the solver, spare cell clusters placed by a
stage of their own, and the release's grid, which holds the new power
(`doc/fpf16_routed.png`, `doc/fpf16_units.png`, `doc/fpf16_congestion.png`,
`doc/fpf16_ir_drop.png`). `make signoff-fpf16` builds it to GDS, runs
its whole sign-off and the own checks of its final layout. Its first full
pass gave SIGNOFF PASS in every mode (run R17, commit eb18ebb), and the
first run of the own checks failed only where two of them could not read
the spare cells' unconnected outputs, which was fixed. The first full pass
called for no RTL change, so the RTL and the outline of `fpf16` are frozen
(specification, section 14.5). A fresh checkout of commit 6b7d713 with an
empty build folder then rebuilt the same final DEF through `make
signoff-fpf16`, with SIGNOFF PASS and all eleven own checks passing (run
R18). Its hand-off views are built from that final database and pass
their read-back check (run R20). Release 2.0 is the next stage, so it is
not released.

## Targets and results

Every figure below comes from run R11 at commit 96be665 for version 1.1,
with the figure of version 1.0 (runs R09 and R11 alike) in parentheses
where it differs, unless another run is named. Release runs R13 at commit
a332ca2, R15 at commit 2526f21 and R18 at commit 2042705 rebuilt the same
layouts and gave the same sign-off figures; the function figures come from run R15 on the one
bench of the three configurations, and the draws from runs R12 and R14.
The run table and the records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 24 cycles per pixel | 24.0 cycles per pixel in the stress run | R11 |
| Latency | at most 68 cycles, equal for every pixel | 67 cycles, spread 0 | R11 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.615 ns (func, bist), +0.979 ns (shift); 1.0: +0.616, +0.996 | R11 |
| Hold, slow and fast corners | slack >= 0 | +0.089 ns (fast) | R11 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R11 |
| Size | about 34,000 cells (estimate) | 57,877 synthesized, 65,049 placed (1.0: 57,282, 64,605), two engines | R01, R11 |
| Utilization | 52% at the outline | 52.22% as synthesized, 58.10% routed (1.0: 52.00%, 57.88%) | R11 |
| Outline | about 2:1, fixed at RTL freeze | die 2444.16 x 1228.50 um (3,002,651 um²), aspect 1.99, unchanged | R11 |
| Static IR drop | 2% per rail at 1.25 x stress power | 0.576% (SRAMs from access counts); 0.709% with one slot under BIST; sign-off's own analysis 0.455% at 1.0 x (1.0: 0.571%, 0.704%, 0.451%) | R11 |
| Electromigration | under 70% of the DC limit at 125 C | worst 32.6% at 1.25 x; 46.5% with one slot under BIST (1.0: 32.2%, 46.1%) | R11 |
| DRC, LVS, antennas | clean | 0 violations (main rules), LVS clean, 0 antenna faults; kit's extra rules 0 markers on 1.0 | R11, R07 |
| Function | bench, coverage, mutants | 12 of 12 runs on RTL and on the synthesized and final netlists; 100% of lines, 99.8% of branches (1.0: 1,200 lines, 462 of 463 branches); default draw 29 of 30 and 18 of 20 on both versions; draws with seeds 2 to 11 pass both bars in 8 of 10 on each version (seeds 9 and 11: 25 of 30) | R15, R14 |
| Memory BIST on the final netlist | passes | passes (gate simulation of the bench's BIST run, including runs stopped by scan mode that must fail in each slot) | R13 |
| Scan | full scan through the register port | 16 chains of 434 and 435 flops (1.0: 431 and 432), shifted, captured and read back on the final netlist | R11 |
| SRAM clock lead | covers the SRAM input hold (specification, section 5.4) | 0.878 ns against 0.652 ns slow, 0.353 against 0.284 ns fast | R11 |
| Power, stress run | - | 38.50 mW by sign-off (1.0: 38.16 mW) | R11 |
| Change 1.1 on the 1.0 layout | no 1.0 cell moved; cells and nets bounded by the cone | 0 moved; 681 added (bound 767), 237 removed (bound 328), 1,517 nets rerouted (bound 2,436); frozen check passes | R10, R11 |

The speed grade `fpf16` has had its first full pass. Its figures come
from run R17 at commit eb18ebb (sign-off) and c3f87f5 (own checks), and
the clean run R18 at commit 6b7d713 repeated them on the same final DEF;
the draws come from run R14.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 16 cycles per pixel | 16.0 cycles per pixel in the stress run | R17 |
| Latency | at most 68 cycles, equal for every pixel | 67 cycles, spread 0 | R17 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.177 ns (func, bist), +0.865 ns (shift) | R17 |
| Hold, slow and fast corners | slack >= 0 | +0.067 ns (fast) | R17 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R17 |
| Size | ceiling 155,200 cells (twice the estimate of 77,600) | 79,661 synthesized, 90,327 placed with 1,440 spare cells | R14, R17 |
| Utilization | 52% at the outline | 52.01% as synthesized with 2% of spares, 57.88% routed | R17 |
| Outline | about 2:1, fixed at RTL freeze | die 2674.08 x 1341.90 um (3,588,348 um²), core 2664.48 x 1334.34 um, aspect 1.997, frozen | R17 |
| Spare cells | about 2% of the cell area, outside the chains | 90 clusters, 22,045 um² (2.00%), every input tied, no output connected, none chained | R17 |
| Static IR drop | 2% per rail at 1.25 x stress power | 0.696% (SRAMs from access counts); 0.820% with one slot under BIST; sign-off's own analysis 0.548% at 1.0 x | R17 |
| Electromigration | under 70% of the DC limit at 125 C | worst 41.9% at 1.25 x; 51.3% with one slot under BIST | R17 |
| DRC, LVS, antennas | clean | 0 violations (main rules, and the kit's extra rules in a run of their own), LVS clean, 0 antenna faults | R17, R18 |
| Function | bench, coverage, mutants | 12 of 12 runs on RTL and on the synthesized and final netlists; 100% of lines, 99.8% of branches; default draw 29 of 30 and 18 of 20 | R17 |
| Mutant draws, seeds 2 to 9 | 26 of 30 and 14 of 20 | 7 of 8 pass both bars; draw 9 gives 24 of 30 | R14 |
| Scan | full scan through the register port | 16 chains, four of 541 and twelve of 540 flops, spare flops outside, shifted, captured and read back on the final netlist | R17 |
| SRAM clock lead | covers the SRAM input hold | 0.907 ns against 0.723 ns slow, 0.370 against 0.319 ns fast | R17 |
| Power, stress run | - | 46.83 mW by sign-off | R17 |

The planned size of about 34,000 cells was an estimate. No value of
`NUM_ENGINES` comes near it, so two engines were chosen as the nearest and
the specification's size was corrected (run R01). The solver's multipliers
(about 26,000 cells) and the engines' registers account for the difference.

## Open items and known weaknesses

- **Open, a fault of the sign-off command** (`signoff/pending`, row
  `sram_power`): its power analysis gives each SRAM 3.4 to 4.1 uW in the
  stress run, where the access counts and the Liberty's energy per access
  give 44.9 to 52.0 uW. The activity reaches the macros' enables with the
  counted duties, and the macro's state-dependent clock energy is taken from
  each enable's probability alone (run R08). Run R13 tried it again with
  the same command version and got the same figures (4.0 uW for the first
  depth SRAM). Run R17 tried it again on `fpf16` and got 7.4 uW for the
  first depth SRAM against 77.8 uW from its counts. The own grid analyses
  (`make grid-stress`, `make bist-grid`) stand in with the counted figures.
- **Speed grade `fpf16` is not released.** Its hand-off views pass their
  read-back check (run R20), and no item of its sign-off run or its own
  checks fails (runs R17 and R18); its release run is the next stage.
- `fpf16`: its setup slack of +0.177 ns is below the release's +0.615 ns,
  and the flow's own extraction reads +0.313 ns, since the sign-off takes
  the slow corner's capacitance 1.12 times higher. The SRAM clock lead at
  the fast corner covers the hold need with 0.050 ns to spare, and with
  the 5% derates applied in full to both insertion delays it would be
  27 ps short (not judged; the sign-off hold check passes). The window bus
  fills up to 0.97 of the allowed Metal2 and Metal4 tracks beside the
  window former, with no overflow (run R16).
- `fpf16` draws (run R14): draw 9 gives 24 of 30, two under the bar. Of
  its six survivors, engine 2's `singular_q` inverted after
  `final_pending_q` (9 a 29) is now proved equivalent in
  `make mutant-proofs-fpf16` (run R19), and the others are argued or
  proved equivalent or not reached as in run R12. Two rounding cases of
  the three-engine quotient (4 a 13, 6 a 6) have no test, and six
  equivalent survivors are argued without a proof of their own.
- Draw 8 of 1.1 catches 17 of 20 control mutants against 18 in run R12:
  `pixel_seq_q` bit 1 held at 0 during an input hold at a row start
  (8 c 105) is not caught by the one bench on any configuration. The 1.1
  bench of run R12 caught it by chance: the window that shows it is
  fitted only with some random pixel data, and the one bench draws other
  random values before that case, so the window ends as "no fit" whether
  or not the mutant acts (run R19). A bench change that draws that case's
  pixels without noise or outliers would catch it; the bench is locked
  for now. The draws of 1.0 and 1.1 ran on the one bench before its last
  changes (a second play of `extremes` in `overlap`, and the `fpf16`
  cases) and were not repeated.
- The reference model refuses two inputs that the interface specification
  defines (section 4.2): a next-frame pixel completing a window in the
  cycle of a flush event, and an eof accepted while a flush runs. No case
  covers those rules.
- The bench saturates only NO_FIT_COUNT (by overruns). REPLACED_COUNT and
  OUTLIER_COUNT would need 1.57 million cycles each; the three counters
  share one saturating incrementer, so the one saturated burst exercises
  it (review finding DR-18).
- Mutant draws (runs R12 and R14): draws 9 and 11 miss the bar of 26 of
  30 by one on both versions. Two of draw 9's five survivors are proved
  equivalent in `make mutant-proofs`, two (a capture clock gate's test pin,
  an inverted SRAM clock) are argued equivalent without a proof, and one
  (a range check of the solver's scaling) needs a plane slope that no test
  reaches. The gaps that draws 10 and 11 showed in run R12 (`pix_out_eof`
  without a reset, NO_FIT_COUNT decoded without address bit 4) are now
  caught. Seven equivalent survivors are argued only, and four mutants of
  rare rounding cases, a BIST failure first seen in a threshold SRAM and
  the BIST end cycle have no test (run R12, section 7).
- The change's new clock leaves drive eight flip-flops each over the
  register file's area, and the largest clock-pin slew at the typical
  corner rose from 61 ps to 88 ps (limit 150 ps).
- The SRAM clock lead at the fast corner covers the hold need at nominal
  delays with 0.069 ns to spare. With the 5% derates applied to both
  insertion delays in full it would be 8 ps short. The sign-off hold check,
  which applies the derates to every SRAM input path with its wires,
  passes, and the flow's extraction gives 0.359 ns at the worst SRAM input
  (runs R08, R11).
- The kit's density rules were not run, because the block is not filled;
  the chip's fill covers it (integration notes, section 8). The kit's extra
  DRC rules ran on the 1.0 layout only (run R07).
- The congestion picture comes from a new global route of the 1.0 database,
  which had no overflow, not from the flow's own route, which left 12 edges
  over the adjusted capacity for detailed routing (R03, R08).
- The stand-alone constraints of the hand-off give the output paths no clock
  reconvergence credit, so their hold slack reads 0.045 ns against the
  sign-off's 0.089 ns. On `fpf16` it costs the pixel outputs 0.094 ns,
  and `pix_out_eof` holds by 0.070 ns in the views against the sign-off's
  0.067 ns for the block (run R20).
- The grid analysis under BIST takes the stress run's logic power, which
  overstates the logic while the pixel stream is stopped.
- With random start values before the first reset, RTL runs stop at the
  SRAM wrapper's assertion on a change of the BIST enable; the bench starts
  from reset.
- Software cannot tell 1.1 from 1.0 at reset: the ID register is the same
  and 0x0D to 0x0F read 0 in both (review finding DR-22). `fpf16` reads
  0x4616.
- Windows across a depth step of many thresholds end as "no fit", because
  the reweighted passes start from the plain fit between the surfaces and
  every weight falls to zero. This is how the specified filter behaves, and
  the weight table can be tuned.

## Hand-off views

`make handoff` builds, from the final database of version 1.1, into
`build/handoff/`: the GDS; the final netlist with and without physical
cells; stand-alone constraints for the modes `func`, `shift` and `bist`;
the LEF abstract with its ten TopMetal2 supply taps; Liberty and SPEF for
the slow, typical and fast corners; the pin orders of the west, east and
north edges; the scan chain order; and the IR-drop and electromigration
reports of the stress run and of one line slot under BIST. The same views
of version 1.0 follow in `build/handoff-1.0/`, and those of `fpf16` in
`build/handoff-fpf16/`, where every file is named after its top
(`fpf16.gds`, `fpf16.lef`, `fpf16_func.sdc` and so on) and the spare cell
list and a grid report for each of the four line slots under BIST are
added. Each set is read back, and the target fails on any mismatch.
`make handoff-1.1`, `make handoff-1.0` and `make handoff-fpf16` build one
set each. The abstracts and pin orders of 1.0 and 1.1 are the same files.
`doc/integration.rst` gives the chip team what it needs from them.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the sign-off command's `lock,design,bench,coverage,mutants` groups, the flow through global placement with its constraint, floorplan, tap and chain checks, equivalence of the netlist with the RTL, early sign-off of the placed design, then for change 1.1 and for the speed grade `fpf16`, each on its patched copy, the model tests, the same function groups and early sign-off of the synthesized netlist |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the 1.0 flow stages; each saves its database in `build/fpf/` and is redone only when the content of its inputs changes |
| `make eco-src`, `make eco` | the patched copy of change 1.1 in `build/fpf_eco/src/`; its synthesis, patch, place and route stages on the 1.0 database, and its final views and GDS in `build/fpf_eco/` |
| `make signoff` | both layouts to GDS, the check of the change's frozen table, the whole sign-off run of each, then the own checks on each final layout: floorplan targets, chains, current density, four-state reset check, scan shift simulation of the final netlist, grid at the stress run and with each line slot under BIST, clock tree and SRAM clock lead, worst paths |
| `make handoff`, `make handoff-1.1`, `make handoff-1.0`, `make handoff-fpf16` | the hand-off views of 1.1, 1.0 and `fpf16` (or of one of them) and their read-back check, after `make signoff` and `make signoff-fpf16` |
| `make LEVEL=fpf_eco TARGET` | any single check below on the layout of 1.1 (`LEVEL=fpf`, the default, is 1.0); results go to `build/checks/LEVEL/` and `build/signoff/LEVEL/` |
| `make drc-extra` | DRC with the kit's extra rules, a run of its own (30 minutes) |
| `make congestion`, `make clock-tree`, `make worst-paths` | congestion picture, clock-tree figures, worst paths of the final layout |
| `make eco-picture`, `make eco-frozen` | the picture of the change's cells; the change's frozen table written again from its stages |
| `make mutant-proofs` | the proofs for the surviving mutants, each beside a check that must fail (about 30 minutes) |
| `make draws`, `make draws-eco` | mutant draws with the seeds of `DRAW_SEEDS` (2 to 9) on 1.0 or on the patched copy, tabulated from their reports |
| `make eco-cases` | `eco/03_cases.patch` written again from the patched reference model |
| `make fpf16-src`, `make fpf16-synth` | the patched copy of the speed grade in `build/fpf16/src/` (1.0 sources, then `eco/*.patch`, then `fpf16/*.patch`); its trial synthesis with the release's script, which fails on a read past an array's end |
| `make fpf16-cases`, `make model-test-fpf16` | the cases of `fpf16` in `tests/cases/fpf16/` written again by the model of 1.1 with three engines; the model tests and the check of those cases |
| `make fpf16-floorplan`, `make fpf16-place`, `make fpf16-cts`, `make fpf16-route`, `make fpf16-gds` | the layout stages of `fpf16` in `build/fpf16/`, with its own settings and the spare cell stage; each is redone only when the content of its inputs changes |
| `make signoff-fpf16` | `fpf16` to GDS, its whole sign-off run and the own checks of its final layout, those of the release with the spare cell and top name checks; it stands apart from `make signoff` until `fpf16` is released |
| `make fpf16-pictures`, `make LEVEL=fpf16 congestion`, `make LEVEL=fpf16 place-modes` | the placed, routed, unit and drop pictures of `fpf16` in `doc/`; its congestion picture; placed setup of every mode |
| `make function-fpf16`, `make draws-fpf16`, `make early-fpf16` | the function groups, the mutant draws and early sign-off of `fpf16` (`make LEVEL=fpf16 TARGET` likewise) |
| `make function`, `make function-eco` | the sign-off command's function groups, on 1.0 or on the patched copy |
| `make xcheck`, `make scan-sim` | four-state reset check; scan shift simulation through every chain |
| `make equivalence`, `make equivalence-scan`, `make early` | equivalence of the 1.0 netlist with the RTL, also with the scan chains held, and early sign-off of the placed design |

`.ci/run` installs what it needs and calls `make ci`; in a fresh clone of
commit ac891da with an empty build folder and an empty HOME it passed all
eleven steps in 19 minutes 27 seconds, while a sign-off run of `fpf16` used
eight cores (run R18). `build/` may be a link to a cache
folder; every result is rebuilt from the committed files.

Tools that the project needs: the sign-off command `signoff` (1.6d), which
is the project's sign-off and is used as installed; the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`; OpenROAD, KLayout, Yosys with SBY, Verilator, and Python
3 with pytest, NumPy and matplotlib.

## Documents

- `doc/spec.rst`: the specification, version 1.1, with the floorplan, clocking, change 1.1 and the speed grade `fpf16` (section 14).
- `doc/interface.rst`: ports, pixel stream, registers, BIST and scan access, version 1.1, and what `fpf16` changes at the ports (section 8).
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: views, pins, supply taps, keep-outs, clocks, test access and fill for chip integration.
- `runs/`: the run table and a record of each run that decided something.
