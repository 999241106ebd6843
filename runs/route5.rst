route5: hold lost to antenna diodes
===================================

With the tap fix of route4, the layout was judged at global routing before
any sign-off run. Hold repair on the global routes reached +0.102 ns, but
the antenna repair that followed it added 22 diodes on the same nets, and
the last report of the step showed two misses into the road table:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Required (ns)
     - Arrival (ns)
     - Hold slack (ns)
   * - ``u_road_mem.u_macro/A_BIST_BM[4]``
     - 2.47
     - 2.44
     - -0.04
   * - ``u_road_mem.u_macro/A_BIST_BM[11]``
     - 2.46
     - 2.45
     - -0.02

The diodes load the BIST input nets, whose hold cells had been sized without
them. The antenna repair now runs first on the global routes, and the timing
repairs follow it with the diodes in place (route6). Detailed routing still
cures any antenna that the new hold cells create.

The SRAM clocks came out 0.17 to 0.35 ns ahead of the register mean. Most
tree nets drive eight loads, so few taps near the macros have a load to
spare.

.. list-table::
   :header-rows: 1

   * - Figure, global routes
     - route5
     - route6
   * - Worst setup slack (ns)
     - +0.63
     - +0.62
   * - Worst hold slack (ns)
     - -0.04
     - +0.10
   * - Antenna violations after the step
     - 0
     - 0

The layout of route5 was not run through sign-off.
