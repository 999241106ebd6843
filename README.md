# Fedaia-TOF

Fedaia-TOF is the slow-particle time-of-flight trigger block of an RPC muon
sector-logic ASIC, in IHP SG13G2 at 120.24 MHz. It stores the hits of four
RPC stations for the last four bunch crossings in four two-port SRAMs. For
every candidate road from the sector coincidence logic it fits a straight
line through each combination of up to three hits per station on two
pipelined fit lanes, keeps the lowest chi-square, and reports the inverse
velocity and the time at the interaction point with a pass or fail
decision. Roads, thresholds and counters are reached over APB.

This is release 1.3, a metal-only ECO on the routed release 1.2 layout that
adds the out-of-time mode of the t0 window (`OUTSIDE`, bit 16 of `T0_MAX`):
with it set, result bit 31 accepts exactly the candidates whose t0 lies
outside the window, for calibration runs. The new logic is made from
release 1.2's spare cells by changing their connections, and every release
1.2 cell keeps its master, place and orientation, so the base layers, the
outline and every pin are those of release 1.2. The same change moves the
clock pins of 12 window registers from the nets above the clock leaves to
leaf nets.

It is not fully signed off. The whole sign-off run `signoff5` (`make
signoff` with `--record` on a clean checkout of commit `1649bd1`) ended in
`SIGNOFF OPEN`, with one item pending: sign-off's equivalence proof leaves
the fit lanes' 125 multiplier registers undecided against the resynthesized
RTL, a limit of the proof (below), and the project's own equivalence check
of the final netlist stands in. The records are
[runs/signoff5.rst](runs/signoff5.rst) and the ECO runs
[runs/eco3.rst](runs/eco3.rst). The release run `release4` (`make signoff`
with the release bars, then `make views`, on a clean checkout of commit
`1a719fe`, record [runs/release4.rst](runs/release4.rst)) rebuilt releases
1.1 and 1.2 equal to the released layouts, gave signoff5's figures and GDS
again, and ended in `SIGNOFF FAIL` on the pending equiv item alone, since
the release bars accept no pending item. It wrote every view and read each
back: the timing views agree with the flat block within 7 ps, and the
abstract is release 1.2's byte for byte. CI (`.ci/run` with `HOME` unset,
which runs `make ci`) passed on a clean clone of `4d1820f` in 750 s.

![Routed layout of release 1.3: station memories on the west, road table on the north edge, gather and fit lanes east of them](runs/signoff5.png)

## Targets and results

Release 1.3's figures come from signoff5 (GDS SHA-256 `99d698fa8b9a...`),
and the release run release4 gave the same figures and GDS.
Release 1.2 is commit `3266600` (runs `signoff4` and `release3`), release
1.1 is commit `ac07c33` (runs `signoff3` and `release2`), and release 1.0
is commit `5b9efa6` (runs `signoff2` and `release1`, signed off with
`SIGNOFF PASS`).

| Target | Specification or goal | Release 1.1 (signoff3) | Release 1.2 (signoff4) | Release 1.3 (signoff5) |
|---|---|---|---|---|
| Setup, func, slow corner with 5% OCV | met at 8.316 ns; goal at least +0.45 ns | +0.788 ns | +0.624 ns | +0.590 ns |
| Hold, slow corner with OCV / fast corner | met | +0.262 / +0.118 ns | +0.263 / +0.088 ns | +0.264 / +0.118 ns |
| Setup, shift (40 ns) | met | +6.647 ns | +6.639 ns | +6.632 ns |
| Power on the workload run (goal) | at most 41.0 mW | 39.7 mW | 39.8 mW | 39.8 mW (clock trees 7.0) |
| Nets routed again by the ECO (goal) | release 1.2 at most 600, release 1.3 at most 56 | | 745, open | 52 |
| Cells added, removed, moved or resized | release 1.3: none (metal-only) | | 942 added | 0, 0, 0, 0 (`frozen` with base layers passes) |
| Placed cells, cell area | | 44,771, 741,516 um² | 45,713, 758,185 um² | 45,713, 758,185 um² |
| Throughput, 81-combination candidates | at most 41 cycles | 41 | 41 | 41 |
| Latency, candidate to result | at most 72 cycles | 69 | 69 | 69 |
| Utilization at RTL freeze | 56% | 55.9% floorplan, 58.4% routed | 59.1% routed | 59.1% routed |
| Aspect, die (frozen) | at most 1.6, at most 2,559,785 um² | 1.456, 1,923.84 x 1,330.56 um | the same | the same |
| Fit-lane registers at their bit-slice sites | within 2 um | 2,080 of 2,080 at 0.000 um | the same | the same |
| Static IR drop | 3% per rail | 0.062% (0.75 mV) | 0.062% (0.74 mV) | 0.062% (0.745 mV) |
| DC current density, supply grid | technology LEF limits | worst ratio 0.412 | 0.412 | 0.412 |
| Clock skew, port skew, clock slew at typical | sign-off's limits (slew 150 ps) | 0.397, 0.220 ns | 0.503, 0.280 ns, 123 ps | 0.451, 0.269 ns, 117 ps |
| DRC (with the kit's extra rules), LVS | clean | 0, match | 0, match | 0, match |
| Equivalence with the resynthesized RTL | proved | proved | proved | 125 multiplier registers undecided, **open** (tool); own proof of the final netlist passes |
| Mutants caught, all / control logic | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 100% |
| Coverage, lines / branches | 90% | 99.4% / 99.3% | 99.4% / 99.4% | 99.4% / 99.4% |
| Scan shift through every chain | every flop on a chain (unused spares apart) | 6,098 flops | 6,118 (chain 6: 878) | 6,119 (chain 6: 879) |
| Control outputs known after reset | no X | none unknown | none unknown | none unknown |

## What the ECO changed

The patch (`eco/outside_mode.patch`) is derived by hand on release 1.2's
own nets (plan, section Release 1.3 ECO) and names every spare it uses and
every pin it moves. `make eco` builds it in three stages on release 1.2's
routed database: `16_metal` moves the named pins and checks that no cell
changed, `17_route` routes only the changed nets with every other net held
as special wiring and splices them in, and `18_timing` times the result
with sign-off's Liberty files and extraction.

| Change | Count |
|---|---|
| Spares used: `sdfrbpq_1` (the mode register, on chain 6) | 1 |
| Spares used: `mux2_1` (mode load and read-back, valid-and-mode, a buffer on the window compare's long wire, five clock leaves) | 9 |
| Spares used: `xor2_1` (the inversion of the window term) | 1 |
| Clock pins moved to leaf nets built from spare muxes (`t0_max_q[4]` to `[9]`, `t0_min_q[0]`, `[1]`, `[5]` to `[8]`) | 12, and the mode register's |
| Nets routed again: with a changed pin, over a used spare's output | 38, 14 (3 of the 52 keep their wires and only lose a stub) |
| Metal layers touched | Metal2 to Metal5 and Via1 to Via4; Metal1 only at pin access |

`t0_min_q[2]` to `[4]` stay on `clknet_4_16__f_clk_core`, because the only
mux near them buffers the window term. The window term's worst path lost
0.034 ns (+0.624 to +0.590 ns): the XOR costs 0.28 ns, and the buffer wins
back most of it. 554 spares are left (113 NAND, 113 NOR, 112 XOR, 104 mux,
112 flop). The abstract is release 1.2's, byte for byte (release4).

## Status

Closed: every sign-off check but equiv, the release 1.3 goals (nets routed
again 52 against 56, power 39.8 mW, setup +0.590 ns), and the project's own
checks of the targets that the sign-off command does not measure
(floorplan and scan targets, bit-slice placement, supply connections,
current density, the ECO's held routing and stub trim, the spare cells'
ties and outputs, equivalence of the final netlist, reset four-state and
scan shift simulations, and the read-back of the hand-off views). Each own
check is seen to fail on a bad input kept in `tests/cases/`.

Open, or not checked:

- Equivalence (tool): sign-off's proof leaves the 125 `mult_offset_q`
  registers of the fit lanes undecided between the layout, whose lanes
  come from release 1.1's synthesis, and the resynthesized new RTL, whose
  multipliers synthesis built differently. It gave up at 50,000 conflicts,
  also with four times the patience (run record eco3), and again with
  sign-off 1.6d (run record equiv6). `make equiv-final`
  proves the final netlist equal to the RTL in its stead, and sign-off's
  rtl check passes with these points on random cycles. The row stands in
  `signoff/pending`, so the release bars fail on it.
- Spare reach: NAND 130 um, NOR 138, XOR 207, mux 624 and flop 242 um
  against 110 for the spares left; the ECO took all nine muxes round the
  register unit. `make spares-check` fails on it, listed in
  `signoff/pending`.
- Clock skew is 0.451 ns against release 1.1's 0.397 ns: the spare-mux
  leaves arrive 0.05 to 0.1 ns after the register unit's own leaves.
- Mutants: the default draw catches 100%, and other draws, after the
  bench was strengthened, 87% to 97% of all and 75% to 85% of control
  logic; the survivors left are listed in run record eco3 with why no
  output shows them.
- The release 1.2 timing repair warned of crosstalk on a reset net
  (`net3560`); crosstalk is not analysed.
- Release 1.1's cell area goal stays release 1.1's open item (plan,
  section SRAM clock lead and BIST delay cells).
- The static drop is fed at every TopMetal1 strap, so the chip grid's drop
  comes on top. The block has no metal or active fill. Scan capture is not
  timed as a mode of its own, no test patterns are generated, and signal
  electromigration and dynamic drop were not analysed.

Liberty files by step: synthesis and the full flow read the kit's cell
Liberty files, which differ from the flow platform's copies by up to 54 ps
of hold at the fast corner (run record holdgap1). The ECO stages read the
files that sign-off reads: the platform's copies for the cells and the road
table, and the kit's for the station SRAMs. The views are written with the
kit's files.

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
| `make finish` | The full flow of the new RTL to a routed layout in `build/pnr/`, the start of a later full layout; release 1.3 itself is the ECO |
| `make release-1.0`, `make release-1.1`, `make release-1.2` | Each release rebuilt from its commit in `build/release-N/`, checked against the released DEF |
| `make eco` | Release 1.3: the metal-only ECO on release 1.2, `build/eco/final.def`, `final.gds` and `final.v` |
| `make eco-route-cases` | The stub trim, held routing, splice and wiring checks failing on their bad inputs |
| `make equiv-final`, `make equiv-final-case` | Equivalence of the final netlist with the RTL, and a faulty netlist not proved (about 20 minutes) |
| `make spares-check`, `make spares-cases` | The spare cells' reach, ties and open outputs, and their bad inputs failing |
| `make signoff` | Release 1.2, the ECO, the whole sign-off, then every own check whatever the verdict, each result printed; fails at the end on a failure that `signoff/pending` does not list. `SIGNOFF_FLAGS=--release` gives the release run |
| `make views` | Hand-off views in `build/views/` with `MANIFEST.tsv`: GDS, LEF abstract with antenna figures, netlist, Liberty and SPEF for each corner, one self-contained SDC per mode, the bit-slice script and its report; then `make view-checks` reads them back and each view check is shown failing on its bad inputs |
| `make unit-sizes` | Each unit's synthesized size, for the plan |
| `make density` | The kit's density figures of the routed GDS, for the integration notes (the block has no fill) |
| `make hold-gap` | The gap between the flow's hold figures and sign-off's, per path class, after `make hold-gap-signoff` (plan, section Hold repair margins) |

`build/` is a link to a folder under `/var/cache`, which the Makefile makes
on first use. A stage is redone when the content of its inputs changes.

`make release-1.0`, `make release-1.1` and `make release-1.2` rebuild those
releases from an archive of their commits (`5b9efa6`, `ac07c33`,
`3266600`) in `build/release-N/`, each with a build cache of its own and
four threads, and fail unless the routed DEF equals the released one
(release 1.2 rebuilds release 1.1 inside its own cache). The chip has
placed release 1.2, so its routed DEF (`build/release-1.2/final.def`) is
the start of the ECO and of the sign-off's frozen table, which keeps the
placement and base layers of every release 1.2 cell, the ports, the
outline, and the shape, layer, edge and order of every pin. That the
rebuild equals the released DEF shows the start to be the released
layout. `make signoff` builds it first.

## Documents

| Document | Contents |
|---|---|
| [doc/interface.rst](doc/interface.rst) | Ports, word formats, fit arithmetic, registers, resets and BIST: what you verify against |
| [doc/plan.rst](doc/plan.rst) | Data flow, schedule, clocks, floorplan and the derivation of the main sizes and margins |
| [doc/design_review.rst](doc/design_review.rst) | Faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | Hand-off views, pins, supplies, budgets and the rules for the neighbouring blocks |
| [runs/](runs/) | The table of layout runs and a record of each run that decided something |
