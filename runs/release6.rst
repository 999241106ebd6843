release6: release run of release 3.0
====================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release``, then ``make views
THREADS=4 SIGNOFF_RUN=release6``, on a clean checkout of ``fe251fa``
with an empty build cache, took 86 minutes. The recipe rebuilt release
2.0 from its commit, equal to the released layout, laid out release 3.0,
ran sign-off with the release bars and every own check, then wrote the
views and read them back::

   PASS  equiv        6 of 6 items passed
   PASS  frozen       1 of 1 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fedaia_tof: 31 passed; not applicable: rebuilt, levels, faults

   layout-checks: PASS      final-checks: PASS     floorplan-cases: PASS
   clock-leaves-cases: PASS own-sims: PASS         final-sims: PASS
   pin-table: PASS          pin-table-cases: PASS  spares-cases: PASS
   current-density: PASS    spares-check: PASS

The record of signoff7 was compared and matched, and the routed DEF and
the GDS are signoff7's. The views are those that the integration notes
describe.

Views
-----

Every view was written again and read back. The timing views agree with
the flat block within 8 ps at both corners, every layout view
check passed, and each view check failed on its bad inputs. The abstract
is 1,600.32 x 1,598.94 um with 707 pins, 398 inputs carrying a gate area
and 268 outputs a diffusion area, and one obstruction a layer on Metal1 to
Metal5 and TopMetal1 (integration notes, section Hand-off views). The GDS
has SHA-256 ``26d0e5d277d8...``.

Not checked by this run: crosstalk, signal electromigration, dynamic
drop, scan capture timing and the density of a filled block.
