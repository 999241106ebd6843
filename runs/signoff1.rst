signoff1: whole sign-off of route9
==================================

The whole sign-off ran on the route9 layout, rebuilt from commit bef699e
with the outline frozen and the scan output buffers renamed (the layout
itself is the same as route9 but for those names). It passed every check,
DRC with the kit's extra rules and LVS included, in 34 minutes at four
threads::

   PASS  lvs          11 of 11 items passed, 1074 s
   PASS  slack        39 of 39 items passed, 846 s
   PASS  power        4 of 4 items passed, 1594 s
   PASS  gatesim      16 of 16 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 1954 s
   PASS  ir           2 of 2 items passed, 1976 s
   PASS  mutants      2 of 2 items passed, 2021 s
   SIGNOFF PASS fedaia_tof: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run without the decks on route9 as first built had stopped the
power and drop analysis: the parasitics reader took the instances
``scan_out[k]_buffer`` for bus bits, so the eight scan output nets had no
parasitics (``instance scan_out\[0\]_buffer:X not found``). The buffers
are now named ``scan_out_k_buffer``.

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
   * - Worst hold slack, func and shift (ns)
     - +0.265
     - +0.166
     - +0.110
   * - Worst setup slack, shift (ns)
     - +6.798
     - +7.272
     - +7.532

The worst setup path runs from ``bist_st_bm[22]`` into station memory S3,
and the worst hold path from ``bist_rt_din[4]`` into the road table: both
are port budgets into an SRAM whose clock is 0.31 to 0.38 ns early. The
worst register-to-register path (lane 1) has +1.085 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port skew, clock slew
     - 0.292 ns, 0.141 ns, 58 ps
   * - Power on the workload run
     - 41.9 mW (clock 8.4 mW, macros 4.3 mW)
   * - Static drop, VDD and VSS
     - 1.12 mV, 0.094% of 1.2 V
   * - Cells placed, cell area, utilization
     - 48,573, 775,950 um², 59.8%
   * - Wire length, vias
     - 3.11 m, 372,663
   * - Mutants caught, all and control
     - 93.3%, 95.0%
   * - Lines and branches covered
     - 99.4%, 99.3%

The drop is fed at every TopMetal1 strap, which are the block's supply pins,
so it leaves out the chip grid's own drop above them. The DRC check notes
that metal density was not checked, and the layout has no metal fill.
