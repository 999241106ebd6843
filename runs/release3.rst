release3: release run of release 1.2
====================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--release``, then ``make views
THREADS=4 SIGNOFF_RUN=release3``, on a clean checkout of the release commit
``3266600``, with a build cache of its own. The run rebuilt release 1.1
from ``ac07c33`` (``release-1.1: build/release-1.1/final.def equals the
released layout``), ran the ECO and the own checks, and ran the whole
sign-off with the release bars, which accept no pending item.

The verdict was ``SIGNOFF FAIL`` on the nets goal alone, the item that is
pending in signoff4. The record of signoff4 was compared and matched::

   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 745 (at most 600) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fedaia_tof (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The ECO's routed DEF (md5 96c895eb...) and GDS (SHA-256 55ab870f5074...)
are the same as signoff4's and eco2's, so the figures are signoff4's. The
make recipe stops at the sign-off's failure, so the current density and
spare checks were run afterwards in the same checkout: current density
passed (worst ratio 0.412, 11 bad inputs failing), and the spare reach
failed as listed.

``make views`` wrote every view and read it back:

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
   * - Bad inputs of the view checks
     - 7, 11 and 4 seen to fail
   * - Manifest
     - commit 3266600, run release3, verdict FAIL, the DEF that sign-off read
