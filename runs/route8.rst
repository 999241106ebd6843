route8: SRAM clocks from the free-running tree
==============================================

route1 to route7 clocked the road table from a net behind the clock gate of
lane 0 (route7 has the cause). The clock tree step now collects taps only by
following buffers from the ``clk_core`` port, so that no clock gate lies
between the port and a macro, and ``make layout-checks`` traces every macro
clock pin back to ``clk_core`` through buffers alone::

   cts: 164 free-running clk_core nets
   cts: u_road_mem.u_macro/A_CLK at 1.394 ns, 0.377 ns ahead of the registers
   check_floorplan: PASS macro clocks: 0 macro clock pins not reached from clk_core through buffers alone

On route3's layout the same check fails, and a new bad input
(``road_table_gated_clock.case``) shows it::

   check_floorplan: FAIL macro clocks: 2 macro clock pins not reached from clk_core through buffers alone, first u_road_mem.u_macro/A_CLK from sg13g2_slgcp_1

Sign-off
--------

Slack, clocks and electrical passed, but with almost no hold margin into the
road table at the fast corner::

   figures: period_ns=8.316 setup_slack_ns=0.8289 hold_slack_ns=0.001849

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical
     - Fast corner
   * - Worst setup slack, func (ns)
     - +0.829
     - +1.985
     - +2.597
   * - Worst hold slack, func (ns)
     - +0.030
     - +0.014
     - +0.002

``--only drc,lvs`` passed on this layout's GDS, with the kit's extra rules
(21 minutes) and the macros as black boxes. Metal density was not checked.

The worst hold path runs from ``bist_rt_din[4]`` into the road table, whose
clock is now 0.377 ns early. The flow had repaired it to +0.10 ns on the
global routes, so sign-off on the extracted wires and the fast corner's own
clock reference reads about 0.1 ns less on these port paths. The hold margin
of the repairs is raised from 0.1 to 0.2 ns, which the setup slack of the
same paths (+0.83 ns) can pay for (route9).

.. list-table::
   :header-rows: 1

   * - Figure
     - route7
     - route8
   * - Macros on a gated clock
     - 1 (road table)
     - 0
   * - Worst setup slack, sign-off (ns)
     - +0.532
     - +0.829
   * - Worst hold slack, sign-off (ns)
     - +0.025
     - +0.002
   * - Delay cells
     - 506
     - 505
   * - Cell area (um²)
     - 748,875
     - 747,520
   * - Utilization
     - 58.7%
     - 58.6%
