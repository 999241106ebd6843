route6: diodes ahead of the timing repairs
==========================================

route6 is the layout of the current netlist (37,330 cells) with all the
fixes of route1 to route5. Antenna diodes are placed on the global routes
before the timing repairs, and the SRAM clock buffers hang only on tree nets
with a load to spare.

Global routing ended with no overflow against the real capacity, after 22
diodes (13 gcell edges over the adjusted capacity, all with free tracks).
Detailed routing left no violation and no antenna.

The macros are clocked ahead of the register mean (1.798 ns at the slow
corner) by these margins::

   cts: gen_station[0].u_station_mem.u_macro/A_CLK at 1.591 ns, 0.208 ns ahead of the registers
   cts: gen_station[1].u_station_mem.u_macro/A_CLK at 1.587 ns, 0.211 ns ahead of the registers
   cts: gen_station[2].u_station_mem.u_macro/A_CLK at 1.452 ns, 0.346 ns ahead of the registers
   cts: gen_station[3].u_station_mem.u_macro/A_CLK at 1.625 ns, 0.173 ns ahead of the registers
   cts: u_road_mem.u_macro/A_CLK at 1.451 ns, 0.347 ns ahead of the registers

Sign-off
--------

Slack, clocks, electrical, placement, macros, grid, routing, antenna,
structure and crossings passed. Each failed only on its row in the pending
list, under which nothing fails any more::

   figures: period_ns=8.316 setup_slack_ns=0.6928 hold_slack_ns=0.026198
   figures: die_area_um2=2.5598e+06 core_area_um2=2.4617e+06 cell_area_um2=7.4814e+05 wire_length_um=3.0745e+06

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical
     - Fast corner
   * - Worst setup slack, func (ns)
     - +0.693
     - +1.827
     - +2.453
   * - Worst hold slack, func (ns)
     - +0.100
     - +0.051
     - +0.026

The worst setup path runs from ``bist_st_din[30]`` into
``gen_station[2]``, and the worst between registers from the station read
data to its capture flop (+0.854 ns). The worst hold path runs from
``bist_rt_din[5]`` into the road table. Clock skew is 0.187 ns, port skew
0.056 ns and the clock slew 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route4
     - route6
   * - Worst setup slack, sign-off (ns)
     - +0.749
     - +0.693
   * - Worst hold slack, sign-off (ns)
     - +0.039
     - +0.026
   * - Pins over the fanout limit
     - 1
     - 0
   * - Delay cells
     - 644
     - 612
   * - Antenna diodes
     - 23
     - 26
   * - Cell area (um²)
     - 749,240
     - 748,142
   * - Utilization
     - 58.7%
     - 58.7%

Fix
---

The tree of this run was built with a bound on skew that OpenROAD's tree
command does not take. A trial on the same placement without the bound gave
164 ps of skew at the tree's sinks, against 150 ps with it. The bound buys
little once the macros are off the tree, so the clock tree step now leaves it
out and keeps to OpenROAD's options (route7).

Not checked
-----------

The SRAM clocks are 0.17 to 0.35 ns early, not the planned 0.4 ns. DRC and
LVS were started on this layout and stopped for route7.
