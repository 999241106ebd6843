ctsp1: clock tree power
=======================

The clock trees took 8.32 mW of the 41.5 mW that the workload run gives
release 1.0 (signoff2). This run finds where that power goes and changes
the tree settings to lower it. The layout was rebuilt from the floorplan
with ``make finish THREADS=3`` and checked with ``signoff run
signoff/fedaia_tof.toml -j 3 --only slack,clocks,power,electrical``.

Where the clock power goes
--------------------------

The sign-off power analysis (``--only power`` on the release database,
typical corner, extracted parasitics, the activity of the testbench's
workload run with the clock gates' own duty) was split by clock net. A leaf
net drives register clock pins, and an upper net drives tree buffers or
clock gates.

.. list-table::
   :header-rows: 1

   * - Part of the ``clk_core`` tree, release 1.0
     - Nets
     - Pin / wire capacitance (pF)
     - Buffer internal (mW)
     - Net switching (mW)
   * - Leaf nets and their buffers
     - 767
     - 17.91 / 8.88
     - 2.42
     - 3.16
   * - Upper nets, buffers and clock gates
     - 181
     - 4.85 / 6.13
     - 1.22
     - 1.35
   * - SRAM clock buffers
     - 5
     - 0.07 / 0.03
     - 0.04
     - 0.02

The ``pclk`` tree takes 0.11 mW. Of the 767 leaf buffers, 734 were
``sg13g2_buf_4``, 709 of them with eight registers. The tree had nine
levels below the port, and a buffer count per level (all sizes) of
1, 1, 2, 4, 8, 27, 122, 698 and 85. Its routed wire was 72.6 mm on leaf nets
and 53.5 mm on upper nets, both clocks included. The registers' own clock
pins are not in this group. From the Liberty tables, an
``sg13g2_sdfrbpq_1`` clock pin takes about 10.6 fJ per transition at the
typical corner, and the workload toggles the 6,098 register clock pins
9.9e11 times a second, so they take about 10.5 mW of the sequential
power. That figure barely moves with the clock slew.

The leaf buffers' internal power was the largest share that the tree
settings can move. The flop pin capacitance is fixed, and the leaf wire is
already short (median 93 um a cluster).

Derivation
----------

The derivation of cluster size, diameter and slew aim is in the plan
(Fedaia-TOF design plan, section Clock tree). In short, the cluster size
stays at the fanout limit of 8, no diameter cap pays, and the register clock
slew is aimed at 160 ps at the slow corner in place of the layout tool's
default of 92.5 ps. The new aim lets ``sg13g2_buf_2`` drive a full leaf.

Attempts
--------

Both attempts ran the clock tree stage on the release placement. Power
here is the same analysis on the estimated parasitics of the stage, with
every tree buffer given the activity of the clock or gate above it.

1. Slew aim of 160 ps with the release buffers (4, 8 and 16). The
   upper tree lost 20 nets, but 729 of 764 leaves stayed on
   ``sg13g2_buf_4``, and the estimated tree power fell only from 8.68 to
   8.49 mW. Not kept.
2. Slew aim of 160 ps with ``sg13g2_buf_2`` added to the tree buffers.
   761 of 796 leaves use it, and the estimated tree power fell to
   7.49 mW. Kept.

No third attempt was made, because the derivation leaves no other setting
to change: the cluster size is at the fanout limit and no diameter cap
pays.

At the clock tree stage and at global routing, the stage reports give
(release tree rebuilt by the same stage for the left column):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release settings
     - Kept settings
   * - Tree buffers, ``clk_core`` and ``pclk``
     - 943 and 16
     - 964 and 16
   * - ``clk_core`` leaf buffers, levels
     - 770, 9
     - 799, 8
   * - Clock wire, estimated (um)
     - 118,454
     - 121,170
   * - ``clk_core`` tree skew and latency, slow (ps)
     - 131, 1,602 to 1,732
     - 185, 1,659 to 1,844
   * - Register-to-register hold before repair, fast / slow (ns)
     - +0.076 / +0.422
     - +0.098 / +0.431
   * - Worst setup / hold after the stage (ns)
     - +0.59 / +0.18
     - +0.42 / +0.14
   * - Hold cells inserted by the stage
     - 3,794
     - 3,745
   * - Worst setup / hold after global routing (ns)
     - +0.68 / +0.20
     - +0.53 / +0.19
   * - Hold cells inserted at global routing
     - 416
     - 440
   * - Tree power, estimated (mW)
     - 8.68
     - 7.49

Sign-off
--------

The routed layout passed the four checks::

   PASS  power        4 of 4 items passed, 228 s
   PASS  electrical   19 of 19 items passed, 237 s
   PASS  slack        39 of 39 items passed, 237 s
   PASS  clocks       16 of 16 items passed, 466 s
   figures: power_mw=40.13 period_ns=8.316 setup_slack_ns=0.42589 hold_slack_ns=0.14655

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff2, power0)
     - ctsp1
   * - Power on the workload run (mW)
     - 41.52
     - 40.13
   * - Clock trees (mW)
     - 8.32
     - 7.12
   * - Leaf buffer internal / leaf net switching (mW)
     - 2.42 / 3.16
     - 1.44 / 3.18
   * - Upper buffer internal / upper net switching (mW)
     - 1.22 / 1.35
     - 1.11 / 1.25
   * - Sequential (mW)
     - 22.90
     - 22.72
   * - Worst setup slack, func, slow / typical / fast (ns)
     - +0.498 / +1.802 / +2.542
     - +0.426 / +1.813 / +2.576
   * - Worst hold slack, slow / typical / fast (ns)
     - +0.350 / +0.213 / +0.132
     - +0.313 / +0.203 / +0.147
   * - Worst setup slack, shift, slow (ns)
     - +6.792
     - +6.760
   * - Clock skew, port skew, clock slew at typical
     - 0.184 ns, 0.086 ns, 64 ps
     - 0.268 ns, 0.170 ns, 99 ps
   * - Routed clock wire, both clocks (mm)
     - 126.1
     - 127.9
   * - Cells placed, cell area (um²)
     - 48,635, 774,791
     - 48,615, 771,775
   * - Delay cells (``sg13g2_dlygate*``)
     - 812
     - 1,028

The clock power fell by 1.20 mW (14%), almost all of it in the leaf buffers.
The skew grew by 84 ps and the port skew doubled, and both stay within the
sign-off limits. The worst setup path still runs from a BIST port into a
station memory (``bist_st_din[11]`` into S2), and the worst hold path from
``bist_rt_din[0]`` into the road table.

Open and not checked
--------------------

The SRAM clock taps moved with the new tree. The clock stage now hangs the
station memories 0.19, 0.18, 0.32 and -0.02 ns ahead of the register mean
(S0 to S3) and the road table 0.14 ns ahead, against 0.33 to 0.43 ns in
release 1.0, because fewer early taps with a free load lie within reach.
Timing is met, but S3 is no longer clocked early, and the plan's 0.4 ns
lead is not reached anywhere.

The registers' clock-pin power is a Liberty estimate and was not split
out of the simulated power. The floorplan and bit-slice checks passed on
the routed DEF (``make final-checks``, 2,080 of 2,080 lane registers at
0.000 um). The rest of the sign-off (equivalence, gate-level simulation,
DRC, LVS, drop and routing checks) and the project's simulations were not
run on this layout. Dynamic drop and clock-net
electromigration were not analysed.
