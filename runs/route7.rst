route7: clock tree with OpenROAD's options
==========================================

route7 differs from route6 only in the clock tree, which is built with
OpenROAD's options alone.

The tree reached every register of ``clk_core`` within 164 ps at the slow
corner, and the macros came out 0.31 to 0.36 ns ahead of the register mean::

   cts: 6010 clk_core registers at 1.771 ns on average, SRAM clock aimed at 1.371 ns
   cts: gen_station[0].u_station_mem.u_macro/A_CLK at 1.449 ns, 0.322 ns ahead of the registers
   cts: gen_station[3].u_station_mem.u_macro/A_CLK at 1.461 ns, 0.310 ns ahead of the registers
   cts: u_road_mem.u_macro/A_CLK at 1.416 ns, 0.355 ns ahead of the registers

With the macros earlier, hold repair needed 506 delay cells, against 612 in
route6. Global routing ended with no overflow against the real capacity,
after 22 diodes. The fullest area is the station BIST corridor at the north
edge, at 108% of what detailed routing can fill. Detailed routing left no
violation and no antenna.

Sign-off
--------

Slack, clocks and electrical passed, and each failed only on its row in the
pending list::

   figures: period_ns=8.316 setup_slack_ns=0.53213 hold_slack_ns=0.025024

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical
     - Fast corner
   * - Worst setup slack, func (ns)
     - +0.532
     - +1.860
     - +2.518
   * - Worst hold slack, func (ns)
     - +0.121
     - +0.058
     - +0.025

The worst setup path runs from ``bist_st_addr_a[2]`` into
``gen_station[3]``, and the worst hold path from ``bist_rt_din[1]`` into the
road table. Both are port paths into macros, whose earlier clock takes from
setup what it gives to hold. Clock skew is 0.283 ns, port skew 0.132 ns and
the clock slew 58 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route6
     - route7
   * - Tree skew at the sinks, slow corner (ps)
     - 150
     - 164
   * - SRAM clocks ahead of the register mean (ns)
     - 0.17 to 0.35
     - 0.31 to 0.36
   * - Worst setup slack, sign-off (ns)
     - +0.693
     - +0.532
   * - Worst hold slack, sign-off (ns)
     - +0.026
     - +0.025
   * - Delay cells
     - 612
     - 506
   * - Cell area (um²)
     - 748,142
     - 748,875
   * - Utilization
     - 58.7%
     - 58.7%

Fault found after the run
-------------------------

The road table's clock pins hang on a net of the lane 0 tree, behind that
lane's clock gate, so the table would stop whenever lane 0 idles. The search
for a tap took every buffer of ``clk_core``, gated branches included, and
none of the sign-off groups run here traces a macro's clock. The same fault
stands in route1 to route6. The clock tree step now takes taps only from the
free-running part of the tree, and the floorplan check traces every macro
clock pin back to ``clk_core`` (route8).

Not checked
-----------

DRC and LVS were started on this layout and stopped for route8. Metal
density, static IR drop, power, equivalence of the routed netlist, the
gate-level simulation and the scan shift simulation were not run.
