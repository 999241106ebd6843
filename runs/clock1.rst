clock1: the present tree on the release 1.3 RTL
================================================

``make finish THREADS=4`` on commit ``091e5ec`` with an empty build cache
(3.4 minutes), then sign-off's ``--only clocks`` and ``--only slack`` on
its routed DEF, and ``make sram-clocks`` for the SRAM figures. The tree
stage built the register tree with the SRAM clock pins taken off, and hung
each SRAM on a free-running tap of that tree through a buffer of its own,
aimed 0.4 ns ahead of the register mean. This run measures the slack that
each station's lead is set from.

SRAM clocks and their paths
---------------------------

Routed layout, slow corner except where the fast corner is named. The lead
is the register mean less the SRAM clock pin's arrival. Slack is the worst
of its class: the BIST ports into the SRAM, every register path into it
(writes), and its reads.

::

   routed: clk_core registers at 1.807 ns on average at the slow corner, 0.664 ns early at the fast corner
   routed: macro                                  arrival   lead   fast | BIST setup/hold/hold | write setup/hold/hold | read
   routed: gen_station[0].u_station_mem.u_macro     1.531  0.276  0.051 | 0.901/0.793/0.205    | 4.691/0.371/0.147    | 1.016
   routed: gen_station[1].u_station_mem.u_macro     1.725  0.083 -0.020 | 0.637/0.780/0.233    | 4.529/0.445/0.135    | 0.830
   routed: gen_station[2].u_station_mem.u_macro     1.564  0.243  0.082 | 0.454/0.688/0.183    | 4.861/0.461/0.175    | 0.955
   routed: gen_station[3].u_station_mem.u_macro     1.565  0.243  0.081 | 0.453/0.688/0.183    | 4.920/0.464/0.176    | 0.957
   routed: u_road_mem.u_macro                       1.234  0.573  0.202 | 1.418/0.480/0.169    | 3.735/0.375/0.116    | 2.296

The tree log had the same SRAMs 0.242, 0.070, 0.214, 0.213 and 0.558 ns
ahead of a mean of 1.848 ns, so routing added 0.01 to 0.03 ns to each
lead. The worst path of the layout is the S2 and S3 BIST mask input, as in
release 1.1::

   bist_st_bm[9] (in)
   port_buffer6839/X (sg13g2_buf_2)     0.310
   rebuffer274/X (sg13g2_buf_2)         0.249
   rebuffer4882/Y (sg13g2_inv_1)        0.064
   hold8436/X (sg13g2_dlygate4sd3_1)    0.632
   hold8437/X (sg13g2_dlygate4sd3_1)    0.661
   rebuffer4883/Y (sg13g2_inv_2)        0.152
   rebuffer275/X (sg13g2_buf_1)         1.024
   rebuffer276/X (sg13g2_buf_2)         0.626
   gen_station[2].u_station_mem.u_macro/B_BIST_BM[9]    slack 0.454 (MET)

Its two delay cells stand ahead of the fan-out to all four stations, while
S2's own hold slack on that pin is +0.808 ns at the fast corner, so S2 and
S3 pay in setup for the hold of the nearer stations.

Tree and results
----------------

The tree used ``sg13g2_buf_2`` on four trunk nets (among them
``clknet_2_0_0_clk_core`` and ``clknet_2_1_0_clk_core``), and its leaves were
713 ``buf_2``, 51 ``buf_4`` and 19 ``buf_8``. The leaf check of the new tree
stage, run on this layout, finds 74 breaches: those four trunk nets and 70
leaves of another kind. No register hung on a net that also drives clock
cells, and the five taps that the SRAM buffers took happened to be trunk
nets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - clock1
   * - Setup, hold at the slow corner (flow)
     - +0.453, +0.318 ns
   * - Setup, hold at the fast corner (flow)
     - +2.481, +0.082 ns
   * - Sign-off setup, slow corner
     - +0.568 ns, ``bist_st_bm[9]`` to S3's ``A_BIST_BM[9]``
   * - Sign-off hold, slow and fast corner
     - +0.361, +0.103 ns
   * - Clock skew (sign-off)
     - 0.209 ns, from ``u_gather.g_station[3].u_station.check_time_q[3]``
       (1.617 ns) to ``gen_station[2].u_station_mem.rdata_q[8]`` (1.826 ns)
   * - Port skew (sign-off)
     - 0.127 ns, ``gen_station[2].u_station_mem.rdata_q[8]`` against a
       mean of 1.699 ns
   * - Hold delay cells
     - 982: 19 on station BIST ports, 500 from flops into the station
       SRAMs, 65 on road table BIST ports, 82 from flops into the road
       table, 194 from other ports into flops, 122 elsewhere
   * - Cell area, utilization
     - 743,558 um², 58.5%

The hold cells are counted by ``scripts/cell_origins.py``, which traces
each one forward through the logic to the pins that it delays and back to
what launches its data (a port, or a register or SRAM).
