clock2: first SRAM branch, leads from clock1
=============================================

``make finish THREADS=4`` with the new tree stage: the register tree with
``sg13g2_buf_2`` leaves alone and ``buf_4`` to ``buf_16`` on the trunk, and
an SRAM branch from the tree's root net (``clknet_0_clk_core``) with
``sg13g2_buf_8`` repeaters every 300 um: to the road table, on to channel A
(S0 and S1) and from there to channel B (S2 and S3). The leads came from
clock1 by its rule, the lead of clock1 plus the worst setup slack into the
SRAM less 0.55 ns, at most 0.45 ns: S0 0.45, S1 0.17, S2 0.15, S3 0.15 and
the road table 0.45 ns. The tree aimed at them directly.

A first try of the branch put the channel B repeaters on a straight line
down the station column, over S1 and S2, and legalization moved them away
(channel B at 1.99 ns, far too late). The route now turns once and takes
the corner that keeps its repeaters off the macros and their halos, and a
group hangs from whichever point of the branch it reaches by such a route.

Routing took 0.10 ns of every lead
----------------------------------

::

   cts: tree: gen_station[0].u_station_mem.u_macro     1.420  0.459
   cts: tree: gen_station[1].u_station_mem.u_macro     1.679  0.199
   cts: tree: gen_station[2].u_station_mem.u_macro     1.725  0.154
   cts: tree: gen_station[3].u_station_mem.u_macro     1.726  0.153
   cts: tree: u_road_mem.u_macro                       1.409  0.470

   routed: gen_station[0].u_station_mem.u_macro     1.485  0.351  0.168 | 1.340/0.359/0.121    | 4.841/0.224/0.105    | 0.988
   routed: gen_station[1].u_station_mem.u_macro     1.744  0.092  0.070 | 1.571/0.283/0.124    | 5.073/0.219/0.121    | 0.711
   routed: gen_station[2].u_station_mem.u_macro     1.784  0.051  0.058 | 0.799/0.485/0.128    | 4.851/0.238/0.122    | 0.658
   routed: gen_station[3].u_station_mem.u_macro     1.785  0.051  0.058 | 0.798/0.485/0.129    | 4.853/0.299/0.147    | 0.689
   routed: u_road_mem.u_macro                       1.466  0.370  0.176 | 1.687/0.210/0.109    | 3.551/0.279/0.141    | 1.827

The register mean fell from 1.879 ns in the tree to 1.836 ns routed, while
the branch, whose long wires the placement estimate prices low, came 0.06
ns later. The tree now aims each SRAM further ahead by that loss
(``sram_lead_routing``).

Although S2 and S3 lost 0.19 ns of lead against clock1, their BIST paths
gained 0.35 ns: the worst one carries one delay cell and no
``buf_1`` of 1.02 ns. The slack of these paths follows the repair's cells
more than the lead. S2's reads (+0.658 ns) became, with a lane path, the
worst of the layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock1
     - clock2
   * - Setup, slow corner (flow / sign-off)
     - +0.453 / +0.568 ns
     - +0.657 / +0.676 ns
   * - Hold, fast corner (flow / sign-off)
     - +0.082 / +0.103 ns
     - +0.081 / +0.118 ns
   * - Clock skew, port skew (sign-off)
     - 0.209, 0.127 ns
     - 0.220, 0.101 ns
   * - Hold delay cells, of them into the station SRAMs
     - 982, 519
     - 929, 513
   * - Clock tree cells (register tree, SRAM branch)
     - 936, 5
     - 1,024, 24

The next leads came from this run's slack: S0 and S1 0.45 ns, S2 and S3
0.30 ns, the road table 0.45 ns, with the tree 0.10 ns further ahead.
