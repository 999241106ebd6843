chain1: scan order by leaf, hold margins by class, routed hold stage
====================================================================

Release 1.0 added 4,152 hold delay cells, 3,071 of them on scan data
inputs. Every hold repair aimed 0.2 ns past the requirement, a margin that
route8 and route9 had set for the port paths into the road table alone.
The chains were also stitched before the clock tree, so that 2,876 of the
6,086 links between flops joined two different leaf clock nets, and 1,450
of those were captured by a leaf clocked later than the launching one.

Three changes follow. The clock tree stage now puts each chain in a new
order once the tree is built, keeping its flops, ports, buffers and lockup
latches, so that a flop's scan input is fed from a flop on the same leaf
wherever it can. The repairs before routing aim 0.05 ns past hold, and the
paths into the SRAMs get 0.15 ns more as hold uncertainty on the macro
clock pins. A new stage, ``13_hold``, then extracts the routed layout as
sign-off does, repairs hold to 0.02 ns, routes the changed nets and reports
both corners. The final views are written from it.

The layout was rebuilt from the floorplan with ``make finish THREADS=3``
and checked with ``signoff run signoff/fedaia_tof.toml -j 3 --only
slack,electrical,clocks``. The DEF equals the one built from commit
ff6fa86 (the same hash with dates and version lines left out).

Reports
-------

The clock tree stage counts the links before and after the new order::

   scan order: before: 3210 links on one leaf, 2876 between leaves (1450 capture later, worst 0.085 ns), 4 across lockups, 169009 um of scan wire
   scan order: removed 9 buffers that only carried scan data
   scan order: after: 5253 links on one leaf, 833 between leaves (414 capture later, worst 0.085 ns), 4 across lockups, 135424 um of scan wire

One path of each class shows that the extra margin reaches only the SRAM
clock pins (before repair)::

   hold margins: 0.200 ns at 18 SRAM clock pins, 0.050 ns elsewhere
   register to register   gen_lane[1].u_fit_lane.op_index_q[0]     0.050 clock uncertainty
   scan shift             gen_lane[0].u_fit_lane.keep_bank_q/SCD   0.050 clock uncertainty
   ports into SRAMs       bist_rt_bm[61] to u_road_mem.u_macro     0.200 clock uncertainty
   SRAM outputs           u_road_mem.u_macro to rdata_q[13]        0.050 clock uncertainty

The routed hold stage found nothing below its margin, padded four narrow
endpoints with two delay cells, and routed six nets again without a
violation::

   hold: routed, fast corner: setup 2.558 ns, hold 0.061 ns
   hold: 3 cells new, resized or moved, 6 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   hold: repaired, slow corner: setup 0.760 ns, hold 0.231 ns
   hold: repaired, fast corner: setup 2.558 ns, hold 0.061 ns

Sign-off read hold within 12 ps of the stage at both corners::

   PASS  electrical   19 of 19 items passed, 99 s
   PASS  slack        39 of 39 items passed, 99 s
   PASS  clocks       16 of 16 items passed, 290 s
   figures: period_ns=8.316 setup_slack_ns=0.83294 hold_slack_ns=0.069307

The worst hold path now runs from ``scan_in[7]`` into the scan input of
``u_apb_slave.prdata_q[19]``, the head of the ``pclk`` chain, at the fast
corner. The worst setup path is still a port budget into an SRAM, which
gained the setup slack that its delay cells had taken.

.. list-table::
   :header-rows: 1

   * - Figure
     - release1
     - chain1
   * - Chain links on one leaf, between leaves, across lockups
     - 3,210, 2,876, 4
     - 5,253, 833, 4
   * - Links captured by a later leaf (worst)
     - 1,450 (0.085 ns)
     - 414 (0.085 ns)
   * - Scan wire, cell to cell
     - 169,009 um
     - 135,424 um
   * - Hold delay cells: scan inputs, data inputs, behind other cells
     - 4,152: 3,071, 407, 674
     - 886: 4, 95, 787
   * - Placed cells without fill
     - 48,635
     - 45,149
   * - Cell area, utilization
     - 774,791 um², 59.7%
     - 749,407 um², 58.7%
   * - Worst setup slack, sign-off (ns)
     - +0.498
     - +0.833
   * - Worst hold slack, slow / typical / fast (ns)
     - +0.350 / +0.213 / +0.132
     - +0.243 / +0.136 / +0.069
   * - Clock skew, port skew, clock slew
     - 0.184 ns, 0.086 ns, 64 ps
     - 0.168 ns, 0.071 ns, 65 ps
   * - Route violations, wire length
     - 0, 3.13 m
     - 0, 3.08 m

The release figures come from release1's sign-off and its layout logs, and
the link counts on the left from the stitch order on the same tree. Hold
delay cells are counted by ``scripts/cell_origins.py`` on the routed
netlists.

Not checked
-----------

Only the slack, electrical and clocks groups of sign-off ran. DRC, LVS,
routing, antenna, equivalence, gate-level simulation, power and drop were
not run on this layout. The scan shift and reset simulations on the routed
netlist passed (``make final-sims``), as did the floorplan, scan and
bit-slice checks on the routed DEF (``make final-checks``).

The margins of 0.05 and 0.15 ns stand in for the gaps to sign-off that are
still to be measured per class. Register to register, scan shift and SRAM
output paths share the base margin, because an SDC uncertainty can only be
set per clock pin and these classes are captured at the same flop clock
pins. The price of a later capturing leaf barely moves the order: with no
price 418 links are captured later, and at five times the price 435 are,
with 3% more scan wire. The hold stage's check that the router left no
violation has no bad input in ``tests/cases`` yet, and the stage has only
been seen to route six nets again.
