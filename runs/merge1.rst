merge1 to merge4: layout changes put together
=============================================

The constant ties and ``scan_en`` tree (ties1), the scan order, hold
margins and routed hold stage (chain1) and the clock tree settings (ctsp1)
had each been tried alone on release 1.0's flow. These runs put them
together, set the hold margins from the gaps of holdgap1, and choose what
goes into release 1.1. Each was rebuilt from the floorplan with ``make
finish THREADS=4`` and checked with ``signoff run signoff/fedaia_tof.toml
-j 4 --only slack,power`` (merge2c to merge4 with ``placement`` too).

merge1 and merge1c
------------------

merge1 holds ties1 and chain1 with the margins of holdgap1: 0.10 ns after
the tree and 0.05 ns on the global routes at the flops, 0.25 ns at the SRAM
clock pins. It met setup (+0.496 ns) but drew 41.048 mW, over the goal of
41.0. merge1c adds the clock tree of ctsp1 and drew 39.67 mW, but its setup
fell to +0.398 ns, under the block's 0.45 ns::

   0.3975 Startpoint: bist_st_din[30] (input port clocked by clk_core) Endpoint: gen_station[3].u_station_mem.u_macro

The path carries five ``sg13g2_dlygate4sd3_1`` cells (3.15 ns at the slow
corner) for the hold of the SRAM's BIST data input, and the smaller leaf
buffers of ctsp1 left stations S2 and S3 only 0.10 ns of clock lead. A delay
cell costs about three times as much at the slow corner as it gives at the
fast one, so each 0.01 ns of hold margin there takes about 0.03 ns of setup.

merge2 and merge2c
------------------

The margin at the SRAM clock pins was lowered to 0.15 ns before routing,
and the routed hold stage, which times extracted wires within 0.012 ns of
sign-off, adds what the paths still need (it added 22 cells in merge2c).
The release history's section Release 1.1 hold repair gives the reasoning.

merge3 and merge4
-----------------

The hand-off view check then failed on merge2c's layout: the ``scan_in``
group's setup in the timing model was 0.044 ns off the flat block, against
a tolerance of 0.030 ns. ``scan_in[0]`` drove 0.223 pF of wire straight to
a slew buffer that placement repair had put next to the first flop of its
chain, and the tree step had kept that buffer as the port buffer::

   0.223    0.364    0.224    6.193 ^ scan_in[0] (in)
   0.146    0.471    0.640    6.833 ^ load_slew6274/X (sg13g2_buf_2)

merge3 put a buffer beside each scan input at stitching. It moved the whole
placement, and the BIST paths into S2 and S3 fell to +0.181 ns of setup,
so it was dropped. merge4 leaves stitching alone and has the tree step
give a port its own buffer at the pin wherever the single buffer that it
found lies more than 40 um from the pin. That added a buffer at 139 inputs
(10 before) and kept 255.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - Placed cells
     - Cell area (um²)
   * - release 1.0 (signoff2)
     - +0.498
     - +0.132
     - 41.52
     - 48,635
     - 774,791
   * - merge1
     - +0.496
     - +0.102
     - 41.05
     - 44,867
     - not measured
   * - merge1c
     - +0.398
     - +0.101
     - 39.67
     - 44,910
     - not measured
   * - merge2
     - +0.611
     - +0.081
     - 41.05
     - not counted
     - not measured
   * - merge2c
     - +0.689
     - +0.107
     - 39.65
     - 44,708
     - 740,720
   * - merge3
     - +0.181
     - +0.107
     - 39.71
     - 45,211
     - 747,160
   * - merge4 (kept)
     - +0.788
     - +0.118
     - 39.68
     - 44,771
     - 741,520

merge4 meets the goals on placed cells, power and setup and misses the
cell area goal by 0.9%. The attempts on the area are in the run record
area1. Only the sign-off checks named above were run on these layouts; the
whole sign-off follows in the release runs.
