route9: hold margin of 0.2 ns
=============================

route9 is the current layout: the netlist of 37,330 cells and 6,098
registers, with every fix of route1 to route8, and repairs that aim 0.2 ns
past the hold requirement in place of 0.1 ns.

.. image:: route9.png

Hold repair now added 918 delay cells, against 505 in route8, which raised
the cell area by 28,000 um² and the utilization from 58.6% to 59.8%. Global
routing ended with no overflow against the real capacity, after 22 diodes,
and detailed routing with no violation and no antenna.

Sign-off
--------

Slack, clocks and electrical passed, and each failed only on its row in the
pending list::

   figures: period_ns=8.316 setup_slack_ns=0.5726 hold_slack_ns=0.10973

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Typical
     - Fast corner
   * - Worst setup slack, func (ns)
     - +0.573
     - +1.846
     - +2.568
   * - Worst hold slack, func (ns)
     - +0.265
     - +0.166
     - +0.110

The worst setup path runs from ``bist_st_bm[22]`` into ``gen_station[3]``,
and the worst between registers inside lane 1, from ``const_abscissa_q`` to
``mult_offset_q`` (+1.085 ns). The worst hold path still runs from
``bist_rt_din[4]`` into the road table. Clock skew is 0.292 ns, port skew
0.141 ns and the clock slew 58 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - route8
     - route9
   * - Worst setup slack, sign-off (ns)
     - +0.829
     - +0.573
   * - Worst hold slack, sign-off (ns)
     - +0.002
     - +0.110
   * - Delay cells
     - 505
     - 918
   * - Cell area (um²)
     - 747,520
     - 775,950
   * - Utilization
     - 58.6%
     - 59.8%

``--only drc,lvs`` passed on this layout's GDS, with the kit's extra rules
(21 minutes) and the macros as black boxes::

   FAIL  lvs          11 of 12 items passed, 641 s
           fail pending/*: nothing fails under the pending row fedaia_tof:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1272 s
           fail pending/*: nothing fails under the pending row fedaia_tof:drc: remove the row
           note: density was not checked

Placement, macros, grid, routing, antenna, structure and crossings passed
in the same way. The floorplan, scan and bit-slice checks pass on the
routed DEF (14 of 14, all 2,080 lane registers at 0.000 um from their sites).

Not checked
-----------

The SRAM clocks are 0.31 to 0.38 ns early, short of the planned 0.4 ns.
Metal density was not checked, because the layout has no metal fill. Static
IR drop, power, equivalence of the routed netlist, the gate-level simulation
and the scan shift simulation were not run on this layout.
