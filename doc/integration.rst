Fedaia-TOF integration notes
============================

Fedaia-TOF is delivered to the chip as one hard block, ``fedaia_tof``, in
IHP SG13G2. It takes the four station hit links on its west edge, the
candidates from the sector coincidence logic and its results on its east
edge, and APB, the SRAM BIST buses, scan, clocks and resets on its north
edge. Its five SRAM macros are inside the block, and the chip's BIST
controller reaches them through the block's ports. The behaviour at every
port is fixed in the interface specification (Fedaia-TOF interface), and
the floorplan and budgets behind these notes are derived in the design
plan (Fedaia-TOF design plan).

Hand-off views
--------------

Release 3.0 lays out release 1.3's RTL, as signed off in release 2.0, in
the chip's new square slot, so the chip takes every view again: new base
layers and metal masks, a new outline and new pin places. Only the ports
stay, with their names and directions, which sign-off's frozen check holds
against release 2.0's routed DEF. The release 3.0 abstract is 1,600.32 x
1,598.94 um (release 2.0: 1,923.84 x 1,330.56 um). It has the same 707
pins, 705 signal pins and the two supply nets, every one in a new place
(section Pins and layers), and its obstructions are one rectangle over the
whole block on each of Metal1 to Metal5 and TopMetal1. The antenna
figures, the timing models, the parasitics and the reference registers of
the constraints are new as well. What the chip must take again:

* the outline and every pin place, for the slot, the pin assignment of the
  neighbouring blocks and the chip's routes to the pins;
* the supply straps, which now run at new x positions (section Power);
* the antenna figures of every pin, for the chip's antenna check;
* the timing models and parasitics, and the reference registers of the
  hand-off constraints, for chip timing;
* the GDS, for the chip's DRC, LVS and fill.

Release 3.1 lays the block out again from RTL that mends three faults of
release 3.0, with release 3.0's outline, ports, pin places, supply straps
and obstructions. Against release 3.0 the chip takes the GDS, the netlist,
the timing models, the parasitics and the abstract's antenna figures
again. The view figures below that name release 3.0 come from release
3.0's views (release6). No release run has written release 3.1's views
yet, so they were not measured again.

``make views`` writes the views below into ``build/views/`` from the routed
block (``build/pnr/final.def``, ``final.gds`` and ``final.v``), and then
runs the read-back checks of the next section. ``MANIFEST.tsv`` lists every
file with its size and SHA-256. Its header names the commit that the views
were built from (marked ``-dirty`` when the checkout had changes), the
sign-off run given as ``SIGNOFF_RUN``, and that run's verdict with whether
it read the same DEF. Check the hashes before you use a view.

The GDS is written without time stamps and with the library named
``fedaia_tof``, so a rebuild of the same layout gives the same file byte for
byte, and its hash in the manifest names the layout. Release 1.0 was handed
off with a GDS that still carried the time of writing (SHA-256 beginning
``2c6427178f5c``). A rebuild of that layout now gives ``c86577f04232``, and
the two files differ only in the library name and the time stamps.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - File
     - Contents
     - How it is made
   * - ``fedaia_tof.gds``
     - The routed block with the SRAM macros merged in
     - Copy of the routed GDS
   * - ``fedaia_tof.lef``
     - Outline, signal pins with their antenna figures, supply pins on TopMetal1, obstructions up to TopMetal1
     - Abstract of the routed block, its antenna figures checked against the routed DEF and the kit's cell and SRAM LEFs
   * - ``fedaia_tof.v``
     - Gate-level netlist with the scan chains stitched
     - Copy of the routed netlist
   * - ``fedaia_tof_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - Timing model at each corner, clock insertion included
     - One corner to a session, from the functional constraints without the port drivers
   * - ``fedaia_tof_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - Parasitics of the routed block
     - Extracted in the corner's session with the platform's single model, so all three hold the nominal wiring
   * - ``fedaia_tof_func.sdc``, ``fedaia_tof_shift.sdc``
     - The block's constraints for each mode
     - The project's constraints with the port-budget reference resolved on the routed block
   * - ``bitslice.tcl``, ``bitslice_sites.tsv``, ``bitslice_registers.tsv``, ``bitslice_report.txt``
     - The bit-slice placement script, its site and register tables, and each register's distance from its site after routing
     - Copies, and the report run on the routed DEF

Each corner's SPEF is extracted as the block's sign-off extracts it: the
kit's extraction rules with the technology LEF's via resistance, and the
nominal capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one.

Constraints
^^^^^^^^^^^

The project's constraints count every port budget from the mean clock
arrival at the block's registers, which a Tcl library of the sign-off
environment works out on the loaded layout. The hand-off copies do not need
that library. Each port delay names, with ``-reference_pin``, the register
clock pin whose arrival was nearest the mean at the slow corner, and every
clock is propagated. The header of each file gives the mean arrival of each
clock and its reference register (``clk_core`` 1.624 ns at
``gen_lane[1].u_fit_lane.resid_magnitude_q[21]``, ``pclk`` 0.458 ns at
``u_apb_slave.prdata_q[18]`` in release 3.0, against 1.693 and 0.440 ns in
release 2.0). The reference pins are inside the block, so a chip session that
reads the block flat must prefix them with the block's instance path. Use
``fedaia_tof_func.sdc`` for functional timing and ``fedaia_tof_shift.sdc``
for scan shift, at block level or flat in the chip. With the Liberty
models the port budgets below apply instead, as the next section shows.
Each copy is read back in a session without the library, and the build
fails unless it reads without a warning and gives the same constraints as
the project's file read with the library.

Antenna figures
^^^^^^^^^^^^^^^

Every connected signal pin of the abstract carries its gate area (the sum
over the cell inputs on its net) or its diffusion area (the driving cell's
output, plus the diode where the router added one), the partial metal and
cut areas of the block's own wire, and the block's cumulative ratios. The
abstract writer puts them in, and the views step sums them again from the
routed DEF and the kit's LEFs and fails on any difference. In release 3.0,
398 inputs carry a gate area, from 0.181 to 1.451 um² (``clk_core``,
behind ``sg13g2_buf_16``), and 268 outputs a diffusion area, from 0.707 to
0.709 um². No input carries a diode (release 2.0's ``test_mode`` had one
of 2.015 um²). Where a net climbs through several
layers, the abstract gives one figure a layer, each counting the area
joined up to that layer, and the largest is the net's. The inputs
``hit*_data[31:24]``, ``cand_data[15:10]`` and ``apb_penable`` reach no
cell in the block and carry no figure. Every other input enters through
one buffer or delay cell, except ``scan_en`` and ``test_mode``.

Clock insertion
^^^^^^^^^^^^^^^

The Liberty models give the clock insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core`` and
``pclk``. The table gives the rising edge at the first entry of each table,
in the views of release6 (release 3.0), with release 2.0's (release5) beside them.
``clk_core`` enters at x 1,563 um, at the north-east end of the pins, and
its minimum is 0.10 ns lower at the slow corner than in release 2.0,
because the SRAM branch starts earlier on the tree's root net. Balance the
chip's clock to the block's ``clk_core`` pin against these figures.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` min (ns)
     - ``clk_core`` max (ns)
     - ``pclk`` min (ns)
     - ``pclk`` max (ns)
   * - slow
     - 1.094 (1.194)
     - 1.707 (1.717)
     - 0.361 (0.351)
     - 0.386 (0.377)
   * - typ
     - 0.704 (0.780)
     - 1.083 (1.120)
     - 0.231 (0.224)
     - 0.248 (0.242)
   * - fast
     - 0.492 (0.546)
     - 0.721 (0.770)
     - 0.160 (0.155)
     - 0.173 (0.169)

Checking the views
^^^^^^^^^^^^^^^^^^

``make view-checks`` reads the views back as the chip will use them and
compares them with the routed block. Point it at another folder with
``VIEWS_DIR``. At the slow and fast corners, one session times the routed
block flat from its DEF, the corner's SPEF and the block's constraints. A
second session reads only the technology LEF, the block's LEF and Liberty
model and the cells' Liberty. It places the block in a wrapper that takes
every pin to a port with an ``sg13g2_buf_4`` driver or a 10 fF load, and
applies the port budgets, uncertainty, exceptions and derates. The worst
setup and hold slack of each port group must agree with the flat block
within 30 ps. The layout check reads the GDS with KLayout. The outline on
the boundary layer must equal the LEF size at the LEF origin, and every LEF
pin must have a label of its name on the label layer of its metal, inside
one of its LEF rectangles. ``make view-check-cases`` shows each check
failing on the bad inputs in ``tests/cases/views_*``.

The budgets count from the mean clock arrival at the block's registers,
which the Liberty models do not hold. Their clock tree arcs give only the
earliest and the latest register, and the midpoint of the two is not the
mean. To apply the budgets to a model, add the arrival of the reference
register to each budget. These times run from the clock edge at the input
of the port's ``sg13g2_buf_4`` and are printed by ``make view-checks``;
the table gives them from the views of release6 (release 3.0).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Late (ns)
     - Early (ns)
   * - ``clk_core``
     - slow
     - 1.731
     - 1.516
   * - ``clk_core``
     - fast
     - 0.744
     - 0.643
   * - ``pclk``
     - slow
     - 0.488
     - 0.428
   * - ``pclk``
     - fast
     - 0.207
     - 0.179

Apply your on-chip variation derates to the block's instance as well. The
models' setup and hold arcs already hold the block's 5% derates, which cell
derates leave alone. Their clock-to-output arcs are nominal and need the
derate like any other cell.

The 30 ps tolerance is derived as follows. Both sessions count the budgets
from the same register, so the reference adds nothing, and both apply the
same derates. The flat figures are taken without the credit for the clock
path that the reference register shares with the launching register,
because a register outside the block shares none of it (up to 58 ps at the
slow corner). What remains is the port driver and the tables. The model
gives each pin one capacitance with its wire lumped in, and the driver sees
all of it, where the flat block gives the driver a resistive net. This
makes the ``clk_core`` driver about 10 ps slower. An input whose port drives
a long wire, as ``scan_in[0]`` did to a buffer that placement repair had put
at its chain's first flop, differs by up to 44 ps, which is why every input
gets its buffer at the pin. Reading the tables between their points adds at
most 5 ps. The largest difference measured in the views of release6 (release 3.0) is
8 ps, against 7 ps in release 2.0 and releases 1.1 to 1.3 (18 ps in release
1.0), which leaves room for a changed layout. A model that counts the port drivers into its arcs
differs by 0.18 to 0.31 ns.

.. list-table:: View against flat block, worst slack (ns), views of release6
   :header-rows: 1

   * - Group
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - ``hit*``
     - 1.384 / 1.380
     - 0.303 / 0.308
     - 3.462 / 3.459
     - 0.077 / 0.080
   * - ``cand_*`` inputs
     - 1.162 / 1.157
     - 0.268 / 0.273
     - 2.808 / 2.805
     - 0.089 / 0.093
   * - ``cand_ready``
     - 1.436 / 1.442
     - 1.553 / 1.549
     - 3.005 / 3.010
     - 0.472 / 0.469
   * - ``res_*``
     - 3.168 / 3.174
     - 0.319 / 0.314
     - 3.900 / 3.905
     - 0.079 / 0.076
   * - ``apb_*`` inputs
     - 7.160 / 7.154
     - 0.374 / 0.381
     - 8.721 / 8.718
     - 0.118 / 0.123
   * - ``apb_*`` outputs
     - 8.865 / 8.872
     - 0.415 / 0.410
     - 9.409 / 9.414
     - 0.132 / 0.128
   * - ``bist_*`` inputs
     - 0.687 / 0.682
     - 0.441 / 0.447
     - 2.596 / 2.593
     - 0.093 / 0.097
   * - ``bist_*`` outputs
     - 1.342 / 1.349
     - 0.820 / 0.815
     - 3.271 / 3.275
     - 0.232 / 0.229
   * - ``scan_in``
     - 2.354 / 2.350
     - 0.310 / 0.317
     - 3.301 / 3.298
     - 0.052 / 0.056
   * - ``scan_out``
     - 1.315 / 1.321
     - 0.662 / 0.656
     - 3.260 / 3.264
     - 0.185 / 0.183

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - Hit links 0 and 1 in channel A (die y 990.6 to 1,111.7 um), links 2 and 3 in channel B (y 400.9 to 522.0 um), 1.26 um apart
   * - East
     - ``cand_valid``, ``cand_data``, ``cand_ready``, ``res_valid`` and ``res_data`` at the middle of the edge, 1.26 um apart
   * - North
     - East of the road table only, 0.96 um apart, west to east: ``bist_en`` and the station BIST bus (die x 807.8 to 1,014.2 um), the road-table BIST bus (1,083.4 to 1,277.3), APB with ``pclk`` and ``presetn`` (1,346.4 to 1,425.1), scan (1,494.2 to 1,510.6), then ``clk_core`` and ``rst_core_n`` (1,578.7 and 1,579.7)

Signal pins are on Metal2 to Metal5. The block routes its signals on
Metal1 to Metal5 and has its power grid on Metal5 and TopMetal1. The supply
pins (``VDD`` and ``VSS``) are the TopMetal1 straps, which run north to
south across the whole block. TopMetal2 over the block is left to the chip,
which connects to the supply pins with TopVia2 where its TopMetal2 straps
cross them. The chip may route its own signals over the block on
TopMetal2 only.

Every bus runs in bit order along its edge: from south to north on the
west and east edges, and from west to east on the north edge. No pin sits
above a macro or beside one. ``flow/pins_release_3.0.tsv`` gives every pin's
layer and rectangle in DEF units. The outline is the slot's and will not
grow, so you can place the neighbouring blocks against it.

Power
-----

The supply pins are ``VDD`` and ``VSS``, the TopMetal1 straps, 6 um wide
and 100 um apart for each net, which run north to south across the whole
block. Inside the block the cell rows have Metal1 rails, and each rail
reaches TopMetal1 through a via stack where a strap of its net crosses it.
The SRAM macros' supply pins on Metal4 are joined by Metal5 straps, 4 um
wide every 40 um, which also reach TopMetal1. Land the chip's TopMetal2 on
every TopMetal1 strap of both nets. A strap left unfed passes its current
sideways through the rails, which neither the block's drop analysis nor its
current density check covers.

The block holds its static IR drop to 3% of the supply on each rail,
measured from its TopMetal1 pins. That 3% is the block's share of the
chip's budget, because the drop in the chip's grid and the drop in the
block add. The chip's grid, from the pads to the block's pins, must keep
its own drop within the chip budget minus the block's 3%. The block's
analysis feeds every TopMetal1 strap along its whole length, as if the
chip's TopMetal2 grid reached it everywhere, and measures at most
0.974 mV (0.081%) at the workload's 41.2 mW (sign-off run signoff9,
release 3.1; release 3.0 had 0.956 mV on VDD and 0.535 mV on VSS, and
release 2.0 0.847 and 0.937 mV). In the square
outline the straps start 25 um from the core's west edge (die x 40.36 um)
and alternate every 50 um, 15 of VDD and 16 of VSS, where release 2.0 had
19 and 19 at other x positions. A chip grid that lands on the straps at a coarse
pitch moves part of the drop into the block, so tell the block's owners
before you widen it.

The grid meets the DC current density limits of the technology LEF, read
per um of width for the metals and per cut for the vias. The worst ratio of
current to limit on each layer is given below, from
``scripts/check_current_density.py`` on the drop analysis of signoff9
(release 3.1), the larger of VDD and VSS. Release 3.0 read 0.337 on
Metal1, release 2.0 0.291 on
Metal1, and releases 1.1 to 1.3 read 0.412, where a ``buf_16`` clock leaf
stood at the west end of a rail fed from one side. Each TopMetal1 strap
delivers at most 4.1 mA, well within its limit wherever you feed it, and
one TopVia2 cut (10 mA) can carry it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst part
     - Ratio
   * - Metal1
     - Cell supply pins and rails
     - 0.249
   * - Via1 to Via4
     - Rail via stacks
     - 0.010
   * - Metal2 to Metal4
     - Via stack pads, SRAM supply pins on Metal4
     - 0.061
   * - Metal5
     - Via stack pads and SRAM straps
     - 0.004
   * - TopVia1
     - Rail via stacks
     - 0.006
   * - TopMetal1
     - Strap, all the current that it delivers
     - 0.047

Fill and density
----------------

The block is delivered without metal or active fill, and its density was
not checked against the kit's rules. Density is left to the chip's fill
and the chip's density check. As delivered, the block's GDS has these
global densities (the kit's density deck, run alone by ``make density``
on the release 3.0 GDS of signoff7 and release6):

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit limits
   * - Activ
     - 33.8%
     - 35% to 55%
   * - GatPoly
     - 22.5%
     - at least 15%
   * - Metal1
     - 26.9%
     - 35% to 60%
   * - Metal2
     - 17.1%
     - 35% to 60%
   * - Metal3
     - 20.4%
     - 35% to 60%
   * - Metal4
     - 21.1%
     - 35% to 60%
   * - Metal5
     - 11.3%
     - 35% to 60%
   * - TopMetal1
     - 11.6%
     - 25% to 70%

Your fill must bring every layer into its limits over the block, and must
respect the following:

* Fill no cell or SRAM macro outline. The SRAM macros obstruct Metal1 to
  Metal4 over their whole area and hold their own bit-cell layout, so keep
  fill out of their outlines on every layer up to Metal4.
* Keep fill at the kit's spacing from every wire and pin of the block,
  from Metal1 to TopMetal1, and off the block's pin shapes on the edges.
* Fill adds capacitance to the block's wires, which its timing figures
  do not include. Extract the block with your fill in place for chip
  sign-off.
* TopMetal2 over the block belongs to the chip, for its grid, its signals
  and its fill.

Clock insertion delay, parasitics and timing in these notes are without
fill.

Clocks
------

``clk_core`` runs at 120.24 MHz, three times the crossing rate, and enters
on the north edge, where the block's clock tree starts. The SRAM macros'
BIST clocks are taken from ``clk_core``, so no other clock enters the block
for BIST. ``pclk`` runs at 50 MHz and is asynchronous to ``clk_core``. The
block synchronizes every crossing between the two, and the chip needs no
relation between their phases.

Scan
----

Every flop of the block is a scan flop, 6,162 in all, on eight chains
(signoff9). Chains 0 to 6 are on ``clk_core`` and hold 867 or 868 flops
each. Chain 7 is on ``pclk`` and holds 91. The spare flops are on no chain (section
Spare cells). Chain *n* runs from
``scan_in[n]`` to ``scan_out[n]``, and each scan output is driven by a
buffer beside its pin.
Lockup latches (``sg13g2_dllrq_1``, transparent while the clock is low)
sit on the ``clk_core`` chains where a chain passes from one clock branch
to another, so a chain shifts one bit per flop and none per latch. There
are four (``scan_lockup_0`` to ``scan_lockup_3``, signoff9).
No chain begins or ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - Functional (``func``)
     - 0
     - 0
     - ``clk_core`` 120.24 MHz, ``pclk`` 50 MHz
   * - Scan shift (``shift``)
     - 1
     - 1
     - Both at 25 MHz
   * - Scan capture
     - 0
     - 1
     - Both at 25 MHz

``test_mode`` holds both domains out of reset, whatever ``rst_core_n`` and
``presetn`` do, and puts every clock gate under ``scan_en``, so that every
flop shifts. The reset inputs then only clear the reset synchronizers,
which are on the chains themselves. The block's constraints time shift
only; capture at 25 MHz is covered by the functional timing at
120.24 MHz. The chains were shifted end to end in simulation of the routed
netlist (``make final-sims``).

Spare cells
-----------

The block holds 164 islands of spare cells for metal-only fixes, laid out
before placement on a checkerboard of about 98 um over the standard-cell
rows and kept off the bit-slice register sites and the SRAM capture flops. Each island holds one
``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``,
``sg13g2_mux2_1``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_buf_2``, the kind of
the clock tree's leaf buffers, and two ``sg13g2_tielo``: 1,312 cells and
22,020 um2, counted apart from the logic in the README. Their names begin
with ``spare``, followed by the island's grid row and column and the kind
(``spare_6_8_xor2`` or ``spare_6_8_buf``, for example), so that a
metal-only change can list them. Every spare input is tied low through a
tie cell of its island (nets ``spare_ROW_COLUMN_low0`` and ``low1``), and
every output is open. The spare flop sits in reset without a clock and is
on no scan chain. Spares and their tie nets are dont_touch: clear that on
a spare before you use it.

Every row point lies within 110 um (Manhattan) of a spare of each kind
(``make spares-check``). A clock fix takes the spare buffer of the nearest
island as a new leaf, since every leaf buffer drives up to eight register
clock pins, Liberty's fanout limit. A spare flop taken into use must be put
on a scan chain in the same change.

Resets
------

``rst_core_n`` and ``presetn`` are active low. You can assert them
asynchronously, and the block releases each through a synchronizer in its
own domain, so the chip needs no synchronizer of its own. ``rst_core_n``
also passes through a synchronizer on ``pclk``, where it clears the APB
slave's request to the core. Apart from that request, each reset acts on
its own domain only, and the chip may use either alone. What each reset
does alone, and how APB behaves while the core is in reset, is given in the
specification (section Resets). After a core reset the block clears its
station memories and holds ``cand_ready`` low meanwhile. The road table
keeps its contents through a core reset.

Coincidence logic
-----------------

The candidate interface is a valid and ready handshake. The coincidence
logic must hold ``cand_valid`` and ``cand_data`` while ``cand_ready`` is
low. It must also first offer each candidate, and have it accepted, within
the cycles of its crossing given in the specification (section Candidate
timing). A candidate accepted later loses hits, and one first offered later
can be fitted with hits of a later crossing, as that section describes. The
coincidence logic sits across the die, so the candidate ports carry the
same budget in both directions.

BIST controller
---------------

The chip's BIST controller must run in the ``clk_core`` domain at speed,
because the macros' BIST clocks are ``clk_core``. The four station
memories are tested in parallel on one bus and return their data side by
side on ``bist_st_dout``, station *n* in bits 32n+31 to 32n. The road table
has its own bus. The timing at the ports, from the specification (section
BIST), is as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - First access after ``bist_en`` rises
     - At least three cycles after the cycle in which ``bist_en`` is high
   * - Last access before ``bist_en`` falls
     - At least two cycles before the cycle in which ``bist_en`` is low
   * - Read data
     - Address at the ports in cycle *t*, data on ``bist_st_dout`` or ``bist_rt_dout`` in cycle *t* + 2
   * - Write mask
     - A bit of 1 lets its data bit be written
   * - Functional ports
     - Hits are dropped and counted from the cycle in which ``bist_en`` is high, ``cand_ready`` is low from the next cycle

Accesses in the blocked cycles do not reach the macros. The road table's
contents are undefined after BIST, and software must write it again before
candidates are sent. After ``bist_en`` falls, the block clears the station
memories itself.

Port budgets
------------

Input budgets are the time after the clock edge by which the chip must
present the signal at the block's pin. Output budgets are the time that the
chip's logic and wires need after the block's pin. The minimum delay is
0 ns at every port. Every port is modelled with an ``sg13g2_buf_4`` driver
and a 10 fF load in every mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode
     - Input (ns)
     - Output (ns)
   * - ``hit*``
     - ``clk_core``
     - ``func``
     - 3.3
     -
   * - ``cand_*``
     - ``clk_core``
     - ``func``
     - 4.2
     - 4.2
   * - ``res_*``
     - ``clk_core``
     - ``func``
     -
     - 3.7
   * - ``apb_*``
     - ``pclk``
     - ``func``
     - 10.0
     - 10.0
   * - ``bist_*``
     - ``clk_core``
     - ``func``
     - 4.2
     - 3.7
   * - Every port
     - both, at 25 MHz
     - ``shift``
     - 16.0
     - 16.0

What was not checked
--------------------

The block was signed off with the checks named in the README. The
following were not checked, and are left to the chip or stated as limits
of the hand-off:

* Metal and active fill, and the density rules, as given above.
* Timing in scan capture as a mode of its own. The constraints time
  functional operation and shift. In capture ``test_mode`` is 1 and the
  reset synchronizers are bypassed, and the clocks run at 25 MHz.
* Test patterns. No ATPG was run and no stuck-at coverage is given. The
  chains are shown to shift end to end.
* Crosstalk, dynamic IR drop and signal-net electromigration. Current
  density was checked for the supply grid only, at 105 °C, with cell and
  SRAM supply pins taken at minimum width and without the SRAMs' internal
  grid.
* The drop with your grid. The block's analysis feeds every TopMetal1
  strap along its whole length.
* The typical-corner Liberty model is written like the other two but is
  not read back against the flat block, and the view check compares pin
  labels, not pin shapes, with the abstract.
* Parasitics by corner. The platform has one extraction model, so the
  three SPEF files and the timing behind the models use the same nominal
  wiring.
* Path exceptions in the Liberty models. The model writer leaves out
  exceptions given with ``-to`` or ``-through`` (the clock-domain crossing
  bounds), so a model can only be tighter than the block. Every port group
  agrees with the flat block within 30 ps.
* Antenna rules across the block's edge. The abstract gives the figures
  that your antenna check needs, and the check itself is yours.
