trial1, layout1 and layout2: the first release 2.0 layouts
===========================================================

Three runs took the merged flow to a routed layout and judged it with
sign-off before the record run.

trial1 (commit ``f7e0930``, the spare islands and the pin table, SRAMs
still on taps of the register tree) ran the whole sign-off. Every check
passed but three::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_road_mem.u_macro/A_DOUT[40] 66.34 fF (at most 64)
   FAIL  goals        5 of 6 items passed
           fail cell_area_um2: 7.661e+05 (at most 7.6256e+05)
   FAIL  record       16 of 17 items passed
           fail setup_slack_ns: 0.83532, recorded as 0.59002 (within 0.166)

The record fails by design until the new layout is recorded. The road
table's read bit 40 drove a wire to its capture register past the SRAM
pin's 64 fF, and the cell area held 1,034 hold delay cells.

layout1 (commit ``a5b6e07``, with the SRAM clock branch merged) is the
first layout with every release 2.0 change. Sign-off's slack, electrical,
clock and power checks passed on it, and the road table's pin was back
under its limit. Its cell area missed the goal by 27 um2 (762,592 against
762,565), the first of the attempts on that goal.

The clock runs had shown that the global-route repair left routed writes
into the SRAMs 0.10 to 0.16 ns past the 0.02 ns that the routed hold stage
needs, because the SRAM class took 0.15 ns there. layout2 (commit
``3abffa0``) gives that class the register margin of 0.05 ns on the global
routes and leaves the rest to the routed stage, which then repaired 229
cells and routed 410 nets again with no violation left.

.. list-table::
   :header-rows: 1

   * - Figure
     - trial1
     - layout1
     - layout2
   * - Cell area, spares included (flow)
     - 766,105 um2
     - 762,592 um2
     - 761,081 um2
   * - Setup, slow corner (sign-off)
     - +0.835 ns
     - +0.822 ns
     - +0.880 ns
   * - Hold, fast / slow corner (sign-off)
     - +0.100 / +0.304 ns
     - +0.109 / +0.324 ns
     - +0.064 / +0.290 ns
   * - Power on the workload run (clock trees)
     - 39.99 mW (7.07)
     - 40.37 mW (7.41)
     - 40.33 mW (7.41)
   * - Clock skew, port skew, clock slew
     - 0.355, 0.201 ns, 98 ps
     - 0.220, 0.086 ns, 96 ps
     - 0.231, 0.082 ns, 96 ps
   * - Road table ``A_DOUT[40]`` load
     - 66.34 fF, over
     - under 64 fF
     - under 64 fF

Neither layout1 nor layout2 warned of crosstalk in its repairs (no
RSZ-9971, the warning that release 1.2's repair gave on ``net3560``).
Not run on layout1 and layout2: DRC, LVS, IR drop and the other checks of
the whole sign-off, which the record run signoff6 made on layout2's flow.
