route3: input buffers kept, repair margins
==========================================

Every input buffer is now kept from later repairs, and design repair runs
again after hold repair with 15% of the slew and capacitance limits in hand.
All else is as in route2.

The clock tree step found 385 input buffers and added 9::

   cts: buffered 9 bare inputs, kept 385 input buffers

Global routing again ended with no overflow against the real capacity (16
gcell edges over the adjusted capacity, all with free tracks), and detailed
routing with no violation. The 21 antenna violations of the global routes
took one diode each, and none was left after detailed routing.

Sign-off
--------

Slack, clocks and electrical passed, and so did placement, macros, grid,
routing, antenna and structure. Each of these groups failed only on its row
in the pending list, under which nothing fails any more::

   figures: period_ns=8.316 setup_slack_ns=0.52051 hold_slack_ns=0.044084
   figures: die_area_um2=2.5604e+06 core_area_um2=2.4623e+06 cell_area_um2=7.5145e+05 wire_length_um=3.0628e+06

The worst setup paths run from the station BIST data ports into the macros
(+0.521 ns at ``bist_st_din[1]``), and between registers from the station
read data to its capture flop (+0.897 ns). The worst hold slack is at the
road table's ``A_DIN[54]`` at the fast corner (+0.044 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - route2
     - route3
   * - Worst setup slack, sign-off (ns)
     - +0.496
     - +0.521
   * - Worst hold slack, sign-off (ns)
     - +0.006
     - +0.044
   * - Ports without a buffer
     - 1
     - 0
   * - Pins over their capacitance limit
     - 1
     - 0
   * - Delay cells
     - not counted
     - 645
   * - Cell area (um²)
     - 750,880
     - 751,446
   * - Utilization
     - 58.8%
     - 58.8%

``--only drc,lvs,crossings`` then passed on the GDS of this layout. The DRC
took 23 minutes with the kit's extra rules, and the macros were checked as
black boxes::

   FAIL  lvs          11 of 12 items passed, 738 s
           fail pending/*: nothing fails under the pending row fedaia_tof:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1389 s
           fail pending/*: nothing fails under the pending row fedaia_tof:drc: remove the row
           note: density was not checked

Not checked
-----------

The macros of S0, S1 and the road table are clocked 0.23 ns ahead of the
register mean, not the planned 0.4 ns, because no tree net near their clock
pins arrives earlier. Metal density was not checked, because the
layout has no metal fill. Static IR drop, power, equivalence of the routed
netlist, the gate-level simulation and the scan shift simulation were not
run on this layout.
