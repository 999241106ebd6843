release1: release 1.0
=====================

Release 1.0 of Fedaia-TOF was built from a clean checkout of commit 5b9efa6
with ``make signoff THREADS=4 SIGNOFF_FLAGS=--release`` and then ``make views
THREADS=4 SIGNOFF_RUN=release1``. The sign-off ran with the release bars,
under which an open item fails, and compared its figures with the record
that signoff2 wrote::

   PASS  lvs          11 of 11 items passed, 808 s
   PASS  drc          3 of 3 items passed, 878 s
   PASS  slack        39 of 39 items passed, 918 s
   PASS  gatesim      16 of 16 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1152 s
   PASS  mutants      2 of 2 items passed, 1165 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=69 bench_loop_cycles=41 synth_cells=37325 die_area_um2=2.5598e+06
            core_area_um2=2.4617e+06 cell_area_um2=7.7479e+05 wire_length_um=3.1345e+06 power_mw=41.518
            period_ns=8.316 setup_slack_ns=0.49819 hold_slack_ns=0.13191
   SIGNOFF PASS fedaia_tof: 30 passed; not applicable: frozen, rebuilt, levels, faults
   check_current_density: PASS, worst ratio 0.292

A first attempt, release0, asked for ``--release`` and ``--record`` in one
run. The sign-off command refused it before any check (``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your
own``). The record was therefore written by signoff2 and committed, and the
release run compared its figures with it. A record run started from a
checkout outside the project's folder was stopped at once, because the
lock could not be compared there (``N/A lock``), and signoff2 was started
again from a checkout beside the project.

The whole ``make signoff`` took 22 minutes at four threads. Every own check
passed before the sign-off: floorplan and scan checks (14 of 14), bit-slice
distances (2,080 of 2,080), reset four-state and scan shift simulations on
the RTL and netlists, and the current density check with its bad inputs
(11 of 11). The routed DEF equals signoff2's, so every figure of the README
and the integration notes holds for the release.

``make views`` then wrote the hand-off views and read them back. The
manifest names commit 5b9efa6 without changes in the checkout, run
release1 and its verdict PASS, and confirms that sign-off read the same
DEF::

   timing views: PASS slow, every group within 0.030 ns of the flat block
   timing views: PASS fast, every group within 0.030 ns of the flat block
   layout views: 707 of 707 pins labelled inside their LEF rectangles
   layout views: PASS
   view cases 7 passed, antenna cases 11 passed, constraint cases 4 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - View
     - Bytes
     - SHA-256 (first 12)
   * - ``fedaia_tof.gds``
     - 60,233,686
     - 2c6427178f5c
   * - ``fedaia_tof.lef``
     - 356,952
     - f31d1343fd50
   * - ``fedaia_tof.v``
     - 9,719,416
     - 5b059919bfe6
   * - ``fedaia_tof_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 2,214,739, 2,251,395, 2,257,926
     - eacd35e01340, 6a3b7c67e54a, fe55817586dc
   * - ``fedaia_tof_func.sdc``, ``fedaia_tof_shift.sdc``
     - 6,008, 3,561
     - 03505d3487c7, 78d6f3a22eb0

Nothing is open in ``signoff/pending``. The limits of the hand-off that
were not checked are listed in the integration notes (section What was
not checked).
