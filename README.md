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

![Placed layout](doc/fpf_placed.png)

The picture shows the placed design (run R02): the depth line buffers on the
north edge, the threshold line buffers on the south edge, the logic between
them from the input unit in the west to the output unit in the east.

**Status: not signed off.** The design is placed with setup met; the clock
tree, routing, GDS and the whole sign-off run are open (see below).

## Targets and results

Each figure names the run that made it and the commit of that run. The run
table and records are in `runs/`.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Throughput | 24 cycles per pixel | 24.0 cycles per pixel (stress run) | bench `+test=workload`, b713739 |
| Latency | at most 68 cycles, equal for every pixel | 67 cycles, spread 0 in every streaming run | bench, b713739 |
| Core clock | 120 MHz at slow corner, 250 ps uncertainty, 5% derates | placed WNS +0.515 ns, TNS 0 (no clock tree yet) | R02, 96c02ce |
| Hold | met at slow and fast corners | -0.268 ns slow, -0.127 ns fast into SRAM A_ADDR, ideal clocks (open) | R02, 96c02ce |
| Size | about 34,000 cells (estimate) | 57,466 cells with two engines; 77,600 with three | R01, R02 |
| Utilization | 52% | 52.00% as synthesized, 56.64% placed | R02, 96c02ce |
| Outline | about 2:1 | die 2445.12 x 1228.50 um, core aspect 1.995 | R02, 96c02ce |
| Functional checks | bench passes, mutants caught | bench 12 of 12 runs pass; mutants 27 of 30 and 18 of 20 in control logic | function groups of the sign-off command, this commit's parent |
| Static IR drop | 2% at 1.25 x stress power | not yet run | - |
| Electromigration | under 70% of DC limit at 125 C | not yet run on a routed grid | - |
| DRC, LVS | clean | not yet run | - |

The planned size of about 34,000 cells was an estimate. No value of
`NUM_ENGINES` comes near it, so two engines were chosen as the nearest and
the specification's size was corrected (run R01). The solver's multipliers
(about 26,000 cells) and the engines' registers account for the difference.

## Open items

- Clock tree with the planned early SRAM clock, hold repair into the SRAMs,
  routing, GDS and a whole sign-off run in all three modes.
- Scan chains are swapped in but not stitched.
- Static IR drop and current density on the routed grid, also with one line
  slot under BIST.
- Coverage in CI.
- Windows across a depth step of many thresholds end as "no fit", because
  the reweighted passes start from the plain fit between the surfaces and
  every weight falls to zero. This is how the specified filter behaves, and
  the weight table can be tuned.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the sign-off command's `lock,design,bench,mutants` groups, the flow through global placement with its constraint and floorplan checks, equivalence of the netlist with the RTL, and early sign-off of the placed design |
| `make synth`, `make floorplan`, `make place` | the flow stages; each saves its database in `build/fpf/` and is redone only when the content of its inputs changes |
| `make function` | the sign-off command's function groups |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make eqcheck`, `make early` | equivalence, and early sign-off of the placed design |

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
- `runs/`: the run table and a record of each run that decided something.
- Pin orders for both neighbours are written by the flow to
  `build/fpf/pins_west.txt`, `pins_east.txt` and `pins_north.txt`.
