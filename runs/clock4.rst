clock4: every lead 0.45 ns, branch from the clk_core pin
=========================================================

``make finish THREADS=4`` with every SRAM at 0.45 ns and the tree aiming
0.07 ns further ahead (clock3's routing loss). From the tree's root net the
branch could not bring S2 and S3 that far ahead::

   Error: cts.tcl, 336 cts: gen_station[3].u_station_mem.u_macro reaches 1.401 ns against its aim of 1.355 ns

For this run the branch started at the ``clk_core`` pin, with a buffer of
its own beside the pin, which saves the root buffer's delay. Every SRAM
then came within 0.03 ns of its aim. The extra load on the port made every
register 0.036 ns later (1.875 to 1.911 ns), so the tree stage now measures
the register mean again after the branch is built.

Routing took 0.14 to 0.16 ns
----------------------------

::

   routed: clk_core registers at 1.822 ns on average at the slow corner, ...
   routed: gen_station[0].u_station_mem.u_macro     1.486  0.335 | 1.306/0.371/0.122    | 4.822/0.386/0.144    | 0.952
   routed: gen_station[1].u_station_mem.u_macro     1.473  0.349 | 1.256/0.396/0.128    | 4.771/0.300/0.114    | 0.962
   routed: gen_station[2].u_station_mem.u_macro     1.478  0.344 | 0.459/0.641/0.167    | 4.743/0.351/0.129    | 0.926
   routed: gen_station[3].u_station_mem.u_macro     1.480  0.342 | 0.461/0.638/0.168    | 4.748/0.369/0.131    | 0.945
   routed: u_road_mem.u_macro                       1.481  0.341 | 1.494/0.261/0.111    | 3.299/0.445/0.166    | 1.881

From the pin the routing loss doubled: the tree had the SRAMs 0.48 to 0.50
ns ahead, routed 0.34 ns. The S2 and S3 BIST paths fell to +0.459 ns (flow)
and +0.458 ns (sign-off), under the 0.55 ns aim and just over the 0.45 ns
goal. The worst one again carries two delay cells ahead of the fan-out to
all four stations::

   bist_st_bm[12] (in)
   input5700/X (sg13g2_buf_1)            0.601
   rebuffer169/Y (sg13g2_inv_1)          0.206
   hold8681/X (sg13g2_dlygate4sd2_1)     0.388
   hold8682/X (sg13g2_dlygate4sd3_1)     0.653
   rebuffer172/Y (sg13g2_inv_2)          0.140
   rebuffer4852/X (sg13g2_buf_2)         0.258
   load_slew6366/X (sg13g2_buf_1)        0.825
   rebuffer4853/X (sg13g2_buf_2)         0.538
   gen_station[2].u_station_mem.u_macro/A_BIST_BM[12]    slack 0.459 (MET)

S0 and S1, the stations nearest the BIST pins, end at +0.122 and +0.128 ns
of BIST hold at the fast corner, so their hold set these cells. With S0
and S1 at 0.34 ns instead of clock3's 0.45 and 0.52 ns, S2 and S3 lost
0.30 ns of BIST setup for 0.03 ns more lead of their own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock3
     - clock4
   * - Setup, slow corner (flow / sign-off)
     - +0.691 / +0.807 ns
     - +0.459 / +0.458 ns
   * - Hold, fast corner (flow / sign-off)
     - +0.079 / +0.117 ns
     - +0.094 / +0.118 ns
   * - Clock skew, port skew (sign-off)
     - 0.198, 0.079 ns
     - 0.226, 0.099 ns
   * - Hold delay cells, of them into the station SRAMs
     - 779, 409
     - 913, 453

By the rule, S2 and S3 take 0.25 ns next (0.344 + 0.459 - 0.55).
