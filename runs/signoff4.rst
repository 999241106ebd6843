signoff4: whole sign-off of release 1.2
=======================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``73241ea``, with a build cache of its own. The run rebuilt release
1.1 from commit ``ac07c33`` (``release-1.1: build/release-1.1/final.def
equals the released layout``), synthesized the new RTL, ran the ECO stages
on release 1.1's routed database, ran the own checks and then the whole
sign-off, which wrote the record ``runs/signoff.csv``. The ECO's routed DEF
has md5 96c895eb... (comments, DATE and VERSION left out), the same as
eco2's on the working tree.

.. image:: signoff4.png

The verdict was ``SIGNOFF OPEN``, with the goal on nets routed again
pending and every other check passed::

   PASS  frozen       5 of 5 items passed, 811 s
   PASS  equiv        6 of 6 items passed, 2554 s
   PASS  rtl          7 of 7 items passed, 2381 s
   PASS  drc          3 of 3 items passed, 2866 s
   PASS  lvs          11 of 11 items passed, 941 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 745 (at most 600) [open: ...]
   SIGNOFF OPEN fedaia_tof (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - signoff3 (release 1.1)
     - signoff4 (release 1.2)
   * - Setup, func, slow corner
     - +0.788 ns
     - +0.624 ns
   * - Hold, slow / fast corner
     - +0.262 / +0.118 ns
     - +0.263 / +0.088 ns
   * - Setup, shift
     - +6.647 ns
     - +6.639 ns
   * - Power, clock trees
     - 39.68 mW, 7.0 mW
     - 39.82 mW, 7.0 mW
   * - Placed cells, cell area
     - 44,771, 741,516 um2
     - 45,713, 758,185 um2
   * - Cells added, moved, removed, resized (from release 1.1)
     -
     - 942, 0, 0, 0
   * - Cells added by the change and its repair, spares apart
     -
     - 151 (goal at most 170)
   * - Nets routed again
     -
     - 745 (goal at most 600, open)
   * - Clock skew, port skew
     - 0.397, 0.220 ns
     - 0.503, 0.280 ns
   * - Static drop, worst current-density ratio
     - 0.75 mV, 0.412
     - 0.74 mV, 0.412
   * - Utilization, routed
     - 58.4%
     - 59.1%

The own checks passed: the floorplan and bit-slice checks on the placed new
RTL and on the ECO layout (chain spread 21), the reset four-state and scan
shift simulations (chain 6 shifts through 878 flops, 6,118 in all), the taps
on release 1.1's netlist and the wrong tap failing, and the current
density check (worst 0.412). ``make spares-check`` failed as listed (worst
reach 130.5 um for the NAND up to 241.7 um for the flop, 0.9% to 5.2% of the
row samples beyond 110 um). The spares' bad inputs were not among this
commit's own checks, because the Makefile read them after the sign-off rule;
``make spares-cases`` run afterwards in the same checkout passed 6 of 6.
