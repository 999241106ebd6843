route2: input buffers after stitching
=====================================

route1 failed the port-buffer item of the electrical check. The clock tree
step now buffers every input that still meets logic directly, which added
nine buffers (``rst_core_n`` and the scan inputs). The layout went through
the same steps as route1 otherwise.

Sign-off
--------

Slack and clocks passed again, and ``--only placement,macros,grid,routing,antenna``
passed on this layout, with no marker from the router's checker::

   figures: period_ns=8.316 setup_slack_ns=0.49588 hold_slack_ns=0.005548
   figures: die_area_um2=2.5604e+06 core_area_um2=2.4623e+06 cell_area_um2=7.5088e+05 wire_length_um=3.0697e+06

Two electrical items still failed::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer2894/Y 312.1 fF (at most 300)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n

The buffer on ``rst_core_n`` was one that placement repair had added, so the
clock tree step left it in place, and timing repair then removed it as a
buffer of its own making. ``rebuffer2894`` is an ``sg13g2_inv_1`` that hold
repair left driving a long wire to a delay cell, and the extracted wire
came out 4% over the limit that the estimate had met.

Fix
---

Every input buffer, new or found, is now kept from later repairs
(``set_dont_touch``). Design repair runs once more after hold repair, in the
clock tree step and on the global routes, and both calls keep 15% of the
slew and capacitance limits in hand for routing (route3).

.. list-table::
   :header-rows: 1

   * - Figure
     - route1
     - route2
   * - Worst setup slack, sign-off (ns)
     - +0.476
     - +0.496
   * - Worst hold slack, sign-off (ns)
     - +0.019
     - +0.006
   * - Ports without a buffer
     - 6
     - 1
   * - Pins over their capacitance limit
     - 0
     - 1
   * - Router violations
     - 0
     - 0
   * - Cell area (um²)
     - 746,816
     - 750,880
