release4: release run of release 1.3
====================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release``, then ``make views
THREADS=4 SIGNOFF_RUN=release4``, on a clean checkout of ``1a719fe`` with a
build cache of its own, with sign-off 1.6d. The run rebuilt release 1.2
from ``3266600`` (and release 1.1 from ``ac07c33`` inside it), and both
rebuilds equalled the released layouts::

   release-1.1: build/release-1.1/final.def equals the released layout
   release-1.2: build/release-1.2/final.def equals the released layout

It then ran the metal-only ECO, the whole sign-off with the release bars,
which accept no pending item, and every own check. The own checks now run
after the sign-off's verdict within the same recipe.

Sign-off
--------

The verdict was ``SIGNOFF FAIL`` on equiv alone, the item that is pending
in signoff5 with a ``tool:`` reason (and tried again in equiv6). Under the
release bars the item is an error rather than open::

   ERROR equiv        5 of 6 items passed, 1975 s
           error registers: 125 of 6119 registers' next states are undecided:
           gen_lane[0].u_fit_lane.mult_offset_q[0], ... and 120 more
   PASS  frozen       6 of 6 items passed, 230 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fedaia_tof (not signed off): 30 passed; failed: equiv; not applicable: rebuilt, levels, faults

The record of signoff5 was compared and matched, and the figures are
signoff5's: setup +0.590 ns, hold +0.118 ns (fast) and +0.264 ns (slow),
power 39.844 mW, nets routed again 52, cells added, removed, moved and
resized 0, clock skew 0.451 ns, port skew 0.269 ns. The GDS has SHA-256
``99d698fa8b9a...``, as in signoff5.

The own checks that followed, as the recipe printed them::

   layout-checks: PASS
   final-checks: PASS
   equiv-final: PASS
   own-sims: PASS
   final-sims: PASS
   eco-route-cases: PASS
   spares-cases: PASS
   current-density: PASS
   spares-check: FAIL, listed in signoff/pending

Bench
-----

The bench passed 13 of 13 items, with latency 69 and loop 41 cycles. The
random runs printed the share of fitted candidates that the t0 window
term alone rejected in each mode::

   seed 1: OUTSIDE 0: 14 of 52 fitted candidates rejected by the t0 window term alone (26.9%)
           OUTSIDE 1: 20 of 43 fitted candidates rejected by the t0 window term alone (46.5%)
   seed 2: OUTSIDE 0: 15 of 67 fitted candidates rejected by the t0 window term alone (22.4%)
           OUTSIDE 1: 8 of 24 fitted candidates rejected by the t0 window term alone (33.3%)

The bench of ``5f760d3`` printed 26.1% and 58.6% for seed 1, and 32.0%
and 17.6% for seed 2. The shares moved when the strengthened bench of
``1fe6415`` added road-table accesses to the random bursts, which changes
the random draws that follow.

Views
-----

``make views`` wrote every view, one corner to a session, and read each
back:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Timing views against the flat block, slow and fast
     - every port group within 7 ps (bound 30 ps)
   * - GDS outline and pins
     - outline equals the LEF size, 707 of 707 pins labelled in their LEF rectangles
   * - Antenna figures of the abstract
     - 666 pins, every figure matches the DEF
   * - Hand-off constraints, func and shift
     - each read back clean, 2,122 commands equal to the project's file read with the library
   * - Bad inputs of the view checks
     - 7, 11 and 4 seen to fail
   * - Manifest
     - commit 1a719fe, run release4, verdict FAIL, the DEF that sign-off read

Against the views of release3 (release 1.2), the abstract, the bit-slice
report and the constraints were compared with diff, and the clock
insertion read from both sets of Liberty models. The GDS, netlist, SPEF
and the rest of the models change with the ECO and were not compared.

- The abstract (``fedaia_tof.lef``, SHA-256 ``7f8ee963c1fa...``) is the
  same file byte for byte: outline, pins, obstructions and every antenna
  figure. None of the 52 nets routed again is a port's net.
- The bit-slice report is the same but for the path of its register
  table: 2,080 of 2,080 lane registers at 0.000 um.
- The hand-off constraints differ only in the mean clock arrivals and the
  reference registers nearest them: ``clk_core`` 1.676 to 1.677 ns, now
  ``gen_lane[0].u_fit_lane.resid_magnitude_q[29]``; ``pclk`` 0.436 to
  0.437 ns, now ``u_apb_slave.u_ack_sync.meta_q``. The budgets are the
  same.
- Clock insertion in the Liberty models (rising edge, zero input
  transition, ns):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``pclk`` min
     - ``pclk`` max
   * - slow
     - 1.215 (1.215)
     - 1.869 (1.871)
     - 0.359 (0.359)
     - 0.376 (0.375)
   * - typ
     - 0.783 (0.783)
     - 1.186 (1.192)
     - 0.230 (0.230)
     - 0.243 (0.243)
   * - fast
     - 0.529 (0.528)
     - 0.790 (0.795)
     - 0.161 (0.161)
     - 0.172 (0.171)

Release 1.2's figures are in brackets. The ``clk_core`` maximum is 2 to 6
ps lower; which path sets it was not traced.

Density
-------

``make density`` in the same checkout, on the release 1.3 GDS: the kit's
density deck alone gave the same global densities as on release 1.2's
GDS to a tenth of a percent (Activ 33.85%, Metal1 26.89%, Metal2 16.80%,
Metal3 19.66%, Metal4 20.48%, Metal5 10.64%, TopMetal1 11.85%). The block
has no fill, so the metal layers stay under the kit's minimums, as the
integration notes say.
