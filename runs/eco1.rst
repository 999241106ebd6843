eco1: the t0 window as an ECO on release 1.1
============================================

These runs made release 1.2's change on the routed release 1.1 layout,
rebuilt with ``make release-1.1`` (routed DEF md5 a5d225d6..., the released
one). Each ran the ECO stages with ``make build/eco/final.def THREADS=4``
on the working tree, about 25 s for the two stages, and was judged on the
flow's extraction (``15_eco_timing.log``), on the nets whose wiring differs
from release 1.1's routed DEF, and in eco1b and eco1e by the sign-off
command. The goals were committed before eco1a.

eco1a: patch built for area
---------------------------

The patch was synthesized for area, with no budgets. It placed and routed
clean, but result bit 31 missed setup at the slow corner::

   eco-timing: setup of changed path to u_decision.res_data_q[31]$_DFFE_PP0P_/D is -1.886958 ns

The limited t0 came first, so the sign and range bits of release 1.1's
subtraction, which arrive 5.4 ns after the clock, rippled through a ten-
stage ``a221oi`` compare. The patch was rewritten to compare the low bits
for either sign and let the late bits only select, and it is now built to
the arrivals in ``eco/t0_window_patch.sdc`` (147 cells).

eco1b: patch built to its budgets
---------------------------------

Setup on the changed path came to +0.228 ns, and the timing stage's repair
(4 new cells sized up, every release 1.1 cell kept) took it to +0.677 ns.
``signoff run ... --only frozen,placement,slack,clocks,electrical,power,goals``
(folder ``build/signoff/eco1``) passed frozen, placement, slack, clocks and
power, and gave setup +0.751 ns, hold +0.090 ns, 39.816 mW and 150 cells
added by the patch and repair. Two items failed::

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_regs.cmd_addr_q[2]$_DFFE_PP_/Q 9 (at most 8)
   fail nets_rerouted: 765 (at most 600)

The patch had tapped a net with eight loads. A tap net without a free sink
now takes the patch's load from a buffered copy, or from a new buffer that
also takes its farthest load (``eco_tap_0`` here).

eco1c to eco1e: nets routed again
---------------------------------

The goal of 600 nets came from 150 new nets of the patch, 80 release 1.1
nets with new pins, 230 spare tie nets and 100 that the router moves
besides. The router moved about three times as many:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - New nets
     - Nets with new pins
     - Moved besides
     - Sum
   * - eco1c, tap buffer
     - 377
     - 79
     - 287
     - 743
   * - eco1d, every other net dont_touch
     - 377
     - 79
     - 287
     - 743
   * - the same without spare cells
     - 151
     - 79
     - 65
     - 295
   * - eco1e, patch legalised before the spares, 2 free sites beside each spare
     - 377
     - 79
     - 281
     - 743

The router moves neighbours to make way whether they are dont_touch or
not (eco1d), and about 220 of the nets it moves lie beside the spares' 226
tie nets, which join cells that full rows spread over up to 300 um. Free
sites beside each spare (eco1e) moved 6 nets fewer but spread the islands
further, and the worst spare reach grew from 130 to 175 um for the NAND, so
that setting was dropped and the order (patch first, then spares) kept.
The goal stays open in ``signoff/pending`` with its best figure.

Not tried: holding every other net as special wiring while the changed
nets are routed and splicing their wiring back into the DEF, which is the
remaining cure.

eco2: whole sign-off on the working tree
----------------------------------------

``signoff run signoff/fedaia_tof.toml -j 4 --out build/signoff/eco2`` on the
eco1e layout without its padding (routed DEF md5 96c895eb..., the same
after the dont_touch hold was taken out of the stage) passed 29 checks,
with equivalence against the synthesized new RTL, rtl, crossings, frozen,
DRC and LVS among them. It failed the nets goal and the record, which was
not written in this run::

   PASS  frozen       5 of 5 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 155 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 745 (at most 600)
   figures: ... cell_area_um2=7.5819e+05 power_mw=39.815 setup_slack_ns=0.62401 hold_slack_ns=0.087837 ... eco_cells_added=151

The current density check read the same worst ratio as release 1.1
(0.412), so the new cells did not raise it. Clock skew rose from 0.397 to
0.503 ns: the new flop ``u_regs.t0_min_q[8]`` on ``clknet_3_3_0_clk_core``
is the earliest sink (1.447 ns), and ``u_road_mem.rdata_q[34]`` and the new
``u_regs.t0_min_q[9]`` the latest (1.950 ns), since the new sinks load the
late branch's nets.

place3: the full flow of the new RTL
------------------------------------

``make place own-sims THREADS=4`` ran the full flow on the release 1.2 RTL
(37,488 cells from synthesis) to detailed placement, as CI does, so a later
full layout starts from a working flow. It placed 42,887 cells and 5
macros at 57.5% utilization with +0.10 ns of setup on estimated wires, and
the floorplan, scan, bit-slice (2,080 of 2,080 at their sites) and scan
shift checks passed. It was not routed.

full3: the full flow of the new RTL to GDS
------------------------------------------

After the hold stage's extraction procs moved into ``flow/extract.tcl``,
``make finish THREADS=4`` took place3 on to GDS in about a minute, to check
the shared code. On the flow's own extraction it read setup +0.745 ns and
hold +0.300 / +0.091 ns (slow / fast), and the hold stage had nothing to
repair::

   hold: routed, fast corner: setup 2.466 ns, hold 0.091 ns
   hold: 0 cells new, resized or moved, 0 nets to route again

It was not signed off, and its cell count and area were not recorded.
