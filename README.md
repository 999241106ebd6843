# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 1.0, built from commit `5b9efa6`. Its figures come from the
release run `release1` (`make signoff` with the release bars, then
`make views`, on a clean checkout of that commit), which ended in
`SIGNOFF PASS` and gave the same layout and figures as the sign-off run
`signoff2`. The record is [runs/release1.rst](runs/release1.rst).

![Routed layout: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/signoff2.png)

## Targets and results

The block is signed off: the whole sign-off run `signoff2`, made with
`make signoff` from a clean checkout of commit `e67dd96`, ended in
`SIGNOFF PASS` (29 checks passed; frozen, rebuilt, levels, faults and
record not applicable), and every own check of the project passed with it.
Later commits add documents, run records, the record of figures, a picture
target and a `make density` step, and share the synthesis settings between
two scripts with the netlist unchanged byte for byte. The release run on
commit `5b9efa6` repeated the sign-off. The record is
[runs/signoff2.rst](runs/signoff2.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns | +0.498 ns | signoff2 |
| Hold, slow corner with OCV / fast corner | met | +0.350 / +0.132 ns | signoff2 |
| Setup and hold, shift (40 ns) | met | +6.792 / +0.132 ns | signoff2 |
| Throughput, 81-combination candidates | at most 41 cycles | 41 (mean rounded up; exact mean 41.000) | signoff2, bench workload |
| Latency, candidate to result | at most 72 cycles | 69 | signoff2, bench workload |
| Utilization at RTL freeze | 56% | 55.9% at the floorplan, 59.7% routed | signoff2, `check_floorplan.py` |
| Aspect | at most 1.6 | 1.456 (core 1,893.12 x 1,300.32 um) | signoff2 |
| Die (frozen) | at most 2,559,785 um² | 1,923.84 x 1,330.56 um, 2,559,785 um² | signoff2 |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 placed by the script, all at 0.000 um | `make final-checks` in signoff2 |
| Static IR drop | 3% per rail | 0.075% (0.90 mV), fed at the TopMetal1 pins | signoff2 |
| DC current density, supply grid | technology LEF limits | worst ratio 0.292 (Metal1 cell pins; rails 0.146, vias 0.013, TopMetal1 0.036) | `check_current_density.py` in signoff2 |
| Port budgets, drivers, loads, derates | as specified | `sdc` and `constrained` pass | signoff2 |
| DRC (with the kit's extra rules), LVS | clean | 0 violations, LVS match | signoff2 |
| Cells | about 32,000 planned | 37,325 synthesized, 48,635 placed | signoff2 |
| Power on the workload run | | 41.5 mW | signoff2 |
| Mutants caught, all / control logic | 85% / 70% | 100% / 100% | signoff2 |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | signoff2 |
| Scan shift through every chain | every flop on a chain | 8 chains (7 of 858 to 859 flops, 1 of 88), 6,098 flops | `make final-sims` in signoff2 |
| Control outputs known after reset | no X | none unknown on RTL, synthesized, placed and routed netlists | `make own-sims final-sims` in signoff2 |
| Hand-off views read back | models within 30 ps of the flat block | every port group within 18 ps at the slow and fast corners, GDS pins and outline equal to the abstract | `make views` on signoff2's layout |

## Status

Closed: every sign-off check, and the project's own checks of the targets
that the sign-off command does not measure (floorplan and scan targets,
bit-slice placement and distances, supply connections, current density of
the supply grid, reset four-state and scan shift simulations, and the
read-back of the hand-off views). Each own check is seen to fail on a bad
input kept in `tests/cases/`.

Open, or not checked:

- The layout has 48,635 placed cells against about 32,000 planned placed
  cells. By unit, synthesis gives the gather 19,893 cells against the
  plan's 8,500 (operand banks, queue hit lists and hit-select muxes), and
  each fit lane about 6,708 against 9,500. Layout adds 13,973 cells, most
  of them for scan (the `scan_en` tree and hold delay cells on the chains)
  and for the constant on the reset pins of flops without reset. The
  plan's size table gives each unit. Nothing was cut to close the gap.
- The SRAM clock pins lead the register mean by 0.33 to 0.43 ns at the
  clock tree stage (the road table most), within the plan's 0.5 ns.
  Timing is met with this lead.
- The static drop is fed at every TopMetal1 strap of the block, so the
  chip grid's own drop comes on top. The block is delivered without metal
  or active fill, and its density is left to the chip's fill and checks
  (every metal is below its minimum as delivered).
- Scan capture is not timed as a mode of its own, no test patterns are
  generated, and signal-net electromigration and dynamic drop were not
  analysed. The integration notes list these with their reasons.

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

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0` rebuilds release 1.0 from an archive of commit `5b9efa6`
in `build/release-1.0/`, with a build cache of its own and the release's
four threads, and fails unless the routed DEF equals the released one. The
chip has placed the block from the release 1.0 abstract, so that DEF
(`build/release-1.0/final.def`) is the start of the sign-off's frozen
table. It keeps the ports, the outline, the shape and layer of every pin
and the order of the pins on each edge. `make signoff` builds the release
first, and `make frozen-case` shows the check failing on the release
layout with one pin moved. While the routed layout is still that of
release 1.0 byte for byte, the sign-off command does not compare it with
itself and reports the frozen check as an error.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
