place6: floorplan trials of release 3.0
=======================================

The first layouts of release 3.0 in the square slot were taken to the
global routes (``make build/pnr/11_global.odb THREADS=4``) and judged
there, each from its own checkout and build cache. place6a is the plan's
first arrangement (commit ``bf8c92f``: channel C of 80 um, east strip of
170 um). place6b and place6c each change one thing
that the floorplan review questioned: channel C of 120 um with the station
column 40 um lower, and an east strip of 90 um with the lanes 80 um further
east. place6d (``44ef9b0``) takes place6b's channel and fixes the capture flops
towards the channels' east ends, and place6e (``eb846eb``) adds soft
blockages over the channels' closed ends. place6f repeats place6d with
routability-driven global placement.

.. list-table::
   :header-rows: 1

   * - place6b, channel C 120 um
     - place6c, east strip 90 um
     - place6e, soft blockages
   * - .. image:: place6b.png
     - .. image:: place6c.png
     - .. image:: place6e.png

Results
-------

Setup slack is at the slow corner with ideal clocks after detailed
placement, and with the tree on the global routes after repair. The
overflow is the total of the router's final congestion report
(``GRT-0096``) after the repairs on the global routes.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Run
     - Setup, ``9_detail``
     - Setup, ``11_global``
     - Hold, ``11_global``
     - Overflow
     - Wire (mm)
   * - place6a, plan
     - +0.53
     - +0.42
     - +0.09
     - 1,923
     - 4.32
   * - place6b, channel C 120 um
     - -1.46
     - +0.55
     - +0.11
     - 1,141
     - 4.31
   * - place6c, east strip 90 um
     - -0.60
     - tree stage stopped
     -
     -
     -
   * - place6d, capture flops towards the mouths
     - -0.09
     - +0.85
     - +0.09
     - 1,530
     -
   * - place6e, soft blockages
     - +0.21
     - +0.74
     - +0.08
     - 5
     - 4.35

Two places overflowed in place6a. Channel C's east mouth (die x 600 to
800, y 1,300 to 1,500) carried about 790 tracks over its capacity, since
every road-table net leaves the channel there. The die margin west of S1
and S2 (x 0 to 100, y 500 to 1,000) carried about 1,160: the placer had
filled the west halves of channels A and B with gather logic that reads
more than one station, and the nets between the two channels, which cannot
cross a macro on Metal2 or Metal4, ran round the column's west side.
Nets such as ``_19494_`` (driver at x 288, y 986, loads at y 1,035 and 521)
show it.

A channel C of 120 um took the mouth's overflow down to about 100 tracks
(place6b) and is kept. Its ideal-clock slack after detailed placement fell
on a single path from ``cand_valid`` to ``u_gather.cand_ready_q``, which
repair after the tree recovered (+0.55 ns on the global routes).

The 90 um east strip made the lanes' own paths slower (``const_weight_q``
to ``chi2_value_q`` at -0.60 ns), and the tree stage stopped when S3's
branch arrived 0.06 ns after its aim. The strip stays at 170 um.

Fixing each capture flop as far east as its pin's 64 fF allows (place6d,
250 um of wire) improved slack but left the west-side overflow: gather
logic still came to the channels' west ends. Routability-driven placement
(place6f) saw no congestion in its own estimate, which does not follow the
detour round the column (its most congested 1% at 1.145 of the target), and
gave the same placement as place6d, so it was stopped after detailed
placement. Soft blockages over the parts of channels A, B and C farther
than 340 um from their east mouths (place6e) removed the overflow: 5 tracks
on the global routes, with setup at +0.74 ns and the wire 1% longer than
place6a's. The soft blockages are kept.

The reviewer's point that the east strip is larger than its flops need
stands as a finding. The strip holds more than its flops after placement,
because the placer spreads the gather into it.

Not checked in these runs: detailed routing and sign-off, which follow on
place6e's settings.
