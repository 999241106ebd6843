release5: release run of release 2.0
====================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release``, then ``make views
THREADS=4 SIGNOFF_RUN=release5``, on a clean checkout of ``5003b69``
with an empty build cache, took 44 minutes. The recipe rebuilt release
1.3 from its commit (and releases 1.2 and 1.1 inside it), all equal to
the released layouts, laid out release 2.0, ran sign-off with the release
bars and every own check, then wrote the views and read them back::

   PASS  frozen       4 of 4 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fedaia_tof: 31 passed; not applicable: rebuilt, levels, faults

   layout-checks: PASS   final-checks: PASS   clock-leaves-cases: PASS   own-sims: PASS
   final-sims: PASS      pin-table: PASS      pin-table-cases: PASS      spares-cases: PASS
   current-density: PASS spares-check: PASS

The record of signoff6 was compared and matched, and the GDS is
signoff6's (SHA-256 ``0b85fd1516e3...``).

Views
-----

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
     - commit 5003b69, run release5, verdict PASS, the DEF that sign-off read

Against the abstract of release 1.3 (release4), compared pin by pin:

- the same 707 pins, each with the same layer and shape (the frozen check
  holds the same against release 1.3's DEF);
- the same obstructions, one rectangle over the whole block on each of
  Metal1 to Metal5 and TopMetal1;
- new antenna figures on 618 of the 666 pins that carry them, since the
  nets behind the pins are laid out afresh.

The hand-off constraints count from ``clk_core``'s mean arrival of
1.693 ns (reference ``gen_lane[1].u_fit_lane.mult_first_q``) and
``pclk``'s 0.440 ns (``u_apb_slave.wdata_hold_q[15]``), against 1.677
and 0.437 ns in release 1.3.

Clock insertion in the Liberty models (rising edge, first entry of each
table, ns), with release 1.3's in brackets:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min
     - ``clk_core`` max
     - ``pclk`` min
     - ``pclk`` max
   * - slow
     - 1.194 (1.215)
     - 1.717 (1.869)
     - 0.351 (0.359)
     - 0.377 (0.376)
   * - typ
     - 0.780 (0.783)
     - 1.120 (1.186)
     - 0.224 (0.230)
     - 0.242 (0.243)
   * - fast
     - 0.546 (0.529)
     - 0.770 (0.790)
     - 0.155 (0.161)
     - 0.169 (0.172)

The ``clk_core`` maximum fell by 0.15 ns at the slow corner, because no
register now hangs behind a ``buf_2`` trunk buffer or a spare-mux leaf.
Not compared with release 1.3: the GDS, netlist, SPEF and the arcs of the
models, which all change with a new layout.
