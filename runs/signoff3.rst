signoff3: whole sign-off of the release 1.1 layout
==================================================

This run signs off the layout of merge4: the constant ties and ``scan_en``
tree built at stitching, the scan chains ordered by leaf clock after the
tree, hold margins by path class with a hold stage on the routed layout,
the clock tree with ``sg13g2_buf_2`` leaves, and a buffer at the pin of
every input. The RTL, outline and pins are those of release 1.0. It was
made from a clean checkout of commit 77f41ee with ``make signoff THREADS=4
SIGNOFF_FLAGS=--record``, which rebuilt synthesis, release 1.0 (for the
frozen table) and every layout stage, ran the project's own checks, then
the sign-off command and the current density check. The whole run took
48 minutes at four threads::

   FAIL  frozen       3 of 4 items passed, 86 s        (make frozen-case, the moved pin)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 370 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  slack        39 of 39 items passed, 1252 s
   PASS  power        4 of 4 items passed, 1514 s
   PASS  ir           2 of 2 items passed, 2002 s
   PASS  gatesim      16 of 16 items passed, 2120 s
   PASS  mutants      2 of 2 items passed, 2253 s
   PASS  drc          3 of 3 items passed, 2498 s
   OPEN  goals        6 of 7 items passed, 0 s
   SIGNOFF OPEN fedaia_tof (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   check_current_density: PASS, worst ratio 0.412

Every check passed except the cell area goal, which is listed in
``signoff/pending``: 741,516 um² against 735,000 (run record area1). The
verdict is therefore ``SIGNOFF OPEN``, not ``SIGNOFF PASS``. The first
frozen line is the project's own bad input, the release 1.0 layout with
``hit0_valid`` moved 5 um, which must fail the pins item. The frozen check
of the new layout against the rebuilt release 1.0 DEF passed on ports,
pins, pin order and outline.

The own checks that ran first all passed: the floorplan, scan and
bit-slice checks on the placed and routed layout (2,080 of 2,080 lane
registers placed by the script, all at 0.000 um, chains of 858 or 859
flops and one of 88), the reset four-state simulations on the RTL and the
synthesized, placed and routed netlists, the scan shift through all eight
chains, the frozen case and the current density check with its bad inputs.
The DEF equals the one of merge4 (the same hash with dates and version
lines left out).

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff2 (release 1.0)
     - signoff3
   * - Placed cells, no fill
     - 48,635
     - 44,771
   * - Cell area (um²)
     - 774,791
     - 741,516
   * - Utilization, routed
     - 59.7%
     - 58.4%
   * - Power on the workload run (clock)
     - 41.5 mW (8.3)
     - 39.7 mW (7.0)
   * - Worst setup slack, func, slow / typical / fast (ns)
     - +0.498 / +1.802 / +2.542
     - +0.788 / +1.936 / +2.529
   * - Worst hold slack, slow / typical / fast (ns)
     - +0.350 / +0.213 / +0.132
     - +0.262 / +0.178 / +0.118
   * - Worst setup slack, shift, slow (ns)
     - +6.792
     - +6.647
   * - Clock skew, port skew, clock slew
     - 0.184 ns, 0.086 ns, 64 ps
     - 0.397 ns, 0.220 ns, 99 ps
   * - Static drop
     - 0.90 mV (0.075%)
     - 0.75 mV (0.062%)
   * - Worst current density ratio
     - 0.292
     - 0.412
   * - Wire length
     - 3.13 m
     - 3.06 m

The clock skew doubled with the smaller leaf buffers and the later SRAM
clocks of stations S2 and S3 (release history, section Release 1.1 clock tree), and the port skew
with it. Both stay within sign-off's limits, and hold is met at every
corner. The worst current density ratio rose on the Metal1 cell pins; its
cause was not analysed. The typical corner of the hand-off views and the
density of the GDS were not part of this run.
