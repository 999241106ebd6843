ties1: constant ties and the scan_en tree built at stitching
============================================================

ties1 is the release 1.0 layout (signoff2, commit ``5b9efa6``) rebuilt from
the floorplan to GDS with the constants and ``scan_en`` built by the stitch
step. The netlist and every other setting are unchanged.

Cause
-----

Synthesis ties the reset pins of the 5,406 flops without a reset, and the
SRAM pins held high or low, to one ``sg13g2_tiehi`` and one
``sg13g2_tielo``. ``scan_en`` reaches 6,102 SCE pins from its port. The
timing-driven global placement buffered all three nets for the fanout limit
of 8, and repair then split the ties at the SRAM pins. In signoff2 the
constants took 1,111 repair buffers and 405 split tie cells, and
``scan_en`` took 1,170 buffers, none placed by the scan step. The
timing-driven placement grew the cell area by 10.8% with its buffers, and
the stitch step found nothing left to buffer::

   scan: 0 scan enable buffers

Fix
---

The scan swap now keeps the tie nets and ``scan_en`` whole, and the stitch
step replaces them (Fedaia-TOF design plan, section Scan chains). Each SRAM pin gets
a tie cell of its own, and the cell pins get one tie for up to eight pins in
a run along a Hilbert curve. ``scan_en`` gets a tree of at most eight loads
for each buffer, sized from the Liberty limits less 25%. The new nets and
cells are dont_touch::

   scan: 1007 sg13g2_tiehi cells, 269 for SRAM pins and the rest for 5412 cell pins
   scan: 138 sg13g2_tielo cells, 136 for SRAM pins and the rest for 8 cell pins
   scan: 1145 tie cells, farthest pin 83.3 um from its group's centre
   scan: 874 scan enable buffers (857 sg13g2_buf_1, 15 sg13g2_buf_2, 2 sg13g2_buf_4), largest estimated load 0.661 pF
   scan: worst slew in the scan enable tree 1.063 ns, bound 1.881 ns

In the databases of 9_detail, 10_cts, 11_global and final, every tie and
tree net keeps its own driver, at most eight loads and no other cell, and
``scripts/cell_origins.py`` finds no repair buffer behind a constant or
``scan_en``. Repair no longer splits or reports the ties. The
timing-driven placement now grows the cell area by 6.9%.

Results
-------

The signoff2 figures come from its record and from its databases, copied
before the rebuild. Stage slacks are those at the end of each stage's log,
over both corners with estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff2
     - ties1
   * - Placed cells (no fill)
     - 48,635
     - 47,662
   * - Timing repair buffers
     - 6,798 (1,162 on ``scan_en``, 1,111 on constants)
     - 4,266 (none on either)
   * - Tie cells
     - 405 split by repair, 4 at lockup latches
     - 1,145 built at stitching, 4 at lockup latches
   * - ``scan_en`` buffers
     - 1,170 from placement and repair
     - 874 built at stitching
   * - Hold delay cells, electrical repair buffers
     - 4,152, 625
     - 4,035, 662
   * - Constant nets, routed
     - 1,522 nets, 122.1 mm, longest 1,603 um
     - 1,145 nets, 68.5 mm, longest 161 um
   * - ``scan_en`` nets, routed
     - 1,171 nets, 121.2 mm, longest 1,374 um
     - 875 nets, 124.5 mm, longest 2,261 um
   * - Cell area, utilization
     - 774,791 um², 59.7%
     - 768,879 um², 59.5%
   * - 10_cts setup WNS, worst hold
     - +0.59 ns, +0.18 ns
     - +0.93 ns, +0.10 ns
   * - 11_global setup WNS, worst hold
     - +0.68 ns, +0.20 ns
     - +0.83 ns, +0.20 ns
   * - Sign-off setup, func, slow / typical / fast
     - +0.498 / +1.802 / +2.542 ns
     - +0.728 / +2.009 / +2.721 ns
   * - Sign-off hold, slow / typical / fast
     - +0.350 / +0.213 / +0.132 ns
     - +0.421 / +0.253 / +0.154 ns
   * - Sign-off setup, shift, slow
     - +6.792 ns
     - +6.659 ns
   * - Sign-off electrical
     - pass
     - pass, 19 of 19

The worst hold at the end of 10_cts is at ``B_BIST_ADDR[1]`` of station
memories S0 and S1, a port path into an SRAM, and routing repair lifts it
to +0.20 ns. The worst sign-off paths still run from BIST ports into the
station memories::

   PASS  electrical   19 of 19 items passed, 119 s
   PASS  slack        39 of 39 items passed, 119 s
   figures: period_ns=8.316 setup_slack_ns=0.72758 hold_slack_ns=0.15441

Sign-off holds ``scan_en`` constant in both modes. With the sign-off
parasitics and ``scan_en`` left free, the timer gives a worst slew in the
tree of 1.04 ns at the slow corner (at the root) and 0.43 ns at the fast
corner, under the 2.5 ns limit, and no slew, capacitance or fanout
violation in the block.

The scan shift and reset simulations passed on the placed and the routed
netlists (8 chains, 6,098 flops), and their faulty inputs failed. The placed netlist
is equivalent to the RTL. The floorplan, scan and bit-slice checks passed
on the placed and routed DEFs (2,080 lane registers at 0.000 um), and every
check was seen to fail on its bad input (17 cases).

Not checked
-----------

Only the slack and electrical checks of sign-off ran (``--only
slack,electrical``). DRC, LVS, antennas, the power grid and the drop were
not run on ties1, and the router's own check found no violation. The shift setup
slack fell by 0.13 ns with the new placement, and the cause was not
analysed.
