# Chifeng-FPF

Chifeng-FPF is the flying-pixel and multipath outlier filter of an indirect
time-of-flight depth processor, built flat in IHP SG13G2 at 120 MHz as the
hardened block `fpf`. It takes a raster stream of 14-bit depth pixels from
the phase-to-depth unit on its west edge, fits three planes (one plain, two
reweighted) to each pixel's 5x5 neighborhood, and passes, replaces or
invalidates the pixel towards the point-cloud unit on its east edge, a fixed
67 cycles after the event that completes its window. Four lines of depth and
threshold sit in 16 SRAMs of 512x16. Registers, memory BIST and scan are
reached through a request and acknowledge port on the north edge.

![Routed layout](doc/fpf_routed.png)

The picture shows the routed design of run R03: the depth line buffers on
the north edge, the threshold line buffers on the south edge, and the logic
between them from the input unit in the west to the output unit in the east,
with the register port's pins in the gap of the north strip.

**Status: signed off.** Run R05, a clean rebuild of commit 55c33b4 by
`make signoff`, gave SIGNOFF PASS, and every own check passed. RTL and
outline are frozen (specification, section 12).

## Targets and results

Each figure names the run that made it and the commit of that run. The run
table and the records are in `runs/`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput | 24 cycles per pixel | 24.0 cycles per pixel in the stress run | R05, 55c33b4 |
| Latency | at most 68 cycles, equal for every pixel | 67 cycles, spread 0 | R05, 55c33b4 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.616 ns (worst mode) | R05, 55c33b4 |
| Hold, slow and fast corners | slack >= 0 | +0.089 ns (fast) | R05, 55c33b4 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R05, 55c33b4 |
| Size | about 34,000 cells (estimate) | 57,282 synthesized, 64,605 placed, two engines | R01, R05 |
| Utilization | 52% at the outline | 52.00% as synthesized, 57.88% routed | R05, 55c33b4 |
| Outline | about 2:1 | die 2444.16 x 1228.50 um, aspect 1.99 | R05, 55c33b4 |
| Static IR drop | 2% at 1.25 x stress power (1.6% at it) | 0.45% at 38.2 mW; 0.56% with one slot under BIST | R05, 55c33b4 |
| Electromigration | under 70% of the DC limit at 125 C | worst 25.3%; 36.6% with one slot under BIST | R05, 55c33b4 |
| DRC, LVS, antennas | clean | 0 violations, LVS clean, 0 antenna faults | R05, 55c33b4 |
| Function | bench, coverage, mutants | 12 of 12 runs; 99% of lines; mutants 27 of 30 and 18 of 20 | R05, 55c33b4 |
| Memory BIST on the final netlist | passes | passes (gate simulation of the bench's BIST run) | R05, 55c33b4 |
| Scan | full scan through the register port | 16 chains of 431 and 432 flops, shifted and captured on the final netlist | R05, 55c33b4 |

The planned size of about 34,000 cells was an estimate. No value of
`NUM_ENGINES` comes near it, so two engines were chosen as the nearest and
the specification's size was corrected (run R01). The solver's multipliers
(about 26,000 cells) and the engines' registers account for the difference.

## Open items and known weaknesses

- The kit's extra DRC rules and metal density were not run; the sign-off
  configuration leaves the extra rules out for a block of this size.
- No congestion map picture is committed: the placer draws no pictures, and
  OpenROAD's viewer could not write one without a display. Run R03 lists
  the global router's overflow instead (12 edges over the adjusted
  capacity, none over the real one).
- The power analysis gives each SRAM 3 to 4 uW in the stress run, where its
  access rate suggests about 64 uW. This was not traced; it moves the
  38 mW total by at most 1 mW, far inside the IR and current margins.
- The grid analysis under BIST takes the stress run's logic power, which
  overstates the logic while the pixel stream is stopped.
- Windows across a depth step of many thresholds end as "no fit", because
  the reweighted passes start from the plain fit between the surfaces and
  every weight falls to zero. This is how the specified filter behaves, and
  the weight table can be tuned.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the sign-off command's `lock,design,bench,coverage,mutants` groups, the flow through global placement with its constraint and floorplan checks, equivalence of the netlist with the RTL, and early sign-off of the placed design |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow stages; each saves its database in `build/fpf/` and is redone only when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks: floorplan targets, current density, four-state reset check, scan shift simulation of the final netlist, grid with one line slot under BIST |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC of every mode, pin orders |
| `make function` | the sign-off command's function groups |
| `make xcheck`, `make scan-sim` | four-state reset check; scan shift simulation through every chain |
| `make equivalence`, `make early` | equivalence, and early sign-off of the placed design |

`.ci/run` installs what it needs and calls `make ci`. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.

Tools that the project needs: the sign-off command `signoff` (1.6d), which
is the project's sign-off and is used as installed; the synthesis,
layout, simulation and equivalence tools listed with their versions in
`tools/README.rst`; OpenROAD, KLayout, Verilator and Python 3 with pytest.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports, pixel stream, registers, BIST and scan access.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: pins, supply taps, clocks and test access for chip integration.
- `runs/`: the run table and a record of each run that decided something.
- Pin orders for both neighbours are written by the flow to
  `build/fpf/pins_west.txt`, `pins_east.txt` and `pins_north.txt`.
