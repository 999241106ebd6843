clock3: leads from clock2, tree aimed ahead of routing
=======================================================

``make finish THREADS=4`` with S0, S1 and the road table at 0.45 ns, S2
and S3 at 0.30 ns, and the tree aiming 0.10 ns further ahead. With
``buf_8`` repeaters every 300 um the branch reached channel A at 1.21 ns,
after S0's aim of 1.325 ns less its own buffer, and the tree stage
stopped::

   Error: cts.tcl, 333 cts: gen_station[0].u_station_mem.u_macro reaches 1.368 ns against its aim of 1.325 ns

``buf_16`` repeaters every 400 um reach channel A at 0.97 ns and channel B
at 1.27 ns, and every SRAM came within 0.03 ns of its aim. The tuning then
also sizes the first delay stage, which halved the misses of ``buf_8``
stages.

::

   cts: gen_station[0].u_station_mem.u_macro aimed at 1.325 ns (lead 0.45 ns routed), 2 stages, the first sg13g2_buf_8, and sg13g2_buf_8 give 1.351 ns
   cts: gen_station[1].u_station_mem.u_macro aimed at 1.325 ns (lead 0.45 ns routed), 1 stages, the first sg13g2_buf_4, and sg13g2_buf_4 give 1.295 ns
   cts: gen_station[2].u_station_mem.u_macro aimed at 1.475 ns (lead 0.30 ns routed), 1 stages, the first sg13g2_buf_16, and sg13g2_buf_16 give 1.486 ns

   routed: gen_station[0].u_station_mem.u_macro     1.372  0.454  0.171 | 1.292/0.403/0.121    | 4.605/0.384/0.121    | 1.109
   routed: gen_station[1].u_station_mem.u_macro     1.310  0.515  0.196 | 1.265/0.459/0.150    | 4.578/0.255/0.107    | 1.140
   routed: gen_station[2].u_station_mem.u_macro     1.506  0.319  0.111 | 0.763/0.745/0.203    | 4.552/0.325/0.106    | 0.942
   routed: gen_station[3].u_station_mem.u_macro     1.507  0.319  0.111 | 0.762/0.747/0.205    | 4.553/0.322/0.114    | 0.982
   routed: u_road_mem.u_macro                       1.376  0.449  0.185 | 1.417/0.348/0.129    | 3.532/0.356/0.137    | 2.052

Routing took 0.06 to 0.07 ns of the tree's leads this time. S1 came out at
0.515 ns, past the plan's 0.5 ns window, because the tuner took the
arrival nearest its aim, 0.03 ns early. The tuner now keeps the earliest
arrival at or after the aim, so that a lead is a bound.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock1
     - clock3
   * - Setup, slow corner (flow / sign-off)
     - +0.453 / +0.568 ns
     - +0.691 / +0.807 ns
   * - Hold, fast corner (flow / sign-off)
     - +0.082 / +0.103 ns
     - +0.079 / +0.117 ns
   * - Clock skew, port skew (sign-off)
     - 0.209, 0.127 ns
     - 0.198, 0.079 ns
   * - Hold delay cells, of them into the station SRAMs
     - 982, 519
     - 779, 409

By the rule S2 and S3 could now take 0.53 ns, so the next run set every
lead to 0.45 ns.
