Fedaia-TOF release history
==========================

Fedaia-TOF has been released six times. Release 1.0 laid out the RTL
frozen at 37,330 cells in the chip's first slot, a die of 1,923.84 x
1,330.56 um, and release 1.1 laid the same RTL out again behind the same
abstract with less area and power. Releases 1.2 and 1.3 added the t0 window
and its ``OUTSIDE`` mode as ECOs on the routed layout of the release before
them. Release 2.0 laid release 1.3's RTL out afresh behind that abstract,
and release 3.0 moved it into the chip's new square slot. The design plan
describes release 3.0 as built (Fedaia-TOF design plan).

.. list-table::
   :header-rows: 1
   :widths: 10 12 40 38

   * - Release
     - Commit
     - Whole sign-off (checkout)
     - Release run on the commit
   * - 1.0
     - ``5b9efa6``
     - signoff2 (``e67dd96``), ``SIGNOFF PASS``
     - release1, ``SIGNOFF PASS``
   * - 1.1
     - ``ac07c33``
     - signoff3 (``77f41ee``), ``SIGNOFF OPEN`` on the cell area goal
     - release2, ``SIGNOFF FAIL`` on that goal alone
   * - 1.2
     - ``3266600``
     - signoff4 (``73241ea``), ``SIGNOFF OPEN`` on the goal for nets routed again
     - release3, ``SIGNOFF FAIL`` on that goal alone
   * - 1.3
     - ``1a719fe``
     - signoff5 (``1649bd1``), ``SIGNOFF OPEN`` on equivalence
     - release4, ``SIGNOFF FAIL`` on that item alone
   * - 2.0
     - ``5003b69``
     - signoff6 (``872bb4e``), ``SIGNOFF PASS``
     - release5, ``SIGNOFF PASS``
   * - 3.0
     - ``fe251fa``
     - signoff7 (``e2b7c76``), ``SIGNOFF PASS``
     - release6, ``SIGNOFF PASS``

A release commit is the one that records the whole sign-off run of its
layout, and its release run is ``make signoff`` with the release bars,
then ``make views``, on a clean checkout of that commit. Release 1.3 is the
exception. Its commit follows signoff5's record (``1fe6415``) by three
commits, which change run records, the README and the bench but not the
layout.

.. list-table:: Sign-off figures of each release
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure
     - 1.0 (signoff2)
     - 1.1 (signoff3)
     - 1.2 (signoff4)
     - 1.3 (signoff5)
     - 2.0 (signoff6)
     - 3.0 (signoff7)
   * - Setup, func, slow corner with OCV (ns)
     - +0.498
     - +0.788
     - +0.624
     - +0.590
     - +0.880
     - +0.641
   * - Hold, slow / fast corner (ns)
     - +0.350 / +0.132
     - +0.262 / +0.118
     - +0.263 / +0.088
     - +0.264 / +0.118
     - +0.290 / +0.064
     - +0.313 / +0.094
   * - Power on the workload run (mW)
     - 41.52
     - 39.68
     - 39.82
     - 39.84
     - 40.33
     - 40.81
   * - Cell area, macros apart (um²)
     - 774,791
     - 741,516
     - 758,185
     - 758,185
     - 761,081
     - 763,514
   * - Placed cells
     - 48,635
     - 44,771
     - 45,713
     - 45,713
     - 46,078
     - 46,392
   * - Die (um)
     - 1,923.84 x 1,330.56
     - the same
     - the same
     - the same
     - the same
     - 1,600.32 x 1,598.94

From release 1.2 on, the placed cells and the cell area include the spare
cells and their ties, 791 in releases 1.2 and 1.3, 1,176 in release 2.0 and
1,312 in release 3.0.

You can rebuild releases 1.0 to 2.0 with ``make release-1.0`` to ``make
release-2.0``. Each unpacks an archive of its commit into
``build/release-N/src``, builds it there at four threads with a build cache
of its own (``build/release-N/build``) and without the settings given to the
calling make, and copies the routed DEF to ``build/release-N/final.def``. It
fails unless that DEF, without its comments and its DATE and VERSION lines,
has the md5 of the released layout. An ECO release builds the release before
it with its own commit's recipe, inside its own cache, so ``make
release-1.3`` also rebuilds releases 1.2 and 1.1.

Release 1.0
-----------

Release 1.0 is the first layout of the block, from the RTL frozen at 37,330
synthesized cells with two fit lanes. The whole sign-off signoff2 passed on
a clean checkout of ``e67dd96`` with every own check, and commit
``5b9efa6`` records it. The release run release1 on that commit passed with
the release bars and wrote every hand-off view and read it back. An earlier
attempt, release0, asked for the release bars and the record in one run,
which the sign-off command refuses.

The layout took shape in place0 and place1, which placed the netlist, and
in route1 to route9, which took it to GDS. They set how the SRAM clocks hang
on the tree, the input buffers, the antenna diodes ahead of timing repair
and a hold margin of 0.2 ns. signoff1 was the first whole sign-off, on
route9's layout. Run em1 then added the current density check, bench1 made
the loop figure a ceiling and tested the reset release cycles, and quick1
and full1 came before signoff2. Nothing was left in ``signoff/pending``.
Fill, scan capture timing, signal electromigration and dynamic drop were not
checked. The release GDS carried the time of writing, so a rebuild of the
layout differs from it in the library name and the time stamps alone.

``make release-1.0`` runs ``make finish`` on commit ``5b9efa6`` and compares
``build/pnr/final.def`` with md5 ``7aec2d50978cba3d060a5408abe55d44``.
Release 1.1's frozen table started from this DEF.

Outline
^^^^^^^

The outline was fixed at RTL freeze from the synthesized cells. The
floorplan stage summed 679,210 um² of cells, every flop at the area of its
scan twin, and 695,781 um² of macros, which at 56% asks for 2.455 mm² of
core. The station column sets the height, since four macros of 219.77 um and
two pin channels of about 140 um take 1,159 um before halos. At an aspect of
about 1.46 and whole rows of 3.78 um, the core is 1,893.12 x 1,300.32 um
(3,944 sites by 344 rows), 2.462 mm², for a utilization of 55.9% and an
aspect of 1.456. With margins of 15.36 um at the sides and 15.12 um at the
top and bottom, the die is 1,923.84 x 1,330.56 um, 2,559,785 um², which
became the die area limit of the specification. The routed utilization was
59.7% (signoff2). Releases 1.1 to 2.0 keep this outline.

Floorplan
^^^^^^^^^

Coordinates are in um from the south-west corner of the core.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Region
     - Place
     - Contents
   * - Station column
     - x 0 to 686, full height
     - S0 at the top in R0 with its pins facing south, S1 below it mirrored, and channel A of about 140 um between them. S2 and S3 the same below, with channel B. Hit writers and hold delay cells in the channels
   * - BIST corridor
     - x 686 to about 850
     - Station BIST pins on the north edge, with the buses running down to both channels over the gather's read logic
   * - Road table
     - north edge, x about 850 to 1,635
     - R0, pins facing south toward the gather
   * - Gather
     - x about 686 to 1,100, below the road table
     - Read logic at each channel's mouth, operand banks and hit-select muxes at the height of the lanes
   * - Fit lanes
     - x about 1,100 to 1,700
     - One band per lane, stacked north to south. A bit slice is a fixed group of rows and a pipeline stage a fixed column, west to east
   * - East strip
     - x about 1,700 to 1,850
     - Candidate queue, decision and result register, beside their pins
   * - APB and registers
     - north-east corner
     - APB slave, handshake, registers and counters

Every lane register has a site from the lane's bit-slice map, and 2,080 of
2,080 ended at 0.000 um from their sites (signoff2).

Pins per edge
^^^^^^^^^^^^^

North pins use Metal2 and Metal4 (0.48 um pitch), and east and west pins
Metal3 and Metal5 (0.42 um pitch). The pin placer put at most one pin on
every second track of each layer, within these segments:

.. list-table::
   :header-rows: 1
   :widths: 20 44 10 14 12

   * - Edge segment
     - Pins
     - Count
     - Slots
     - Used
   * - West, channel A
     - Hit links 0 and 1
     - 66
     - 333
     - 20%
   * - West, channel B
     - Hit links 2 and 3
     - 66
     - 333
     - 20%
   * - East
     - Candidates (18) and results (33)
     - 51
     - 3,020
     - 2%
   * - North, x 686 to 850
     - ``bist_en`` and the station BIST bus (215)
     - 216
     - 341
     - 63%
   * - North, x 1,635 to 1,850
     - APB with ``pclk`` and ``presetn`` (83), road-table BIST bus (203), scan (18), ``clk_core`` and ``rst_core_n``
     - 306
     - 447
     - 68%

No pin sits on the north edge above S0 or the road table, because only
Metal5, which runs east to west, crosses a macro. The road table starts at
about x 850 so that the corridor's 216 pins fit. Releases 1.1 to 2.0 keep
every pin where release 1.0 placed it.

Power grid
^^^^^^^^^^

Metal1 rails under the rows meet TopMetal1 straps, 6 um wide every 100 um
for each net with VDD and VSS 50 um apart, which run north to south and are
the block's supply pins. The SRAM supply pins run north to south on Metal4
and are joined by Metal5 straps 4 um wide every 40 um across each macro. At
the workload run's current density (37.3 mW in the standard cells over
1.77 mm²) the drop along a rail would allow a strap pitch of about 2.6 mm,
so the drop did not set the pitch. Metal5 straps running east to west were
tried first, but the grid generator kept them only over the SRAMs, where
they carried no current, and they were removed after signoff1 (run record
em1). The drop is 0.90 mV (0.075%) on each rail, and the worst ratio of
current to the DC limit is 0.292, on the cells' Metal1 supply pins
(signoff2).

Clock tree
^^^^^^^^^^

The ``clk_core`` tree starts at its pin on the north edge. Its leaves were
mostly ``sg13g2_buf_4`` (734 of 767), each with up to eight register clock
pins, at the layout tool's default slew aim. The five SRAM clock pins are
taken off before the tree is built and hung on free-running taps of it,
never behind a clock gate (route8). They led the register mean by 0.33 to
0.43 ns, against a planned 0.4 ns. The trees took 8.32 mW of the 41.5 mW of
the workload run, and sign-off gave a clock skew of 0.184 ns, a port skew of
0.086 ns and a clock slew of 64 ps at typical (signoff2).

Scan
^^^^

Every flop is a scan flop. Seven ``clk_core`` chains of 858 or 859 flops and
one ``pclk`` chain of 88 are stitched by location after the first global
placement, with four lockup latches, and no chain ends on the first stage of
a synchronizer. Synthesis tied the constant pins to one tie cell of each
value, and timing repair buffered that net (1,111 buffers) and ``scan_en``
(1,162). Every hold repair aimed 0.2 ns past the requirement (route9), and
the chains were stitched before the clock tree, so 3,071 of the 4,152 hold
delay cells sat on scan data inputs (signoff2). Release 1.1 replaced all of
this (section Release 1.1 scan).

Release 1.1
-----------

Release 1.1 lays release 1.0's RTL out again behind release 1.0's abstract,
to take back the area and power that the first layout spent on repair. Its
goals were set from release 1.0's misses: at most 45,000 placed cells,
735,000 um² of cells and 41.0 mW on the workload run, and setup at least
+0.45 ns. Sign-off's frozen table started from release 1.0's routed DEF and
kept the outline, the ports and every pin with its order. The changes are:

* constant ties and the ``scan_en`` tree built at stitching, and the chains
  ordered by leaf clock after the tree (section Release 1.1 scan)
* hold margins by path class, and a hold stage on the routed layout
  (section Release 1.1 hold repair)
* clock tree leaves of ``sg13g2_buf_2`` at a slew aim of 160 ps (section
  Release 1.1 clock tree)
* a buffer at the pin of every input whose first buffer lies more than
  40 um away, which took a long ``scan_in`` wire out of the timing views
  (merge4)

Each change was tried alone on release 1.0's flow (ties1, chain1 with
holdgap1, ctsp1) and then merged in merge1 to merge4, of which merge4 was
kept (run record merge1). signoff3 signed off merge4's layout on a clean
checkout of ``77f41ee``, and commit ``ac07c33`` records it. Every check
passed but the cell area goal, so the verdict was ``SIGNOFF OPEN``. The
release run release2 on ``ac07c33`` ended ``SIGNOFF FAIL`` on that goal
alone, because the release bars allow no open item, and wrote every view
and read it back. Its GDS equals signoff3's byte for byte.

The cell area goal stays open with release 1.1, at 741,516 um² against
735,000. Five attempts (area1, area2, tap1, tap2 and place2, run record
area1) each moved the placement enough to lose more than it saved. The rest
lies in the delay cells on the BIST inputs into the station SRAMs (section
SRAM clock lead and BIST delay cells) and in the buffers of timing-driven
placement. Release 2.0 set a goal of its own.

``make release-1.1`` runs ``make finish`` on commit ``ac07c33`` and compares
``build/pnr/final.def`` with md5 ``a5d225d677ace29053ffd287286a7940``. The
routed database of that build is the start of release 1.2's ECO.

Cells added in layout
^^^^^^^^^^^^^^^^^^^^^

Synthesis gives 37,330 cells. Repair removed or merged 2,663 of them in
release 1.0 and 2,692 in release 1.1, and layout added these
(``scripts/cell_origins.py`` on the routed netlists of signoff2 and merge4):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Added in layout
     - Release 1.0
     - Release 1.1
   * - Timing repair buffers
     - 6,798
     - 4,312
   * - Hold delay cells
     - 4,152
     - 936
   * - Constant ties
     - 409
     - 1,145
   * - Scan enable tree
     -
     - 874
   * - Clock tree, both clocks with the SRAM clock buffers
     - 964
     - 937
   * - Port buffers
     - 590
     - 717
   * - Electrical repair buffers
     - 625
     - 672
   * - Timing repair gate remaps
     - 409
     - 536
   * - Antenna diodes and scan lockup latches
     - 26
     - 9
   * - Placed cells
     - 48,635
     - 44,771

In release 1.0 the timing repair buffers served ``scan_en`` (1,162) and
the constant on the reset pins (1,111) besides the logic, and 3,071 hold
delay cells sat on scan data inputs. Release 1.1 builds both nets at
stitching and leaves 6 hold delay cells on scan data inputs. The operand
broadcast to both lanes costs few cells. In release 1.0, 833 repair buffers
served the hit-select control and the road coefficient and alignment
registers that feed every lane.

Release 1.1 scan
^^^^^^^^^^^^^^^^

The scan swap keeps the tie nets and ``scan_en`` whole, and the stitch step
builds both from the placed locations and marks them dont_touch, so that
placement and repair add nothing to them (run record ties1). Each SRAM pin
held constant gets a tie cell of its own outside the macro halo, because
repair splits a tie shared at macro pins. The other constant pins are taken
in order along a Hilbert curve over the die, in runs of at most eight that
also end at a pin more than 80 um from the first, with a tie at each run's
centroid. This gives 1,145 tie cells, 405 of them at SRAM pins, and no
constant net longer than 161 um.

``scan_en`` drives 6,102 SCE pins. Each buffer takes at most eight loads,
grouped along the same curve, and is sized to 75% of its Liberty
capacitance limit with the wire counted as a star at 0.173 fF/um. The tree
has 763 leaf buffers, then 96, 12 and 2, and one buffer at the port, 874 in
all (857 ``sg13g2_buf_1``, 15 ``sg13g2_buf_2`` and 2 ``sg13g2_buf_4``), with a
worst slew of 1.06 ns at the slow corner.

Once the clock tree is built, the tree stage orders each chain again so that
a flop's scan input comes from a flop on the same leaf wherever it can. A
chain keeps its flops, ports, buffers and lockup latches and takes each
clock branch once. Within a branch it visits the nearest leaf next, and a
leaf clocked later than the last one costs 1 um of wire a picosecond
(``scan_late_cost``), because that link needs hold delay. In chain1, 5,253
of the 6,086 links joined flops of one leaf, against 3,210 in stitch order,
with 20% less scan wire.

Release 1.1 hold repair
^^^^^^^^^^^^^^^^^^^^^^^

Run holdgap1 measured on release 1.0's layout, per path class, the gap
between the flow's hold slack (after the tree and on the global routes) and
sign-off's extracted slack. Near a repair at the fast corner it was at most
0.051 ns after the tree and 0.029 ns on the global routes between
registers, 0.064 and 0.042 ns on scan data inputs, and up to 0.212 ns on
paths into the SRAMs, whose long wires the global-route estimate overstates.
Release 1.1 replaces the single 0.2 ns margin with these:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path class
     - After the tree
     - On the global routes
   * - Registers, scan data inputs and SRAM outputs
     - 0.10 ns
     - 0.05 ns
   * - Ports and flops into the SRAMs
     - 0.15 ns
     - 0.15 ns
   * - Other port, output and removal checks
     - 0.05 ns
     - 0.05 ns

The measured gap would ask for 0.25 ns at the ports into the SRAMs, but
those paths carry a 4.2 ns budget against the long hold time of the SRAM
inputs, so their setup and hold share a narrow window. A delay cell added
for hold at the fast corner costs about three times its delay in setup at
the slow corner, and with 0.25 ns the BIST data inputs into S2 and S3 ended
at +0.398 ns of setup (merge1c). The SRAM class therefore takes 0.15 ns,
applied as added hold uncertainty on the SRAM clock pins, because the repair
takes one margin for the whole design.

A last stage, ``13_hold``, adds what the extracted wires still need. It
extracts the routed layout with the flow platform's rules and the technology
LEF's via resistances, scales the capacitance by 1.12 for the slow corner
and 0.88 for the fast one as sign-off does, repairs hold to 0.02 ns, routes
the changed nets again and fails if the router leaves a violation. Its
figures were within 12 ps of sign-off's (chain1). In merge2c it added 22
cells, and setup came back to +0.689 ns with hold at +0.107 ns. Release 2.0
later gave the SRAM class the register margin on the global routes (section
Cell area against the goal).

Release 1.1 clock tree
^^^^^^^^^^^^^^^^^^^^^^

Each leaf buffer drives up to eight register clock pins, the fanout limit of
the cell library, which sign-off holds on clock nets too. The leaf buffer's
internal power outweighs its wire (an ``sg13g2_buf_4`` takes 3.2 uW, as
much as 215 um of leaf wire, and an ``sg13g2_buf_2`` 1.8 uW), so the leaves
take the smallest buffer that meets the slew. Splitting a cluster pays only
above about 290 um of wire, and 99% of release 1.0's clusters stay under
236 um, so no diameter limit is set. The slew aim is 160 ps at the slow
corner, about 96 ps at typical against the limit of 150 ps, which lets an
``sg13g2_buf_2`` drive a full leaf. About 75 ps of added local skew costs no
delay cells beyond those that repair inserts for its margin after the tree.
The trees fell from 8.32 to 7.12 mW on the workload run (run record ctsp1).

The smaller leaves cost the SRAM clocks part of their lead. The tree step
hangs each SRAM on a free-running tap within 500 um that has room for one
more load, and the early taps lie farther out in the new tree. In merge2c
the road table led the register mean by 0.39 ns, S0 and S1 by 0.27 ns and
S2 and S3 by 0.10 ns. Taps 900 um away put the long wire into the SRAM
clock, which then came 0.26 to 0.36 ns late (run record area1).

The tree was traced again for release 1.2's ECO. Sign-off's clock skew rose
from 0.184 ns (signoff2) to 0.397 ns (signoff3), and the port skew from
0.086 to 0.220 ns. At the late end the tree builder had also used an
``sg13g2_buf_2`` on a trunk net. ``clkbuf_2_2_0_clk_core`` drives 571 um of
wire with a slew of 0.315 ns and takes 0.349 ns, and the 298 free-running
sinks below it (227 in ``u_regs`` and 63 ``u_road_mem.rdata_q``) arrive
0.174 ns after the clock mean on average, the latest at 1.886 ns. The early
end is ``scan_lockup_1`` (1.490 ns), a latch that sign-off times on the
falling edge, alone on a leaf of the decision unit's gated branch. Without
the lockup latches the spread is 0.271 ns. The port skew is set by
``bist_rt_dout``, launched by ``u_road_mem.rdata_q`` on the late branch. A
tree without ``buf_2`` on its trunk changes the whole tree, so it was left
to the next full layout (section Clock tree and SRAM branch).

Current density
^^^^^^^^^^^^^^^

The worst current-density ratio of the grid rose from 0.292 (signoff2) to
0.412 (signoff3), on a Metal1 segment at the west end of a VDD rail at
(69.73, 480.06) um. The check judges it as a cell pin, because the drop
analysis joins the rail 0.013 um outside it, so the figure is the rail's
current, 65.8 uA from the 22 cells west of it. The core begins at x = 15 um
and the first VDD strap is at x = 90.36 um, so that part of each rail is fed
from one side. Of that current, 42% is drawn by ``clkbuf_leaf_5_clk_core``,
a ``buf_16`` leaf that draws 27.4 uA where the ``buf_4`` leaves of release
1.0 drew 8.4 uA. Judged as a rail, the segment reads 0.150. A new cell
raises the figure only on a rail end west of x = 90 um, so the ECOs' logic
(x > 1,500 um) and the spares, which draw leakage alone, left it at 0.412 in
releases 1.2 and 1.3.

SRAM clock lead and BIST delay cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM clocks of S2 and S3 lead by 0.11 ns in signoff3, against the
planned 0.4 ns. Traced from their loads, release 1.1's 936 hold delay cells
(11,732 um²) are 164 on the station BIST ports, 337 from flops into the
station SRAMs, 237 on the road table BIST ports, 43 from flops into the
road table, 133 from other ports into flops and 22 elsewhere.

Each 0.1 ns of lead adds 0.1 ns of hold slack and takes 0.1 ns of setup
slack at the slow corner, and adds 0.044 to 0.057 ns of hold slack at the
fast corner, where hold binds. The S2 and S3 BIST pins keep 0.79 ns of
setup slack, so about 0.45 ns of lead is the most that setup allows. A
first-order estimate removes the hold cells nearest the SRAM first,
wherever every SRAM pin below keeps 0.15 ns of hold margin at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clocks
     - BIST ports into station SRAMs
     - Flops into station SRAMs
   * - As built
     - 93 cells, 833 um²
     - 38 cells, 303 um²
   * - S2 and S3 lead 0.4 ns
     - 98 cells, 887 um²
     - 95 to 103 cells, 909 to 1,038 um²
   * - All stations lead 0.4 ns
     - 121 to 130 cells, 1,194 to 1,328 um²
     - 147 to 167 cells, 1,325 to 1,608 um²

A clock branch of their own for S2 and S3 would save about 62 to 70 cells
(0.7k um²) beyond those removable today, and one for all four stations
about 137 to 166 (1.4k to 1.8k um²). The estimate ignores slew changes, the
repair's own margins, placement changes and the branch's buffers, and its
uncertainty is about a third. No case closes the 6,516 um² between 741,516
um² and the goal, and no layout run checked the estimate. Release 2.0 built
the branch, which saved none of these cells (section Clock tree and SRAM
branch).

Release 1.2
-----------

Release 1.2 adds the t0 window (``T0_MIN``, ``T0_MAX`` and the window term of
result bit 31) to the routed release 1.1 layout as an ECO. Sign-off's frozen
table from release 1.1's DEF keeps every release 1.1 cell where it is
besides the outline and pins. The patch goes into free sites, and only new
and changed nets are routed. The release also adds 113 islands of spare
cells, so that a later fix can be made in metal alone.

``make eco`` runs two stages on release 1.1's routed database. ``14_eco``
legalises the new cells with every release 1.1 cell locked, then places the
spares in free sites, and routes again only the nets with a new or moved
pin. ``15_eco_timing`` extracts the layout as sign-off does, with
sign-off's Liberty files, and repairs setup to 0.55 ns and hold to 0.02 ns
on changed paths only. It keeps every release 1.1 cell from the repair and
fails if an untouched path is under either margin.

Runs eco1a to eco1e, eco2, place3 and full3 are in run record eco1.
signoff4 signed off the ECO on a clean checkout of ``73241ea`` with
``SIGNOFF OPEN``, and commit ``3266600`` records it. The release run
release3 on ``3266600`` rebuilt release 1.1 equal to its released layout
and ended ``SIGNOFF FAIL`` on the nets goal alone, with signoff4's DEF,
GDS and figures. It wrote every view and read it back.

Two items stayed open at release, the 745 nets routed again against a goal
of 600 (section Release 1.2 goals) and the reach of the spares (section
Spare cells). The clock skew rose to 0.503 ns (section New registers on the
tree), within sign-off's limit. The repair also warned that switching
neighbours could flip the reset net ``net3560`` (section Crosstalk warning).

``make release-1.2`` runs ``make synth eco`` on commit ``3266600``, which
first rebuilds release 1.1 from ``ac07c33`` inside ``build/release-1.2``,
and compares ``build/eco/final.def`` with md5
``96c895eb65f8592bb84c5a423994e4eb``. That build is the start of release
1.3's ECO.

Window patch
^^^^^^^^^^^^

No tool computes a functional patch, so the patch is a small module
(``eco/t0_window_patch.sv`` in commit ``3266600``) that restates the RTL
change on signals that release 1.1 already has. The new RTL differs from
release 1.1 in the two window registers, the read data and error flag of
their addresses (0x018 and 0x01C) and result bit 31, and in no other next
state. Release 1.1 reads both addresses as 0 with an error, so the next
state of ``rdata_q[9:0]`` needs only an OR with the new register in the
execute state of a read, and the error an AND with the inverse of the new
address decode. Result bit 31 needs the window compare on the limited t0,
which release 1.1 forms only merged with the fitted flag. The patch
therefore takes the difference bits 0 to 8, the sign (bit 18) and two range
terms (bits 17 to 9 all 0, not all 1) from release 1.1's subtraction and
limits t0 itself.

The taps (``eco/t0_window_taps.tsv``) were found by simulating release 1.1's
routed netlist against the RTL's subtraction. ``make eco-taps`` repeats that
on 4,096 states, half of them near the limits, and ``make eco-cases`` shows
a tap on the wrong bit failing. The module is synthesized to the arrivals in
``eco/t0_window_patch.sdc``, and ``scripts/eco_patch.py`` turns its netlist
and the taps into ``eco/t0_window.patch``, which ``make eco-patch`` checks.
The sign and range bits arrive 5.1 to 5.4 ns after the clock, so a first
patch built for area, which limited t0 before the compare, missed setup by
1.9 ns (eco1a). The patch now compares the low bits against the window for
either sign and lets the late bits only select the result.

The patch holds 147 cells, 20 of them registers. Copying the fan-in cones of
the changed registers from the new synthesis would have brought the whole
read multiplexer of ``rdata_q[9:0]`` and the t0 subtraction again. Sign-off's
equivalence check proves the layout against the synthesized new RTL.

New registers on the tree
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 has 120 free leaf sinks, nearly all far from the patch. Each new
flop therefore takes its clock from an ungated ``clk_core`` net with a free
sink, within 700 um, whose arrival lies within 0.45 ns of the mean arrival
of the 39 registers that the patch taps, at least cost (the arrival
difference plus 1 ps a um). Five flops take free leaf sinks, 14 the nets one
level above the leaves (``clknet_4_*__f``, about 0.2 ns earlier) and one
``clknet_3_3_0_clk_core``, 0.42 ns earlier. No clock buffer is added. The
flops are placed beside their clock nets' drivers, and the patch's gates at
the mean of the pins they join.

Each new flop is reset from the reset net of a ``u_regs`` register with a
free sink and takes scan enable from one of three new ``scan_en`` leaf
buffers on the tree's root net. The 20 flops are stitched in order of
distance between ``u_regs.chi2_max_q[12]`` and ``[13]``, so chain 6 holds
878 flops and the chains 6,118. A tap net with no free sink
(``cmd_addr_q[2]``) gets a buffer that takes its farthest load and the
patch's (eco1b). The new sink on ``clknet_3_3_0_clk_core``
(``u_regs.t0_min_q[8]``, 1.447 ns) became the early clock end, and sign-off's
clock skew rose from 0.397 to 0.503 ns (eco2).

Spare cells
^^^^^^^^^^^

A fix should find a spare of each kind within about 110 um of routing
distance. A checkerboard of pitches px and py reaches every point within
(px + py) / 2. A lattice at 110 um that reaches the core's edges and the
channels west of the station SRAMs has 124 points, each moved to the nearest
row. Four islands were added where holes remained beside the macros, and 15
dropped whose row points all have another island in reach, which leaves 113.
Each island holds one ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1`` and two
``sg13g2_tielo``, because an island has 14 inputs and the fanout limit is 8.
A NAND or NOR with its inputs joined serves as an inverter. The 565 spares
and 226 ties are 1.77% of release 1.1's placed cells. Spares are named
``spare_ROW_COLUMN_KIND``. Every spare input is tied low, so the spare flop
sits in reset without a clock, and spares and tie nets are dont_touch.

The spares take free sites after the patch, the widest cell first, nearest
the island's centre within 30 um and 4 rows, a reach that doubles where
nothing fits. Where an island's cells would spread over more than 10 um, its
centre may shift by 15 um. Full rows spread the islands, so the reach was
missed. On the release 1.2 layout ``make spares-check`` gave 130.5 um for
the NAND up to 241.7 um for the flop, with 0.9% to 5.2% of the row samples
beyond 110 um (signoff4). Free sites kept beside each spare spread the
islands further (eco1e).

Release 1.2 goals
^^^^^^^^^^^^^^^^^

The goals were set from an estimate before the first ECO run. It counted
148 cells of the synthesized patch and 20 of repair, 150 new nets of the
patch, 80 release 1.1 nets that gain or lose a pin (51 taps, clock nets,
reset, scan enable and one chain link), 230 tie nets of the spares and 100
nets that the router moves besides, and +0.1 mW for 20 flops and 128 gates.
The goals are at most 170 cells added by the patch and its repair, spares
apart, at most 600 nets routed again, at most 41.0 mW and at least +0.45 ns
of setup.

Release 1.2 met all but the nets goal, with 151 cells. The router moved
about 289 nets besides, about 220 of them beside the spares' tie nets, and
dont_touch does not hold them. Three attempts missed the goal, and sign-off
counted 745 nets on the release layout (run record eco1). Holding every
other net as special wiring was not tried in release 1.2, and release 1.3
used it (section Routing with held nets).

Release 1.3
-----------

Release 1.3 adds the ``OUTSIDE`` mode of the t0 window (bit 16 of
``T0_MAX``) as a metal-only change of the routed release 1.2 layout. The
base layers of release 1.2 were fixed for the chip, so sign-off's frozen
table from release 1.2's DEF also keeps every cell's master, place and
orientation, and the new logic is made from release 1.2's spares by
changing their connections. The same change moves the clock pins of 12
window registers from the nets above the clock leaves to leaf nets.

``make eco`` runs three stages on release 1.2's routed database.
``16_metal`` moves the pins that the patch names and checks that no cell
changed, ``17_route`` routes the changed nets with every other net held, and
``18_timing`` times the result with sign-off's Liberty files and extraction.

Studies eco3s1 to eco3s3, runs eco3a to eco3f, place4 and the mutant draws
of bench3 are in run record eco3. signoff5 signed off the ECO on a clean
checkout of ``1649bd1`` with ``SIGNOFF OPEN``. The release run release4 on
``1a719fe`` rebuilt releases 1.2 and 1.1 equal to their released layouts,
gave signoff5's figures and GDS again and ended ``SIGNOFF FAIL`` on
equivalence alone. Every view was written and read back, and the abstract is
release 1.2's byte for byte. The ECO routed 52 nets again and added, moved
or resized no cell. Clock skew fell from 0.503 to 0.451 ns.

Sign-off's equivalence proof left the 125 ``mult_offset_q`` registers of the
fit lanes undecided. The layout's lanes came from release 1.1's synthesis,
while sign-off proved it against a new flat synthesis of the new RTL, which
had built the lane multipliers differently (section Lane synthesis). The
proof gave up at 50,000 conflicts and with four times the patience (eco3f),
and again with sign-off 1.6d (equiv6). The project's own proof of the final
netlist against the RTL (``make equiv-final``) passed in its stead, and
sign-off's rtl check passed with those registers on random cycles. The item
stood in ``signoff/pending`` as a fault of the tool, so the release bars
failed on it. The spares left also miss their reach (NAND 130, NOR 138, XOR
207, mux 624 and flop 242 um against 110), because full rows spread the
islands and the ECO took the nine muxes round the register unit. Of the
spares, 554 are left.

``make release-1.3`` runs ``make synth eco`` on commit ``1a719fe``, which
rebuilds release 1.2 and, inside it, release 1.1, and compares
``build/eco/final.def`` with md5 ``09891815e092acb39d2848a20f473df1``.
Release 2.0's frozen table started from this DEF.

Outside mode patch
^^^^^^^^^^^^^^^^^^

The new RTL differs from release 1.2 in three next states only: the mode
register, bit 16 of the read data and result bit 31. The patch
(``eco/outside_mode.patch`` in commit ``1a719fe``) restates each on these
nets of release 1.2's routed netlist, found around its window patch:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Release 1.2 net
     - Meaning
   * - ``eco_t0_n097``
     - ``T0_MAX`` write strobe, the inverse of the window patch's NAND of the execute state, a write, the window address decode and address bit 2
   * - ``eco_t0_n019``
     - ``T0_MAX`` read select, high in the execute state of a read of 0x01C
   * - ``_00817_``
     - next state of ``rdata_q[16]``, which release 1.2 gives as 0 on a read of 0x01C
   * - ``eco_t0_n095``
     - the window patch's reject term, a valid check whose t0 lies outside the window
   * - ``net1291``
     - a buffered copy of ``u_decision.check_valid_q``
   * - ``u_regs.cmd_wdata_q[16]``
     - command write data, bit 16

The mode register loads ``cmd_wdata_q[16]`` through a mux while
``eco_t0_n097`` is high. A second mux puts the mode in front of
``rdata_q[16]`` while ``eco_t0_n019`` is high (its inputs were found swapped
in eco3c and put right in eco3f). Release 1.2 merges the valid flag into the
reject term (reject = valid AND NOT inside), so an XOR with the mode alone
would reject candidates in cycles without a valid check. With ``OUTSIDE``
the term is valid AND NOT (inside XOR mode), which equals reject XOR (valid
AND mode). A mux with A0 tied low gives the AND, and an XOR takes the place
of ``eco_t0_n095`` at the last gate's input. The spares hold no AND or XNOR,
so this is the smallest patch that they allow. The patch names every spare
that it takes into use and every pin that it moves, and an input of a used
spare that the function does not need stays on its tie net. Sign-off's
equivalence check proves the result against the synthesized new RTL.

Spares chosen
^^^^^^^^^^^^^

Each spare is the one of its kind nearest the pins it joins. The islands
round the register unit lie about 110 um apart (section Spare cells).

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Spare
     - Role
     - Reason
   * - ``spare_11_17_sdfrbpq``
     - mode register
     - 18 um from ``t0_max_q[9]``, its neighbour on chain 6, in the register unit
   * - ``spare_12_16_mux2``
     - mode load
     - between ``cmd_wdata_q[16]``, the write strobe and the mode register, at most 160 um from each, on a register path with over 6 ns to spare
   * - ``spare_12_18_mux2``
     - read-back
     - 100 um from ``rdata_q[16]``, since the nearer mux is a clock leaf
   * - ``spare_8_18_mux2``, ``spare_8_18_xor2``
     - valid and mode, inversion
     - 36 um from the last gates of the window term, on the critical path
   * - ``spare_10_16_mux2``
     - buffer
     - 17 um from ``eco_t0_g196``, whose output wire to ``eco_t0_g199`` is 375 um long
   * - ``spare_11_17_mux2``, ``spare_10_18_mux2``, ``spare_9_17_mux2``, ``spare_11_16_mux2``, ``spare_11_15_mux2``
     - clock leaves
     - the muxes nearest each group of window registers

Window term timing
^^^^^^^^^^^^^^^^^^

Release 1.2's worst setup path runs from ``u_decision.check_icpt_q[1]``
through the t0 subtraction and the window compare into result bit 31. The
window term arrives there last, so the XOR sits on the critical path
wherever it goes, and it costs 0.28 ns. The same path holds the window
patch's weakest stage, a ``nor3_1`` that drives a 375 um wire (45 fF) in
0.78 ns with a slew of 0.92 ns. The spare mux beside it, with S and A1 tied
low, drives that wire instead.

The ``nor3_1`` (``eco_t0_g196``) then takes 0.257 ns into 9.0 fF in place
of 0.782 ns into 44.9 fF, the mux 0.450 ns, the next gate (``eco_t0_g199``,
``a22oi_1``) 0.245 ns in place of 0.389 ns, and the XOR 0.277 ns. The
arrival at ``res_data_q[31]/D`` moved from 8.808 ns (signoff4) to 8.844 ns
(eco3e), and the slack from +0.624 to +0.590 ns.

Mode register and scan
^^^^^^^^^^^^^^^^^^^^^^

The mode register is clocked from ``eco_clock_leaf_0`` together with
``t0_max_q[9]``, reset from ``net3568`` (the reset net of ``t0_min_q[6]``
and ``[7]``) and takes scan enable from ``eco_scan_enable_2_out``. On chain
6 it sits between ``t0_max_q[9]`` and ``t0_min_q[5]``, so the chain holds
879 flops and the chains 6,119. The shift check and the floorplan check
count a spare flop once its clock leaves the tie net.

Clock leaves of the window registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 hung ``t0_min_q[8]`` on ``clknet_3_3_0_clk_core``, which set the
block's early clock end, and 14 other window registers on the nets one level
above the leaves. Every ``clk_core`` leaf within 500 um of the register unit
drives eight sinks, so no register can move to an existing leaf. Spare muxes
with S and A1 tied low serve as leaf buffers instead, on the sinks that the
moved registers free on the nets above. A mux drives at most three
registers, since six on one mux gave a clock-pin slew of 248 ps at typical
against sign-off's 150 ps (study eco3s1). A spare XOR as a leaf arrived
after the block's late end (eco3s2), so none is used. The mux inputs avoid
``clknet_3_3_0_clk_core`` and ``clknet_4_16__f_clk_core``, which then only
lose a pin and keep their wires. Routed again beside held wires, the former
had picked up 40% more capacitance and made the road table's branch 0.09 ns
later (eco3c).

.. list-table::
   :header-rows: 1
   :widths: 20 28 36 16

   * - Leaf net
     - Driver, from
     - Registers
     - Arrival (eco3e)
   * - ``eco_clock_leaf_0``
     - ``spare_11_17_mux2``, ``clknet_4_12__f``
     - ``t0_max_q[9]``, mode register
     - 1.94 ns
   * - ``eco_clock_leaf_1``
     - ``spare_10_18_mux2``, ``clknet_4_11__f``
     - ``t0_max_q[5]``, ``[8]``
     - 1.94 ns
   * - ``eco_clock_leaf_2``
     - ``spare_9_17_mux2``, ``clknet_4_14__f``
     - ``t0_max_q[4]``, ``[6]``, ``[7]``
     - 2.00 ns
   * - ``eco_clock_leaf_3``
     - ``spare_11_16_mux2``, ``clknet_4_15__f``
     - ``t0_min_q[5]``, ``[6]``, ``[7]``
     - 2.02 ns
   * - ``eco_clock_leaf_4``
     - ``spare_11_15_mux2``, ``clknet_4_15__f``
     - ``t0_min_q[8]``, ``[0]``, ``[1]``
     - 2.05 ns

The arrivals are the ECO timing stage's, at the slow corner on the flow's
extraction, where the register unit's own leaves arrive at 1.95 to 2.05 ns.
``t0_min_q[2]`` to ``[4]`` stay on ``clknet_4_16__f_clk_core``, because the
only mux near them buffers the window term. In sign-off's clock check the
clock skew fell from 0.503 to 0.451 ns and the port skew from 0.280 to
0.269 ns, with a worst clock-pin slew of 117 ps (eco3e).

Routing with held nets
^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's ECO routed 745 nets again because the router moves the wires
of nets beside new ones, dont_touch or not. Release 1.3 routes in a scratch
session instead (``flow/eco_route.tcl`` in commit ``1a719fe``). It reads the
patched DEF, makes every other net special with its wire shapes as special
wires, routes the changed nets and checks the restored layout. Then
``scripts/eco_splice.py`` puts only the changed nets' wiring into the
patched DEF, and ``scripts/def_wiring_diff.py`` fails unless exactly the
changed nets differ from release 1.2's DEF, once after the splice and once
on the final DEF. The first runs added three rules (run record eco3):

* A used spare's output had no net in release 1.2, so other nets' Metal1 and
  Metal2 may run over it and the router found no access point there (eco3a).
  ``16_metal`` routes such nets again too (14 nets).
* A net that only loses pins keeps its wires, and ``scripts/eco_trim.py``
  takes off the stub to each lost pin, back to the first branch. Tie nets are
  routed again all the same, because their Metal2 runs over the spare inputs
  that they free (eco3d).
* Clock nets routed again take the tree's non-default rule (``CTS_NDR_0``),
  because the held wires left no room for the default spacing to keep their
  coupling low (eco3b).

Release 1.3 goals
^^^^^^^^^^^^^^^^^

The estimate counts 38 nets with a changed pin (11 new nets, 10 tie nets
and 17 release 1.2 nets) and 14 nets over a used spare's output, no cell
added, removed, moved or resized, and +0.05 mW for one register and ten
gates. The goals are at most 56 nets routed again, with room for one more
spare in a repair, at most 41.0 mW and at least +0.45 ns of setup. They were
committed after eco3a to eco3c, which found the access and clock rules
above, and before the sign-off runs. Release 1.3 met them with 52 nets.

Release 2.0
-----------

Release 2.0 lays release 1.3's RTL out afresh for the chip's next tape-out,
which opened the base layers again. The chip kept release 1.3's abstract,
so sign-off's frozen table from release 1.3's DEF keeps the outline, the
ports and every pin's layer, shape, place and order, while placement and
the base layers are new. The RTL is unchanged. The layout comes from the
netlist that sign-off reads as the synthesis result, the spare islands are
laid out before global placement, the SRAMs get a clock branch of their own,
and every register hangs on a leaf of one kind.

full4 took release 1.3's RTL through the full flow of release 1.1, and
equiv7, frozen1, full5 and frozen2 followed on it (run record full4). lanes1
kept the lanes flat, spares0 and spares1 laid out the islands, place5a and
place5b judged the placement density, clock1 to clock6 set the SRAM branch
and its leads, and trial1, layout1 and layout2 brought the cell area under
its goal (run record layout1). The whole sign-off signoff6 passed on a clean
checkout of ``872bb4e`` with every own check, and commit ``5003b69`` records
it. The release run release5 on ``5003b69`` rebuilt releases 1.3, 1.2 and
1.1 equal to their released layouts, passed with the release bars, and
wrote every view and read it back. The abstract has release 1.3's pins and
obstructions, with new antenna figures on 618 of its 666 pins. holdgap2
then measured the hold gap on the release layout.

Nothing was left in ``signoff/pending``. Not checked by signoff6:
crosstalk, signal electromigration, dynamic drop, scan capture timing and
the density of a filled block.

``make release-2.0`` runs ``make finish`` on commit ``5003b69``, which
places the pins from its own copy of release 1.3's pin table, and compares
``build/pnr/final.def`` with md5 ``206c224168357dda22444f1d560635ac``. The GDS
of that build is signoff6's and release5's (SHA-256 ``0b85fd1516e3...``).
Release 3.0's frozen table starts from this DEF, so ``make signoff`` builds
it first.

Start and pins
^^^^^^^^^^^^^^

The pin placer of the earlier releases does not give the same places for a
new netlist. On full4 it moved 503 pins and changed the order of 318
(frozen1). The pin stage therefore places every signal pin from a table of
release 1.3's routed DEF (``flow/pins_release_1.3.tsv`` in commit
``5003b69``), which ``make pin-table`` wrote again from the rebuilt release
and compared. With the table the frozen check passed (frozen2, on full5).
The pins lie in the segments of section Pins per edge.

Lane synthesis
^^^^^^^^^^^^^^

The fit lanes are synthesized flat with the rest of the block, and in a flat
synthesis a change anywhere in the RTL draws the lane gates anew. Release
1.3's two-line change outside the lanes rebuilt the lane multipliers. The
fan-in cone of lane 0's ``mult_offset_q`` has 1,923 cells on release 1.1's
RTL and 1,899 on release 1.3's (``make lane-cone``). Release 1.3's ECO
layout kept release 1.1's lanes, so sign-off's proof against the new
synthesis left those registers undecided. Release 2.0's layout comes from
the netlist that sign-off reads, and the proof decides every register in
27 s (equiv7 on full4).

Run lanes1 kept ``tof_fit_lane`` as a module through synthesis
(``LANE_SYNTHESIS=kept``), built once from its own text for both lanes. The
lanes then had the same 6,772 cells on the RTL of releases 1.1 to 1.3, but
the lane, built on its own wire estimate, missed the clock by 1.53 ns when
timed in the block. Its worst endpoint lost 0.36 ns at placement and 0.28 ns
after the tree. The setup goal of +0.45 ns leaves no room for that, because
the flat layout of full4 reached +0.453 ns after routing, so the lanes stay
flat. You should expect undecided lane registers again after a functional
ECO outside the lanes, and plan that ECO's proof for it.

Spare cells at placement
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 lays its spare islands out before global placement, so the
placer works round them and every island keeps its cells together. A fix
should find a spare of each kind within 110 um (Manhattan) of any row
point. The kinds follow from what the ECOs took. Release 1.3 used one flop,
one XOR and nine muxes, five of them as clock leaves because no clock
buffer was spare. A spare leaf buffer drives eight registers, so each island
keeps one mux and gains a buffer of the tree's leaf kind
(``cts_leaf_buffer``).

An island holds one ``sg13g2_sdfrbpq_1`` (one more flop with reset), one
``sg13g2_mux2_1`` (a mux, or an AND or buffer with a tied input), one
``sg13g2_xor2_1``, ``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, one
``sg13g2_buf_2`` as a leaf for up to eight registers, and two
``sg13g2_tielo`` of 8 and 7 loads, because an island has 15 inputs. The 147
islands hold 1,176 cells of 19,737 um², 134.27 um² an island, counted apart
from the logic. An island fills two adjacent rows over 22.56 um, with a free
site on each side of every cell because the legalizer checks the padding of
fixed cells too. Its farthest cell lies 10.29 um from its centre, so the
centres must reach every row point within 99.71 um. A checkerboard of
19 x 14 steps of 99.6 x 92.9 um over the core gives 150 points. Each moves
to the nearest two-row site clear of the macros and halos, the row ends,
the islands already placed and every bit-slice register site with its
padding. Of the 36 points in the lane bands, 12 would put an island over a
register slot and move a row or two into rows that the map leaves empty.
Row points that no centre then reaches get an island of their own (17),
and islands whose row points all have another in reach are dropped (20),
which leaves 147.

The bit-slice stage creates the spares right after it fixes the lane
registers, fixed and dont_touch with their tie nets, so global placement,
repair, the clock tree and legalization treat them as obstacles. A spare
flop is a flop named ``spare_*`` whose clock pin is on its island's tie net.
The stitch step, the scan enable tree and the scan order leave the spare
flops out, so the chains hold the 6,119 flops of the logic. A fix that
takes a spare flop into use moves its clock pin to a leaf net, and the
chain check then expects it on a chain. ``make spares-floorplan`` checks the
reach on the bit-slice DEF, sampling every row every 10 um. The farthest
row point was 98.9 um from a clock leaf buffer up to 106.7 um from a mux
(spares1), and the islands never move afterwards.

Clock tree and SRAM branch
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``clk_core`` and ``pclk`` trees are built with the SRAM clock pins taken
off, and the five SRAMs then get a branch of their own from the root net of
the ``clk_core`` tree, so registers and SRAMs never share a net. Every leaf
is an ``sg13g2_buf_2`` with up to eight register clock pins at the 160 ps
aim, and the trunk takes ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` only,
since a ``buf_2`` on a trunk net set release 1.1's late end. The tree stage
stops before it writes its database if a net that reaches a register clock
pin also drives a buffer or clock gate, if a leaf or trunk net has a driver
of another kind, or if an SRAM clock pin shares a net with a register. In
clock6 it found no breach on 862 leaf nets. Release 1.3's tree fails the
check in 74 places (clock1), and ``make clock-leaves-cases`` shows it
failing on three broken trees.

The branch starts at the output of the tree's root buffer, with
``sg13g2_buf_16`` repeaters at most 400 um apart along routes that turn once
and keep off the macros and their halos. It runs to the road table first,
then to channel A (S0 and S1), and from the road table on to channel B (S2
and S3). Each SRAM has a buffer of its own beside its clock pins, with as
many delay stages ahead of it as its lead needs. The tree stage tunes them
on estimated wires and keeps the earliest arrival at or after the aim, so
that the lead is a bound, and aims 0.07 ns further ahead for what routing
takes (``sram_lead_routing``, clock2 and clock3). A branch from the
``clk_core`` pin lost more to routing and made every register later (clock4
and clock5). In clock6 the branch holds 26 cells (793 um²). The road table
joined the branch, because on a tap its lead had been set by whichever tap
was free (0.57 ns in clock1, past the 0.5 ns window).

The branch did not save the hold delay cells that section SRAM clock lead
and BIST delay cells expected. Rescaled to the routed leads, the estimate
gave 138 to 177 fewer cells into the station SRAMs from clock1 to clock6,
but clock6 has 527 against 519. The repairs before routing pad these paths
to the SRAM class margin on estimated wires, and the global stage alone
added 236 to 524 of them from run to run (clock2 to clock6). The cell area
estimate therefore takes no saving from the branch.

In clock6 the clock skew was 0.214 ns and the port skew 0.091 ns, against
0.397 and 0.220 ns in release 1.1 and 0.451 and 0.269 ns in release 1.3,
whose late ends were the ``buf_2`` trunk buffer and the spare-mux leaves. A
lockup latch is the early end in every release. On the release layout
(signoff6) the clock skew is 0.231 ns, from ``scan_lockup_0/GATE_N`` at 1.550
ns to ``gen_lane[0].u_fit_lane.op_index_q[2]`` at 1.781 ns, and the port
skew 0.082 ns. The SRAM clock pins, which sign-off leaves out of both, lead
the flow's register mean of 1.801 ns by 0.41 (S0), 0.42 (S1), 0.27 (S2),
0.27 (S3) and 0.40 ns (road table), and the layout holds 832 hold delay
cells, 400 of them from flops into the station SRAMs.

Leads
"""""

A lead takes setup from the BIST and write paths into an SRAM and gives it
to its reads and its input hold. Each station's lead is the worst setup
slack into it on a routed layout, less 0.55 ns (the 0.45 ns goal and
0.10 ns to spare), added to that layout's lead. The station BIST buses
reach all four stations and their delay cells sit ahead of the fan-out, so
the hold of the near stations S0 and S1 sets cells that the far S2 and S3
pay for in setup. With S0 and S1 at 0.34 ns the S2 and S3 BIST paths fell
to +0.459 ns (clock4), and with them at 0.45 to 0.52 ns they kept
+0.763 ns (clock3). S0, S1 and the road table therefore take 0.45 ns, the
0.5 ns window less 0.05 ns for routing, and S2 and S3 take 0.30 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 44 28

   * - SRAM
     - Lead
     - Slack it comes from
     - Routed lead (clock6)
   * - S0
     - 0.45 ns
     - BIST +1.292 ns at 0.454 ns (clock3)
     - 0.402 ns
   * - S1
     - 0.45 ns
     - BIST +1.265 ns at 0.515 ns (clock3)
     - 0.415 ns
   * - S2
     - 0.30 ns
     - BIST +0.799 ns at 0.051 ns (clock2)
     - 0.276 ns
   * - S3
     - 0.30 ns
     - BIST +0.798 ns at 0.051 ns (clock2)
     - 0.274 ns
   * - Road table
     - 0.45 ns
     - BIST +1.417 ns at 0.449 ns (clock3)
     - 0.404 ns

Leads are against the mean clock arrival of the ``clk_core`` registers at
the slow corner (1.841 ns routed in clock6). ``make sram-clocks`` prints the
leads and each SRAM's worst slack for your own layout.

Placement density
^^^^^^^^^^^^^^^^^

Global placement fills each bin up to its target density (``place_density``)
and leaves the rest of the rows empty, so the target must lie above the
density of the cells spread evenly over the rows that are free to them.
``make place-density`` computes that from a layout database. The rows cover
1,721,307 um² of the 2,461,662 um² core, and the fixed lane registers take
132,114 um² of them. With each cell's padding, the even spread is 0.427
after the scan swap, 0.441 with the placer's timing repair (its lowest
feasible target) and 0.483 on the routed layout (place5a).

A target of 0.50 spreads the cells over 88% of the free rows. At 0.62 they
fill about 71% and leave a band along the south edge and a strip beside the
east pins nearly empty. Both were laid out in full (run place5). At 0.50 the
routed wire grew by 10% and power by 0.40 mW (40.37 against 39.97 mW), and
sign-off setup fell from +0.568 to +0.458 ns, while the congestion, nearly
all along the north edge where the BIST buses enter, stayed the same. The
target therefore stays at 0.62. You should run ``make place-density`` again
when the cell area changes by more than a few percent, and keep the target
above the routed figure with padding. The spare islands keep about
14.1k um² of rows, which raises each figure by about 0.9% of its value.

Cell area against the goal
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first layout with every change (layout1) held 762,592 um² of cells, 27
um² over the goal. The SRAM branch saved none of the 1.4k um² that the
estimate took off, because the repairs before routing padded the paths into
the SRAMs to their 0.15 ns class margin, and the routed writes into the
SRAMs then ended 0.10 to 0.16 ns past the 0.02 ns that the routed hold stage
aims at. That stage repairs on extracted wires within about 0.01 ns of
sign-off, so release 2.0 gives the SRAM class the register margin of 0.05 ns
on the global routes and keeps 0.15 ns after the tree. In layout2 the routed
stage changed 229 cells where it had changed 6, and the cell area fell to
761,081 um², under the goal, with sign-off setup at +0.880 ns. Fast-corner
hold fell from +0.109 to +0.064 ns with it. holdgap2 measured the gap again
on the release layout, and the routed stage makes up the classes whose gap
exceeds their margin before routing.

Crosstalk warning
^^^^^^^^^^^^^^^^^

Release 1.2's timing repair warned that switching neighbours could flip the
reset net ``net3560``. The repairs of layout1, layout2 and signoff6 give no
such warning. The block's timing still takes no account of crosstalk.

Release 2.0 goals
^^^^^^^^^^^^^^^^^

The goals were set from an estimate before the first release 2.0 layout run
and not moved after it. The estimate starts from release 1.1's layout
(741,516 um², signoff3), adds the window logic and mode register as
synthesized (+2,712 um², 238 cells and 21 flops, from the floorplan's sum of
681,922 against 679,210 um² with scan flops), and takes off the lower end of
section SRAM clock lead and BIST delay cells for the hold cells that the SRAM
branch would save (-1,400 um²). That gives 742,828 um² of logic, and the 147
spare islands add 19,737 um² apart, 762,565 um² in all. The goals are at
most 762,565 um² of cells, at least +0.45 ns of setup at the slow corner and
at most 41.0 mW on the workload run. Full layouts of one RTL had varied by
about 10k um² (740.7k to 751.4k), so the cell area goal had little margin.
Release 2.0 met it by 1,484 um² (section Cell area against the goal).

Release 3.0
-----------

Release 3.0 lays release 1.3's RTL, as signed off in release 2.0, out in
the chip's new slot, which is at most 1,600.32 um wide and no larger than
release 2.0's die. The RTL, the ports and the testbench are unchanged.
Sign-off's frozen table starts from release 2.0's routed DEF and keeps the
ports alone. Against release 2.0 the release changes:

* the core, 3,270 sites by 415 rows (1,569.60 x 1,568.70 um, 55.95%), and
  the die, 1,600.32 x 1,598.94 um, which the floorplan stage refuses to
  widen past the slot or to grow past the die area limit
* the road table, moved to the north-west corner above the station column,
  with a pin channel of its own (channel C, 120 um, since 80 um overflowed
  at its mouth)
* the pins, placed from release 3.0's own pin plan with every bus in bit
  order and none beside a macro, because release 1.3's pins lie outside the
  new die
* the lane bands, sized from the bit-slice map at 6 rows a bit (x 999 to
  1,400 um), with an east strip of 170 um
* the capture flops of the SRAM read pins, fixed within 250 um of wire of
  their pins, and the delay cells of the SRAM inputs, kept within 40 um
* soft blockages over the channels' closed ends
* an SRAM branch that shares its repeaters, with every lead at 0.45 ns
* hold margins set from the gap measured on the new layout, and the setup
  slack above 0.55 ns given back as smaller cells on the routed layout
* the power grid, scan chains and spare lattice (164 islands) laid out again
  over the new core

The goals were set from an estimate before the first layout run: at most
765,602 um² of cells, at least +0.45 ns of setup and at most 41.0 mW. All
three were met.

place6a to place6f judged the floorplan on the global routes (run record
place6), holdgap3 measured the hold gap on square1, and square1 to square6
were the first routed layouts (run record square). The whole sign-off
signoff7 passed on a clean checkout of ``e2b7c76`` with every own check,
and its routed DEF equals square6's. Commit ``fe251fa`` records it. The
release run release6 on ``fe251fa`` rebuilt release 2.0 equal to its released
layout, gave signoff7's DEF and GDS again with ``SIGNOFF PASS`` under the
release bars, and wrote every view and read it back. Later commits change
documents, run records, check cases and one comment of the layout settings,
and no setting or script of the layout.

A few points stay open. The east strip holds fewer cells than its 170 um
allow, and the gather spreads into it (Fedaia-TOF design review, row P8).
The 164 spare islands take 940 um² more than the 157 of the estimate,
because channel C widened. The lanes are still synthesized flat (section
Lane synthesis). Crosstalk, signal electromigration, dynamic drop, scan
capture timing and the density of a filled block were not checked, and the
static drop is fed at every TopMetal1 strap.

Release 3.0 has no ``make release`` recipe. ``make finish`` builds it from
the head of the repository, and ``make signoff`` signs it off after it has
built release 2.0 for the frozen table. The design plan describes release
3.0 in full (Fedaia-TOF design plan, section Layout).
