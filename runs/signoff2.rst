signoff2: whole sign-off after the grid change
==============================================

This run signs off the layout without the east-west Metal5 straps, with the
new testbench and with the project's new own checks. It was made from a
clean checkout of commit e67dd96 with ``make signoff THREADS=4
SIGNOFF_FLAGS=--record``, which rebuilt synthesis and every layout stage,
ran the project's own checks, then the sign-off command and the current
density check. The whole run took 37 minutes at four threads::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 869 s
   PASS  slack        39 of 39 items passed, 1063 s
   PASS  ir           2 of 2 items passed, 1549 s
   PASS  gatesim      16 of 16 items passed, 1820 s
   PASS  mutants      2 of 2 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 2038 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fedaia_tof: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_current_density: PASS, worst ratio 0.292

The record check is not applicable because this run wrote
``runs/signoff.csv``. The own checks that ran first all passed: the
floorplan, scan and bit-slice checks on the placed and routed layout
(2,080 of 2,080 lane registers placed by the script, all at 0.000 um from
their sites), the reset four-state simulations on the RTL and the
synthesized, placed and routed netlists, the scan shift through all eight
chains on the placed and routed netlists, and the current density check
with its eleven bad inputs. The DEF equals the one built in the working
checkout (the same hash with dates and version lines left out).

Runs before it
--------------

Two runs on the same rebuilt layout came first, from the working checkout.
quick1 (``--only slack,electrical,clocks``) showed that removing the straps
left timing met (setup +0.498 ns, hold +0.132 ns), so the whole sign-off
followed. full1, a whole sign-off with the testbench still being changed,
ended in ``SIGNOFF PASS`` (30 passed, the record check included) and gave
the same layout figures as signoff2. Its drop analysis was the first on
which the current density check ran on the new grid (worst ratio 0.292).
Neither run is the sign-off, because the testbench was not yet committed.

Changes since signoff1
----------------------

* The east-west Metal5 straps were removed (run record em1). They carried
  no current, and the routing over the cell rows changed with them gone.
* The testbench measures the loop figure as a ceiling over 81-combination
  candidates only, and checks the reset release cycles and ``test_mode``
  (run record bench1).
* The bit-slice step counts every lane register, and the report fails on
  any left to the placer.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff1
     - signoff2
   * - Worst setup slack, func, slow / typical / fast (ns)
     - +0.573 / +1.846 / +2.568
     - +0.498 / +1.802 / +2.542
   * - Worst hold slack, slow / typical / fast (ns)
     - +0.265 / +0.166 / +0.110
     - +0.350 / +0.213 / +0.132
   * - Worst setup slack, shift, slow (ns)
     - +6.798
     - +6.792
   * - Clock skew, port skew, clock slew
     - 0.292 ns, 0.141 ns, 58 ps
     - 0.184 ns, 0.086 ns, 64 ps
   * - Power on the workload run
     - 41.9 mW
     - 41.5 mW (clock 8.3 mW, macros 4.3 mW)
   * - Static drop, VDD and VSS
     - 1.12 mV, 0.094%
     - 0.90 mV, 0.075%
   * - Worst current density ratio
     - 0.297 (em1)
     - 0.292, rails 0.146
   * - Cells placed, cell area, utilization
     - 48,573, 775,950 um², 59.8%
     - 48,635, 774,791 um², 59.7%
   * - Wire length, vias
     - 3.11 m, 372,663
     - 3.13 m, 375,797
   * - Mutants caught, all and control
     - 93.3%, 95.0%
     - 100%, 100%
   * - Lines and branches covered
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - Loop and latency (cycles)
     - 41, 69
     - 41 (exact mean 41.000), 69

The worst setup path still runs from ``bist_st_bm[22]`` into station memory
S3, and the worst hold path from ``bist_rt_bm[8]`` into the road table,
both port budgets into an SRAM. The drop fell from 1.12 to 0.90 mV while
the power fell by 1%, and the cause was not analysed. The removed straps
carried no current, and the power changed with the workload run of the new
testbench. The drop is fed at every TopMetal1 strap, so it leaves out the
chip grid's own drop.

Cells added in layout
---------------------

The layout has 48,635 placed cells against 37,330 from synthesis (37,325
without the macros, as sign-off counts). ``scripts/cell_origins.py``
compares the routed netlist with the synthesized one and sorts every cell
by the step that made it. Repair removed or merged 2,663 synthesis cells
and added 13,973::

   origin                                       cells
   synthesis                                    34662
   timing repair buffers                         6798
   hold delay cells                              4152
   clock tree                                     964
   electrical repair buffers                      625
   port buffers                                   590
   tie cells for unused reset and set pins        409
   timing repair gate remaps                      409
   antenna diodes                                  22
   scan lockup latches and ties                     4
   placed cells (no fill)                       48635

Three nets take most of the timing repair buffers: ``scan_en`` (1,162),
the single constant that synthesis ties to the reset pins of every flop
without a reset (1,111, a buffer tree for the fanout limit of 8), and the
hit-select control of the gather (623). The hold delay cells are mostly on
scan data inputs (3,071 of 4,152), where a chain runs from one flop
straight into the next. The broadcast of road coefficients and hit
products to both lanes is not a large share: 833 repair buffers serve the
hit-select control and the road coefficient and alignment registers that
feed every lane. The release history (Fedaia-TOF release history, section Cells added in
layout) gives these figures, and the plan (Fedaia-TOF design plan, section
Size by unit) each unit's synthesized size.

Not checked
-----------

Metal and active fill and the density rules are left to the chip. The
kit's density deck, run alone on this GDS (``make density``), gives every
metal below its minimum (Metal1 27.1%, Metal5 11.0%, TopMetal1 11.9%), as a block without
fill must. Capture in scan is not timed as a mode of its own. Signal-net
electromigration and dynamic drop were not analysed.
