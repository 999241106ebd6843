clock6: the SRAM branch of release 2.0
======================================

``make finish THREADS=4`` with the branch from the tree's root net again,
``buf_16`` repeaters every 400 um, S0, S1 and the road table at 0.45 ns,
S2 and S3 at 0.30 ns, and the tree aiming 0.07 ns further ahead, taking the
earliest arrival at or after each aim. Then ``make sram-clocks``, and
sign-off's ``--only clocks`` and ``--only slack`` on the routed DEF. The
same commit built again gave the same routed DEF (SHA-256 ``a259fae3...``).

.. image:: clock6.png

Tree
----

::

   cts: clk_core registers at 1.875 ns on average
   cts: SRAM branch from clknet_0_clk_core with 10 repeaters
   cts: clk_core registers at 1.889 ns on average with the branch
   cts: gen_station[0].u_station_mem.u_macro aimed at 1.369 ns (lead 0.45 ns routed), 2 stages, the first sg13g2_buf_8, and sg13g2_buf_4 give 1.381 ns
   cts: gen_station[1].u_station_mem.u_macro aimed at 1.369 ns (lead 0.45 ns routed), 2 stages, the first sg13g2_buf_8, and sg13g2_buf_16 give 1.374 ns
   cts: gen_station[2].u_station_mem.u_macro aimed at 1.519 ns (lead 0.30 ns routed), 1 stages, the first sg13g2_buf_8, and sg13g2_buf_4 give 1.522 ns
   cts: gen_station[3].u_station_mem.u_macro aimed at 1.519 ns (lead 0.30 ns routed), 1 stages, the first sg13g2_buf_8, and sg13g2_buf_4 give 1.532 ns
   cts: u_road_mem.u_macro aimed at 1.369 ns (lead 0.45 ns routed), 5 stages, the first sg13g2_buf_8, and sg13g2_buf_16 give 1.372 ns
   clock leaves: 6123 register clock pins on 862 leaf nets of sg13g2_buf_2, 189 trunk nets, 18 SRAM clock pins on 5 nets of their own, 0 breaches

The branch holds 26 cells (12 ``buf_16``, 5 ``buf_8``, 9 ``buf_4``,
793 um²) against clock1's five ``buf_8`` (118 um²). The register trees
hold 1,024 cells (12,282 um²) against 936 (11,770 um²), because every leaf
is now a ``buf_2``. ``make clock-leaves-cases`` shows the leaf check
failing on a register moved to a trunk net, on a trunk buffer made a
``buf_2`` and on an SRAM pin moved to a register leaf.

SRAM clocks, tree and routed
----------------------------

::

   cts: repaired: gen_station[0].u_station_mem.u_macro     1.398  0.490  0.229 | 1.554/0.192/0.097    | 5.161/0.166/0.104    | 1.115
   cts: repaired: gen_station[1].u_station_mem.u_macro     1.382  0.506  0.235 | 1.500/0.221/0.110    | 5.103/0.193/0.102    | 1.149
   cts: repaired: gen_station[2].u_station_mem.u_macro     1.540  0.348  0.158 | 1.143/0.305/0.147    | 4.870/0.230/0.104    | 0.967
   cts: repaired: gen_station[3].u_station_mem.u_macro     1.540  0.347  0.158 | 1.140/0.311/0.155    | 4.867/0.253/0.103    | 0.970
   cts: repaired: u_road_mem.u_macro                       1.387  0.501  0.259 | 1.739/0.159/0.103    | 3.872/-0.088/0.029   | 2.266

   routed: clk_core registers at 1.841 ns on average at the slow corner, 0.731 ns early at the fast corner
   routed: gen_station[0].u_station_mem.u_macro     1.439  0.402  0.149 | 1.518/0.499/0.166    | 5.037/0.501/0.180    | 1.041
   routed: gen_station[1].u_station_mem.u_macro     1.425  0.415  0.154 | 1.467/0.526/0.175    | 5.086/0.343/0.122    | 1.053
   routed: gen_station[2].u_station_mem.u_macro     1.565  0.276  0.095 | 0.695/0.622/0.151    | 4.788/0.473/0.148    | 0.884
   routed: gen_station[3].u_station_mem.u_macro     1.567  0.274  0.094 | 0.696/0.619/0.150    | 4.789/0.521/0.180    | 0.902
   routed: u_road_mem.u_macro                       1.437  0.404  0.164 | 1.592/0.369/0.125    | 3.362/0.396/0.116    | 1.843

Every routed lead lies 0.02 to 0.05 ns under its value, and every SRAM
path keeps at least +0.69 ns of setup.

Timing and clocks
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock1
     - clock6
   * - Setup, hold at the slow corner (flow)
     - +0.453, +0.318 ns
     - +0.695, +0.343 ns
   * - Setup, hold at the fast corner (flow)
     - +2.481, +0.082 ns
     - +2.667, +0.099 ns
   * - Sign-off setup, func: slow, typical, fast
     - +0.568, +1.839, +2.549 ns
     - +0.747, +1.986, +2.702 ns
   * - Sign-off hold, func: slow, typical, fast
     - +0.361, +0.200, +0.103 ns
     - +0.351, +0.209, +0.120 ns
   * - Sign-off setup, shift, slow corner
     - +6.617 ns
     - +6.746 ns
   * - Clock skew
     - 0.209 ns
     - 0.214 ns
   * - Port skew
     - 0.127 ns
     - 0.091 ns
   * - Clock slew at typical
     - 98 ps
     - 102 ps
   * - Cell area, utilization
     - 743,558 um², 58.5%
     - 744,989 um², 58.5%

Sign-off's worst setup path is ``bist_st_ren`` to S3's ``B_BIST_REN``. Its
clock skew runs from ``scan_lockup_0/GATE_N`` (1.598 ns, a lockup latch
timed on the falling edge) to ``u_stamp_counter.cycle_count[11]`` (1.812
ns); without the lockup latches it is 0.146 ns, from
``u_regs.hit_drops_q[11]``. The port skew is set by
``gen_station[1].u_station_mem.rdata_q[28]`` at 1.812 ns against a mean of
1.721 ns. Both are under release 1.1's 0.397 and 0.220 ns and release
1.3's 0.451 and 0.269 ns.

Hold delay cells
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (cells, um²)
     - clock1
     - clock6
   * - Station BIST ports
     - 19, 274
     - 96, 1,022
   * - Flops into the station SRAMs
     - 500, 5,793
     - 431, 4,625
   * - Road table BIST ports
     - 65, 989
     - 43, 662
   * - Flops into the road table
     - 82, 844
     - 215, 2,253
   * - Other ports into flops
     - 194, 2,881
     - 150, 2,103
   * - Elsewhere
     - 122, 1,537
     - 88, 1,049
   * - All
     - 982, 12,318
     - 1,023, 11,714

The plan's estimate, rescaled to these leads, expected 138 to 177 fewer
cells into the station SRAMs (342 to 381). There are 527, eight more than
in clock1, and 420 um² less. The five branch runs gave 409 to 527 at
similar leads. The delay cells are inserted at the tree and on the global
routes with the SRAM margin of 0.15 ns, and the global stage alone put in
236 to 524 of them from run to run. The routed writes into the SRAMs end
with +0.12 to +0.18 ns of hold at the fast corner, where the last stage
aims at +0.02 ns.

Not checked
-----------

Power, the electrical check and the hold gap to sign-off
(``make hold-gap``) were not run on this layout. The spare islands were not
in it.
