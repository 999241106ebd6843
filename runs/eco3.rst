eco3: the OUTSIDE mode as a metal-only ECO on release 1.2
==========================================================

These runs made release 1.3's change on release 1.2's routed layout,
rebuilt with ``make release-1.2`` (routed DEF md5 96c895eb..., the released
one). Studies s1 to s3 tried the patch and the clock leaves with the
router's incremental mode, which moves neighbouring wires, only to judge
timing and clock figures. Runs eco3a to eco3f ran ``make eco THREADS=4`` on
the working tree (about 40 s for the three stages) with every other net
held. Figures marked "flow" are the ECO timing stage's, on the flow's
extraction; the others are the sign-off command's, run with ``--only`` on
the ECO's DEF.

Studies s1 to s3: patch and clock leaves
----------------------------------------

With the XOR at the last gate of the window term, result bit 31 lost 0.34
ns on estimated wires. A spare mux as a buffer after ``eco_t0_g196``, a
``nor3_1`` that drove 45 fF through 375 um in 0.78 ns, won back 0.3 ns, and
s1 routed at +0.458 ns (flow). The clock leaves were tried three ways:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Study
     - Clock figures
     - Outcome
   * - s1: six registers on one spare mux
     - skew 0.473 ns, port skew 0.255 ns, clock slew 248 ps at typical
     - fails the 150 ps slew limit at those six pins
   * - s2: groups of one or two on spare XORs
     - XOR leaves at 2.05 and 2.22 ns (flow), after the late end
     - XORs are not used as leaves
   * - s3: at most three registers a mux
     - skew 0.455 ns, port skew 0.279 ns, slew 122 ps
     - kept

eco3a: first run with held nets
-------------------------------

The scratch routing stopped before routing::

   [ERROR DRT-0073] No access point for spare_11_16_mux2/X (sg13g2_mux2_1). 2 pins have none

The outputs of the spares had no net in release 1.2, and held Metal2 wires
of other nets ran over them. Stage ``16_metal`` now routes every net whose
Metal1 or Metal2 lies within 0.4 um of a used spare's output again too (14
nets).

eco3b: access freed
-------------------

52 nets routed with no violation, and every other net kept its wires
(``def_wiring_diff.py``: exactly the 52 listed nets differ). Setup +0.528
ns (flow). The late clock end moved from 2.03 to 2.16 ns (flow): routed
again beside held wires, ``clknet_3_3_0_clk_core`` (1,250 um) rose from
0.243 to 0.340 pF, which delays its whole branch. Changed clock nets now
take the tree's non-default rule.

eco3c: clock nets with the non-default rule
-------------------------------------------

The sign-off command, ``--only clocks,slack``::

   PASS  slack        39 of 39 items passed
   figures: setup_slack_ns=0.59011 hold_slack_ns=0.11901
   clock_skew_ns 0.540, port_skew_ns 0.363
   port_skew/func/slow_1p08V_125C/clk_core 0.36285 ns (at most 0.5), u_road_mem.rdata_q[8]$_DFF_P_/CLK at 2.035, mean 1.672

With its rule, ``clknet_3_3_0_clk_core`` took 1,481 um instead of 1,234 um,
and the road table's registers at the end of it arrived 0.085 ns later.
``--only equiv,rtl,frozen,structure,electrical`` passed frozen, structure
and electrical and failed one register in both proofs::

   fail registers: 1 of 6119 registers' next states differ from the synthesised netlist: u_regs.rdata_q[16]

The read-back mux had its inputs the wrong way round: ``eco_t0_n019`` is
the inverse of the window patch's NAND of the read select, so it is high
on a read of T0_MAX. The two mux inputs were swapped (eco3f).

eco3d: stubs trimmed, leaves kept off the trunk
-----------------------------------------------

A net that only loses pins now keeps its wires, and ``eco_trim.py`` takes
off the stub to each lost pin. The mux of ``t0_min_q[8]``, ``[0]`` and
``[1]`` moved from ``clknet_3_3_0_clk_core`` to ``clknet_4_13__f_clk_core``,
so that the trunk only loses ``t0_min_q[8]``. The first try trimmed the
tie nets as well and stopped on spare inputs (``No access point for
spare_10_18_mux2/A0``), because a tie net's Metal2 runs over the inputs it
frees; tie nets are routed again since. Then the 210 um from
``clkbuf_4_13__f_clk_core`` to the mux made that leaf the late end at 2.08
ns (flow).

eco3e: the last leaf from clknet_4_15__f
----------------------------------------

The mux takes ``clknet_4_15__f_clk_core``, 60 um away (2.05 ns, flow). The
sign-off command, ``--only clocks,slack``::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.590017 hold_slack_ns=0.118182
   clock_skew_ns 0.451, port_skew_ns 0.269, clock_slew_ps 116.6

eco3f: read-back fixed
----------------------

The swapped read-back mux. ``--only equiv,rtl,frozen,structure,electrical,crossings``
passed rtl, frozen, structure, crossings and electrical::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  rtl          7 of 7 items passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (signoff4)
     - eco3c
     - eco3e
   * - Setup, slow corner
     - +0.624 ns
     - +0.590 ns
     - +0.590 ns
   * - Hold, fast corner
     - +0.088 ns
     - +0.119 ns
     - +0.118 ns
   * - Clock skew
     - 0.503 ns
     - 0.540 ns
     - 0.451 ns
   * - Port skew
     - 0.280 ns
     - 0.363 ns
     - 0.269 ns
   * - Nets routed again
     - 745
     - 52
     - 52

Not run in these runs: the bench, DRC, LVS, drop and power, which the
whole sign-off run covers.

place4: the full flow of the new RTL
------------------------------------

The full flow still takes the release 1.3 RTL through placement, as CI
runs it: 42,947 cells, 57.5% utilization and +0.47 ns of setup on
estimated wires after detailed placement (+0.10 ns for the release 1.2
RTL in place3). The equivalence check proved the placed netlist equal to
the RTL (``EQUIVALENT``), the early sign-off passed lock, constrained,
exceptions and sdc, and the floorplan, scan and reset checks passed.

bench3: mutant draws beyond the default
---------------------------------------

The default mutant draw of the sign-off command caught 100% of all and of
control-logic mutants, but no mutant of that draw fell on the new logic.
Six faults planted by hand in copies of the RTL (the mode never written,
the decision ignoring it, no reset, the mode a cycle late, bit 16 reading
0, the mode taken from bit 15) each failed at least one run. Other draws
(``--only mutants --seed N``) showed survivors in units that release 1.3
does not touch, and the bench was strengthened for them.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Draw
     - All / control, bench of release 1.2's checks
     - All / control, strengthened bench
   * - default
     - 100% / 100%
     - 100% / 100%
   * - seed 2
     - 83.3% / 85% (fails)
     - 96.7% / 85%
   * - seed 3
     - 76.7% / 85% (fails)
     - 86.7% / 85%
   * - seed 4
     - passes / 70%
     - 96.7% / 75%
   * - seed 5
     - 76.7% / 65% (both fail)
     - 90% / 85%

The survivors left change no output that the specification defines: a
clock gate that runs more often, lane and gather flags without a reset
whose input reset holds at 0, one of four identical scrubber schedules
that are ORed, the fitted flag that always equals a lane's valid
combination, reloads of the same constant, the order of scrub visits,
``apb_prdata`` while ``apb_pready`` is low, and ``bist_st_dout`` outside
BIST. Bench 13 of 13, coverage 99.4% lines and branches.
