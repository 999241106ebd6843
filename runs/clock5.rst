clock5: S2 and S3 at 0.25 ns
============================

``make finish THREADS=4`` as clock4, with S2 and S3 at 0.25 ns. Their
first tuning stopped at 1.637 ns against an aim of 1.591 ns, 0.046 ns late
and over the 0.04 ns allowed: a stage moves the arrival by about 0.1 ns,
and the sizes trim it by less. The allowance is now 0.06 ns, which can
only leave a lead short of its value.

::

   routed: clk_core registers at 1.809 ns on average at the slow corner, ...
   routed: gen_station[0].u_station_mem.u_macro     1.472  0.337 | 1.661/0.324/0.111    | 5.103/0.329/0.125    | 0.948
   routed: gen_station[1].u_station_mem.u_macro     1.459  0.350 | 1.612/0.348/0.117    | 5.054/0.286/0.113    | 0.960
   routed: gen_station[2].u_station_mem.u_macro     1.697  0.112 | 1.010/0.560/0.130    | 4.670/0.362/0.125    | 0.704
   routed: gen_station[3].u_station_mem.u_macro     1.702  0.108 | 1.014/0.558/0.129    | 4.675/0.400/0.129    | 0.729
   routed: u_road_mem.u_macro                       1.473  0.337 | 1.594/0.247/0.118    | 3.731/0.260/0.119    | 1.907

Routing again took 0.14 to 0.15 ns, so S2 and S3 ended at 0.11 ns. Their
BIST paths gained 0.55 ns for 0.23 ns of lead, and their reads (+0.704 ns)
set the sign-off setup of +0.727 ns (``gen_station[2].u_station_mem``
``B_DOUT[4]`` to ``rdata_q[4]``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - clock4
     - clock5
   * - Setup, slow corner (flow / sign-off)
     - +0.459 / +0.458 ns
     - +0.594 / +0.727 ns
   * - Hold, fast corner (flow / sign-off)
     - +0.094 / +0.118 ns
     - +0.078 / +0.116 ns
   * - Clock skew, port skew (sign-off)
     - 0.226, 0.099 ns
     - 0.227, 0.099 ns
   * - Hold delay cells, of them into the station SRAMs
     - 913, 453
     - 945, 480

Two decisions followed. The branch goes back to the tree's root net,
because from the pin it loads the port and loses twice as much lead in
routing, and S2 and S3 no longer need 0.45 ns. S0 and S1 stay at the top
of the window because their lead sets the BIST delay cells that S2 and S3
pay for, and S2 and S3 take 0.30 ns, at which clock3 kept their BIST paths
at +0.76 ns.
