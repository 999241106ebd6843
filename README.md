# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 1.2, an ECO on the routed release 1.1 layout that adds a
programmable t0 window to the decision (`T0_MIN` and `T0_MAX`) and spare
cells for later metal-only fixes. Every release 1.1 cell keeps its place,
and the outline and every pin are those of release 1.1. It is not fully
signed off: every check passed but the goal on the nets routed again,
which stays open (below). The whole sign-off run `signoff4` (`make
signoff` on a clean checkout of commit `73241ea`) ended in `SIGNOFF OPEN`
with that goal pending. The release run `release3` (`make signoff` with
the release bars, then `make views`, on a clean checkout of the release
commit `3266600`) ended in `SIGNOFF FAIL` on that goal alone, with the same
layout (GDS SHA-256 `55ab870f5074...`) and figures, compared signoff4's
record, and wrote and read back every view. The records are
[runs/signoff4.rst](runs/signoff4.rst) and
[runs/release3.rst](runs/release3.rst), and the ECO runs are in
[runs/eco1.rst](runs/eco1.rst). Later commits add these records and
documents, and share code between the ECO and hold stages; the ECO then
gives the same DEF and GDS (commit `863afe5`).

![Routed layout of release 1.2: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/signoff4.png)

## Targets and results

Release 1.2's figures come from signoff4. Release 1.1 is commit `ac07c33`
(runs `signoff3` and `release2`, open on its cell area goal alone), and
release 1.0 is commit `5b9efa6` (runs `signoff2` and `release1`, signed off
with `SIGNOFF PASS`).

| Target | Specification or goal | Release 1.0 (signoff2) | Release 1.1 (signoff3) | Release 1.2 (signoff4) |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns; goal at least +0.45 ns | +0.498 ns | +0.788 ns | +0.624 ns |
| Hold, slow corner with OCV / fast corner | met | +0.350 / +0.132 ns | +0.262 / +0.118 ns | +0.263 / +0.088 ns |
| Setup, shift (40 ns) | met | +6.792 ns | +6.647 ns | +6.639 ns |
| Power on the workload run (goal) | at most 41.0 mW | 41.5 mW | 39.7 mW (clock trees 7.0) | 39.8 mW (clock trees 7.0) |
| Cells added by the ECO and its repair, spare cells apart (goal) | at most 170 | | | 151 |
| Nets routed again by the ECO (goal) | at most 600 | | | 745, **open** |
| Placed cells | release 1.1 goal at most 45,000 | 48,635 | 44,771 | 45,713 (791 of them spare cells) |
| Cell area | release 1.1 goal at most 735,000 um² | 774,791 um² | 741,516 um², **open** | 758,185 um² (not a goal of release 1.2) |
| Throughput, 81-combination candidates | at most 41 cycles | 41 | 41 (exact mean 41.000) | 41 |
| Latency, candidate to result | at most 72 cycles | 69 | 69 | 69 |
| Utilization at RTL freeze | 56% | 55.9% floorplan, 59.7% routed | 55.9% floorplan, 58.4% routed | 59.1% routed |
| Aspect, die (frozen) | at most 1.6, at most 2,559,785 um² | 1.456, 1,923.84 x 1,330.56 um | the same | the same |
| Placement of release 1.1, outline, ports, pins and pin order | unchanged | | | unchanged (`frozen` passes, 0 cells moved or removed) |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 at 0.000 um | 2,080 of 2,080 at 0.000 um | 2,080 of 2,080 at 0.000 um |
| Static IR drop | 3% per rail | 0.075% (0.90 mV) | 0.062% (0.75 mV) | 0.062% (0.74 mV) |
| DC current density, supply grid | technology LEF limits | worst ratio 0.292 | worst ratio 0.412 (Metal1 cell pins) | worst ratio 0.412, unchanged |
| Clock skew, port skew | within sign-off's limits | 0.184 ns, 0.086 ns | 0.397 ns, 0.220 ns | 0.503 ns, 0.280 ns |
| DRC (with the kit's extra rules), LVS | clean | 0, match | 0, match | 0, match |
| Mutants caught, all / control logic | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 100% |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | 99.4% / 99.3% | 99.4% / 99.4% |
| Scan shift through every chain | every flop on a chain (spare flops apart) | 8 chains, 6,098 flops | 8 chains, 6,098 flops | 8 chains, 6,118 flops (chain 6: 878) |
| Control outputs known after reset | no X | none unknown | none unknown | none unknown |
| Hand-off views read back | within 30 ps of the flat block | 18 ps | 7 ps (release2) | 7 ps (release3) |

## What the ECO added

The change was derived from the new RTL as a small patch module on signals
that release 1.1 already has (plan, section Release 1.2 ECO), synthesized
to its timing budgets, and kept as the readable netlist patch
`eco/t0_window.patch`. `make eco` adds it to the routed release 1.1
database in two stages: `14_eco` places and routes the change and the spare
cells, and `15_eco_timing` times the changed paths with sign-off's Liberty
files and extraction and repairs them with every release 1.1 cell kept.

| Added | Cells |
|---|---|
| Window registers (`sg13g2_sdfrbpq_1`, on chain 6, clocked from free sinks of existing `clk_core` nets) | 20 |
| Window logic: decode, read-back, error, compare and accept | 127 |
| Buffer for a tap net with no free sink (`eco_tap_0`) | 1 |
| `scan_en` leaf buffers for the new flops | 3 |
| Timing repair (4 new cells sized up; no delay cells needed) | 0 |
| Spare cells in 113 islands: `nand2_1`, `nor2_1`, `xor2_1`, `mux2_1`, `sdfrbpq_1` | 565 |
| Tie cells of the spare cells (`sg13g2_tielo`) | 226 |

Sign-off counts 942 cells added, none removed, resized or moved, and 745
nets routed again: 377 new nets (151 of the patch, 226 spare tie nets), 79
release 1.1 nets that gained or lost a pin, and about 289 that the router
moved to make way. Sign-off's equivalence check proves the layout against
the synthesized new RTL, and its rtl check against the RTL.

The full flow also runs on the release 1.2 RTL, so that a later full layout
starts from a working flow: CI takes it through detailed placement (run
place3 in the run table: 42,887 cells, 57.5% utilization, +0.10 ns of setup
on estimated wires). `make finish` takes it on to GDS (run full3: setup
+0.745 ns and hold +0.091 ns fast on the flow's extraction, not signed off).

The spare cells sit on a checkerboard of about 110 um, named
`spare_ROW_COLUMN_KIND`, with every input tied low and every output open.
A spare flop used later must be put on a scan chain in the same change.
The integration notes give their rules.

## Status

Closed: every sign-off check but the goal on the nets routed again, and the
project's own checks of the targets that the sign-off command does not
measure (floorplan and scan targets, bit-slice placement and distances,
supply connections, current density of the supply grid, the ECO's taps on
release 1.1, the spare cells' ties and outputs, reset four-state and scan
shift simulations, and the read-back of the hand-off views). Each own check
is seen to fail on a bad input kept in `tests/cases/`.

Open, or not checked:

- Nets routed again: 745 against the goal of 600, listed in
  `signoff/pending`. The router moves about 289 nets beside the new wires,
  most of them beside the spare islands' tie nets, whether they are
  dont_touch or not. Three attempts missed (run record eco1). Holding
  every other net as special wiring while the change is routed was not
  tried.
- Spare reach: a fix finds a spare of each kind within 110 um over most of
  the rows, but where full rows spread the islands (mostly under the road
  table) a NAND can lie 130 um away and a spare flop up to 242 um;
  0.9% (NAND) to 5.2% (flop) of the row area is beyond 110 um. `make
  spares-check` fails on it and `make signoff` prints it as this listed
  miss.
- Clock skew rose from 0.397 to 0.503 ns. One new flop
  (`u_regs.t0_min_q[8]`) hangs on `clknet_3_3_0_clk_core` and sets the
  early end (1.447 ns), and the new sinks on the late branch's nets moved
  the late end from 1.886 to 1.950 ns. Release 1.1 had only 120 free leaf
  sinks, four of them near the register unit (plan, section New registers
  on the tree). Timing is met.
- The timing repair warned of crosstalk on a reset net that gained a new
  flop (`net3560`); crosstalk is not analysed.
- Release 1.1's cell area goal (741,516 um² against 735,000) stays release
  1.1's open item. Its SRAM clock cause is estimated in the plan (section
  SRAM clock lead and BIST delay cells): a clock branch of its own for the
  station SRAMs, from higher in the tree, is the first item of the next
  full layout and would save about 62 to 70 cells for S2 and S3, or 137 to
  166 for all four stations, which does not close the goal alone.
- The static drop is fed at every TopMetal1 strap of the block, so the
  chip grid's own drop comes on top. The block is delivered without metal
  or active fill.
- Scan capture is not timed as a mode of its own, no test patterns are
  generated, and signal-net electromigration and dynamic drop were not
  analysed. The integration notes list these with their reasons.

Liberty files by step: synthesis and the layout stages of the full flow
(`flow/flow.mk`) read the kit's cell Liberty files, which differ from the
flow platform's copies by up to 54 ps of hold at the fast corner (run
record holdgap1). The ECO stages (`flow/eco.mk`) read the files that
sign-off reads: the flow platform's copies for the cells and the road
table, and the kit's for the station SRAMs. The views are written with the
kit's files, as for release 1.1.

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
| `make finish` | The full flow of the new RTL to a routed layout in `build/pnr/`, the start of a later full layout; release 1.2 itself is the ECO |
| `make release-1.1` | Release 1.1 rebuilt from its commit in `build/release-1.1/`, checked against the released DEF |
| `make eco` | Release 1.2: the ECO on release 1.1, `build/eco/final.def`, `final.gds` and `final.v` |
| `make eco-taps`, `make eco-cases`, `make eco-patch` | The patch's taps checked on release 1.1's netlist and a wrong tap failing, and the committed patch regenerated from the patch module |
| `make spares-check`, `make spares-cases` | The spare cells' reach, ties and open outputs, and their bad inputs failing |
| `make signoff` | Release 1.1, the ECO, the project's own checks, the whole sign-off, then the current density and spare checks. `SIGNOFF_FLAGS=--release` gives the release run |
| `make views` | Hand-off views in `build/views/` with `MANIFEST.tsv`: GDS, LEF abstract with antenna figures, netlist, Liberty and SPEF for each corner, one self-contained SDC per mode, the bit-slice script and its report; then `make view-checks` reads them back and each view check is shown failing on its bad inputs |
| `make unit-sizes` | Each unit's synthesized size, for the plan |
| `make density` | The kit's density figures of the routed GDS, for the integration notes (the block has no fill) |
| `make hold-gap` | The gap between the flow's hold figures and sign-off's, per path class, after `make hold-gap-signoff` (plan, section Hold repair margins) |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0` and `make release-1.1` rebuild those releases from an
archive of their commits (`5b9efa6`, `ac07c33`) in `build/release-1.0/` and
`build/release-1.1/`, each with a build cache of its own and four threads,
and fail unless the routed DEF equals the released one. The chip has
placed release 1.1, so its routed DEF (`build/release-1.1/final.def`) is
the start of the ECO and of the sign-off's frozen table, which keeps the
placement of every release 1.1 cell, the ports, the outline, and the shape,
layer, edge and order of every pin. That the rebuild equals the released
DEF is what shows the start to be the released layout. `make signoff`
builds it first.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
