lanes1: fit lanes kept through synthesis, against the flat synthesis
=====================================================================

The RTL and layout scripts of commit ``bcc928b`` were taken through
``make synth place cts THREADS=4`` twice, each in a build cache of its own:
once with the flat synthesis that the layout uses, and once with
``LANE_SYNTHESIS=kept``. The kept variant keeps ``tof_fit_lane`` with the
ports of its text and builds it once, from its own text, for both lanes.
The netlist is still one flat module, and every lane cell carries the lane
path, so the bit-slice script finds the same register names. The placed DEF
has them as ``gen_lane\[0\].u_fit_lane.mult_offset_q\[0\]$_DFF_P_`` beside
lane gates such as ``gen_lane\[0\].u_fit_lane._05732_``.

The question was whether a functional change outside the lanes leaves the
lane gates as they are, so that sign-off's equivalence proof can decide them
after an ECO. Release 1.3's two-line change rebuilt the lane multipliers in
the flat synthesis.

Lane cells across releases
--------------------------

The RTL of releases 1.1 (``ac07c33``) and 1.2 (``3266600``) was put in place
of ``rtl/`` in copies of this tree and synthesized with the same scripts,
flat and kept. ``make lane-cone`` counts the fan-in cone of lane 0's
``mult_offset_q`` (64 registers, back to registers, macros and ports) and,
given two netlists, compares the cells of each lane by name, master and
connections. The flat counts give the earlier figures again. Those counted
``inv_1`` and ``a21oi_1`` alone, which the table gives in parentheses.

.. list-table::
   :header-rows: 1

   * - Cone of lane 0's ``mult_offset_q``
     - Release 1.1 RTL
     - Release 1.2 RTL
     - HEAD RTL
   * - Flat: cells
     - 1,923
     - 1,921
     - 1,899
   * - Flat: inverters (``inv_1``)
     - 173 (161)
     - 183 (162)
     - 252 (246)
   * - Flat: ``a21oi`` (``a21oi_1``)
     - 129 (125)
     - 140 (123)
     - 180 (179)
   * - Kept: cells
     - 1,955
     - 1,955
     - 1,955
   * - Kept: inverters (``inv_1``)
     - 155 (148)
     - 155 (148)
     - 155 (148)
   * - Kept: ``a21oi`` (``a21oi_1``)
     - 182 (182)
     - 182 (182)
     - 182 (182)

With the lanes kept, each lane has 6,772 cells in all three netlists.
Releases 1.1 and 1.2 give the same cells in both lanes. Against HEAD, 6,771
of 6,772 are the same in each lane, and the one left is the ``or4_1`` of the
lane clock gate's enable, whose inputs from the ports come in another pin
order::

   lane_cone: gen_lane[0].u_fit_lane: 6772 and 6772 cells, 6771 alike, different
   lane_cone: gen_lane[1].u_fit_lane: 6772 and 6772 cells, 6771 alike, different

A first trial built each lane where it stands, with the times of the whole
design. That kept the border but not the cells: the lanes came out at 6,705
and 6,690 cells (release 1.1), 6,698 and 6,709 (release 1.2) and 6,695 and
6,766 (HEAD). That variant was not placed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flat (present)
     - Lanes kept
   * - Synthesized cells, without buffers, registers
     - 37,568, 35,810, 6,119
     - 37,722, 35,893, 6,121
   * - Synthesized cell area, macros apart
     - 592,879 um²
     - 591,889 um²
   * - Each lane, cells and area
     - 6,715 and 6,692, 104,931 and 105,056 um² (``make unit-sizes``)
     - 6,772, 105,102 um²
   * - Synthesis estimate of the clock
     - met by 0.07 ns
     - missed by 1.53 ns (lane 1 ``round_bank_q`` to ``mult_offset_q[14]``)
   * - ``9_detail``: placed cells, cell area
     - 43,060, 720,486 um²
     - 43,184, 719,880 um²
   * - ``9_detail``: worst setup slack, TNS
     - +0.60 ns, 0.00
     - +0.29 ns, 0.00
   * - ``9_detail``: worst lane endpoint, worst ``mult_offset_q``
     - +0.77 ns, +0.91 ns
     - +0.41 ns, +0.53 ns
   * - Tree built, before repair: worst setup slack, TNS
     - +0.31 ns, 0.00
     - -0.74 ns, -24.02 ns
   * - ``10_cts``: worst setup slack, worst lane endpoint
     - +0.84 ns, +0.92 ns
     - +0.63 ns, +0.64 ns
   * - ``10_cts``: worst hold slack, hold cells inserted
     - +0.09 ns, 737
     - +0.04 ns, 895
   * - ``10_cts``: cells, cell area
     - 44,682, 742,090 um²
     - 45,016, 744,105 um²
   * - Layout checks, bit-slice report
     - 14 of 14, 2,080 of 2,080 at 0.000 um
     - 14 of 14, 2,082 of 2,082 at 0.000 um
   * - ``make equiv`` on ``8_scan_stitch.v``
     - not run here
     - equivalent

Slacks are the layout tool's, at the slow corner on placement estimates.
The flat lane figures come from the unit-size synthesis, because the flat
netlist names no lane gate.

The ten worst ``clk_core`` endpoints at ``9_detail``, flat::

   gen_station[2].u_scrubber.addr_q[1]$_DFFE_PP0P_/D    7.73    7.13    0.60 (MET)
   gen_station[2].u_scrubber.addr_q[7]$_DFFE_PP0P_/D    7.73    7.12    0.60 (MET)
   gen_station[2].u_scrubber.addr_q[0]$_DFFE_PP0P_/D    7.73    7.12    0.61 (MET)
   gen_station[3].u_scrubber.addr_q[7]$_DFFE_PP0P_/D    7.73    7.11    0.62 (MET)
   gen_station[2].u_scrubber.addr_q[2]$_DFFE_PP0P_/D    7.73    7.10    0.63 (MET)
   gen_station[2].u_scrubber.addr_q[5]$_DFFE_PP0P_/D    7.73    7.10    0.63 (MET)
   gen_station[3].u_scrubber.addr_q[8]$_DFFE_PP0P_/D    7.73    7.10    0.63 (MET)
   gen_station[3].u_scrubber.addr_q[4]$_DFFE_PP0P_/D    7.73    7.09    0.64 (MET)
   gen_station[3].u_scrubber.addr_q[0]$_DFFE_PP0P_/D    7.71    7.07    0.65 (MET)
   gen_station[3].u_scrubber.addr_q[2]$_DFFE_PP0P_/D    7.73    7.08    0.65 (MET)

and with the lanes kept::

   gen_station[2].u_station_mem.rdata_q[17]$_DFF_P_/D   7.62    7.32    0.29 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[5]$_DFF_P_/D     7.69    7.28    0.41 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[14]$_DFF_P_/D    7.71    7.28    0.43 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[6]$_DFF_P_/D     7.70    7.25    0.44 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[0]$_DFF_P_/D     7.70    7.26    0.45 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[12]$_DFF_P_/D    7.70    7.25    0.45 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[9]$_DFF_P_/D     7.70    7.25    0.45 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[11]$_DFF_P_/D    7.69    7.24    0.45 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[8]$_DFF_P_/D     7.70    7.24    0.46 (MET)
   gen_lane[1].u_fit_lane.chi2_value_q[7]$_DFF_P_/D     7.70    7.24    0.46 (MET)

Cause
-----

Built once from its own text, the lane met the clock on its own wire
estimate. Timed inside the whole block, with longer wires, the multiplier
path missed by 1.53 ns, and synthesis then aimed the rest of the block at
what it could reach instead of at the clock. After placement the lanes meet
again, but their worst paths lose 0.36 ns at placement and 0.28 ns after the
tree, and the chi-square tree of lane 1 becomes the worst lane path. Outside
the lanes, the scrubber address and the gather bank registers came out of
the tree 0.74 ns short before repair (``gen_station[3].u_scrubber.addr_q[3]``
and ``u_gather.bank_icpt_q[498]``), which the repair closed.

Because the one lane module keeps the ports of its text, lane 1 keeps
``keep_bank_q`` and ``chi2_bank_q``, which the decision unit does not read.
Each has a bit-slice site, and the report counts 2,082 registers.

Decision
--------

The lanes stay flat. Release 2.0's setup goal is +0.45 ns, and full4 reached
+0.453 ns after routing (flow extraction) with flat lanes, so the 0.2 to 0.3
ns that the kept lanes lose at placement and after the tree leaves no room
for it. Cell count and area (154 cells more, 990 um² less) and the bit-slice
placement decide nothing either way. On a full layout the flat synthesis
already lets sign-off's proof decide every register (equiv7). The cost stays
with any later functional ECO outside the lanes: its resynthesized reference
rebuilds the lane multipliers as release 1.3's did, and the proof can again
leave them undecided. ``LANE_SYNTHESIS=kept`` builds this trial again.

Not checked
-----------

Routing, sign-off timing, power and the other corners were not run. That
sign-off's proof decides kept lanes after an ECO rests on the identical
cells and was not run. Keeping the lane port times from one run to the next
(``borders.rpt``) was not tried. Each variant was placed once, so the
placement's own spread between runs is not known, and the flat netlist was
not proved in this run (CI proves it on every landing).
