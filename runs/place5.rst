place5: placement density target
=================================

The routed layout of signoff5 leaves a band along the south edge and a
strip beside the east pins nearly empty, because global placement packs
the cells to its target of 0.62 where the rows allow 0.44 on average. The
release 1.3 RTL was laid out twice from commit ``091e5ec`` with ``make
finish THREADS=4``: place5a with the present ``place_density`` of 0.62,
and place5b with 0.50, the target derived from the floorplan (plan,
section Placement density). Both layouts were timed with ``signoff run
--only slack`` and measured with ``--only power`` on their routed DEFs.
place5b is not kept, and ``place_density`` stays at 0.62.

.. list-table::
   :header-rows: 1

   * - place5a, 0.62
     - place5b, 0.50
   * - .. image:: place5a.png
     - .. image:: place5b.png

Density
-------

Up to the bit-slice step both runs are the same. ``make place-density``
gives the even spread of the cells over the rows left free of macros,
halos and bit-slice registers::

   place_density: rows 1721307 um2, blocked 0 um2, fixed cells 132114 um2, free 1589193 um2
   place_density: 35483 movable cells, 549809 um2, 678569 um2 with 1 site of padding a side
   place_density: even spread 0.346, 0.427 padded, against place_density 0.62

The placer reports its own figures in the same way::

   [INFO GPL-0019] Utilization:                    41.280 %
   [INFO GPL-1004] Minimum Feasible Density        0.4406 (cell_area / free_area)

At 0.62 the placer leaves 20.1% of the free rows in 100 um bins that are
less than 20% full, and the cells fill the rest to a median of 0.46. At
0.50 that share drops to 6.6%, with a median of 0.39 (both on
``9_detail``). The south band below the gather and the east strip are
filled in place5b, and the rows south of station S3 stay empty in both.

Results
-------

Flow figures are at the slow corner from the stage logs, and the routed
figures are from sign-off.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - place5a (0.62)
     - place5b (0.50)
   * - Worst setup slack, ``9_detail``, ideal clocks
     - +0.47 ns
     - +0.12 ns
   * - Worst setup slack, ``10_cts``
     - +0.49 ns
     - +0.72 ns
   * - Worst setup slack, ``11_global`` after repair
     - +0.23 ns
     - +0.77 ns
   * - Worst setup slack, routed, flow extraction (``13_hold``)
     - +0.453 ns
     - +0.369 ns
   * - Worst setup slack, sign-off, func, slow corner
     - +0.568 ns
     - +0.458 ns
   * - Worst hold slack, sign-off, fast corner
     - +0.103 ns
     - +0.089 ns
   * - Global placement wire (HPWL)
     - 2,266,266 um
     - 2,564,820 um
   * - Global routing wire, usage
     - 4,003,387 um, 27.64%
     - 4,333,352 um, 30.40%
   * - Global routing overflow after repair
     - 41 tracks on 31 gcell edges
     - 42 tracks on 34 gcell edges
   * - Detailed routing wire, violations
     - 3,043,837 um, 0
     - 3,342,939 um, 0
   * - Power on the workload run
     - 39.97 mW
     - 40.37 mW
   * - Switching, clock trees
     - 9.53 mW, 7.02 mW
     - 9.94 mW, 7.14 mW
   * - Hold delay cells
     - 982
     - 820
   * - Placed cells, cell area
     - 44,929, 743,558 um²
     - 44,872, 743,293 um²
   * - Utilization, routed
     - 58.5%
     - 58.5%

The worst paths at each stage::

   place5a 9_detail   u_regs.candidates_q[31]/D                              +0.47
   place5b 9_detail   gen_lane[0].u_fit_lane.chi2_value_q[0]/D               +0.12
   place5a 10_cts     gen_station[2].u_station_mem.u_macro/B_BIST_REN        +0.49
   place5b 10_cts     gen_station[2].u_station_mem.rdata_q[19]/D             +0.72
   place5a 11_global  gen_station[2].u_station_mem.u_macro/A_BIST_BM[9]      +0.23
   place5b 11_global  gen_lane[1].u_fit_lane.mult_offset_q[31]/D             +0.77
   place5a sign-off   bist_st_bm[9] to gen_station[3].u_station_mem.u_macro/A_BIST_BM[9]  0.56832 ns
   place5b sign-off   bist_st_bm[1] to gen_station[2].u_station_mem.u_macro/A_BIST_BM[1]  0.45754 ns

Diagnosis
---------

Spreading added 10% of routed wire and 0.40 mW, nearly all of it
switching power on the longer nets. It relieved no congestion, because
the core has little: in both runs nearly all gcell edges over capacity lie
along the north edge, where the BIST buses enter (21 of the 24 reported
areas in place5a and 19 of 27 in place5b lie above y = 1,250 um), and the tightest area stays at 107 to
108% of what detailed routing can fill. Detailed routing ended clean in
both.

The lane 0 chi-square path lost 0.46 ns at placement (+0.58 to +0.12 ns),
because the lane logic spreads away from its fixed registers, and repair
after the tree wins that back.
The routed worst path of both runs is a BIST bit-mask input into station
S2 or S3, whose slack follows the SRAM clock lead. The tree gave S2 and S3
0.28 ns of lead in place5b against 0.21 ns in place5a, which accounts for
about 0.06 of the 0.11 ns lost. The larger lead may also explain the 162
fewer hold delay cells, and the cell area came out the same.

The derived target is therefore worse on setup and power and equal on
congestion, and 0.62 is kept. A third target was not run, because both
costs grow as the cells spread and nothing in place5b pointed the other
way.

Not checked
-----------

Only the slack and power checks of sign-off were run. Clock skew, the
electrical limits, drop, DRC and LVS were not checked on either layout.
Neither layout has the spare islands or the SRAM clock branch of release
2.0, which will move the BIST paths' slack.
