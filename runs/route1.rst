route1: first layout to GDS
===========================

The placed design of place1 went through the clock tree, global and
detailed routing and the GDS merge (``make finish THREADS=4``).

Clock tree
----------

A first trial of the tree builder on the whole clock put the five macros on
a tree of their own. Their clock pins arrived at 0.44 ns and the registers
at up to 2.50 ns, so every SRAM input would have needed about 2 ns more hold
delay and the BIST ports would have broken the skew window. The clock pins of
the macros are therefore taken off ``clk_core`` before the tree is built, and
each macro is then driven by a buffer of its own from the tree net whose
arrival is nearest to 0.4 ns ahead of the register mean::

   cts: 6009 clk_core registers at 1.793 ns on average, SRAM clock aimed at 1.393 ns
   cts: gen_station[2].u_station_mem.u_macro/A_CLK at 1.392 ns, 0.401 ns ahead of the registers
   cts: gen_station[0].u_station_mem.u_macro/A_CLK at 1.563 ns, 0.230 ns ahead of the registers

S2 and S3 got the full 0.4 ns. S0, S1 and the road table got 0.23 ns,
because no tree net within 200 um of their clock pins arrives earlier.

Routing
-------

Global routing ended with no overflow against the real capacity. Fourteen
gcell edges took 16 tracks more than the 30% adjustment leaves, and all of
them still had free tracks. The fullest area, at 105% of what detailed
routing can fill, is the station BIST corridor at the north edge (x 706 to
734 um, y 1,282 to 1,310 um). Detailed routing ended with no violation, and
19 diodes cleared the antenna rules.

Sign-off
--------

``signoff run ... --only slack,electrical,clocks`` passed slack and clocks
and failed one item::

   figures: period_ns=8.316 setup_slack_ns=0.47621 hold_slack_ns=0.018684
   fail port_buffers: 6 ports meet logic with no buffer or pad between: rst_core_n, scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 1 more

The scan inputs get their loads only when the chains are stitched, after
the ports were buffered, and the buffer on ``rst_core_n`` had been added by
placement repair, which removed it again later. The clock tree step now
buffers every input that still meets logic directly and keeps those buffers
from later repairs (route2).

.. list-table::
   :header-rows: 1

   * - Figure
     - place1
     - route1
   * - Stage reached
     - ``9_detail``
     - GDS
   * - Worst setup slack (ns)
     - +0.38 (ideal clocks)
     - +0.476 (sign-off, func, slow)
   * - Worst hold slack (ns)
     - not timed
     - +0.019 (sign-off, func, fast)
   * - Router violations
     - not routed
     - 0
   * - Cell area (um²)
     - 720,319
     - 746,816
   * - Utilization
     - 57.5%
     - 58.6%

Not checked
-----------

The layout checks of sign-off, DRC and LVS were not run on this layout.
