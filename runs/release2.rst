release2: release run of release 1.1
====================================

The release run was made on a clean checkout of commit ac07c33, with ``make
signoff THREADS=4 SIGNOFF_FLAGS=--release`` and then ``make views
THREADS=4 SIGNOFF_RUN=release2``. It took 29 minutes at four threads. Every
check ran, and the record of signoff3 was compared::

   PASS  frozen       4 of 4 items passed, 760 s
   PASS  slack        39 of 39 items passed, 1063 s
   PASS  drc          3 of 3 items passed, 1199 s
   PASS  lvs          11 of 11 items passed, 1360 s
   FAIL  goals        6 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fedaia_tof (not signed off): 30 passed; failed: goals; not applicable: rebuilt, levels, faults

The release bars allow no open item, so the cell area goal that signoff3
lists as pending (741,516 um² against 735,000, run record area1) fails
here, and the verdict is ``SIGNOFF FAIL`` on that goal alone. Every other
check passed, and the figures equal signoff3's. The release goes out
with that goal open, and the README says so. Because the sign-off command ended with an error, ``make signoff``
stopped before its current density check; signoff3 ran that check on the
same layout (worst ratio 0.412). With the release bars, the DRC check left
out the kit's extra rules, which signoff3 ran with no violation.

``make views`` wrote every view and passed every view check and every bad
input. Each port group of the Liberty models agrees with the flat block
within 7 ps at the slow and fast corners, and the GDS outline and pin
labels match the abstract. The manifest names commit ac07c33, run
release2 and the verdict ``FAIL``, and says that the views were written from
the DEF that sign-off read.

The GDS now repeats byte for byte: signoff3 and release2, two clean
rebuilds, wrote the same file (SHA-256 bd9e11cf1e03...). The routed DEF
equals merge4's and signoff3's, with dates and version lines left out.
