spares1: spare islands laid out before global placement
========================================================

spares1 is the release 1.3 RTL laid out with the full flow (``make finish``
at four threads, commit ``ed2b8f1``) with the spare islands placed by the
bit-slice stage. The reference run spares0 is the same flow without islands,
from commit ``644e49c`` in a cache of its own. Both used the same netlist
(37,568 cells).

Cause
-----

Release 1.2 put its islands into the free sites of a routed layout. Full
rows spread their cells, so 1% to 5% of the row area stayed beyond 110 um
of some kind, and release 1.3 used all nine muxes round the register unit,
five of them as clock leaves. Release 2.0 is laid out afresh, so the islands
can take their sites before the placer runs.

Fix
---

``flow/spares.tcl`` runs at the end of the bit-slice stage. It packs each
island into two rows (a scan flop and a tie, then a mux, XOR, clock leaf
buffer, NAND, NOR and a tie), lays a checkerboard over the core whose pitch
keeps every row point within 110 um of the farthest cell, and moves each
point to the nearest site clear of the macro halos and of the bit-slice
register sites with their padding. The cells are fixed and dont_touch, with
every input on one of the island's two tie nets::

   spares: islands of 8 cells, 22.56 x 7.56 um, cells at most 10.29 um from the centre, centres within 99.71 um
   spares: 2080 bit-slice register sites kept clear
   spares: checkerboard of 19 x 14 steps, pitch 99.6 x 92.9 um, 150 points
   spares: 36 points in the lane bands, 12 of them moved off a register site
   spares: 147 islands (150 on the grid, 17 added in holes, 20 dropped)

The stitch step leaves the spare flops off the chains and keeps their tie
nets whole::

   scan: 147 spare flops left off the chains
   scan: clk_core chains 862 862 862 862 861 861 861, pclk chain 88, 4 lockup latches

The first trials failed in detailed placement. With the island cells
abutting, the legalizer's padding check flagged 931 spare cells
(``DPL-0011``), so every island cell now keeps one free site on each side.
Four more cells failed next to bit-slice registers, whose padding sites the
islands had taken, so the register sites are blocked with their padding.

The clock tree stage ran with the spare flops dont_touch from the bit-slice
stage on. It gave no ``ODB-0370`` and no other message on them, and it
counted the same 6,031 clk_core registers as spares0, so ``flow/cts.tcl``
needs no block for the spares.

Results
-------

``make spares-floorplan`` (on the bit-slice DEF) and ``make spares-check``
(on the routed DEF) give the same figures, since the islands never move::

   check_spares: 45460 sample points in 378 rows, 10 um apart
   check_spares: PASS reach: sg13g2_nand2_1 99.0 um at (1150.36, 232.47), nearest spare_2_12_nand2
   check_spares: PASS reach: sg13g2_nor2_1 99.1 um at (1230.36, 285.39), nearest spare_3_13_nor2
   check_spares: PASS reach: sg13g2_xor2_1 101.4 um at (1900.36, 28.35), nearest spare_1_19_xor2
   check_spares: PASS reach: sg13g2_mux2_1 106.7 um at (1900.36, 28.35), nearest spare_1_19_mux2
   check_spares: PASS reach: sg13g2_sdfrbpq_1 99.8 um at (1900.36, 24.57), nearest spare_1_19_sdfrbpq
   check_spares: PASS reach: sg13g2_buf_2 98.9 um at (510.36, 17.01), nearest spare_1_5_buf

Flow figures are those of the routed hold stage with the flow's extraction.
Sign-off figures come from ``signoff run --only slack`` on each routed DEF
(spares1 and spares0 output folders). Cell area counts placed cells without
fill and antenna diodes.

.. list-table::
   :header-rows: 1

   * - Figure
     - spares0
     - spares1
   * - Spare islands, cells, area
     - none
     - 147, 1,176, 19,737 um²
   * - Other placed cells, area
     - 44,928, 743,552 um²
     - 45,059, 745,644 um²
   * - Hold delay cells
     - 676 (10,854 um²)
     - 776 (12,445 um²)
   * - Routed utilization
     - 58.5%
     - 59.4%
   * - Flow setup, slow corner
     - +0.453 ns
     - +0.604 ns
   * - Flow hold, fast corner
     - +0.082 ns
     - +0.074 ns
   * - Sign-off setup, func, slow corner
     - +0.568 ns (``bist_st_bm[9]`` into S3)
     - +0.906 ns (``hit_drops_q[31]``)
   * - Sign-off hold, fast corner
     - +0.103 ns
     - +0.122 ns
   * - Global route overflow, final report
     - 47
     - 39
   * - Routed wire, DRC violations
     - 3,043,852 um, 0
     - 3,076,322 um, 0
   * - Bit-slice registers within 2 um
     - 2,080 of 2,080
     - 2,080 of 2,080
   * - Scan flops on chains
     - 6,119 of 6,119
     - 6,119 of 6,119

The islands cost 1.1% more wire and no slack. The setup and congestion
differences are those of a new placement, not of the islands: both runs
pass every slack check with the worst path elsewhere. The 100 added hold
cells come with the SRAM clock taps, which the tree stage picks anew for
each placement. The road table led the registers by 0.558 ns in spares0
and by 0.039 ns in spares1, and S1 by 0.070 and 0.538 ns.

``make layout-checks``, ``final-checks``, ``layout-check-cases``,
``spares-cases`` (8 of 8 seen to fail), ``early``, ``own-sims`` and
``equiv`` on the stitched netlist passed on spares1.

Not checked
-----------

The whole sign-off was not run. Power, drop, DRC and LVS of the layout with
islands are left to it. The hold cells were not traced by class.
