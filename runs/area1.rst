area1: attempts at the cell area goal
=====================================

After the constant ties, the ``scan_en`` tree, the scan order, the hold
margins and the clock tree settings were merged (run record merge1), the
layout merge2c met the goals on placed cells (44,708), power (39.65 mW) and
setup (+0.689 ns), and missed the cell area goal by 0.8%: 740,720 um²
against 735,000. Four changes were tried on top of merge2c, each rebuilt
from the floorplan with ``make finish THREADS=4`` and checked with
``signoff run signoff/fedaia_tof.toml -j 4 --only slack,power,placement``.
None was kept.

Where the area is
-----------------

Of merge2's cell area, synthesis cells take 657,000 um², 381,000 of them
scan flops. The layout adds about 88,000 um²: timing repair buffers
30,800 (4,400 cells, about 2,200 of them from timing-driven global
placement, the rest from setup repair after the tree), the clock tree
16,000, hold delay cells 11,700, constant ties 8,300, the ``scan_en`` tree
6,400, electrical repair 5,300, gate remaps 5,100 and port buffers 4,400.
Most delay cells sit on the BIST inputs into the station memories, whose
minimum input delay is 0 ns against the long hold time of the SRAM inputs.

Attempts
--------

area1
   One tie for up to eight SRAM pins in place of one a pin (405 ties down to
   about 52, 2,560 um² less on paper). The placement came out different
   enough to end larger, and the BIST data paths into stations S2 and S3
   lost setup, because their delay cells cost at the slow corner about three
   times what they give at the fast one.
area2
   area1, and ``repair_timing -recover_power 100`` on the global routes with
   a setup margin of 0.65 ns, to give the slack above the block's 0.45 ns
   back as smaller cells. The design area before and after that step was the
   same (1,434,984 um² with the macros), so nothing was recovered.
tap1, tap2
   area1, with the SRAM clock taps sought within 900 um and 1,400 um in place
   of 500 um, to restore the SRAM clock lead that the smaller leaf buffers
   had cut, and with it the delay cells on the BIST inputs. At 900 um the
   SRAM clocks came 0.26 to 0.36 ns late instead of early, because the long
   wire from the tap is not counted when the tap is chosen.
place2
   merge2c, with the buffers and sizes of timing-driven placement taken back
   (``global_placement -keep_resize_below_overflow 0``), so that only setup
   repair after the tree adds buffers. Repair after the tree then added more
   than placement had.

.. list-table::
   :header-rows: 1

   * - Run
     - Cell area (um²)
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
   * - merge2c (kept)
     - 740,720
     - +0.689
     - +0.107
     - 39.65
   * - area1
     - 742,810
     - +0.282
     - +0.119
     - 39.80
   * - area2
     - 742,790
     - +0.416
     - +0.118
     - 39.79
   * - tap1
     - 747,730
     - +0.196
     - +0.111
     - 40.04
   * - tap2
     - 742,860
     - +0.581
     - +0.111
     - 39.79
   * - place2
     - 745,980
     - +0.452
     - +0.113
     - 39.78

The worst setup path of every run is a BIST data or bit-mask input into
station S2 or S3, for example::

   0.4164 Startpoint: bist_st_bm[5] (input port clocked by clk_core) Endpoint: gen_station[2].u_station_mem.u_macro

The cell area goal stays in ``signoff/pending``, with the figure of the
layout kept for release 1.1 (merge4, 741,520 um², run record merge1). The
remaining area is held by the BIST input delay cells and the placement's
repair buffers, and each change above moved the placement enough to lose
more than it saved. Only the slack, power and placement checks were run on
these layouts.

Correction: the statement above that most delay cells sit on the BIST
inputs into the station memories was not traced at the time. Tracing
each delay cell to the pins it delays, for release 1.1's merge4 layout,
later put 401 of the 936 on the BIST ports, 164 of them on the station
memories' (release history, section SRAM clock lead and BIST delay cells).
