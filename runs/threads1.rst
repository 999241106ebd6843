threads1: release 3.0 laid out at two, three and four threads
=============================================================

``make finish THREADS=2`` and ``make finish THREADS=3``, each on a clean
clone of commit ``3e286c1`` with an empty build cache of its own, ran
beside the sign-off run signoff8 (``make signoff THREADS=4`` on the same
commit), which builds the same layout at four threads. They took 343 s and
357 s from the netlist to the routed GDS. The commits after ``e2b7c76``
change comments of the layout settings and of the routed hold stage, but
no setting or command.

Every result is the same at the three thread counts, and the same as
signoff7's, which ran at four threads on ``e2b7c76``. The DEF's md5 is taken
without its comment, DATE and VERSION lines, as ``make release-N`` takes it.

.. list-table::
   :header-rows: 1

   * - Result
     - 2 threads
     - 3 threads
     - 4 threads (signoff8)
     - signoff7
   * - Synthesized netlist, md5
     - ``af81d5f05065309a...``
     - the same
     - the same
     - the same
   * - Detailed placement (``9_detail.def``), md5
     - ``82fadc00d48df097...``
     - the same
     - the same
     - the same
   * - Routed DEF (``final.def``), md5
     - ``07601271965aaabe...``
     - the same
     - the same
     - the same
   * - GDS, SHA-256
     - ``26d0e5d277d87d82...``
     - the same
     - the same
     - the same

This shows the Makefile's statement that thread counts 2, 3 and 4 give
the same routed DEF on release 3.0. Other counts were not run, and runs
side by side at a fixed count were not compared with runs alone.
