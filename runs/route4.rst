route4: new netlist, SRAM tap over the fanout limit
===================================================

The RTL changed under the flow (an orphaned APB command no longer answers
the next transfer), and the next ``make finish`` synthesized it again. The
netlist now has 37,330 cells and 6,098 registers, and the outline followed
it by one site::

   floorplan: cells 679210 um2, macros 695781 um2
   floorplan: core 1893.12 x 1300.32 um, 344 rows, aspect 1.456, utilization 55.9%

Slack and clocks passed, with more setup slack than on the old netlist, but
the electrical check failed in every mode and corner::

   figures: period_ns=8.316 setup_slack_ns=0.74931 hold_slack_ns=0.03868
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_4_0_0_clk_core/X 9 (at most 8)

The clock tree step had hung the buffer of an SRAM on a tree net that already
drove eight loads. It now takes only tree nets with a load to spare, and
counts the loads it adds. Because fewer nets then qualify, the search for a
tap reaches 500 um from the clock pins instead of 200 um (route5).

.. list-table::
   :header-rows: 1

   * - Figure
     - route3
     - route4
   * - Netlist cells
     - 37,405
     - 37,330
   * - Worst setup slack, sign-off (ns)
     - +0.521
     - +0.749
   * - Worst hold slack, sign-off (ns)
     - +0.044
     - +0.039
   * - Pins over the fanout limit
     - 0
     - 1
   * - Cell area (um²)
     - 751,446
     - 749,240
