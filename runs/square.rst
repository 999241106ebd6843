square1 to square6: the first routed layouts of release 3.0
===========================================================

Each run is ``make finish THREADS=4`` on the floorplan of place6e,
followed by sign-off's slack, clock and power checks (``signoff run
--only slack,clocks,power``) on its routed DEF. square1 had a whole
sign-off run (``make signoff`` in the working checkout). Cell areas are the
layout's cells without the macros, as sign-off counts them.

square1 (commit ``eb846eb``) repaired hold with release 2.0's margins and
leads. Its sign-off hold gap was measured in holdgap3. square2 (``a085f6b``)
repairs with the margins set from that gap and gives every SRAM a lead of
0.45 ns, since square1's S2 and S3 BIST paths kept +0.77 ns at a routed
lead of 0.36 ns. square3 (``b6b549d``) lets the SRAM branch hang a group
from any repeater that it already has.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - square1
     - square2
     - square3
   * - Setup, slow corner with OCV
     - +0.665 ns
     - +0.813 ns
     - +0.722 ns
   * - Hold, fast corner
     - +0.086 ns
     - +0.081 ns
     - +0.094 ns
   * - Power on the workload run
     - 40.99 mW
     - 41.10 mW
     - 40.88 mW
   * - Clock power
     - 7.62 mW
     - 7.63 mW
     - 7.49 mW
   * - Clock skew, port skew
     - 0.314, 0.174 ns
     - 0.317, 0.187 ns
     - 0.287, 0.155 ns
   * - SRAM branch repeaters
     - 10
     - 14
     - 10
   * - Cells changed by the routed hold stage
     - 78
     - 20
     - 8
   * - Cell area
     - 764,585 um2
     - 767,676 um2 on the global routes
     - 766,771 um2

square2 missed the power goal by 0.10 mW. Its branch ran three routes of
about 2,000 um from the root, one to each channel, with 14 ``buf_16``
repeaters, where the routes to channels A and B share the way down the
east side of the block. Hanging each group from the nearest repeater cut
the branch to 10 repeaters, clock power by 0.13 mW and total power to
40.88 mW. The leads came out 0.41 to 0.47 ns on the routed layout::

   routed: macro                                  arrival   lead   fast | BIST setup/hold/hold | write setup/hold/hold | read
   routed: gen_station[0].u_station_mem.u_macro     1.316  0.409  0.103 | 1.158/0.586/0.131    | 4.531/0.598/0.148    | 0.700
   routed: gen_station[1].u_station_mem.u_macro     1.316  0.409  0.103 | 1.158/0.591/0.135    | 4.716/0.557/0.142    | 0.811
   routed: gen_station[2].u_station_mem.u_macro     1.258  0.467  0.150 | 0.893/0.735/0.206    | 3.708/0.483/0.123    | 0.846
   routed: gen_station[3].u_station_mem.u_macro     1.261  0.464  0.148 | 0.896/0.731/0.204    | 3.782/0.549/0.173    | 0.809
   routed: u_road_mem.u_macro                       1.299  0.426  0.140 | 1.281/0.526/0.167    | 2.534/0.575/0.179    | 2.049

square3's cell area is 1,169 um2 over the goal of 765,602. Against the
plan's estimate, its 164 spare islands take 940 um2 more than the 157 of
the first floorplan, its logic 914 um2 more, and its hold delay cells
(725 cells, 8,419 um2) 685 um2 less than release 2.0's. Setup repair left
0.72 ns of slack at sign-off, with 4,571 timing repair buffers where
release 2.0 had 4,342. The next run gives the slack beyond a margin back
as smaller cells.

Area recovery
-------------

square4 to square6 give the setup slack beyond a margin back as smaller
cells (``repair_timing -recover_power``). square4 and square5 ran from
changes to ``flow/route.tcl`` and ``flow/settings.tcl`` on top of
``b6b549d`` that were not committed, since neither was kept. square4 does
it on the global
routes with a margin of 0.75 ns: 693 cells became smaller and the cell
area fell to 764,946 um2, but sign-off setup fell to +0.394 ns, under the
goal. Its worst path runs from ``u_gather.issue_select_q[27]`` through a
chain of ``buf_1`` repeaters to an ``a22oi_1`` and a ``nand3_1`` that now
drive 104 and 107 fF with slews of 1.37 and 1.60 ns, which the global
routes' wire estimate had not foreseen. square5 raised the margin to
0.90 ns to cover that loss, and then no cell was made smaller, because the
worst slack on the global routes was +0.72 ns; it was stopped after the
routed hold stage. square6 (commit ``e2b7c76``) recovers on the routed
layout instead, with the extracted wires, after square3's tree and routes:
865 cells became smaller and 2,041 nets were routed again without a
violation.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - square4
     - square5
     - square6
   * - Recovery
     - global routes, 0.75 ns
     - global routes, 0.90 ns
     - routed layout, 0.55 ns
   * - Setup, slow corner with OCV
     - +0.394 ns
     -
     - +0.641 ns
   * - Hold, fast corner
     - +0.091 ns
     -
     - +0.094 ns
   * - Power on the workload run
     - 40.89 mW
     -
     - 40.81 mW
   * - Cell area
     - 764,946 um2
     - 766,700 um2 on the global routes
     - 763,514 um2

square6's settings are the release's. Its whole sign-off is signoff7.

Not checked in these runs: DRC, LVS, antennas, drop and the rest of
sign-off. square1's whole sign-off in the working checkout passed every
check but the record comparison with release 2.0 (setup and wire length
moved, as expected of a new layout), and every own check but the spare
case that named an island beyond the new lattice, which was renamed.
