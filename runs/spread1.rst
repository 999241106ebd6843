spread1: even-spread density of release 3.0
===========================================

``make place-density DENSITY_DB=...`` read three databases of signoff7's
build (clean checkout of ``e2b7c76``, the layout that signoff7 signs off):
``6_bitslice.odb``, ``7_global.odb`` and ``13_hold.odb``. The run measured
the density that the placer's cells would have if they were spread evenly
over the rows free to them, which the placement density target must stay
above. Release 3.0 had not been measured before; the figures of run place5
came from the floorplan of releases 1.0 to 2.0::

   place_density: /var/cache/.../pnr/6_bitslice.odb
   place_density: rows 1717449 um2, blocked 0 um2, fixed cells 166326 um2, free 1551123 um2
   place_density: 35291 movable cells, 537616 um2, 665680 um2 with 1 site of padding a side
   place_density: even spread 0.347, 0.429 padded, against place_density 0.62
   place_density: /var/cache/.../pnr/7_global.odb
   place_density: rows 1717449 um2, blocked 125371 um2, fixed cells 166326 um2, free 1425752 um2
   place_density: 38329 movable cells, 559485 um2, 698573 um2 with 1 site of padding a side
   place_density: even spread 0.392, 0.490 padded, against place_density 0.62
   place_density: 192 bins of 100 um, cell density median 0.435, 90th percentile 0.516, highest 0.622
   place_density: 22.3% of the free rows in bins under 0.20
   place_density: /var/cache/.../pnr/13_hold.odb
   place_density: rows 1717449 um2, blocked 125371 um2, fixed cells 166326 um2, free 1425752 um2
   place_density: 42808 movable cells, 597188 um2, 752530 um2 with 1 site of padding a side
   place_density: even spread 0.419, 0.528 padded, against place_density 0.62
   place_density: 192 bins of 100 um, cell density median 0.461, 90th percentile 0.557, highest 0.732
   place_density: 21.1% of the free rows in bins under 0.20

.. list-table::
   :header-rows: 1

   * - Figure
     - place5a (release 2.0 floorplan)
     - spread1 (release 3.0)
   * - Even spread after the bit-slice stage, with padding
     - 0.427
     - 0.429
   * - Even spread on the routed layout, with padding
     - 0.483
     - 0.528

The routed figure rose because the soft blockages over the channels'
closed ends (run place6e) take 125,371 um² of rows from the placer, and
the target of 0.62 stays above it with 0.09 to spare. The blocked area is
counted as if no cell could use it, although the blockages are soft.

Not done: no layout at another target was run on release 3.0, so place5's
comparison of 0.50 against 0.62 still rests on the earlier floorplan.
