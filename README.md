# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 2.0: release 1.3's RTL, with the out-of-time mode of the
t0 window, laid out afresh with the full flow for the chip's next
tape-out. The outline, the ports and every pin's layer, shape, edge and
order are release 1.3's, so the chip keeps the block's place and pins,
while placement and base layers are new. The layout adds 147 islands of
spare cells planned at placement, each with a spare leaf clock buffer, and
a clock branch of its own for the SRAMs, with a lead set for each SRAM.

Release 2.0 is signed off. The whole sign-off run `signoff6` (`make
signoff` with `--record` on a clean checkout of commit `872bb4e`, record
[runs/signoff6.rst](runs/signoff6.rst)) ended in `SIGNOFF PASS`, and every
own check of the project passed after it. The release run `release5`
(`make signoff` with the release bars, then `make views`, on a clean
checkout of commit `5003b69`, record [runs/release5.rst](runs/release5.rst))
rebuilt releases 1.1 to 1.3 equal to the released layouts, gave
signoff6's figures and GDS again with `SIGNOFF PASS`, and wrote every view
and read each back: the timing views agree with the flat block within
7 ps, and the abstract keeps release 1.3's pins and obstructions with new
antenna figures (integration notes, section Hand-off views). CI
(`.ci/run` with `HOME` unset, which runs `make ci`) passed on a clean clone
of `872bb4e` in 1,031 s, and on one of `da80fa4`, with the same flow and
checks, in 1,227 s, just over its 20-minute aim on a loaded machine.

![Routed layout of release 2.0: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/signoff6.png)

## Targets and results

Release 2.0's figures come from signoff6. Release 1.3 is commit `1a719fe`
(runs `signoff5` and `release4`, not signed off: sign-off's equivalence
proof left 125 lane registers undecided), and release 1.1 is commit
`ac07c33` (runs `signoff3` and `release2`, open on its cell area goal).
Releases 1.0 (`5b9efa6`) and 1.2 (`3266600`) are described in their run
records.

| Target | Specification or goal | Release 1.1 (signoff3) | Release 1.3 (signoff5) | Release 2.0 (signoff6) |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns; release 2.0 goal at least +0.45 ns | +0.788 ns | +0.590 ns | +0.880 ns |
| Hold, slow corner with OCV / fast corner | met | +0.262 / +0.118 ns | +0.264 / +0.118 ns | +0.290 / +0.064 ns |
| Setup, shift (40 ns) | met | +6.647 ns | +6.632 ns | +6.728 ns |
| Power on the workload run (goal) | at most 41.0 mW | 39.7 mW | 39.8 mW | 40.3 mW (clock trees 7.4) |
| Cell area (release 2.0 goal, plan's estimate) | at most 762,565 um² | 741,516 um² | 758,185 um² | 761,081 um², 741,344 of logic and 19,737 of spares |
| Placed cells | | 44,771 | 45,713 | 46,078, 1,176 of them spares |
| Ports, pins, pin order, outline against release 1.3 | unchanged (`frozen`) | | | unchanged |
| Throughput, 81-combination candidates | at most 41 cycles | 41 | 41 | 41 |
| Latency, candidate to result | at most 72 cycles | 69 | 69 | 69 |
| Utilization at RTL freeze | 56% | 55.9% floorplan, 58.4% routed | 59.1% routed | 59.2% routed |
| Aspect, die | at most 1.6, at most 2,559,785 um² | 1.456, 1,923.84 x 1,330.56 um | the same | the same |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 at 0.000 um | the same | 2,080 of 2,080 at 0.000 um |
| Static IR drop | 3% per rail | 0.062% (0.75 mV) | 0.062% (0.745 mV) | 0.078% (0.937 mV) |
| DC current density, supply grid | technology LEF limits | worst ratio 0.412 | 0.412 | 0.291 |
| Clock skew, port skew, clock slew at typical | sign-off's limits (slew 150 ps) | 0.397, 0.220 ns | 0.451, 0.269 ns, 117 ps | 0.231, 0.082 ns, 96 ps |
| DRC (with the kit's extra rules), LVS, antennas | clean | 0, match, 0 | 0, match, 0 | 0, match, 0 |
| Equivalence with the RTL | proved | proved | 125 registers undecided | proved |
| Mutants caught, all / control logic | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 100% |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | 99.4% / 99.4% | 99.4% / 99.4% |
| Spare reach, every kind over every row | 110 um | | 130 to 624 um, open | 99.0 to 106.7 um |
| Scan shift through every chain | every flop on a chain, spares apart | 6,098 flops | 6,119 | 6,119 (chains of 861 or 862 and 88) |
| Control outputs known after reset | no X | none unknown | none unknown | none unknown |

## What release 2.0 changed

| Change | Why, and where it is described |
|---|---|
| Signal pins placed from a table of release 1.3's routed DEF | the pin placer moved 503 pins on the new netlist (run records full4, plan section Start and pins) |
| Layout from the netlist that sign-off reads | the equivalence proof decides every register (equiv7) |
| Fit lanes kept flat in synthesis | keeping their border cost 0.3 to 0.4 ns of placed slack (lanes1, plan section Lane synthesis) |
| 147 spare islands laid out before global placement, off the bit-slice sites and the chains, each with a `buf_2` leaf spare | reach of 110 um for every kind (spares1, plan section Spare cells at placement) |
| SRAM clock branch from the tree's root net, leads of 0.45 ns (S0, S1, road table) and 0.30 ns (S2, S3); trunk of `buf_4` and larger, every register on a `buf_2` leaf | leads from each SRAM's own slack; skew 0.231 ns (clock1 to clock6, plan section Clock tree and SRAM branch) |
| Paths into the SRAMs take the register hold margin on the global routes | the routed hold stage tops them up; cell area under its goal (layout1, layout2, plan section Cell area against the goal) |
| Placement density 0.62 kept | an even spread cost wire, power and setup (place5) |

## Status

Closed: every sign-off check, the release 2.0 goals (setup +0.880 ns
against +0.45, power 40.3 mW against 41.0, cell area 761,081 um² against
762,565), and the project's own checks of the targets that the sign-off
command does not measure (floorplan and scan targets, bit-slice placement,
the pin table, the spare cells' reach, ties and open outputs, the clock
leaves, current density, reset four-state and scan shift simulations, and
the read-back of the hand-off views). Each own check is seen to fail on a
bad input kept in `tests/cases/`. `signoff/pending` is empty.

Open, or not checked:

- Release 1.1's cell area goal stays release 1.1's open item (plan,
  section SRAM clock lead and BIST delay cells), and release 1.3 stays
  open on its equivalence item; both are fixed by their commits.
- The SRAM clock branch did not save the hold delay cells that the plan
  estimated: 400 cells still come from flops into the station SRAMs (plan,
  section Clock tree and SRAM branch). The cell area met its goal through
  the hold margin of the SRAM paths on the global routes, by 1,484 um².
- Fast-corner hold is +0.064 ns, less than release 1.3's +0.118 ns,
  because the routed hold stage now repairs the SRAM paths to its 0.02 ns
  aim.
- The road table's read pin `A_DOUT[40]` was over its 64 fF in trial1 and
  under it since. Nothing in the flow holds the capture registers to the
  SRAM pins, so a later layout can miss it again.
- The gap between the flow's hold figures and sign-off's, measured again
  on release 2.0's layout (run record holdgap2), exceeds the margins of the
  repairs before routing for several classes by 4 to 76 ps. The routed
  hold stage makes up the difference, so the flow relies on it.
- A later functional ECO outside the fit lanes can again leave the lane
  registers undecided in sign-off's proof, since the lanes are
  synthesized flat (plan, section Lane synthesis).
- Mutants: the default draw catches 100%, and other draws 87% to 97% of all
  and 75% to 85% of control logic (run record eco3).
- Crosstalk is not analysed; the repairs of release 2.0 gave no crosstalk
  warning. The static drop is fed at every TopMetal1 strap, so the chip
  grid's drop comes on top. The block has no metal or active fill. Scan
  capture is not timed as a mode of its own, no test patterns are
  generated, and signal electromigration and dynamic drop were not
  analysed.

Liberty files by step: synthesis and the layout read the kit's cell
Liberty files, which differ from the flow platform's copies by up to 54 ps
of hold at the fast corner (run record holdgap1). Sign-off reads the
platform's copies for the cells and the road table, and the kit's for the
station SRAMs. The views are written with the kit's files.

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
| `make finish` | Release 2.0: the full flow to a routed layout, `build/pnr/final.def`, `final.gds` and `final.v` |
| `make release-1.0` to `make release-1.3` | Each release rebuilt from its commit in `build/release-N/`, checked against the released DEF |
| `make floorplan-cases` | The floorplan stage refusing a die wider than the slot and one larger than the die area limit, and passing the committed outline |
| `make pin-table`, `make pin-table-cases` | The pin table written again from the macro placement and compared with the committed one, and the pin stage refusing bad tables |
| `make spares-check`, `make spares-floorplan`, `make spares-cases` | The spare cells' reach over every row on the routed layout and on the floorplan, their ties and open outputs, and their bad inputs failing |
| `make sram-clocks`, `make clock-leaves-cases` | The SRAM clock leads and path slack on the routed layout, and the clock leaf check failing on broken trees |
| `make lane-cone`, `make place-density` | The lane multiplier cone compared between netlists, and the even-spread density of a floorplan (plan, sections Lane synthesis and Placement density) |
| `make signoff` | Release 1.3 for the frozen table, the layout, the whole sign-off, then every own check whatever the verdict, each result printed; fails at the end on a failure that `signoff/pending` does not list. `SIGNOFF_FLAGS=--release` gives the release run |
| `make views` | Hand-off views in `build/views/` with `MANIFEST.tsv`: GDS, LEF abstract with antenna figures, netlist, Liberty and SPEF for each corner, one self-contained SDC per mode, the bit-slice script and its report; then `make view-checks` reads them back and each view check is shown failing on its bad inputs |
| `make unit-sizes` | Each unit's synthesized size, for the plan |
| `make density` | The kit's density figures of the routed GDS, for the integration notes (the block has no fill) |
| `make hold-gap` | The gap between the flow's hold figures and sign-off's, per path class, after `make hold-gap-signoff` (plan, section Hold repair margins) |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0` to `make release-1.3` rebuild those releases from an
archive of their commits (`5b9efa6`, `ac07c33`, `3266600`, `1a719fe`) in
`build/release-N/`, each with a build cache of its own and four threads,
and fail unless the routed DEF equals the released one (an ECO release
rebuilds the release before it inside its own cache). The chip has placed
release 1.3's abstract, so its routed DEF (`build/release-1.3/final.def`)
is the start of sign-off's frozen table, which keeps the ports, the
outline, and the shape, layer, edge and order of every pin. `make signoff`
builds it first. The layout itself takes its pins from
`flow/pins_release_3.0.tsv`, which `make pin-table` writes from the macro
placement.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
