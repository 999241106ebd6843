signoff5: whole sign-off of release 1.3
=======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=4`` on a clean checkout of
commit ``1649bd1``, with an empty build cache. It rebuilt release 1.2 from
its commit (routed DEF equal to the released one), ran the metal-only ECO,
the whole sign-off and then every own check, in 68 minutes.

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  goals        6 of 6 items passed
   OPEN  equiv        5 of 6 items passed
           error registers: 125 of 6119 registers' next states are undecided: gen_lane[0].u_fit_lane.mult_offset_q[0], ...
   PASS  rtl          7 of 7 items passed
   SIGNOFF OPEN fedaia_tof (not signed off): 29 passed; open: equiv

   own checks after the sign-off run:
   layout-checks: PASS
   final-checks: PASS
   equiv-final: PASS
   own-sims: PASS
   final-sims: PASS
   eco-route-cases: PASS
   spares-cases: PASS
   current-density: PASS
   spares-check: FAIL, listed in signoff/pending

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (signoff4)
     - Release 1.3 (signoff5)
   * - Setup / hold, slow corner
     - +0.624 / +0.263 ns
     - +0.590 / +0.264 ns
   * - Hold, fast corner
     - +0.088 ns
     - +0.118 ns
   * - Power on the workload run
     - 39.8 mW
     - 39.8 mW (39.844)
   * - Nets routed again, cells added / moved / resized
     - 745, 942 / 0 / 0
     - 52, 0 / 0 / 0
   * - Clock skew, port skew, clock slew (typical)
     - 0.503, 0.280 ns, 123 ps
     - 0.451, 0.269 ns, 117 ps
   * - Static drop, worst current density ratio
     - 0.74 mV, 0.412
     - 0.745 mV, 0.412
   * - Mutants all / control, coverage lines / branches
     - 100 / 100%, 99.4 / 99.4%
     - 100 / 100%, 99.4 / 99.4%

The equiv item rests on the lanes' multipliers alone: every other register,
port, clock and reset is proved, and the project's proof of the final
netlist against the RTL (``make equiv-final``) passed. It stands in
``signoff/pending`` with a ``tool:`` reason. The record was written to
``runs/signoff.csv``. The layout picture is ``runs/signoff5.png``.

The bench run here predates the strengthened bench of the release commit,
which the release run checks.
