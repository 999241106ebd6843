# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 1.1, built from commit `ac07c33`. It keeps the RTL, the
outline and every pin of release 1.0 and recovers area and power in
layout. It is not fully signed off: every check passed but the cell area
goal, which stays open (below). The whole sign-off run `signoff3` (`make
signoff` on a clean checkout of commit `77f41ee`) ended in `SIGNOFF OPEN`
with that goal pending, and the release run `release2` (`make signoff`
with the release bars, then `make views`, on a clean checkout of
`ac07c33`) ended in `SIGNOFF FAIL` on that goal alone, with the same
layout and figures, and wrote and read back every view. The records are
[runs/signoff3.rst](runs/signoff3.rst) and
[runs/release2.rst](runs/release2.rst). Later commits add only these
records and documents.

![Routed layout: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/signoff3.png)

## Targets and results

| Target | Specification or goal | Release 1.0 (signoff2) | Release 1.1 (signoff3) |
|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns; goal at least +0.45 ns | +0.498 ns | +0.788 ns |
| Hold, slow corner with OCV / fast corner | met | +0.350 / +0.132 ns | +0.262 / +0.118 ns |
| Setup, shift (40 ns) | met | +6.792 ns | +6.647 ns |
| Placed cells (goal) | at most 45,000 | 48,635 | 44,771 |
| Cell area (goal) | at most 735,000 um² | 774,791 um² | 741,516 um², **open** |
| Power on the workload run (goal) | at most 41.0 mW | 41.5 mW | 39.7 mW (clock trees 7.0) |
| Throughput, 81-combination candidates | at most 41 cycles | 41 | 41 (exact mean 41.000) |
| Latency, candidate to result | at most 72 cycles | 69 | 69 |
| Utilization at RTL freeze | 56% | 55.9% floorplan, 59.7% routed | 55.9% floorplan, 58.4% routed |
| Aspect, die (frozen) | at most 1.6, at most 2,559,785 um² | 1.456, 1,923.84 x 1,330.56 um | the same |
| Outline, ports, pins and pin order of release 1.0 | unchanged | | unchanged (`frozen` passes) |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 at 0.000 um | 2,080 of 2,080 at 0.000 um |
| Static IR drop | 3% per rail | 0.075% (0.90 mV) | 0.062% (0.75 mV) |
| DC current density, supply grid | technology LEF limits | worst ratio 0.292 | worst ratio 0.412 (Metal1 cell pins) |
| Clock skew, port skew | within sign-off's limits | 0.184 ns, 0.086 ns | 0.397 ns, 0.220 ns |
| DRC (with the kit's extra rules), LVS | clean | 0, match | 0, match |
| Mutants caught, all / control logic | 85% / 70% | 100% / 100% | 100% / 100% |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | 99.4% / 99.3% |
| Scan shift through every chain | every flop on a chain | 8 chains, 6,098 flops | 8 chains, 6,098 flops |
| Control outputs known after reset | no X | none unknown | none unknown |
| Hand-off views read back | within 30 ps of the flat block | 18 ps | 7 ps (release2) |

Release 1.0 is commit `5b9efa6` (release run `release1`, signed off with
`SIGNOFF PASS`). The hold delay cells fell from 4,152 to 936, the repair
buffers on `scan_en` and on the constant of the reset pins from 2,273 to
none, and the clock trees from 8.3 to 7.0 mW. The plan's section Size by
unit gives the cells added in layout for both releases, and the runs
merge1 to merge4 and area1 record how the layout was chosen.

## Status

Closed: every sign-off check but the cell area goal, and the project's own checks of the targets
that the sign-off command does not measure (floorplan and scan targets,
bit-slice placement and distances, supply connections, current density of
the supply grid, reset four-state and scan shift simulations, the frozen
case and the read-back of the hand-off views). Each own check is seen to
fail on a bad input kept in `tests/cases/`.

Open, or not checked:

- Cell area: 741,516 um² against the goal of 735,000 (0.9% over), listed
  in `signoff/pending`. Five attempts missed it (run record area1). The
  rest is held by the delay cells on the BIST inputs into the station
  SRAMs, whose setup and hold share a narrow window, and by about 2,200
  buffers of timing-driven placement.
- The layout has 44,771 placed cells against about 32,000 planned placed
  cells. By unit, synthesis gives the gather 19,893 cells against the
  plan's 8,500 (operand banks, queue hit lists and hit-select muxes), and
  each fit lane about 6,708 against 9,500. Nothing was cut to close the gap.
- The SRAM clocks of stations S2 and S3 lead the register mean by only
  0.10 ns at the clock tree stage, against the plan's 0.4 ns, because the
  smaller leaf buffers leave no early tap within reach. Timing is met.
- The static drop is fed at every TopMetal1 strap of the block, so the
  chip grid's own drop comes on top. The block is delivered without metal
  or active fill (every metal is below its minimum density as delivered).
- Scan capture is not timed as a mode of its own, no test patterns are
  generated, and signal-net electromigration and dynamic drop were not
  analysed. The flow reads the kit's cell Liberty files, and sign-off the
  flow platform's copies, whose hold figures differ by up to 54 ps at the
  fast corner (run record holdgap1). The integration notes list these with
  their reasons.

## Using the repository

You need the IHP SG13G2 kit under `$PDK_ROOT`, the OpenROAD flow platform
under `$FLOW_HOME`, the open tools of the machine (OpenROAD, KLayout,
Verilator) and the `signoff` command, which is the project's sign-off and
must be installed. The synthesis, layout, simulation and equivalence
tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | Result |
|---|---|
| `make ci` | The test command, run by `.ci/run`: sign-off of the RTL, bench, coverage and mutants, synthesis, layout through scan stitching and detailed placement, equivalence of the placed netlist, early sign-off, the layout checks with their bad inputs, and the reset and scan shift simulations |
| `make synth` | Netlist in `build/syn/` |
| `make place` | Placed design in `build/pnr/` with the floorplan, scan and bit-slice checks |
| `make finish` | Routed layout, `build/pnr/final.def`, `final.gds` and `final.v` |
| `make signoff` | Every stage to GDS, the project's own checks, the whole sign-off, then the current density check of the supply grid. `SIGNOFF_FLAGS=--release` gives the release run |
| `make views` | Hand-off views in `build/views/` with `MANIFEST.tsv`: GDS, LEF abstract with antenna figures, netlist, Liberty and SPEF for each corner, one self-contained SDC per mode, the bit-slice script and its report; then `make view-checks` reads them back and each view check is shown failing on its bad inputs |
| `make unit-sizes` | Each unit's synthesized size, for the plan |
| `make density` | The kit's density figures of the routed GDS, for the integration notes (the block has no fill) |
| `make hold-gap` | The gap between the flow's hold figures and sign-off's, per path class, after `make hold-gap-signoff` (plan, section Hold repair margins) |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0` rebuilds release 1.0 from an archive of commit `5b9efa6`
in `build/release-1.0/`, with a build cache of its own and the release's
four threads, and fails unless the routed DEF equals the released one. The
chip has placed the block from the release 1.0 abstract, so that DEF
(`build/release-1.0/final.def`) is the start of the sign-off's frozen
table. It keeps the ports, the outline, the shape and layer of every pin
and the order of the pins on each edge. `make signoff` builds the release
first.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
