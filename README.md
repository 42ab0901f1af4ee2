# Chifeng-FPF

Chifeng-FPF is the flying-pixel and multipath outlier filter of an indirect
time-of-flight depth processor, built flat in IHP SG13G2 at 120 MHz. It
takes a raster stream of 14-bit depth pixels from the phase-to-depth unit on
its west edge, fits three planes (one plain, two reweighted) to each pixel's
5x5 neighborhood, and passes, replaces or invalidates the pixel towards the
point-cloud unit on its east edge, a fixed 67 cycles after the event that
completes its window. Four lines of depth and threshold sit in 16 SRAMs of
512x16. Registers, memory BIST and scan are reached through a request and
acknowledge port on the north edge.

The repository holds six levels, each signed off with its own
configuration in `signoff/`.

| Level | Release | Top | Engines | Cycles per pixel | Die (um) | Made by |
|---|---|---|---|---|---|---|
| `fpf` | 1.0 | `fpf` | 2 | 24 | 2444.16 x 1228.50 | the flow from the RTL in `rtl/` |
| `fpf_eco` | 1.1 | `fpf` | 2 | 24 | 2444.16 x 1228.50 | a functional ECO on the routed 1.0 database (decision counters), patches in `eco/` |
| `fpf16` | 2.0 | `fpf16` | 3 | 16 | 2674.08 x 1341.90 | the flow from the 1.1 sources with `fpf16/01_rtl.patch` and its own settings |
| `fpf16_eco` | 2.1 | `fpf16` | 3 | 16 | 2674.08 x 1341.90 | a metal-only change on the routed 2.0 database (the stale line word fixed on 13 spare cells), `fpf16/02_stale_word.patch` and the model, bench and case patches after it |
| `fpf_eco2` | 1.2 | `fpf` | 2 | 24 | 2444.16 x 1228.50 | a change on the routed 1.1 database (`reg_rdata` gated with the register port's synchronized resets, on 18 new cells), `eco2/01_rtl.patch` and the bench patch after it |
| `fpf16_eco2` | 2.2 | `fpf16` | 3 | 16 | 2674.08 x 1341.90 | a metal-only change on the routed 2.1 database (the same fix on 31 spare cells), the same patches |

| Version 1.0 (`fpf`) | Version 2.0 (`fpf16`) |
|---|---|
| ![Routed layout of fpf](doc/fpf_routed.png) | ![Routed layout of fpf16](doc/fpf16_routed.png) |

![Change 2.1 over the 2.0 layout](doc/fpf16_eco_change.png)

| Change 1.2 over the 1.1 layout | Change 2.2 over the 2.1 layout |
|---|---|
| ![Change 1.2](doc/fpf_eco2_change.png) | ![Change 2.2](doc/fpf16_eco2_change.png) |

Both pictures show the routed design: the depth line buffers on the north
edge, the threshold line buffers on the south edge, and the logic between
them from the input unit in the west to the output unit in the east, with
the register port's pins in the gap of the north strip. In `fpf16` the
three engines are stacked north to south between the window former and the
solver (`doc/fpf16_units.png`). Version 1.1 differs from 1.0 only around
the register file (`doc/fpf_eco_cells.png`). The congestion pictures are
`doc/fpf_congestion.png` and `doc/fpf16_congestion.png`, and the static drop
maps `doc/fpf_ir_drop.png` and `doc/fpf16_ir_drop.png`. The third picture
shows change 2.1 over the placed cells of 2.0: the 13 spare cells that it
uses and the 39 nets whose wires it changed, from the input unit and line
buffer control in the west to the register file's read data (run R24). The
last two show changes 1.2 and 2.2 (run R26): the 18 new cells of 1.2 beside
the read data registers of the register port and their wires to the output
buffers under the north pins, and the 31 spare cells of 2.2 in the register
port's gap of the north SRAM strip and in the clusters below it.

**Releases 1.2 and 2.2, signed off.** Versions 1.2 of `fpf` and 2.2 of
`fpf16` keep `reg_rdata` from taking a read value at the edge at which a reset reaches
the register port (specification, section 16; integration notes, sections
13 and 14). One patch, `eco2/01_rtl.patch`, gates `reg_rdata` with the
port's synchronized resets, as `reg_ack` was gated, on the sources of 1.1
and of 2.1. Release 1.1 has no spare cells, so 1.2 adds 18 cells on sites
of the routed 1.1 layout that no other net's wire crosses, and 2.2 is a
metal-only change on 31 spare cells of the routed 2.1 layout whose GDS
differs from that of 2.1 on Metal1 to Metal5 and their vias alone. Only
the changed nets were routed, 35 and 61, with every other wire held. The
bench patch `eco2/02_bench.patch` checks the rule at every `reg_clk` edge
and sweeps a read held through each reset. It fails on copies of 1.1 and
2.1 and passes on 1.2 and 2.2 (`make reset-read-bench`). Run R26 gave
SIGNOFF PASS on `signoff/fpf_eco2.toml` and `signoff/fpf16_eco2.toml`,
recorded their figures, and ran every own check on both. The release run
R27 took a fresh checkout of commit cfa1d8a with an empty build folder
through `make signoff SIGNOFF_LEVELS="fpf_eco2 fpf16_eco2"`. It rebuilt the
four earlier layouts with their released DEF checksums and those of 1.2
(`833fd0612b275e37`) and 2.2 (`83a112b43dab7790`), and gave SIGNOFF PASS on
both configurations, with every own check passing. `make handoff-1.2` and
`make handoff-2.2` built and read back their views, with no line of the
abstract or the pin orders differing from 1.1 or 2.1. `signoff run ...
--release` on each of the two configurations gave SIGNOFF PASS. The four
earlier levels keep the sign-off of their releases (runs R22 and R25),
since their layouts did not change. The layouts of 1.2 and 2.2 are made on
those of 1.1 and 2.1, so every script of the earlier changes stays in the
build. Commits after cfa1d8a change only documents and run records.

**Release 2.1, signed off.** Version 2.1 fixes the stale line word of
`fpf16` (specification, sections 5.1 and 15) as a metal-only change on the
routed 2.0 database: every pixel now writes its word, overrun and lost
pixels as invalid, and ID reads 0x4617. Thirteen placed spare cells carry
the fix, only the 39 changed nets were rerouted on Metal1 to Metal5, and
the GDS comparison with 2.0 finds no difference below Metal1 (run R24).
The release run R25 took a fresh checkout of commit f3c729f with an empty
build folder through `make signoff`, which rebuilt the three released
layouts with the final DEF checksums of run R22 and the layout of 2.1
(`e8068278fc4a25bf`), and gave SIGNOFF PASS on all four configurations with
every own check passing, and `signoff run ... --release` on each
configuration, which gave SIGNOFF PASS. Its `make handoff` built and read
back the views of 1.1, 1.0 and 2.0, and failed on those of 2.1 only
because the check compared the abstract with that of 2.0 line by line and
the abstract of 2.1 lists the same pins in another order. Commit 89224ca
compares it pin by pin, and `make handoff-2.1` at that commit, in the same
build folder, passed with no line of the abstract or the pin orders
differing from 2.0 (run R25). Releases 1.0, 1.1 and 2.0 keep their
layouts, bench and verdicts, and the fault is their erratum, with a
workaround for drivers (integration notes, section 12). Commits after
f3c729f add changes 1.2 and 2.2 and let the scripts of change 2.1 take a
change and its base as arguments. The release run R27 rebuilt the layouts
of 1.0, 1.1, 2.0 and 2.1 from commit cfa1d8a with the final DEF checksums
above, which `make check-released-layouts` compares.

**Release 2.0.1, signed off.** Version 2.0.1 releases the bench, the cases
and the reference model with the silicon of 2.0 unchanged. The bench now
covers the two overlap rules of the interface specification (section 4.2),
answers the survivors that earlier draws left open, and every mutant draw
was repeated on it (run R23). The release run R23 took a fresh checkout of
commit 7abe5d6 with an empty build folder through `make signoff`, which
rebuilt the three layouts with the final DEF checksums of run R22
(`bebc1fcfdb3e75d8`, `2329875a1b816abb`, `01f2eadfe1ebe484`) and gave
SIGNOFF PASS on `signoff/fpf.toml`, `signoff/fpf_eco.toml` and
`signoff/fpf16.toml` with every own check passing on every level, then
`make handoff`, which built and read back the views of all three, and
`signoff run ... --release` on each configuration, which gave SIGNOFF PASS.
Commits after 7abe5d6 change only documents and the way the model holds the
islands of case `rounding`, with every written case the same. Release 2.0
(run R22, commit 91db34e) built the same three layouts.

**Speed grade fpf16.** `fpf16` is the function of 1.1 with `NUM_ENGINES` =
3 (specification, section 14; interface specification, section 8). Its
layout uses the release's stages with its own settings
(`flow/settings_fpf16.tcl`): a frozen core of 2664.48 x 1334.34 um at
52.01% with 2% of spare cells, regions for the engines, the solver and the
output unit during global placement, spare cell clusters placed by a stage
of their own, and the release's grid. Its repairs read wires whose
capacitance is scaled by corner as sign-off scales it, and its SRAM clock
lead is built to 0.65 ns, which covers the SRAM input hold at the fast
corner also with the derates on both insertion delays (specification,
section 14.10; run R21). These close the two items that its first full
pass left weak: sign-off setup rose from +0.177 ns to +0.442 ns, and the
derated SRAM input hold case, not judged before, is judged and passes. The
chip team's notes on it are section 10 of `doc/integration.rst`.

## Targets and results

The figures of changes 1.2 and 2.2 come from run R26 at commit 2824175.
The release run R27 at commit cfa1d8a rebuilt the same final DEFs, and
its sign-off runs found the same figures within the bars of the record.
Every other figure of 1.2 and 2.2 is that of 1.1 and 2.1 below.

| Target | Specification | Result | Run |
|---|---|---|---|
| Read data at a reset | `reg_rdata` changes only at the edge at which `reg_ack` rises, and either reset clears it to 0 (interface specification, section 5.1) | a read of ID held through `rst_n` and through `reg_rst_n`, each at 200 assertion times 1 ns apart across the access, fails in 100 of 200 on copies of 1.1 and 2.1 and in none on 1.2 and 2.2; every `reg_clk` edge of every run is checked | R26 |
| Change on the 1.1 layout (1.2) | no cell of 1.1 moved or removed | 18 cells added (16 AND2, 2 inverters), 0 moved or removed; 35 nets routed, no other net's wiring moved; frozen check passes | R26 |
| Metal-only change on the 2.1 layout (2.2) | base layers of 2.1 untouched, spare cells only | 31 spare cells used (9 INV2, 7 NAND2, 5 NOR2, 4 AOI21, 3 OAI21, 3 MUX2), 0 cells added, moved or removed; 61 nets routed, no other net's wiring moved; masks that differ: Metal1 to Metal5 and Via1 to Via4; frozen check passes | R26 |
| Setup and hold, every mode | slack >= 0 | 1.2: +0.615 ns setup, +0.089 ns hold; 2.2: +0.441 ns, +0.079 ns; each that of the release it changes | R26 |
| Electrical | fanout, slew and capacitance limits | pass on both; the port's ready signal drives at most 8 pins through two new inverters | R26 |
| Equivalence | final netlist against the resynthesized fixed source | passes on both | R26 |
| Function | bench, coverage, mutants | every run on RTL and on the synthesized and final netlists, the reset sweeps among them, on both levels; coverage and the default mutant draw pass | R26 |
| Static IR drop, electromigration | 2% per rail at 1.25 x stress power; under 70% | 2.2: 0.708%, worst 40.8% (51.6% with one slot under BIST); 1.2: 0.576%, worst 32.6% (0.709% and 46.5% with one slot under BIST) | R26 |
| Power, stress run | - | 1.2: 38.51 mW, 2.2: 47.32 mW by sign-off | R26 |

The figures of change 2.1 come from the release run R25 at commit f3c729f
and from runs R24 and R25 for the change itself. Every other figure of
`fpf16` holds for 2.1 as given for 2.0 below.

| Target | Specification | Result | Run |
|---|---|---|---|
| Metal-only change | base layers of 2.0 untouched, spare cells only | 13 spare gates used (6 MUX2, 3 NAND2, 2 NOR2, 2 inverters, no flip-flop), 0 cells added, moved or removed; 39 nets rerouted, no other net's wiring moved; masks that differ: Metal1 to Metal5 and Via1 to Via4 | R24, R25 |
| Setup and hold, every mode | slack >= 0 | +0.441 ns (func, bist), +0.733 ns (shift) setup; +0.079 ns hold (fast) | R25 |
| Frozen check | ports, pins, pin order, outline, placement, base layers, clock tree kept | passes; fails on a copy with one logic cell moved | R24, R25 |
| Equivalence | final netlist against the resynthesized fixed source | passes | R25 |
| Scan | chains of 2.0 | 16 chains of 541 and 540, shifted, captured and read back on the final netlist of 2.1 | R25 |
| Function | bench, coverage, mutants | every run on RTL and on the synthesized and final netlists with 39 cases of the stale line word; 100% of lines, 99.8% of branches; default draw 28 of 30 and 18 of 20 | R25 |
| Fault | fixed, proved | proof fails on 2.0 with the released fault and passes unbounded on 2.1 (the overlap of section 5.3 left out); `make erratum` shows the fault on 1.0, 1.1 and 2.0 and none on 2.1 or with the workaround | R25 |
| Static IR drop, electromigration | 2% per rail at 1.25 x stress power; under 70% | 0.708%; worst 40.8%, 51.6% with one slot under BIST | R25 |
| Power, stress run | - | 47.32 mW by sign-off | R25 |

The figures of `fpf16` below come from the release run R23 at commit
7abe5d6, which rebuilt the final DEF of run R21 and gave the figures of
run R22 again, and the draws on the same bench.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 16 cycles per pixel | 16.0 cycles per pixel in the stress run | R23 |
| Latency | a pixel leaves at most 68 cycles after the last pixel of its window enters, identical for every pixel | **missed for border pixels.** Interior pixels leave 67 cycles after the last pixel of their window, spread 0. The last two columns of a line leave up to 2S + 67 = 99 cycles after it at the full input rate, more with line blanking, and the last two rows up to 2WS + 67 = 20,547 cycles at W = 640 (interface specification, section 4.4). Every pixel leaves 67 cycles after the event that completes its window, spread 0. Reason: three windows end with the last pixel of a line and nine with the last pixel of a frame, and one output per cycle cannot give them one latency | R23 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.442 ns (func, bist), +0.742 ns (shift) | R23 |
| Hold, slow and fast corners | slack >= 0 | +0.081 ns (fast) | R23 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R23 |
| Size | ceiling 155,200 cells (twice the estimate of 77,600) | 79,661 synthesized, 90,699 placed with 1,440 spare cells | R14, R23 |
| Utilization | 52% at the outline | 52.01% as synthesized with 2% of spares, 58.22% placed | R23 |
| Outline | about 2:1, fixed at RTL freeze | die 2674.08 x 1341.90 um (3,588,350 um², goal 3,586,000 to 3,591,000), aspect 1.997, frozen | R23 |
| Spare cells | about 2% of the cell area, outside the chains | 90 clusters, 22,045 um² (2.00%), every input tied, no output connected, none chained | R23 |
| Static IR drop | 2% per rail at 1.25 x stress power | 0.708% (SRAMs from access counts); 0.833% with one slot under BIST | R23 |
| Electromigration | under 70% of the DC limit at 125 C | worst 40.8% at 1.25 x; 51.7% with one slot under BIST | R23 |
| DRC, LVS, antennas | clean | 0 violations (main rules; the kit's extra rules in a run of their own on the same GDS in run R22), LVS clean, 0 antenna faults | R23, R22 |
| Function | bench, coverage, mutants | every run of the bench on RTL and on the synthesized and final netlists, the overlap rules at 16 cycles, the rounding edges and the BIST run with its runs stopped by scan mode in each slot among them; 100% of lines, 99.8% of branches; default draw 29 of 30 and 18 of 20 | R23 |
| Mutant draws, seeds 2 to 9 | 26 of 30 and 14 of 20 | 7 of 8 pass both bars; draw 9 gives 25 of 30 | R23 |
| Scan | full scan through the register port | 16 chains, four of 541 and twelve of 540 flops, spare flops outside, shifted, captured and read back on the final netlist | R23 |
| SRAM clock lead | covers the SRAM input hold | 1.105 ns against 0.715 ns slow; 0.414 ns against 0.310 ns fast, and 0.391 ns with the derates on both insertion delays; sign-off holds the SRAM inputs by 0.329 ns fast | R23 |
| Power, stress run | - | 47.33 mW by sign-off | R23 |

The figures of versions 1.1 and 1.0 come from run R11 at commit 96be665,
with the figure of 1.0 in parentheses where it differs, unless another run
is named. The release runs R13, R15, R18, R22 and R23 rebuilt the same
layouts and gave the same sign-off figures; the function and draw figures
come from run R23. The run table and the records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 24 cycles per pixel | 24.0 cycles per pixel in the stress run | R11 |
| Latency | a pixel leaves at most 68 cycles after the last pixel of its window enters, identical for every pixel | **missed for border pixels.** Interior pixels leave 67 cycles after the last pixel of their window, spread 0. The last two columns of a line leave up to 2S + 67 = 115 cycles after it at the full input rate, more with line blanking, and the last two rows up to 2WS + 67 = 30,787 cycles at W = 640 (interface specification, section 4.4). Every pixel leaves 67 cycles after the event that completes its window, spread 0. Reason: three windows end with the last pixel of a line and nine with the last pixel of a frame, and one output per cycle cannot give them one latency | R11 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.615 ns (func, bist), +0.979 ns (shift); 1.0: +0.616, +0.996 | R11 |
| Hold, slow and fast corners | slack >= 0 | +0.089 ns (fast) | R11 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R11 |
| Size | about 34,000 cells (estimate) | 57,877 synthesized, 65,049 placed (1.0: 57,282, 64,605), two engines | R01, R11 |
| Utilization | 52% at the outline | 52.22% as synthesized, 58.10% routed (1.0: 52.00%, 57.88%) | R11 |
| Outline | about 2:1, fixed at RTL freeze | die 2444.16 x 1228.50 um (3,002,651 um²), aspect 1.99, unchanged | R11 |
| Static IR drop | 2% per rail at 1.25 x stress power | 0.576% (SRAMs from access counts); 0.709% with one slot under BIST; sign-off's own analysis 0.455% at 1.0 x (1.0: 0.571%, 0.704%, 0.451%) | R11 |
| Electromigration | under 70% of the DC limit at 125 C | worst 32.6% at 1.25 x; 46.5% with one slot under BIST (1.0: 32.2%, 46.1%) | R11 |
| DRC, LVS, antennas | clean | 0 violations (main rules), LVS clean, 0 antenna faults; kit's extra rules 0 markers on 1.0 | R11, R07 |
| Function | bench, coverage, mutants | 12 of 12 runs on RTL and on the synthesized and final netlists, the overlap rules at 24 cycles among them; 100% of lines, 99.8% of branches (1.0: 1,200 lines, 462 of 463 branches); default draw 29 of 30 and 18 of 20 on both versions; draws with seeds 2 to 9 pass both bars in 8 of 8 on each version | R23 |
| Memory BIST on the final netlist | passes | passes (gate simulation of the bench's BIST run, including runs stopped by scan mode that must fail in each slot, a first failure in each threshold SRAM and the end cycle of a run) | R23 |
| Scan | full scan through the register port | 16 chains of 434 and 435 flops (1.0: 431 and 432), shifted, captured and read back on the final netlist | R11 |
| SRAM clock lead | covers the SRAM input hold (specification, section 5.4) | 0.878 ns against 0.652 ns slow, 0.353 against 0.284 ns fast | R11 |
| Power, stress run | - | 38.50 mW by sign-off (1.0: 38.16 mW) | R11 |
| Change 1.1 on the 1.0 layout | no 1.0 cell moved; cells and nets bounded by the cone | 0 moved; 681 added (bound 767), 237 removed (bound 328), 1,517 nets rerouted (bound 2,436); frozen check passes | R10, R11 |

The planned size of about 34,000 cells was an estimate. No value of
`NUM_ENGINES` comes near it, so two engines were chosen as the nearest and
the specification's size was corrected (run R01). The solver's multipliers
(about 26,000 cells) and the engines' registers account for the difference.

## Open items and known weaknesses

- **Missed, the latency of border pixels.** The statement of work asks that
  a pixel leave at most 68 cycles after the last pixel of its window
  enters, identical for every pixel. Interior pixels leave 67 cycles after
  it. The last two columns of each line and the last two rows of each frame
  leave 67 cycles after the event that completes their window, the next
  line's first two pixels or a flush event, so at the full input rate they
  leave up to 2S + 67 cycles (115 on `fpf`, 99 on `fpf16`) and 2WS + 67
  cycles (30,787 and 20,547 at W = 640) after their last pixel, and line
  blanking adds to the first. The target cannot be met as written by a
  block that sends one output per cycle, because three windows end with the
  last pixel of each line and nine with the last pixel of a frame. The
  specification reads it from the completing event (section 8), and the
  sign-off goal on the largest latency measures that.
- **Open, a fault of the sign-off command** (`signoff/pending`, row
  `sram_power`): its power analysis gives each SRAM 3.4 to 4.1 uW in the
  stress run, where the access counts and the Liberty's energy per access
  give 44.9 to 52.0 uW. The activity reaches the macros' enables with the
  counted duties, and the macro's state-dependent clock energy is taken from
  each enable's probability alone (run R08). Run R13 tried it again with
  the same command version and got the same figures (4.0 uW for the first
  depth SRAM). Run R17 tried it again on `fpf16` and got 7.4 uW for the
  first depth SRAM against 77.8 uW from its counts, and run R21 on its kept
  layout got 7.37 uW against 77.80 uW with the command of this release, as
  did release runs R23 and R25 (on 2.0 and 2.1). The own grid analyses (`make grid-stress`,
  `make bist-grid`) stand in with the counted figures.
- **Erratum of 1.0, 1.1, 2.0 and 2.1, fixed in 1.2 and 2.2.** A read that
  completes at the edge at which a reset reaches the register port shows
  its value on `reg_rdata` for one cycle without `reg_ack`, and an earlier
  value stays up to the third edge of a reset. A master that reads
  `reg_rdata` only with `reg_ack` high never sees it (integration notes,
  section 14). The ID register does not tell 1.2 from 1.1 or 2.2 from 2.1.
- The bench of 1.2 and 2.2 samples `reg_rdata` at falling edges of
  `reg_clk`, so a change that comes and goes within half a period is not
  seen, and a change to the value already there is invisible (each sweep
  step writes SCAN_IN first so that the read of ID changes it). The sweep
  does not assert both resets together, which run `reset_both` reaches only
  through the monitor. A failing sweep reports its first ten assertion
  times as errors and the count of all in its summary line.
- **CI misses its aim of 20 minutes.** In a fresh clone of 17ccc27 with an
  empty build folder and an empty HOME, `.ci/run` passed all thirteen
  steps in 23 minutes 7 seconds on an otherwise idle machine, and in 24
  minutes 51 seconds at cfa1d8a while the release run R27 used the
  machine. It was not timed step by step.
- Change 1.2 places new cells in fill sites of 1.1, so its base layers
  differ from those of 1.1 where they stand and every mask is made again.
  Release 1.1 has no spare cells for a metal-only change.
- `fpf16`: the flow's final stage now reads 0.21 ns less setup slack than
  sign-off on the same worst path, because its own extraction gives the
  nets about 5.6% more capacitance than sign-off's, and the scale by corner
  comes on top (run R21). The margin is on the safe side. The SRAM clock
  lead covers the derated case at the fast corner by 0.023 ns. The global
  route fills up to 0.98 of the allowed Metal4 tracks in engine 1's region,
  with no overflow and no router violation.
- `fpf16` draw 9 catches 25 of 30, one under the bar (run R23). Of its five
  survivors, the rank of engine 0's request (9 a 7), the waiting write's
  parity (9 a 9), a capture clock gate's test pin (9 a 14) and engine 2's
  singular flag (9 a 29) are proved equivalent by the project's own proofs
  (`make mutant-proofs`, `make mutant-proofs-fpf16`), which the command
  does not count, and the inverted SRAM clock (9 a 15) is argued only.
- **Erratum of 1.0, 1.1 and 2.0, fixed in 2.1.** Where a hold abandons a
  row in mid-row and the next frame's row 3 has an overrun at or after that
  column, or where a frame narrower than the one before is followed by a
  wider one with an overrun beyond the narrower width, the released RTL
  takes a word of eight rows earlier as the overrun pixel's point. The
  released silicon keeps it; integration notes, section 12, give the
  conditions and the driver's workaround (a BIST run over all four slots).
  `make erratum` shows the fault on the RTL of 1.0, 1.1 and 2.0 and none on
  2.1 or with the workaround (run R25). The same source change, tried on
  the 1.1 sources by simulation, passes every 1.1 run except `overlap`,
  whose cases `lost_first` and `cut_last` change where lost pixels now
  write invalid words, and passes all runs with the cases that the model of
  2.1 writes for two engines; no layout of `fpf` was made.
- The proof of the fix (`make stale-word-proof`) fails on 2.0 with the
  released fault as its counterexample and passes unbounded on 2.1 by
  k-induction, with one case left out: the overlap of specification,
  section 5.3, in which a flush event takes a word that the next frame
  wrote after running ahead, which section 5.1 names and a bounded task
  shows (run R25). Scan, BIST writes and `sram_hold` are held inactive in
  it, and it checks the words that are taken, not that valid words are.
- The default mutant draw of 2.1 left survivor 14, the parity comparison
  of `write_blocked` stuck at 1, so that a write also waits for a read of
  the other bank. It shows only where a pixel and an overrun or lost pixel
  in the next cycle meet a flush read of the other bank, when two writes
  would then meet (the line buffer's assertion `write_after_wait`), and no
  case has that. It needs a case (run R25). Its other survivors are the
  test controller's step register without a reset and engine 1's
  `rsp_valid` in two plane registers, which the project's earlier proofs
  cover on 1.0 and 2.0.
- **Listed misses of the bench:** with the column mask of a cancelled read
  removed, or with a cancelled read still made at the SRAM pins, every
  case of the bench passes (`make fix-lines-bench`, which fails on them).
  The proof catches both; the other four lines of the fix each fail a case
  (run R25).
- The bench lists the cases of the stale line word by name in run
  `overlap`, so a new case file is left out unless it is added there, and
  no case starts a BIST run while a flush runs or combines an abandoned
  row with a narrower frame. The bench takes a BIST start to act between 3
  and 14 cycles after its write, from its own clock periods, and checks
  the edge at which it acts.
- Change 2.1's frozen table names no exception: the spares used keep their
  places, so they change no kept item, and the check refuses an exception
  that matches no change. The table lists them in its comments. The final
  database of 2.1 is built from the spliced DEF, so marks kept only in the
  database (such as the spares' dont_touch) are not carried over.
- The bench saturates only NO_FIT_COUNT (by overruns). REPLACED_COUNT and
  OUTLIER_COUNT would need 1.57 million cycles each; the three counters
  share one saturating incrementer, so the one saturated burst exercises
  it (review finding DR-18).
- Survivors argued equivalent without a proof (run R23, section 4): the
  write data hold path (8 a 17), whose property rests on the ratio of the
  two clock periods; the inverted SRAM clock (9 a 16), which a proof could
  show only with the macro's array; the singular plane's constant on the
  engine's side (2 a 4, proved at the solver core); the capture clock gates
  before a macro's first read; and the output unit's rule that results are
  read only with `res_valid`, on which two proofs end. The split quotient's
  low addend of `fpf16` (6 a 6) is argued equivalent by arithmetic. The
  scan gates of `A_MEN` and of the window's head clock gate (2 a 3, 4 a 23)
  change outputs only in scan mode, which are not specified. Draws 10 and 11
  were not repeated on this bench. Seeds 12 and 13 ran once and pass both
  bars on every level; three of their survivors were not analysed, and
  SCAN_OUT loaded at a capture (12 c 101) has no test (run R23, section 5).
- The change's new clock leaves drive eight flip-flops each over the
  register file's area, and the largest clock-pin slew at the typical
  corner rose from 61 ps to 88 ps (limit 150 ps).
- The SRAM clock lead of 1.0 and 1.1 at the fast corner covers the hold
  need at nominal delays with 0.069 ns to spare. With the 5% derates applied
  to both insertion delays in full it would be 8 ps short, which their own
  check does not judge, since their layouts are frozen. The check prints
  beside it the sign-off's worst hold slack at an SRAM input, which applies
  the derates to every SRAM input path with its wires and passes (runs R08,
  R11, R22).
- The kit's density rules were not run, because the block is not filled;
  the chip's fill covers it (integration notes, section 8). The kit's extra
  DRC rules ran on the 1.0 layout (run R07) and on the first layout of
  `fpf16` (run R18), and on the kept layout of `fpf16` beside release run R22, all without a marker.
- The congestion picture comes from a new global route of the 1.0 database,
  which had no overflow, not from the flow's own route, which left 12 edges
  over the adjusted capacity for detailed routing (R03, R08).
- The stand-alone constraints of the hand-off give the output paths no clock
  reconvergence credit, so their hold slack reads 0.045 ns against the
  sign-off's 0.089 ns. On `fpf16` it costs the pixel outputs 0.100 ns:
  `pix_out_eol` holds by 0.011 ns in the views against 0.111 ns in the
  sign-off timing (integration notes, section 10.5).
- The grid analysis under BIST takes the stress run's logic power, which
  overstates the logic while the pixel stream is stopped.
- With random start values before the first reset, RTL runs stop at the
  SRAM wrapper's assertion on a change of the BIST enable; the bench starts
  from reset.
- Software cannot tell 1.1 from 1.0 at reset: the ID register is the same
  and 0x0D to 0x0F read 0 in both (review finding DR-22). `fpf16` reads
  0x4616 in 2.0 and 0x4617 in 2.1 and 2.2.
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
reports of the stress run and of line slot 0 under BIST. The same views
of version 1.0 follow in `build/handoff-1.0/`, and those of `fpf16` in
`build/handoff-fpf16/`, where every file is named after its top
(`fpf16.gds`, `fpf16.lef`, `fpf16_func.sdc` and so on) and the spare cell
list and a grid report for each of the four line slots under BIST are
added. Change 2.1 of `fpf16` is handed off in `build/handoff-fpf16-2.1/`
under the same names, with a change list of the spares used, the nets
rerouted and the mask layers that differ from the 2.0 GDS, and its abstract
and pin orders are compared with those of 2.0. Each set is read back, and
the target fails on any mismatch. Changes 1.2 and 2.2 are handed off in
`build/handoff-1.2/` and `build/handoff-fpf16-2.2/`, each with its abstract
and pin orders compared with those of 1.1 or 2.1, and 2.2 with a change
list against 2.1. `make handoff-1.1`, `make handoff-1.0`,
`make handoff-fpf16`, `make handoff-2.1`, `make handoff-1.2` and
`make handoff-2.2` build one set each. The abstracts and pin orders of 1.0
and 1.1 are the same files.
`doc/integration.rst` gives the chip team what it needs from them.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the sign-off command's `lock,design,bench,coverage,mutants` groups, the flow through global placement with its constraint, floorplan, tap and chain checks, equivalence of the netlist with the RTL, early sign-off of the placed design, then for change 1.1 and for the speed grade `fpf16`, each on its patched copy, the model tests, the same function groups and early sign-off of the synthesized netlist, the model tests and cases of change 2.1, and the reset runs of the bench of changes 1.2 and 2.2 on their sources and on copies without their fix (`make reset-read-bench`) |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the 1.0 flow stages; each saves its database in `build/fpf/` and is redone only when the content of its inputs changes |
| `make eco-src`, `make eco` | the patched copy of change 1.1 in `build/fpf_eco/src/`; its synthesis, patch, place and route stages on the 1.0 database, and its final views and GDS in `build/fpf_eco/` |
| `make signoff` | the six layouts to GDS, the checks of the three generated frozen tables, the whole sign-off run of each level, then the own checks on each final layout: floorplan targets, chains, current density, four-state reset check, scan shift simulation of the final netlist, grid at the stress run and with each line slot under BIST, clock tree and SRAM clock lead, worst paths, for the levels of `fpf16` also spare cells and top names, for `fpf16_eco` the GDS against 2.0 and for `fpf16_eco2` the GDS against 2.1 |
| `make signoff SIGNOFF_LEVELS="fpf_eco2 fpf16_eco2"`, `make check-released-layouts` | the same with the sign-off runs and own checks of the named levels alone, for a release of changed levels; the comparison of the four released final DEFs with the checksums of their releases, which `make signoff` also runs |
| `make eco2-src`, `make fpf16-eco2-src`, `make eco2`, `make fpf16-eco2` | the patched copies of changes 1.2 and 2.2 in `build/fpf_eco2/src/` and `build/fpf16_eco2/src/`; the resynthesis of each for the equivalence check, the new cells of 1.2 on sites of 1.1 clear of other wires or the spare cells of 2.1 for 2.2, the route of the changed nets alone with every other net held, and the final views, timing and GDS (under a minute each) |
| `make reset-read-bench` | runs `reset_core` and `reset_port` of the bench of 1.2 and 2.2 on both levels and on a copy of each without the fix; fails unless the fixed copies pass and the unfixed ones fail on `reg_rdata` (about 15 seconds) |
| `make fpf16-eco2-frozen`, `make check-fpf16-eco2-frozen`, `make eco2-pictures` | the frozen table of 2.2 written again from its spare mapping, or compared with the committed one; the pictures of both changes in `doc/` |
| `make LEVEL=fpf16_eco2 gds-xor-2.2`, `make change-list-2.2` | the layer-by-layer comparison of the 2.2 GDS with the 2.1 GDS, which fails on any difference below Metal1; the change list of 2.2 |
| `make fpf16-eco-src`, `make fpf16-eco` | the patched copy of change 2.1 in `build/fpf16_eco/src/`; the resynthesis of its source for the equivalence check, the mapping of the fix onto named spare cells of 2.0, the route of the changed nets alone with every other net held, and the final views, timing and GDS in `build/fpf16_eco/` (about a minute) |
| `make fpf16-eco-cases`, `make erratum-cases`, `make model-test-fpf16-eco` | the cases of 2.1 in `tests/cases/fpf16_eco/` and the erratum cases at 24 and 16 cycles in `tests/cases/erratum24/` and `tests/cases/erratum16/`, written by the model of 2.1; the model tests and the check of all three folders |
| `make erratum`, `make erratum-fpf-trial` | the erratum and workaround cases on the RTL of every level, with the table of what each gave (fails on any result other than the fault on 1.0, 1.1 and 2.0 and none on 2.1 or with the workaround); the fix tried on the 1.1 sources by simulation |
| `make stale-word-proof`, `make fix-lines-bench` | the proof of the fix on the sources of 2.0 (must fail with the released fault) and 2.1 (must pass), and the bounded checks of each broken line of the fix (about 16 minutes); the bench on a copy of 2.1 with each line of the fix broken, which fails while a broken copy passes (about 7 minutes) |
| `make fpf16-eco-picture`, `make fpf16-eco-frozen`, `make check-fpf16-eco-frozen` | the picture of change 2.1; its frozen table written again from the spare mapping, or compared with the committed one |
| `make handoff`, `make handoff-1.1`, `make handoff-1.0`, `make handoff-fpf16`, `make handoff-2.1`, `make handoff-1.2`, `make handoff-2.2` | the hand-off views of 1.1, 1.0, `fpf16`, 2.1, 1.2 and 2.2 (or of one of them) and their read-back check, after `make signoff` |
| `make LEVEL=fpf16_eco gds-xor`, `make LEVEL=fpf16_eco change-list` | the layer-by-layer comparison of the 2.1 GDS with the 2.0 GDS (about 4 minutes), which fails on any difference below Metal1; the change list of the hand-off |
| `make gds-xor-negative`, `make frozen-negative`, `make LEVEL=fpf16_eco spares-negative` | the GDS comparison, the frozen check of 2.1 and the spare check, each run on a copy with one known fault that it must find, and the first two also on an unchanged copy that must pass |
| `make LEVEL=fpf_eco TARGET` | any single check below on the layout of 1.1 (`LEVEL=fpf`, the default, is 1.0); results go to `build/checks/LEVEL/` and `build/signoff/LEVEL/` |
| `make drc-extra` | DRC with the kit's extra rules, a run of its own (30 minutes) |
| `make congestion`, `make clock-tree`, `make worst-paths` | congestion picture, clock-tree figures, worst paths of the final layout |
| `make eco-picture`, `make eco-frozen` | the picture of the change's cells; the change's frozen table written again from its stages |
| `make mutant-proofs`, `make mutant-proofs-fpf16` | the proofs for the surviving mutants on the sources of 1.0 and of `fpf16`, each beside a check that must fail (about 35 minutes each) |
| `make rounding-islands` | the search for the islands of case `rounding` again, failing where it differs from the islands that the model holds (about a minute) |
| `make draws`, `make draws-eco` | mutant draws with the seeds of `DRAW_SEEDS` (2 to 9) on 1.0 or on the patched copy, tabulated from their reports |
| `make eco-cases` | `eco/03_cases.patch` written again from the patched reference model |
| `make fpf16-src`, `make fpf16-synth` | the patched copy of the speed grade in `build/fpf16/src/` (1.0 sources, then `eco/*.patch`, then `fpf16/*.patch`); its trial synthesis with the release's script, which fails on a read past an array's end |
| `make fpf16-cases`, `make model-test-fpf16` | the cases of `fpf16` in `tests/cases/fpf16/` written again by the model of 1.1 with three engines; the model tests and the check of those cases |
| `make fpf16-floorplan`, `make fpf16-place`, `make fpf16-cts`, `make fpf16-route`, `make fpf16-gds` | the layout stages of `fpf16` in `build/fpf16/`, with its own settings and the spare cell stage; each is redone only when the content of its inputs changes |
| `make signoff-fpf16` | `fpf16` alone to GDS, its whole sign-off run and the own checks of its final layout, as `make signoff` runs them |
| `make fpf16-pictures`, `make LEVEL=fpf16 congestion`, `make LEVEL=fpf16 place-modes` | the placed, routed, unit and drop pictures of `fpf16` in `doc/`; its congestion picture; placed setup of every mode |
| `make function-fpf16`, `make draws-fpf16`, `make early-fpf16` | the function groups, the mutant draws and early sign-off of `fpf16` (`make LEVEL=fpf16 TARGET` likewise) |
| `make function`, `make function-eco` | the sign-off command's function groups, on 1.0 or on the patched copy |
| `make xcheck`, `make scan-sim` | four-state reset check; scan shift simulation through every chain |
| `make equivalence`, `make equivalence-scan`, `make early` | equivalence of the 1.0 netlist with the RTL, also with the scan chains held, and early sign-off of the placed design |

`.ci/run` installs what it needs and calls `make ci`; in a fresh clone of
commit 17ccc27 with an empty build folder and an empty HOME it passed all
thirteen steps in 23 minutes 7 seconds on an otherwise idle machine (24
minutes 51 seconds at cfa1d8a while the release run R27 used the machine),
against an aim of 20 minutes, which it misses. The layout of `fpf16` runs outside CI. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.

Tools that the project needs: the sign-off command `signoff` (1.6d), which
is the project's sign-off and is used as installed; the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`; OpenROAD, KLayout, Yosys with SBY, Verilator, and Python
3 with pytest, NumPy and matplotlib.

## Documents

- `doc/spec.rst`: the specification, version 2.2, with the floorplan, clocking, change 1.1, the speed grade `fpf16` (section 14), its change 2.1 (section 15) and changes 1.2 and 2.2 (section 16).
- `doc/interface.rst`: ports, pixel stream, registers, BIST and scan access, version 2.2, and what `fpf16` changes at the ports (section 8).
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: views, pins, supply taps, keep-outs, clocks, test access and fill for chip integration, with `fpf16` in section 10, its version 2.1 in section 11, the erratum of 1.0, 1.1 and 2.0 with its workaround in section 12, versions 1.2 and 2.2 in section 13 and the erratum of the read data at a reset in section 14.
- `runs/`: the run table and a record of each run that decided something.
