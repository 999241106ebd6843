holdgap1: hold gap between the flow and sign-off
=================================================

The repairs after the clock tree and on the global routes aim 0.2 ns past
every hold requirement (route9). That margin was raised from 0.1 ns for all
paths to cover a gap seen only on the port paths into the road table, and it
took the hold delay cells to 4,152, of which 3,071 sit on scan data inputs.
This run measures the gap per path class on release 1.0's layout, so that
each class can get the margin that it needs.

How it was measured
-------------------

The sign-off slack check (the command of ``make hold-gap-signoff``) ran on
release 1.0's routed DEF (``SIGNOFF PARTIAL``, slack 39 of 39 items passed, hold
+0.132 ns) and left its extracted SPEF in ``build/signoff/gap``. ``make
hold-gap`` then lists the worst hold path of every endpoint in eight
sessions:

* sign-off: the routed DEF with sign-off's SPEF, one session for each mode
  (func, shift) and corner (slow, fast), in OpenROAD with the libraries
  that sign-off reads;
* after the tree: ``10_cts.odb`` with the placement estimate, both corners in
  one session, as the tree stage reports at its end;
* on the global routes: ``11_global.odb`` with the global-route estimate, as
  the routing stage reports at its end.

The sign-off sessions give sign-off's own figures to within 1 fs at all
14,240 endpoints. Every endpoint of sign-off was matched by pin name in both
flow databases (0 unmatched), since diodes, fill and the later repairs add
no endpoint. The gap is the flow's slack minus sign-off's, so a positive gap
is slack that the flow sees and sign-off does not.

The flow's constraints are the functional ones, with ``scan_en`` held at 0.
The scan data inputs are still timed for hold there, because the kit's scan
flops check ``SCD`` against the clock without a condition: the flow lists all
6,098 of them at both corners. Sign-off's shift mode gives them the same
slack as its functional mode, except behind the four lockup latches. Their
sign-off figures below come from the shift mode.

Results
-------

Hold is set by the fast corner. At the slow corner sign-off's worst hold
slack is +0.350 ns and no flow endpoint is below 0.3 ns, so only the fast
corner is shown. "Near" counts the endpoints with a flow slack under 0.3 ns,
which are the ones a repair with a margin of 0.2 ns works on::

   stage   corner class        endpoints gap_max gap_p99 gap_median near near_gap_max signoff_worst
   cts     fast   register     5727      0.179   0.066   -0.001     4006 0.051        0.196
   cts     fast   scan         6098      0.399   0.035   -0.001     5747 0.064        0.190
   cts     fast   port_sram    743       0.202   0.165    0.002     401  0.107        0.132
   cts     fast   sram_output  192       0.009   0.009   -0.008     0    nan          1.600
   cts     fast   other        1480      0.303   0.256    0.068     424  0.091        0.160
   global  fast   register     5727      0.112   0.033   -0.001     4109 0.029        0.196
   global  fast   scan         6098      0.161   0.021   -0.001     5793 0.042        0.190
   global  fast   port_sram    743       0.212   0.162    0.019     369  0.167        0.132
   global  fast   sram_output  192       0.007   0.006   -0.009     0    nan          1.600
   global  fast   other        1480      0.182   0.157    0.029     493  0.064        0.160

.. list-table::
   :header-rows: 1

   * - Class (fast corner)
     - Endpoints
     - Gap on global routes, max / p99 / median (ns)
     - Largest gap near a repair, tree / global (ns)
     - Sign-off worst (ns)
   * - Register to register
     - 5,727
     - 0.112 / 0.033 / 0.000
     - 0.051 / 0.029
     - +0.196
   * - Scan shift (``SCD``)
     - 6,098
     - 0.161 / 0.021 / 0.000
     - 0.064 / 0.042
     - +0.190
   * - Ports into SRAMs
     - 743
     - 0.212 / 0.162 / 0.019
     - 0.107 / 0.167
     - +0.132
   * - SRAM outputs
     - 192
     - 0.007 / 0.006 / -0.009
     - none near
     - +1.600
   * - Others
     - 1,480
     - 0.182 / 0.157 / 0.029
     - 0.091 / 0.064
     - +0.160

Within the others, the 355 flop paths into SRAM pins carry the largest gap
(0.182 ns at most, 0.064 ns near a repair). Ports into flops, flops into
outputs and the reset removal checks stay under 0.011 ns near a repair.

Cause
-----

The gap sits on paths into the SRAMs. On the worst one, ``bist_st_din[8]``
into station memory S2 at the fast corner, the flow on the global routes
reads +0.665 ns and sign-off +0.452 ns::

   flow   0.168    0.345    0.234    1.528 v rebuffer8829/Y (sg13g2_inv_1)
   flow                              0.689    clock network delay (propagated)
   signoff 0.105   0.227    0.171    1.368 v rebuffer8829/Y (sg13g2_inv_1)
   signoff                           0.613    clock network delay (propagated)

The global-route estimate puts 35 to 60% more capacitance on the long BIST
nets to the four memories than extraction finds, so the data path is
0.222 ns slower in the flow. The SRAM clock arrives 0.076 ns later in the
flow and the register reference 0.038 ns later, and the sharper slew at the
pin raises the SRAM's hold time by 0.028 ns. Together these give the
0.212 ns gap. Between registers the two clocks move together and the gap
stays small.

Proposed margins
----------------

Each margin is the largest gap near a repair, rounded up to the next
0.05 ns. Paths into the SRAMs take the largest gap of the whole class
instead, because its cause (the SRAM clock and the long wires to the
memories) is shared by every path of the class, whatever its slack.

.. list-table::
   :header-rows: 1

   * - Class
     - Now, tree / global (ns)
     - Proposed, tree / global (ns)
   * - Register to register, SRAM outputs
     - 0.20 / 0.20
     - 0.10 / 0.05
   * - Scan shift (``SCD``)
     - 0.20 / 0.20
     - 0.10 / 0.05
   * - Ports into SRAMs
     - 0.20 / 0.20
     - 0.25 / 0.25
   * - Flops into SRAMs
     - 0.20 / 0.20
     - 0.15 / 0.20
   * - Ports into flops, flops into outputs, removal
     - 0.20 / 0.20
     - 0.05 / 0.05

``repair_timing -hold_margin`` takes one value for the whole design, so the
classes need either separate repair passes or a flow-only hold uncertainty on
the SRAM clock pins. That choice belongs to the hold stages and was not made
here.

What a repair on the extracted layout would still not see
---------------------------------------------------------

* The budget reference: the routing stage reads the constraints before any
  estimate, so ``at_mean_arrival`` picked a register (``chi2_first_q`` of
  lane 1) that on the global routes is 0.033 ns early at the slow corner and
  0.005 ns late at the fast one. With both corners in one session, one
  register serves both corners, where sign-off picks one for each. A repair
  should read the constraints after the parasitics and would still be off by
  the spread between corners, a few ps here.
* The libraries: the flow reads the kit's cell Liberty (revision 0.1.4) and
  sign-off the flow platform's (0.1.3). On sign-off's SPEF the kit's views
  give 0.007 ns less hold slack at the median and up to 0.054 ns less at the
  fast corner (0.014 and 0.114 ns at the slow corner). This errs on the safe
  side.
* The timer: on the same SPEF the layout tool reads up to 0.050 ns less hold
  slack than sign-off at 230 output ports and about 200 flops. This also
  errs on the safe side.
* The routing and antenna changes after the last repair, which a repair on
  the routed layout does see but which this comparison lumps into the gap.

Not measured
------------

The typical corner was not compared. The gap was measured on one layout,
release 1.0, whose repairs aimed at 0.2 ns. The proposed margins were not
tried in a new layout, and the decomposition above was made on one path
only.
