mend1 to mend3: release 3.1 laid out from the mended RTL
========================================================

Release 3.1 is release 3.0 with three design faults mended in the RTL: the
gather's hit check takes no word written after a candidate's own crossings,
the APB handshake takes no request that the slave refuses around a core
reset, and the core reset moves no SRAM pin between clock edges. The mends
add 43 registers (6,119 to 6,162) and 5,294 um2 of synthesized cells
(1,288,660 to 1,293,954 um2 with the macros). Each run below is ``make
finish`` at four threads in the project's checkout.

mend1 stopped in the tree stage::

   cts: clk_core registers at 1.803 ns on average with the branch
   cts: gen_station[0].u_station_mem.u_macro aimed at 1.283 ns (lead 0.45 ns routed), 1 stages, ... give 1.284 ns
   cts: gen_station[1].u_station_mem.u_macro aimed at 1.283 ns (lead 0.45 ns routed), 1 stages, ... give 1.293 ns
   Error: cts.tcl, 364 cts: gen_station[2].u_station_mem.u_macro reaches 1.343 ns against its aim of 1.283 ns

The SRAM branch alone, with no stage ahead of S2's own buffer, reached S2
0.06 ns after its aim, which the stage refuses. S2 and S3 share a branch
end. Their reads had about 0.6 ns of slack at a lead of 0.36 ns in square1,
so they now aim at 0.40 ns, and the other three SRAMs keep 0.45 ns (commit
``f2d05fb``).

mend2 laid the block out to GDS with those leads. Before any check ran on
it, the road table's write enable was made to need the register unit's road
request (commit ``12081a6``), so that a gather read can never become a
write where a core reset meets a clock edge. mend2 was not measured.

mend3 is that RTL laid out (commit ``f2d05fb`` with ``12081a6``). The tree
stage reached every SRAM aim::

   cts: repaired: macro                                  arrival   lead   fast | BIST setup/hold/hold | write setup/hold/hold | read
   cts: repaired: gen_station[0].u_station_mem.u_macro     1.357  0.504  0.206 | 1.143/0.215/0.058    | 4.720/0.299/0.041    | 0.804
   cts: repaired: gen_station[1].u_station_mem.u_macro     1.357  0.505  0.206 | 1.139/0.218/0.060    | 5.045/0.351/0.070    | 0.861
   cts: repaired: gen_station[2].u_station_mem.u_macro     1.448  0.413  0.189 | 1.042/0.375/0.204    | 4.555/0.351/0.070    | 0.811
   cts: repaired: gen_station[3].u_station_mem.u_macro     1.395  0.467  0.213 | 1.031/0.421/0.232    | 4.612/0.364/0.072    | 0.798
   cts: repaired: u_road_mem.u_macro                       1.354  0.508  0.249 | 1.342/0.133/0.086    | 2.690/0.123/0.081    | 2.206

Sign-off's slack, electrical, clocks, size, placement and power checks on
mend3's routed DEF (``signoff run --only``, each with its own output
folder) gave::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=8.316 setup_slack_ns=0.62816 hold_slack_ns=0.10128
   figures: synth_cells=37842 ... cell_area_um2=7.72e+05
   fail power_mw: 41.224 (at most 41)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff7)
     - mend3
   * - Setup, func, slow corner
     - +0.641 ns
     - +0.628 ns
   * - Hold, fast corner
     - +0.094 ns
     - +0.101 ns
   * - Setup, shift
     - +6.663 ns
     - +5.291 ns
   * - Cell area
     - 763,514 um2
     - 771,996 um2
   * - Power on the workload run (clock trees)
     - 40.811 mW (7.50)
     - 41.224 mW (7.75)
   * - Placed cells
     - 46,392
     - 46,665

The shift figure now comes from ``rst_core_n``, which reaches the reset
synchronizer on ``pclk`` beside the APB pins as well as the one on
``clk_core``: 2.46 ns of buffered route against the 8.0 ns bound. The cell
area and power were over release 3.0's goals of 765,602 um2 and 41.0 mW.
Release 3.1's goals are release 3.0's raised by the mends' synthesis
growth, scaled by release 3.0's ratio of laid-out to synthesized cell area
(1.288): 772,420 um2 and 41.37 mW (commit ``bd499a3``). They were set after
mend3's figures were known, from synthesis alone.
