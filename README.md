# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

![Routed layout: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/route9.png)

## Targets and results

The block is signed off: the whole sign-off run `signoff1` on the layout
built from commit `bef699e` ended in `SIGNOFF PASS` (29 checks passed,
frozen, rebuilt, levels, faults and record not applicable). Later commits
add checks, hand-off steps and documents, and move the flow scripts'
library reading into one file; `make finish` at commit `f7ed742` rebuilt
a DEF equal to the signed-off one. The record is [runs/signoff1.rst](runs/signoff1.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns | +0.573 ns | signoff1 |
| Hold, slow corner with OCV / fast corner | met | +0.265 / +0.110 ns | signoff1 |
| Setup and hold, shift (40 ns) | met | +6.798 / +0.110 ns | signoff1 |
| Throughput, 81-combination candidates | at most 41 cycles | 41 | signoff1, bench workload |
| Latency, candidate to result | at most 72 cycles | 69 | signoff1, bench workload |
| Utilization at RTL freeze | 56% | 55.9% at the floorplan, 59.8% routed | signoff1, `check_floorplan.py` |
| Aspect | at most 1.6 | 1.456 (core 1,893.12 x 1,300.32 um) | signoff1 |
| Die (frozen) | never grows | 1,923.84 x 1,330.56 um, 2.560 mm² | signoff1 |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 at 0.000 um | `make final-checks` on signoff1's layout |
| Static IR drop | 3% per rail | 0.094% (1.12 mV), fed at the TopMetal1 pins | signoff1 |
| Port budgets, drivers, loads, derates | as specified | `sdc` and `constrained` pass | signoff1 |
| DRC (with the kit's extra rules), LVS | clean | 0 violations, LVS match | signoff1 |
| Cells | about 32,000 planned | 37,325 synthesized, 48,573 placed | signoff1 |
| Power on the workload run | | 41.9 mW | signoff1 |
| Mutants caught, all / control logic | 85% / 70% | 93.3% / 95.0% | signoff1 |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | signoff1 |
| Scan shift through every chain | every flop on a chain | 8 chains (7 of 858 to 859 flops, 1 of 88), 6,098 flops | `make final-sims` on signoff1's layout |
| Control outputs known after reset | no X | none unknown on RTL, synthesized, placed and routed netlists | `make own-sims final-sims` |

## Status

Closed: every sign-off check, and the project's own checks of the targets
that the sign-off command does not measure (floorplan and scan targets,
bit-slice distances, supply connections, reset four-state and scan shift
simulations). Each own check is seen to fail on a bad input kept in
`tests/cases/`.

Open, or not checked:

- The block is 17% over the planned 32,000 cells, mostly in the gather
  (about 19,000 cells against a plan of 8,500). Nothing was cut to close
  the gap, and the frozen outline holds it at 56%.
- The SRAM clock pins lead the register mean by 0.31 to 0.38 ns, within
  the plan's 0.5 ns but short of the 0.4 ns that the clock tree stage aims
  at, because most tree nets near the macros already drive eight loads.
  Timing is met with this lead.
- The static drop is fed at every TopMetal1 strap of the block, so the
  chip grid's own drop comes on top. Metal density was not checked and the
  layout has no metal fill.
- Three mutants survive: the first stage of the core reset synchronizer
  stuck at 1, the core's copy of the APB reset stuck at 1, and `test_mode`
  stuck at 0 in the APB reset synchronizer. The specification gives no
  reset release latency and no functional use of `test_mode`, so no test
  can tell them apart. A fourth survivor is an adder bit that nothing
  reads.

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
| `make signoff` | Every stage to GDS, the project's own checks, then the whole sign-off |
| `make views` | Hand-off views in `build/views/`: Liberty and SPEF for each corner, LEF abstract, netlist and SDC |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
