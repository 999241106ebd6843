# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 3.1. It keeps release 3.0's outline, ports, pins,
floorplan, macro places and power grid, and is laid out afresh by release
3.0's layout scripts from RTL that mends three faults of release 3.0:

- A candidate that the block held at the port behind a full queue could be
  fitted with hits of crossing c + 16, which carry the same four-bit tags,
  so the gather now takes only words written by nine cycles after the
  candidate's first offer ([design review, row M1](doc/design_review.rst)).
- A transfer refused with `apb_pslverr` around a short core reset could
  still be performed, and its acknowledge answered the next transfer, so
  the core now takes only requests that the APB slave raised after it saw
  the core reset ([row M2](doc/design_review.rst)).
- The core reset cleared the flops on the road table's enable, write and
  address pins between clock edges, which could turn a road read into a
  write, so every such flop of the five SRAMs now clears at a `clk_core`
  edge ([row M3](doc/design_review.rst)).

Release 3.1 is signed off in the whole sign-off run `signoff9` (`make
signoff` with `--record` on a clean checkout of commit `df50ff3`, record
[runs/signoff9.rst](runs/signoff9.rst)). The whole sign-off run
`signoff10` (`make signoff` on a clean checkout of commit `1a33132`, record
[runs/signoff10.rst](runs/signoff10.rst)) passed again with the bench's
scrub visit timing and its kept fault, and gave the same routed DEF and
GDS and the same 17 recorded figures. Release 3.0 (commit `e2b7c76`,
signed off in signoff7 and signoff8) stays buildable with `make
release-3.0`, which fails unless the routed DEF has release 3.0's md5
`07601271965aaabe416d2f331154f39b`.

![Routed layout of release 3.1: road table in the north-west corner, station memories below it, gather and fit lanes east of them](runs/signoff9.png)

## Targets and results

Release 3.1's figures come from signoff9 (commit `df50ff3`). Release 3.0's
come from signoff7 (commit `e2b7c76`), which the whole sign-off run
signoff8 (record [runs/signoff8.rst](runs/signoff8.rst)) gave again with
the same routed DEF and GDS. Release 2.0 is commit `5003b69` (runs
`signoff6` and `release5`, signed off), release 1.3 is commit `1a719fe`
(not signed off: sign-off's equivalence proof left 125 lane registers
undecided), and release 1.1 is commit `ac07c33` (open on its cell area
goal). Releases 1.0 (`5b9efa6`) and 1.2 (`3266600`) and the figures of
release 1.1 are in the release history (`doc/releases.rst`). The own checks of
signoff9 gave the current density, spare reach and reset figures.

| Target | Specification or goal | Release 2.0 (signoff6) | Release 3.0 (signoff7) | Release 3.1 (signoff9) |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns; goal at least +0.45 ns | +0.880 ns | +0.641 ns | +0.628 ns |
| Hold, slow corner with OCV / fast corner | met | +0.290 / +0.064 ns | +0.313 / +0.094 ns | +0.313 / +0.101 ns |
| Setup, shift (40 ns) | met | +6.728 ns | +6.663 ns | +5.291 ns |
| Power on the workload run (goal) | release 3.1: at most 41.37 mW (earlier releases 41.0) | 40.3 mW | 40.81 mW (clock trees 7.50) | 41.224 mW (clock trees 7.75) |
| Cell area (goal) | release 3.1: at most 772,420 um² (release 3.0: 765,602) | 761,081 um² | 763,514 um², 22,020 of it spares | 771,996 um², 22,020 of it spares (release 3.0's lattice) |
| Die, aspect | slot at most 1,600.32 um wide, at most 2,559,785 um² | 1,923.84 x 1,330.56 um, 1.456 | 1,600.32 x 1,598.94 um, 1.001 | the same |
| Utilization at the outline's fixing | 56% | 55.9% | 55.95% (415 rows) | release 3.0's outline, 59.6% routed |
| Placed cells | | 46,078 | 46,392, 1,312 of them spares | 46,665, 1,312 of them spares |
| Ports against release 2.0 | unchanged (`frozen`) | | unchanged | unchanged |
| Throughput, latency | at most 41 and 72 cycles | 41, 69 | 41, 69 | 41, 69 |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 | 2,080 of 2,080 at 0.000 um | 2,080 of 2,080 at 0.000 um |
| Clock skew, port skew, clock slew at typical | sign-off's limits (slew 150 ps) | 0.231, 0.082 ns, 96 ps | 0.284, 0.151 ns, 97 ps | 0.240, 0.122 ns, 96.5 ps |
| Static IR drop | 3% per rail | 0.078% | 0.080% (0.956 mV) | 0.081% (0.974 mV) |
| DC current density, supply grid | technology LEF limits | worst ratio 0.291 | 0.337 | 0.249 |
| DRC (with the kit's extra rules), LVS, antennas | clean | 0, match, 0 | 0, match, 0 | 0, match, 0 |
| Equivalence with the RTL | proved | proved | proved | proved |
| Mutants caught all / control, coverage lines / branches | 85% / 70%, 90% | 100 / 100%, 99.4 / 99.4% | 100 / 100%, 99.4 / 99.4% | 100 / 95% (30 of 30, 19 of 20), 100 / 100% |
| Spare reach, every kind over every row | 110 um | 99.0 to 106.7 um | 99.8 to 100.0 um | 99.8 to 100.0 um (release 3.0's 164 islands) |
| Scan shift through every chain | every flop on a chain, spares apart | 6,119 | 6,119 (chains of 861 or 862 and 88) | 6,162 (chains of 867 or 868 and 91) |
| Control outputs known after reset | no X | none unknown | none unknown | none unknown |

## What release 3.1 changed

| Change | Why, and where it is described |
|---|---|
| The gather counts each candidate's wait from its first offer and takes a word only if it was written by nine cycles after that offer (`ac5eb62`) | fault M1 (design review), specification section Candidate timing |
| A reset synchronizer of `rst_core_n` on `pclk` clears the APB request and a link flag, and the core raises its ready status only with that flag seen high (`d586fcc`) | fault M2, specification section Release timing |
| Every flop on an SRAM enable, write or address pin is cleared at a `clk_core` edge on the free-running clock, and the road table writes only for a pending APB write (`a254d68`, `12081a6`) | fault M3 and row M7, plan section Memories and BIST |
| Testbench runs for each fault, which fail on release 3.0's RTL and pass on release 3.1's, and SRAM pin assertions in the wrappers (`5647ffa`, `dccbeb6`, `b94d6ca`) | design review, rows M1 to M3 |
| S2 and S3 clocks aimed 0.40 ns ahead of the registers, the other SRAMs 0.45 ns (`f2d05fb`) | at 0.45 ns the SRAM branch alone reached S2 0.06 ns late (run record mend), plan section Leads |
| Goals of 772,420 um² and 41.37 mW, release 3.0's raised by the mends' synthesis growth; setup goal unchanged (`bd499a3`) | set after run mend3 from synthesis alone, plan section Estimate and goals |

Release 3.0's changes against release 2.0 are in the release history
(section Release 3.0).

After release 3.1's commit the testbench changed and the RTL did not. The
bench checked that scrub visits came 15 cycles apart but not in which
cycle, so a scrubber that started its visit pace one cycle late after a
clear passed every run. It now follows `cand_ready` after each core reset
release on an idle block to cycle 550, with the scrub visits in cycles 532
to 534 and 547 to 549 (`51e8f3f`), and `make bench-faults` keeps that
fault as a case on which the workload run must fail (`1a33132`; design
review, row V1).

## Status

Closed: every sign-off check of release 3.1 in signoff9 and again in
signoff10 with the bench of commit `1a33132`, its goals (setup
+0.628 ns against +0.45, power 41.224 mW against 41.37, cell area 771,996
um² against 772,420), and the project's own checks of the targets that the
sign-off command does not measure (floorplan, slot and scan targets, the
floorplan stage's outline refusal, bit-slice placement, the pin table,
the spare cells' reach, ties and open outputs, the clock leaves, current
density, the reset four-state and scan shift simulations, and the bench's
kept RTL fault). Each own check is seen to fail on a bad input kept in
`tests/cases/`.
`signoff/pending` is empty. Release 3.0 passed the same checks in signoff7
and signoff8. `make release-1.0` to `make release-2.0` each rebuilt its
release equal to the released layout.

CI (`.ci/run` with `HOME` unset, on a clean clone, with nothing else
running on the machine's 15 cores except where the table says otherwise, run record [runs/ci1.rst](runs/ci1.rst))
passed within its 20-minute aim:

| Commit | CI | Function checks (bench, coverage, mutants) | Flow |
|---|---|---|---|
| `d51d6cb`, function checks before the flow on 4 threads | 1,947 s | 1,634 s | 312 s after them |
| `e68c5df`, function checks beside the flow on 11 threads | 614 s | 614 s (bench 469, coverage 528, mutants 612 s) | 323 s beside them |
| `faf3330`, the same recipe | 589 s | 589 s | 305 s beside them |
| `df50ff3`, release 3.1, beside the sign-off run signoff9 (not idle) | 785 s | 784 s | 376 s beside them |
| `0520f94`, release 3.1's documents and records | 706 s | 705 s | 284 s beside them |
| `1a33132`, the bench's scrub visit timing and kept fault, beside the sign-off run signoff10 (not idle) | 677 s | 677 s | 325 s beside them |
| `affca09`, signoff10's record and the review row | 686 s | 685 s | 324 s beside them |
| `ba083e6`, a bench comment and run record bench2 | 676 s | 675 s | 308 s beside them |

On four threads the sign-off command built the coverage, mutant and bench
models of the testbench one after another, 7 to 9 minutes each. On the
eleven threads that the flow's four leave free it builds them side by
side. No check, mutant, coverage point or case was dropped.

Open, or not checked:

- Release 3.1's release run (`make signoff` with the release bars, then
  `make views`) has not been made, so its hand-off views have not been
  written and read back. The view figures of the integration notes are
  release 3.0's.
- Release 1.1's cell area goal and release 1.3's equivalence item stay
  with those releases.
- The east strip holds fewer cells than its 170 um allow, and the gather
  spreads into it (review row P8).
- The spare islands went from 157 to 164 when channel C widened, 940 um²
  over the estimate.
- A later functional ECO outside the fit lanes can again leave the lane
  registers undecided in sign-off's proof, since the lanes are
  synthesized flat (plan, section Lane synthesis).
- Crosstalk is not analysed. The static drop is fed at every TopMetal1
  strap, so the chip grid's drop comes on top. The block has no metal or
  active fill. Scan capture is not timed as a mode of its own, no test
  patterns are generated, and signal electromigration and dynamic drop
  were not analysed.
- Sign-off's rtl check, which compares the synthesized netlist with the
  RTL, decided 1,284 of its 20,276 compare points (lane chi-square
  registers among them) on 20,000 random cycles rather than by proof in
  release 3.1 (signoff9), and 1,282 of 20,147 in release 3.0 (signoff7 and
  signoff8). Its equivalence check of the routed netlist passes.
- Some settings are kept from earlier releases without a recorded
  derivation, and the plan says so for each: the router's 30% reserve,
  the antenna ratio margin, the placement padding, the strap widths, the
  four pin distances of the pin plan and the spares' sample step.
- The fast corner reads the cells at -40 C and the SRAMs at -55 C, the
  only fast files of each in the kit, and the difference is not corrected
  for.
- The placement density target of 0.62 lies above release 3.0's routed
  even spread with padding (0.528, run spread1), but the comparison with a
  lower target was run only on the earlier floorplan (place5). Release 3.1
  was not measured.
- The recovery of setup slack on the routed layout was expected to keep
  about 0.3 ns over the setup goal and kept 0.19 ns in release 3.0 and
  0.18 ns in release 3.1. The records do not name the path that sets
  either figure (plan, section Area recovery).
- One control mutant survives: `return2_valid_q` held at 1 as the load
  condition of `road_ref_q` in the gather. It should change no output,
  because after any reset and after every fetch `return2_station_q` is 0
  only while a fetch returns, so `road_ref_q` takes other data only
  before the first fetch after a reset, and every fill follows a fetch. No test kills
  it, and a proof did not decide it within its time limit.
- Where a gather read holds the road table's port beside a pending APB
  write, a core reset within a pin flop's setup and hold window can leave
  the flop to resolve late and write that word at a wrong address (design
  review, row M7).
- A core reset during BIST ends `BIST_EN` at the next edge, without the
  idle cycles that the macros need around a `BIST_EN` change, so the
  specification asks for `rst_core_n` high while `bist_en` is high and for
  an interrupted BIST run to be repeated (design review, row M8).
- At that edge the `BIST_EN` pins fall, the BIST memory enable falls and
  the functional enable gate opens together. The order in which the
  macros see these changes is not analysed, and no testbench run resets
  the core during BIST.
- With `pclk` stopped when `rst_core_n` rises, the core's ready status
  waits for three `pclk` edges after the restart, so the first transfers
  after it complete with `apb_pslverr` (specification, section Release
  timing). The testbench never stops `pclk`, so this is not simulated.
- Release 3.1's goals were set after run mend3 from synthesis alone, and
  its cell area lies 424 um² under its goal, less than the spread of
  release 3.0's layout runs (plan, section Estimate and goals).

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
| `make ci` | The test command, run by `.ci/run`: sign-off of the RTL, bench, coverage and mutants, beside synthesis, layout through scan stitching and detailed placement, equivalence of the placed netlist, early sign-off, the layout checks with their bad inputs, the reset and scan shift simulations, and the bench on its kept RTL fault |
| `make bench-faults` | The bench's workload run on the RTL, which must pass, and on each one-line RTL fault kept in `tests/cases/bench_*.sed`, which must fail with the line the case names |
| `make synth` | Netlist in `build/syn/` |
| `make place` | Placed design in `build/pnr/` with the floorplan, scan and bit-slice checks |
| `make finish` | Release 3.1: the full flow to a routed layout, `build/pnr/final.def`, `final.gds` and `final.v` |
| `make release-1.0` to `make release-3.0` | Each release rebuilt from its commit in `build/release-N/`, checked against the released DEF |
| `make floorplan-cases` | The floorplan stage refusing a die wider than the slot and one larger than the die area limit, and passing the committed outline |
| `make pin-table`, `make pin-table-cases` | The pin table written again from the macro placement and compared with the committed one, and the pin stage refusing bad tables |
| `make spares-check`, `make spares-floorplan`, `make spares-cases` | The spare cells' reach over every row on the routed layout and on the floorplan, their ties and open outputs, and their bad inputs failing |
| `make sram-clocks`, `make clock-leaves-cases` | The SRAM clock leads and path slack on the routed layout, and the clock leaf check failing on broken trees |
| `make lane-cone`, `make place-density` | The lane multiplier cone compared between netlists, and the even-spread density of a floorplan (plan, sections Lane synthesis and Placement density) |
| `make signoff` | Release 2.0 for the frozen table, the layout, the whole sign-off, then every own check whatever the verdict, each result printed; fails at the end on a failure that `signoff/pending` does not list. `SIGNOFF_FLAGS=--release` gives the release run |
| `make views` | Hand-off views in `build/views/` with `MANIFEST.tsv`: GDS, LEF abstract with antenna figures, netlist, Liberty and SPEF for each corner, one self-contained SDC per mode, the bit-slice script and its report; then `make view-checks` reads them back and each view check is shown failing on its bad inputs |
| `make unit-sizes` | Each unit's synthesized size, for the plan |
| `make density` | The kit's density figures of the routed GDS, for the integration notes (the block has no fill) |
| `make hold-gap` | The gap between the flow's hold figures and sign-off's, per path class, after `make hold-gap-signoff` (plan, section Hold repair margins) |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0` to `make release-3.0` rebuild those releases from an
archive of their commits (`5b9efa6`, `ac07c33`, `3266600`, `1a719fe`,
`5003b69`, `e2b7c76`) in `build/release-N/`, each with a build cache of its own and
four threads, and fail unless the routed DEF equals the released one (an
ECO release rebuilds the release before it inside its own cache). Release
2.0's routed DEF (`build/release-2.0/final.def`) is the start of
sign-off's frozen table, which keeps the ports alone, because the chip
gives the block a new slot. `make signoff` builds it first. The layout
takes its pins from `flow/pins_release_3.0.tsv`, which `make pin-table`
writes again from the macro placement and compares.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Release 3.1 as built: data flow, schedule, clocks, sizes, memories, and the layout with the derivation of every size and margin that its settings use |
| [doc/releases.rst](doc/releases.rst) | Release history: what each release from 1.0 to 3.1 changed and why, its commit, runs, figures, open items and rebuild |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
