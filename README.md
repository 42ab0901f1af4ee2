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

The picture shows the routed design: the depth line buffers on the north
edge, the threshold line buffers on the south edge, and the logic between
them from the input unit in the west to the output unit in the east, with
the register port's pins in the gap of the north strip. The congestion
picture is `doc/fpf_congestion.png` and the static drop map
`doc/fpf_ir_drop.png`.

**Release 1.0, signed off.** The release run R09 took a fresh checkout of
commit 891b145 with an empty build folder through `make signoff` (SIGNOFF
PASS, every own check passing), `make handoff` (every view built and read
back) and `signoff run signoff/fpf.toml --release` on the same build
(SIGNOFF PASS). RTL and outline are frozen (specification, section 12). One
item stays open as a fault of the sign-off command (below).

## Targets and results

Every figure below comes from run R09 at commit 891b145 unless another run
is named. The run table and the records are in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Throughput | 24 cycles per pixel | 24.0 cycles per pixel in the stress run | R09 |
| Latency | at most 68 cycles, equal for every pixel | 67 cycles, spread 0 | R09 |
| Setup, 120 MHz, slow corner, 250 ps, 5% OCV | slack >= 0 in every mode | +0.616 ns (func, bist), +0.996 ns (shift) | R09 |
| Hold, slow and fast corners | slack >= 0 | +0.089 ns (fast) | R09 |
| Register port 25 MHz, 1 ns uncertainty | slack >= 0 | met in every mode | R09 |
| Size | about 34,000 cells (estimate) | 57,282 synthesized, 64,605 placed, two engines | R01, R09 |
| Utilization | 52% at the outline | 52.00% as synthesized, 57.88% routed | R09 |
| Outline | about 2:1, fixed at RTL freeze | die 2444.16 x 1228.50 um (3,002,651 um²), aspect 1.99 | R09 |
| Static IR drop | 2% per rail at 1.25 x stress power | 0.571% (SRAMs from access counts); 0.704% with one slot under BIST; sign-off's own analysis 0.451% at 1.0 x | R09 |
| Electromigration | under 70% of the DC limit at 125 C | worst 32.2% at 1.25 x; 46.1% with one slot under BIST | R09 |
| DRC, LVS, antennas | clean | 0 violations (main rules), LVS clean, 0 antenna faults; kit's extra rules 0 markers | R09, R07 |
| Function | bench, coverage, mutants | 12 of 12 runs; 99% of lines; mutants 29 of 30 and 18 of 20, the three left proved equivalent | R09, R06 |
| Memory BIST on the final netlist | passes | passes (gate simulation of the bench's BIST run) | R09 |
| Scan | full scan through the register port | 16 chains of 431 and 432 flops, shifted and captured on the final netlist | R09 |
| SRAM clock lead | covers the SRAM input hold (specification, section 5.4) | 0.878 ns against 0.654 ns slow, 0.353 against 0.285 ns fast | R09 |
| Power, stress run | - | 38.16 mW by sign-off; 38.87 mW with the SRAMs from their access counts | R09 |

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
  each enable's probability alone (run R08). The own grid analyses
  (`make grid-stress`, `make bist-grid`) stand in with the counted figures.
- The SRAM clock lead at the fast corner covers the hold need at nominal
  delays with 0.069 ns to spare. With the 5% derates applied to both
  insertion delays in full it would be 8 ps short; the sign-off hold check,
  which applies the derates to every SRAM input path with its wires, passes
  with 0.358 ns at the worst SRAM input (run R08). The lead came out at
  0.88 ns at the slow corner, against 0.5 ns planned on placement
  parasitics.
- The kit's density rules were not run, because the block is not filled;
  the chip's fill covers it (integration notes, section 8).
- The congestion picture comes from a new global route of the final
  database, which had no overflow, not from the flow's own route, which
  left 12 edges over the adjusted capacity for detailed routing (R03, R08).
- The stand-alone constraints of the hand-off give the output paths no clock
  reconvergence credit, so their hold slack reads 0.047 ns against the
  sign-off's 0.089 ns.
- The grid analysis under BIST takes the stress run's logic power, which
  overstates the logic while the pixel stream is stopped.
- With random start values before the first reset, RTL runs stop at the
  SRAM wrapper's assertion on a change of the BIST enable; the bench starts
  from reset.
- Windows across a depth step of many thresholds end as "no fit", because
  the reweighted passes start from the plain fit between the surfaces and
  every weight falls to zero. This is how the specified filter behaves, and
  the weight table can be tuned.

## Hand-off views

`make handoff` builds, from the final database of the signed-off layout,
into `build/handoff/`: the GDS; the final netlist with and without physical
cells; stand-alone constraints for the modes `func`, `shift` and `bist`;
the LEF abstract with its ten TopMetal2 supply taps; Liberty and SPEF for
the slow, typical and fast corners; the pin orders of the west, east and
north edges; the scan chain order; and the IR-drop and electromigration
reports of the stress run and of one line slot under BIST. It then reads
the views back and fails on any mismatch. `doc/integration.rst` gives the
chip team what it needs from them.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model tests, the sign-off command's `lock,design,bench,coverage,mutants` groups, the flow through global placement with its constraint, floorplan, tap and chain checks, equivalence of the netlist with the RTL, and early sign-off of the placed design |
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | the flow stages; each saves its database in `build/fpf/` and is redone only when the content of its inputs changes |
| `make signoff` | every stage to GDS, the whole sign-off run, then the own checks: floorplan targets, current density, four-state reset check, scan shift simulation of the final netlist, grid at the stress run and with each line slot under BIST, SRAM clock lead, worst-path report |
| `make handoff` | the hand-off views and their read-back check, after `make signoff` |
| `make drc-extra` | DRC with the kit's extra rules, a run of its own (30 minutes) |
| `make congestion`, `make clock-tree`, `make worst-paths` | congestion picture, clock-tree figures, worst paths of the final layout |
| `make mutant-proofs` | the proofs for the surviving mutants (about ten minutes) |
| `make function` | the sign-off command's function groups |
| `make xcheck`, `make scan-sim` | four-state reset check; scan shift simulation through every chain |
| `make equivalence`, `make equivalence-scan`, `make early` | equivalence of the netlist with the RTL, also with the scan chains held, and early sign-off of the placed design |

`.ci/run` installs what it needs and calls `make ci`. `build/` may be a link
to a cache folder; every result is rebuilt from the committed files.

Tools that the project needs: the sign-off command `signoff` (1.6d), which
is the project's sign-off and is used as installed; the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
`tools/README.rst`; OpenROAD, KLayout, Yosys with SBY, Verilator, and Python
3 with pytest, NumPy and matplotlib.

## Documents

- `doc/spec.rst`: the specification, version 1.0, with the floorplan and clocking.
- `doc/interface.rst`: ports, pixel stream, registers, BIST and scan access.
- `doc/design_review.rst`: review findings and the tests that cover them.
- `doc/integration.rst`: views, pins, supply taps, keep-outs, clocks, test access and fill for chip integration.
- `runs/`: the run table and a record of each run that decided something.
