signoff7: whole sign-off of release 3.0
=======================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``e2b7c76``, with an empty build cache, took 91 minutes. It
rebuilt release 2.0 from its commit (routed DEF equal to the released one)
for the frozen table, synthesized and laid out the block, ran the whole
sign-off and then every own check. Its routed DEF equals square6's. The
verdict is ``SIGNOFF PASS``, the first of release 3.0::

   PASS  frozen       1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.6351e+05 wire_length_um=3.3767e+06 power_mw=40.811 period_ns=8.316 setup_slack_ns=0.64099 hold_slack_ns=0.093654 ...
   SIGNOFF PASS fedaia_tof: 30 passed; not applicable: rebuilt, levels, faults, record

   layout-checks: PASS      final-checks: PASS     floorplan-cases: PASS
   clock-leaves-cases: PASS own-sims: PASS         final-sims: PASS
   pin-table: PASS          pin-table-cases: PASS  spares-cases: PASS
   current-density: PASS    spares-check: PASS

.. image:: signoff7.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff6 (release 2.0)
     - signoff7 (release 3.0)
   * - Die
     - 1,923.84 x 1,330.56 um
     - 1,600.32 x 1,598.94 um
   * - Setup, slow corner with OCV
     - +0.880 ns
     - +0.641 ns
   * - Hold, slow / fast corner
     - +0.290 / +0.064 ns
     - +0.313 / +0.094 ns
   * - Setup, shift
     - +6.728 ns
     - +6.663 ns
   * - Power on the workload run (clock trees)
     - 40.329 mW (7.41)
     - 40.811 mW (7.50)
   * - Placed cells, cell area
     - 46,078, 761,081 um2 (1,176 and 19,737 um2 of spares)
     - 46,392, 763,514 um2 (1,312 and 22,020 um2 of spares)
   * - Clock skew, port skew, clock slew
     - 0.231, 0.082 ns, 96 ps
     - 0.284, 0.151 ns, 97 ps
   * - Static drop, VDD / VSS
     - 0.847 / 0.937 mV (0.078%)
     - 0.956 / 0.535 mV (0.080%)
   * - Current density, worst ratio
     - 0.291
     - 0.337
   * - Wire length
     - 3.05 m
     - 3.38 m

The port skew is set by ``gen_station[0].u_station_mem.rdata_q[6]``, the
capture flop of S0's read bit 6, at 1.770 ns against the port registers'
mean of 1.619 ns at the slow corner. The same flop is the late end of the
clock tree (1.858 ns in a timing session of the routed DEF with sign-off's
parasitics), and the lockup latch ``scan_lockup_2`` is the early end
(1.621 ns), as a lockup latch was in release 2.0. The capture flops stand
at the mouths of the channels, at the edge of the register tree, where
release 2.0 left them to the placer. Sign-off leaves the SRAM clock pins
out of both skews. On the routed layout (``make sram-clocks``, the flow's
extraction) they arrive at 1.321 ns (S0 and S1), 1.256 ns (S2), 1.258 ns
(S3) and 1.298 ns (road table), 0.41, 0.41, 0.47, 0.47 and 0.43 ns ahead
of the register mean of 1.729 ns there.

The layout holds 725 hold delay cells (``scripts/cell_origins.py``), 8,417
um2: 93 on the station BIST ports, 274 from flops into the station SRAMs,
78 on the road table BIST ports, 121 from flops into the road table, 128
from other ports into flops and 31 elsewhere, against 832 in release 2.0.
Hold at the fast corner by path class, from sign-off's extraction (``make
hold-gap`` on the same layout):

.. list-table::
   :header-rows: 1

   * - Path class
     - Worst hold, fast corner
   * - Scan shift
     - +0.094 ns
   * - Ports into flops
     - +0.108 ns
   * - Ports into the SRAMs
     - +0.121 ns
   * - Register to register
     - +0.140 ns
   * - Flops into the SRAMs
     - +0.143 ns
   * - SRAM outputs into flops
     - +1.586 ns

Release 2.0's worst fast-corner hold was +0.064 ns, on the other ports.
Every class now keeps at least 0.09 ns.

Not checked by this run: crosstalk, signal electromigration, dynamic
drop, scan capture timing and the density of a filled block.
