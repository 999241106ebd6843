signoff6: whole sign-off of release 2.0
=======================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``872bb4e``, with an empty build cache, took 57 minutes. It rebuilt
release 1.3 from its commit (routed DEF equal to the released one) for the
frozen table, synthesized and laid out the block (the layout of layout2),
ran the whole sign-off and then every own check. The verdict is
``SIGNOFF PASS``, the first of release 2.0::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       4 of 4 items passed
   PASS  lvs          11 of 11 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7.6108e+05 wire_length_um=3.0521e+06 power_mw=40.329 period_ns=8.316 setup_slack_ns=0.87952 hold_slack_ns=0.06363 ...
   SIGNOFF PASS fedaia_tof: 30 passed; not applicable: rebuilt, levels, faults, record

   layout-checks: PASS        final-checks: PASS      clock-leaves-cases: PASS
   own-sims: PASS             final-sims: PASS        pin-table: PASS
   pin-table-cases: PASS      spares-cases: PASS      current-density: PASS
   spares-check: PASS

.. image:: signoff6.png

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff3 (release 1.1)
     - signoff5 (release 1.3)
     - signoff6 (release 2.0)
   * - Setup, slow corner with OCV
     - +0.788 ns
     - +0.590 ns
     - +0.880 ns
   * - Hold, slow / fast corner
     - +0.262 / +0.118 ns
     - +0.264 / +0.118 ns
     - +0.290 / +0.064 ns
   * - Setup, shift
     - +6.647 ns
     - +6.632 ns
     - +6.728 ns
   * - Power on the workload run (clock trees)
     - 39.7 mW
     - 39.844 mW (7.04)
     - 40.329 mW (7.41)
   * - Placed cells, cell area
     - 44,771, 741,516 um2
     - 45,713, 758,185 um2
     - 46,078, 761,081 um2 (1,176 and 19,737 um2 of spares)
   * - Clock skew, port skew, clock slew
     - 0.397, 0.220 ns
     - 0.451, 0.269 ns, 117 ps
     - 0.231, 0.082 ns, 96 ps
   * - Static drop, VDD / VSS
     - 0.75 mV
     - 0.745 mV
     - 0.847 / 0.937 mV (0.078%)
   * - Current density, worst ratio
     - 0.412
     - 0.412
     - 0.291
   * - Mutants all / control, coverage lines / branches
     - 100 / 100%, 99.4 / 99.3%
     - 100 / 100%, 99.4 / 99.4%
     - 100 / 100%, 99.4 / 99.4%

The clock skew runs from ``scan_lockup_0/GATE_N`` (1.550 ns at the slow
corner, the lockup latch that sign-off times on the falling edge) to
``gen_lane[0].u_fit_lane.op_index_q[2]`` (1.781 ns), and the port skew is
set by ``gen_station[1].u_scrubber.addr_q[3]`` at 1.604 ns against the
mean of 1.686 ns. Sign-off leaves the SRAM clock pins out of both. On the
routed layout (``make sram-clocks``, the flow's extraction) they arrive at
1.389 ns (S0), 1.377 ns (S1), 1.530 ns (S2), 1.533 ns (S3) and 1.404 ns
(road table), 0.41, 0.42, 0.27, 0.27 and 0.40 ns ahead of the register
mean of 1.801 ns there. Both skews are below release 1.1's (0.397 and
0.220 ns) and release 1.3's (0.451 and 0.269 ns). In release 1.1 the ends
were ``scan_lockup_1`` (1.490 ns) and the register unit's sinks behind a
``buf_2`` on a trunk net (1.886 ns, release history, section Release 1.1 clock tree),
and in release 1.3 (release4) ``scan_lockup_1`` (1.493 ns) and
``u_regs.t0_min_q[8]`` on its spare-mux leaf (1.944 ns). A lockup latch
still sets the early end, while the trunk now takes ``buf_4`` and larger
and every register hangs on a leaf, which removed both late ends.

The layout holds 832 hold delay cells (``scripts/cell_origins.py``): 71 on
the station BIST ports, 400 from flops into the station SRAMs, 93 on the
road table BIST ports, 115 from flops into the road table, 114 from other
ports into flops and 39 elsewhere, against 936 in release 1.1. The flow's
logs hold no crosstalk warning of the repair. Not checked by this run:
crosstalk, signal electromigration, dynamic drop, scan capture timing and
the density of a filled block.

``make density`` in the same checkout, on the release 2.0 GDS: Activ
33.87%, GatPoly 22.62%, Metal1 26.92%, Metal2 16.80%, Metal3 20.09%,
Metal4 20.13%, Metal5 10.22% and TopMetal1 11.85%, within half a point of
release 1.3's, since the block has no fill.
