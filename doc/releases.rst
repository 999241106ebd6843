Fedaia-TOF release history
==========================

Fedaia-TOF has been released seven times. Release 1.0 laid out the RTL frozen
at 37,330 cells in the chip's first slot, a die of 1,923.84 x 1,330.56 um,
and release 1.1 laid the same RTL out again behind the same abstract with
less area and power. Releases 1.2 and 1.3 added the t0 window and its
``OUTSIDE`` mode as ECOs on the routed layout of the release before them.
Release 2.0 laid release 1.3's RTL out afresh behind that abstract, and
release 3.0 moved it into the chip's new square slot. Release 3.1 laid
release 3.0 out again, in the same outline, from RTL that mends three
faults. The design plan describes release 3.1 as built (Fedaia-TOF design
plan).

=======  ===========  ==========================================================================  =============================================
Release  Commit       Whole sign-off (checkout)                                                   Release run on the commit
=======  ===========  ==========================================================================  =============================================
1.0      ``5b9efa6``  signoff2 (``e67dd96``), ``SIGNOFF PASS``                                    release1, ``SIGNOFF PASS``
1.1      ``ac07c33``  signoff3 (``77f41ee``), ``SIGNOFF OPEN`` on the cell area goal              release2, ``SIGNOFF FAIL`` on that goal alone
1.2      ``3266600``  signoff4 (``73241ea``), ``SIGNOFF OPEN`` on the goal for nets routed again  release3, ``SIGNOFF FAIL`` on that goal alone
1.3      ``1a719fe``  signoff5 (``1649bd1``), ``SIGNOFF OPEN`` on equivalence                     release4, ``SIGNOFF FAIL`` on that item alone
2.0      ``5003b69``  signoff6 (``872bb4e``), ``SIGNOFF PASS``                                    release5, ``SIGNOFF PASS``
3.0      ``fe251fa``  signoff7 (``e2b7c76``), ``SIGNOFF PASS``                                    release6, ``SIGNOFF PASS``
3.1      ``9b1ecb8``  signoff9 (``df50ff3``), ``SIGNOFF PASS``                                    not run
=======  ===========  ==========================================================================  =============================================

A release commit is the one that records the whole sign-off run of its
layout, and its release run is ``make signoff`` with the release bars,
then ``make views``, on a clean checkout of that commit. Release 1.3 is the
exception. Its commit follows signoff5's record (``1fe6415``) by three
commits, which change run records, the README and the bench but not the
layout. Release 3.1's release run has not been made, so its hand-off
views have not been written and read back.

.. table:: Sign-off figures of each release

   ======================================  ===================  ===============  ===============  ===============  ===============  ===================  ===============
   Figure                                  1.0 (signoff2)       1.1 (signoff3)   1.2 (signoff4)   1.3 (signoff5)   2.0 (signoff6)   3.0 (signoff7)       3.1 (signoff9)
   ======================================  ===================  ===============  ===============  ===============  ===============  ===================  ===============
   Setup, func, slow corner with OCV (ns)  +0.498               +0.788           +0.624           +0.590           +0.880           +0.641               +0.628
   Hold, slow / fast corner (ns)           +0.350 / +0.132      +0.262 / +0.118  +0.263 / +0.088  +0.264 / +0.118  +0.290 / +0.064  +0.313 / +0.094      +0.313 / +0.101
   Power on the workload run (mW)          41.52                39.68            39.82            39.84            40.33            40.81                41.22
   Cell area, macros apart (um²)           774,791              741,516          758,185          758,185          761,081          763,514              771,996
   Placed cells                            48,635               44,771           45,713           45,713           46,078           46,392               46,665
   Die (um)                                1,923.84 x 1,330.56  the same         the same         the same         the same         1,600.32 x 1,598.94  the same
   ======================================  ===================  ===============  ===============  ===============  ===============  ===================  ===============

From release 1.2 on, the placed cells and the cell area include the spare
cells and their ties, 791 in releases 1.2 and 1.3, 1,176 in release 2.0 and
1,312 in releases 3.0 and 3.1.

You can rebuild releases 1.0 to 3.0 with ``make release-1.0`` to ``make
release-3.0``. Each unpacks an archive of its commit into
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
synthesized cells with two fit lanes. Runs place0 and place1 placed it, and
route1 to route9 took it to GDS and set the SRAM clock taps, the input
buffers, the antenna diodes and a hold margin of 0.2 ns. signoff1 was the
first whole sign-off, and em1, bench1, quick1 and full1 followed it.

The whole sign-off signoff2 passed on a clean checkout of ``e67dd96`` with
every own check, and commit ``5b9efa6`` records it. The release run release1
on that commit passed with the release bars and wrote every hand-off view
and read it back (release0 had asked for the release bars and the record in
one run, which the sign-off command refuses). Nothing was left in
``signoff/pending``. Fill, scan capture timing, signal electromigration and
dynamic drop were not checked. A rebuild differs from the release GDS in the
library name and the time stamps alone.

``make release-1.0`` runs ``make finish`` on commit ``5b9efa6`` and compares
``build/pnr/final.def`` with md5 ``7aec2d50978cba3d060a5408abe55d44``.
Release 1.1's frozen table started from this DEF.

Outline
^^^^^^^

The floorplan stage summed 679,210 um² of cells with scan flops and 695,781
um² of macros, which at 56% asks for 2.455 mm² of core. The core is 1,893.12
x 1,300.32 um (3,944 sites by 344 rows, 55.9%, aspect 1.456), and the die of
2,559,785 um² became the die area limit of the specification. The routed
utilization was 59.7% (signoff2). Releases 1.1 to 2.0 keep this outline.

Floorplan
^^^^^^^^^

Coordinates are from the south-west corner of the core. Every lane register
has a site from the lane's bit-slice map, and 2,080 of 2,080 ended at 0.000
um from their sites (signoff2).

=================  ==========================  ========================================================================================
Region             Place (um)                  Contents
=================  ==========================  ========================================================================================
Station column     x 0 to 686, full height     S0 and S1 facing each other across channel A (about 140 um), S2 and S3 across channel B
BIST corridor      x 686 to about 850          Station BIST pins on the north edge, with the buses running down to both channels
Road table         north edge, x 850 to 1,635  R0, pins facing south toward the gather
Gather             x 686 to 1,100              Read logic at each channel's mouth, operand banks and hit-select muxes beside the lanes
Fit lanes          x 1,100 to 1,700            One band per lane, a bit slice a fixed group of rows and a pipeline stage a fixed column
East strip         x 1,700 to 1,850            Candidate queue, decision and result register, beside their pins
APB and registers  north-east corner           APB slave, handshake, registers and counters
=================  ==========================  ========================================================================================

Pins per edge
^^^^^^^^^^^^^

North pins use Metal2 and Metal4 (0.48 um pitch), and east and west pins
Metal3 and Metal5 (0.42 um pitch), at most one pin on every second track. No
pin sits on the north edge above S0 or the road table, because only Metal5,
which runs east to west, crosses a macro. Releases 1.1 to 2.0 keep every pin
where release 1.0 placed it.

=======================  =============================================================================================  =====  ===========
Edge segment             Pins                                                                                           Count  Slots used
=======================  =============================================================================================  =====  ===========
West, channel A          Hit links 0 and 1                                                                              66     20% of 333
West, channel B          Hit links 2 and 3                                                                              66     20% of 333
East                     Candidates (18) and results (33)                                                               51     2% of 3,020
North, x 686 to 850      ``bist_en`` and the station BIST bus (215)                                                     216    63% of 341
North, x 1,635 to 1,850  APB with clock and reset (83), road-table BIST (203), scan (18), ``clk_core``, ``rst_core_n``  306    68% of 447
=======================  =============================================================================================  =====  ===========

Power grid
^^^^^^^^^^

Metal1 rails meet TopMetal1 straps, 6 um wide every 100 um for each net,
which run north to south and are the block's supply pins. Metal5 straps join
the SRAM supply pins across each macro. Metal5 straps across the core were
tried first, but the grid generator kept them only over the SRAMs, where
they carried no current, so they were removed after signoff1 (run record
em1). The drop is 0.90 mV (0.075%) on each rail, and the worst current
density ratio is 0.292 (signoff2).

Clock tree
^^^^^^^^^^

The ``clk_core`` leaves were mostly ``sg13g2_buf_4`` (734 of 767). The five
SRAM clock pins hang on free-running taps of the tree (route8) and led the
register mean by 0.33 to 0.43 ns against a planned 0.4 ns. The trees took
8.32 mW on the workload run. Sign-off gave a clock skew of 0.184 ns and a
port skew of 0.086 ns (signoff2).

Scan
^^^^

Seven ``clk_core`` chains of 858 or 859 flops and one ``pclk`` chain of 88
are stitched by location after the first global placement, with four lockup
latches. Timing repair buffered the constant net of the reset pins and
``scan_en``. Every hold repair aimed 0.2 ns past the requirement (route9)
and the chains were stitched before the clock tree, so most hold delay cells
sat on scan data inputs (section Cells added in layout). Release 1.1
replaced all of this (section Release 1.1 scan).

Release 1.1
-----------

Release 1.1 lays release 1.0's RTL out again behind release 1.0's abstract,
to take back the area and power that the first layout spent on repair. Its
goals were at most 45,000 placed cells, 735,000 um² of cells and 41.0 mW on
the workload run, and at least +0.45 ns of setup. Sign-off's frozen table
started from release 1.0's routed DEF and kept the outline, the ports and
every pin with its order. Release 1.1 changes scan, hold repair and the
clock tree (sections below), and every input whose first buffer lies more
than 40 um from its pin gets a buffer at the pin (merge4).

Each change was tried alone on release 1.0's flow (ties1, chain1 with
holdgap1, ctsp1) and then merged in merge1 to merge4, of which merge4 was
kept (run record merge1). signoff3 signed off merge4's layout on a clean
checkout of ``77f41ee``, and commit ``ac07c33`` records it. Every check
passed but the cell area goal, so the verdict was ``SIGNOFF OPEN``. The
release run release2 on ``ac07c33`` ended ``SIGNOFF FAIL`` on that goal
alone, because the release bars allow no open item. It wrote every view and
read it back, and its GDS equals signoff3's byte for byte.

The cell area goal stays open with release 1.1, at 741,516 um² against
735,000 (signoff3). Five attempts (area1, area2, tap1, tap2 and place2) each
moved the placement enough to lose more than it saved (run record area1).
The rest lies in the hold delay cells on the paths into the SRAMs (section
SRAM clock lead and BIST delay cells) and in the buffers of timing-driven
placement. Release 2.0 set a goal of its own.

``make release-1.1`` runs ``make finish`` on commit ``ac07c33`` and compares
``build/pnr/final.def`` with md5 ``a5d225d677ace29053ffd287286a7940``. The
routed database of that build is the start of release 1.2's ECO.

Cells added in layout
^^^^^^^^^^^^^^^^^^^^^

Synthesis gives 37,330 cells. Repair removed or merged 2,663 of them in
release 1.0 and 2,692 in release 1.1, and layout added the cells below
(``scripts/cell_origins.py`` on the routed netlists of signoff2 and merge4).
In release 1.0 the timing repair buffers served ``scan_en`` (1,162) and the
constant on the reset pins (1,111) besides the logic, and 833 of them the
hit-select control and the road coefficient and alignment registers that
feed every lane. Of its 4,152 hold delay cells, 3,071 sat on scan data
inputs. Release 1.1 builds both nets at stitching and leaves 6 hold delay
cells on scan data inputs.

===================================================  ===========  ===========
Added in layout                                      Release 1.0  Release 1.1
===================================================  ===========  ===========
Timing repair buffers                                6,798        4,312
Hold delay cells                                     4,152        936
Constant ties                                        409          1,145
Scan enable tree                                     none         874
Clock tree, both clocks with the SRAM clock buffers  964          937
Port buffers                                         590          717
Electrical repair buffers                            625          672
Timing repair gate remaps                            409          536
Antenna diodes and scan lockup latches               26           9
Placed cells                                         48,635       44,771
===================================================  ===========  ===========

Release 1.1 scan
^^^^^^^^^^^^^^^^

The stitch step builds the tie nets and the ``scan_en`` tree from the placed
locations and marks them dont_touch, so that placement and repair add
nothing to them (run record ties1). Each SRAM pin held constant gets a tie
of its own, and other constant pins share one tie for up to eight pins. Once
the clock tree is built, the tree stage orders each chain again so that a
flop's scan input comes from a flop on the same leaf wherever it can, at a
cost of 1 um of wire a picosecond for a later leaf (``scan_late_cost``). In
chain1, 5,253 of the 6,086 links joined flops of one leaf, against 3,210.

Release 1.1 hold repair
^^^^^^^^^^^^^^^^^^^^^^^

Run holdgap1 measured the gap between the flow's hold slack and sign-off's
on release 1.0's layout. Near a repair it stayed at or under 0.064 ns
between registers and on scan data inputs, but reached 0.212 ns on paths
into the SRAMs, whose long wires the global-route estimate overstates.
Release 1.1 replaces the single 0.2 ns margin with two classes
(``flow/settings.tcl`` in commit ``ac07c33``):

==============================  ==============  ====================
Path class                      After the tree  On the global routes
==============================  ==============  ====================
Ports and flops into the SRAMs  0.15 ns         0.15 ns
Every other path                0.10 ns         0.05 ns
==============================  ==============  ====================

The repair takes one margin for the whole design, so the SRAM clock pins get
the difference as added hold uncertainty, and the SRAM class comes to
0.15 ns in total in both stages. The measured gap would ask for 0.25 ns
there, but a delay cell on those paths costs about three times as much
setup at the slow corner as it gives hold at the fast one. With 0.25 ns the
BIST data inputs into S2 and S3 fell to +0.398 ns of setup (merge1c).

A last stage, ``13_hold``, extracts the routed layout as sign-off does,
repairs hold to 0.02 ns, routes the changed nets again and fails if the
router leaves a violation. Its figures were within 12 ps of sign-off's
(chain1), and in merge2c it added 22 cells. Release 2.0 later gave the SRAM
class the register margin on the global routes (section Cell area against
the goal).

Release 1.1 clock tree
^^^^^^^^^^^^^^^^^^^^^^

The leaves are ``sg13g2_buf_2``, the smallest buffer that meets a slew aim
of 160 ps at the slow corner, because a leaf buffer's internal power
outweighs its wire. The trees fell from 8.32 to 7.12 mW on the workload run
(run record ctsp1). The smaller leaves also cut the lead of the S2 and S3
clocks to about 0.1 ns, and taps sought farther away came late instead (run
record area1).

Sign-off's clock skew rose from 0.184 ns (signoff2) to 0.397 ns (signoff3),
and the port skew from 0.086 to 0.220 ns. At the late end the tree builder
had used an ``sg13g2_buf_2`` on a trunk net. ``clkbuf_2_2_0_clk_core``
drives 571 um of wire, and the 298 sinks below it (227 in ``u_regs`` and 63
``u_road_mem.rdata_q``) arrive up to 1.886 ns. The early end is
``scan_lockup_1`` (1.490 ns), a latch alone on a gated leaf. The port skew
is set by ``bist_rt_dout``, launched on the late branch. A tree without
``buf_2`` on its trunk changes the whole tree, so it was left to the next
full layout (section Clock tree and SRAM branch).

Current density
^^^^^^^^^^^^^^^

The worst current-density ratio rose from 0.292 (signoff2) to 0.412
(signoff3), on the west end of a VDD rail that is fed from one side, west of
the first strap. The check judges the segment as a cell pin and counts the
current of the 22 cells west of it, 42% of it drawn by the ``buf_16`` leaf
``clkbuf_leaf_5_clk_core``. Judged as a rail, it reads 0.150. The figure
stayed at 0.412 in releases 1.2 and 1.3.

SRAM clock lead and BIST delay cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM clocks of S2 and S3 lead by 0.11 ns in signoff3, against the
planned 0.4 ns. Traced from their loads, release 1.1's 936 hold delay cells
(11,732 um²) are 401 on the BIST ports (164 station, 237 road table), 380
from flops into the SRAMs (337 station, 43 road table), 133 from other ports
into flops and 22 elsewhere.

Each 0.1 ns of lead adds 0.1 ns of hold slack and takes 0.1 ns of setup
slack at the slow corner, and adds 0.044 to 0.057 ns of hold slack at the
fast corner, where hold binds. The S2 and S3 BIST pins keep 0.79 ns of setup
slack, so about 0.45 ns of lead is the most that setup allows. A first-order
estimate gave a clock branch for all four stations 137 to 166 fewer cells
(1.4k to 1.8k um²), with an uncertainty of about a third, and no case that
closes the 6,516 um² to the goal. Release 2.0 built the branch, which saved
none of these cells (section Clock tree and SRAM branch).

Release 1.2
-----------

Release 1.2 adds the t0 window (``T0_MIN``, ``T0_MAX`` and the window term
of result bit 31) to the routed release 1.1 layout as an ECO. Sign-off's
frozen table from release 1.1's DEF keeps the outline, the pins and every
release 1.1 cell where it is. The patch goes into free sites, only new and
changed nets are routed, and 113 islands of spare cells are added so that a
later fix can be made in metal alone.

``make eco`` runs two stages on release 1.1's routed database. ``14_eco``
legalises the new cells with every release 1.1 cell locked, places the
spares and routes only the nets with a new or moved pin. ``15_eco_timing``
extracts the layout as sign-off does, repairs setup to 0.55 ns and hold to
0.02 ns on changed paths only, and fails if an untouched path is under
either margin.

Runs eco1a to eco1e, eco2, place3 and full3 are in run record eco1. signoff4
signed off the ECO on a clean checkout of ``73241ea`` with ``SIGNOFF OPEN``,
and commit ``3266600`` records it. The release run release3 on ``3266600``
rebuilt release 1.1 equal to its released layout, gave signoff4's DEF, GDS
and figures, wrote every view and read it back, and ended ``SIGNOFF FAIL``
on the nets goal alone. Two items stayed open, the 745 nets routed again
against a goal of 600 (section Release 1.2 goals) and the reach of the
spares (section Spare cells).

``make release-1.2`` runs ``make synth eco`` on commit ``3266600``, which
first rebuilds release 1.1 from ``ac07c33`` inside ``build/release-1.2``,
and compares ``build/eco/final.def`` with md5
``96c895eb65f8592bb84c5a423994e4eb``. That build is the start of release
1.3's ECO.

Window patch
^^^^^^^^^^^^

No tool computes a functional patch, so the patch is a small module
(``eco/t0_window_patch.sv`` in commit ``3266600``) that restates the RTL
change on signals that release 1.1 already has: the window registers, the
read data and error flag of 0x018 and 0x01C, and result bit 31. It taps the
difference bits 0 to 8, the sign (bit 18) and two range terms of release
1.1's t0 subtraction (``eco/t0_window_taps.tsv``, found by simulating the
routed netlist, which ``make eco-taps`` repeats), and
``scripts/eco_patch.py`` turns its netlist and the taps into
``eco/t0_window.patch``. The sign and range bits arrive 5.1 to 5.4 ns after
the clock, and a first patch built for area missed setup by 1.9 ns (eco1a).
The patch therefore compares the low bits for either sign and lets the late
bits only select. It holds 147 cells, 20 of them registers.

New registers on the tree
^^^^^^^^^^^^^^^^^^^^^^^^^

Each new flop takes its clock from an ungated ``clk_core`` net with a free
sink within 700 um, and no clock buffer is added. Five flops take free leaf
sinks, 14 the nets one level above the leaves (``clknet_4_*__f``) and one
``clknet_3_3_0_clk_core``. The 20 flops join chain 6, which then holds 878.
``u_regs.t0_min_q[8]`` on ``clknet_3_3_0_clk_core`` (1.447 ns) became the
early clock end, so the clock skew rose from 0.397 to 0.503 ns (eco2).

Spare cells
^^^^^^^^^^^

A fix should find a spare of each kind within about 110 um, so 113 islands
lie on a lattice at that pitch. Each holds one ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and
``sg13g2_sdfrbpq_1`` and two ``sg13g2_tielo``, named
``spare_ROW_COLUMN_KIND``. Every spare input is tied low, so the spare flop
sits in reset without a clock. The spares take the free sites left after the
patch, and full rows spread the islands, so ``make spares-check`` gave 130.5
um for the NAND up to 241.7 um for the flop (signoff4).

Release 1.2 goals
^^^^^^^^^^^^^^^^^

The goals were set from an estimate before the first ECO run: at most 170
cells added by the patch and its repair, spares apart, at most 600 nets
routed again, at most 41.0 mW and at least +0.45 ns of setup. Release 1.2
met all but the nets goal, with 151 cells. The router also moved about 289
neighbouring nets, dont_touch or not, about 220 of them beside the spares'
tie nets. Three attempts missed the goal (run record eco1). Release 1.3 held
every other net as special wiring instead (section Routing with held nets).

Release 1.3
-----------

Release 1.3 adds the ``OUTSIDE`` mode of the t0 window (bit 16 of
``T0_MAX``) as a metal-only change of the routed release 1.2 layout. The
base layers of release 1.2 were fixed for the chip, so sign-off's frozen
table from release 1.2's DEF also keeps every cell's master, place and
orientation, and the new logic is made from release 1.2's spares by changing
their connections. The same change moves the clock pins of 12 window
registers from the nets above the clock leaves to leaf nets driven by spare
muxes. The mode register, a spare flop, takes its clock from one of these
leaves, so 13 clock pins move in all.

``make eco`` runs three stages on release 1.2's routed database.
``16_metal`` moves the pins that the patch names and checks that no cell
changed, ``17_route`` routes the changed nets with every other net held, and
``18_timing`` times the result as sign-off does.

Studies eco3s1 to eco3s3, runs eco3a to eco3f, place4 and bench3 are in run
record eco3. signoff5 signed off the ECO on a clean checkout of ``1649bd1``
with ``SIGNOFF OPEN``. The release run release4 on ``1a719fe`` rebuilt
releases 1.2 and 1.1 equal to their released layouts, gave signoff5's
figures and GDS again, wrote every view and read it back, and ended
``SIGNOFF FAIL`` on equivalence alone. The ECO routed 52 nets again and
added, moved or resized no cell.

Sign-off's equivalence proof left the 125 ``mult_offset_q`` registers of the
fit lanes undecided, also in eco3f and equiv6, because the layout kept
release 1.1's lanes (section Lane synthesis). The project's own proof of the
final netlist against the RTL (``make equiv-final``) passed in its stead,
and the item stood in ``signoff/pending`` as a fault of the tool. The 554
spares left also miss their reach (NAND 130, NOR 138, XOR 207, mux 624 and
flop 242 um against 110), because full rows spread the islands and the ECO
took the nine muxes round the register unit.

``make release-1.3`` runs ``make synth eco`` on commit ``1a719fe``, which
rebuilds release 1.2 and, inside it, release 1.1, and compares
``build/eco/final.def`` with md5 ``09891815e092acb39d2848a20f473df1``.
Release 2.0's frozen table started from this DEF.

Outside mode patch
^^^^^^^^^^^^^^^^^^

The new RTL differs from release 1.2 in three next states only: the mode
register, bit 16 of the read data and result bit 31. The patch
(``eco/outside_mode.patch`` in commit ``1a719fe``) restates each on these
nets of release 1.2's routed netlist:

==========================  ==============================================================================
Release 1.2 net             Meaning
==========================  ==============================================================================
``eco_t0_n097``             ``T0_MAX`` write strobe
``eco_t0_n019``             ``T0_MAX`` read select, high in the execute state of a read of 0x01C
``_00817_``                 next state of ``rdata_q[16]``, which release 1.2 gives as 0 on a read of 0x01C
``eco_t0_n095``             the window patch's reject term, a valid check whose t0 lies outside the window
``net1291``                 a buffered copy of ``u_decision.check_valid_q``
``u_regs.cmd_wdata_q[16]``  command write data, bit 16
==========================  ==============================================================================

The mode register loads ``cmd_wdata_q[16]`` through a mux while
``eco_t0_n097`` is high, and a second mux puts the mode in front of
``rdata_q[16]`` while ``eco_t0_n019`` is high (its inputs were found swapped
in eco3c and put right in eco3f). Release 1.2 merges the valid flag into the
reject term (valid AND NOT inside), so with ``OUTSIDE`` the term becomes
reject XOR (valid AND mode). A mux with A0 tied low gives the AND, and an
XOR takes the place of ``eco_t0_n095`` at the last gate's input. The spares
hold no AND or XNOR, so this is the smallest patch that they allow.

Spares chosen
^^^^^^^^^^^^^

Each spare is the one of its kind nearest the pins it joins. The islands
round the register unit lie about 110 um apart (section Spare cells).

=======================  ==============  =====================================================================================
Spare                    Role            Place
=======================  ==============  =====================================================================================
``spare_11_17_sdfrbpq``  mode register   18 um from ``t0_max_q[9]``, its neighbour on chain 6
``spare_12_16_mux2``     mode load       at most 160 um from each pin it joins, on a path with over 6 ns to spare
``spare_12_18_mux2``     read-back       100 um from ``rdata_q[16]``, since the nearer mux is a clock leaf
``spare_8_18_mux2``      valid AND mode  36 um from the last gates of the window term
``spare_8_18_xor2``      inversion       beside it, on the critical path
``spare_10_16_mux2``     buffer          17 um from ``eco_t0_g196`` (section Window term timing)
the five leaf muxes      clock leaves    nearest each group of window registers (section Clock leaves of the window registers)
=======================  ==============  =====================================================================================

Window term timing
^^^^^^^^^^^^^^^^^^

The window term arrives last at result bit 31, on release 1.2's worst setup
path, so the XOR adds 0.28 ns to that path wherever it goes. The same path
held the window patch's ``nor3_1`` ``eco_t0_g196``, which drove a 375 um
wire in 0.78 ns. The spare mux beside it now drives that wire, so the slack
fell only from +0.624 ns (signoff4) to +0.590 ns (eco3e).

Mode register and scan
^^^^^^^^^^^^^^^^^^^^^^

The mode register is clocked from ``eco_clock_leaf_0``, reset from
``net3568`` and sits on chain 6 between ``t0_max_q[9]`` and ``t0_min_q[5]``,
so the chains hold 6,119 flops. The checks count a spare flop once its clock
leaves the tie net.

Clock leaves of the window registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every ``clk_core`` leaf near the register unit drives eight sinks, so spare
muxes with S and A1 tied low serve as leaf buffers, at most three registers
each because six gave a clock-pin slew of 248 ps against 150 ps (eco3s1). A
spare XOR as a leaf arrived too late (eco3s2). Sign-off's clock skew fell
from 0.503 to 0.451 ns and the port skew from 0.280 to 0.269 ns (eco3e). The
arrivals below are the ECO timing stage's, where the register unit's own
leaves arrive at 1.95 to 2.05 ns.

====================  ====================  ==================  =================================  ===============
Leaf net              Driver                From                Registers                          Arrival (eco3e)
====================  ====================  ==================  =================================  ===============
``eco_clock_leaf_0``  ``spare_11_17_mux2``  ``clknet_4_12__f``  ``t0_max_q[9]``, mode register     1.94 ns
``eco_clock_leaf_1``  ``spare_10_18_mux2``  ``clknet_4_11__f``  ``t0_max_q[5]``, ``[8]``           1.94 ns
``eco_clock_leaf_2``  ``spare_9_17_mux2``   ``clknet_4_14__f``  ``t0_max_q[4]``, ``[6]``, ``[7]``  2.00 ns
``eco_clock_leaf_3``  ``spare_11_16_mux2``  ``clknet_4_15__f``  ``t0_min_q[5]``, ``[6]``, ``[7]``  2.02 ns
``eco_clock_leaf_4``  ``spare_11_15_mux2``  ``clknet_4_15__f``  ``t0_min_q[8]``, ``[0]``, ``[1]``  2.05 ns
====================  ====================  ==================  =================================  ===============

Routing with held nets
^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 routes in a scratch session (``flow/eco_route.tcl``) that holds
every other net as special wiring. ``scripts/eco_splice.py`` puts the
changed nets' wiring into the patched DEF, and
``scripts/def_wiring_diff.py`` fails unless exactly those nets differ from
release 1.2's DEF. The first runs added three rules (run record eco3):

* Nets whose Metal1 or Metal2 runs over a used spare's output are routed
  again too (14 nets), because the router found no access point (eco3a).
* A net that only loses pins keeps its wires less the stubs
  (``scripts/eco_trim.py``), but tie nets are routed again (eco3d).
* Clock nets routed again take the tree's non-default rule (``CTS_NDR_0``),
  because at default spacing beside held wires they gained 40% capacitance
  (eco3b).

Release 1.3 goals
^^^^^^^^^^^^^^^^^

The goals were committed after eco3a to eco3c and before the sign-off runs:
at most 56 nets routed again (38 with a changed pin, 14 over a used spare's
output and room for a repair), at most 41.0 mW and at least +0.45 ns of
setup. Release 1.3 met them with 52 nets.

Release 2.0
-----------

Release 2.0 lays release 1.3's RTL out afresh for the chip's next tape-out,
which opened the base layers again. The chip kept release 1.3's abstract, so
sign-off's frozen table from release 1.3's DEF keeps the outline, the ports
and every pin's layer, shape, place and order, while placement and the base
layers are new. The layout comes from the netlist that sign-off reads as the
synthesis result, the spare islands are laid out before global placement,
the SRAMs get a clock branch of their own, and every register hangs on a
leaf of one kind.

full4 took release 1.3's RTL through release 1.1's flow, with equiv7,
frozen1, full5 and frozen2 on it (run record full4). lanes1, spares0 and
spares1, place5a and place5b, and clock1 to clock6 set the choices below,
and trial1, layout1 and layout2 brought the cell area under its goal (run
record layout1). The whole sign-off signoff6 passed on a clean checkout of
``872bb4e`` with every own check, and commit ``5003b69`` records it. The
release run release5 on ``5003b69`` rebuilt releases 1.3, 1.2 and 1.1 equal
to their released layouts, passed with the release bars, and wrote every
view and read it back. The abstract has release 1.3's pins and obstructions,
with new antenna figures on 618 of its 666 pins. holdgap2 then measured the
hold gap on the release layout.

Nothing was left in ``signoff/pending``. Crosstalk, signal electromigration,
dynamic drop, scan capture timing and the density of a filled block were not
checked.

``make release-2.0`` runs ``make finish`` on commit ``5003b69``, which
places the pins from its own copy of release 1.3's pin table, and compares
``build/pnr/final.def`` with md5 ``206c224168357dda22444f1d560635ac``. The
GDS of that build is signoff6's and release5's (SHA-256
``0b85fd1516e3...``). Release 3.0's frozen table starts from this DEF, so
``make signoff`` builds it first.

Start and pins
^^^^^^^^^^^^^^

The pin placer moved 503 pins on full4's new netlist (frozen1), so the pin
stage places every signal pin from a table of release 1.3's routed DEF
(``flow/pins_release_1.3.tsv`` in commit ``5003b69``), and the frozen check
passed with it (frozen2). The pins lie in the segments of section Pins per
edge.

Lane synthesis
^^^^^^^^^^^^^^

The fit lanes are synthesized flat with the rest of the block, so release
1.3's change outside the lanes rebuilt the lane multipliers, and the proof
of its ECO layout left the lane registers undecided. Release 2.0's layout
comes from the netlist that sign-off reads, and the proof decides every
register (equiv7). Lanes kept as a module through synthesis missed the clock
by 1.53 ns in the block (run record lanes1), so the lanes stay flat. You
should expect undecided lane registers again after a functional ECO outside
the lanes, and plan that ECO's proof for it.

Spare cells at placement
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 lays its spare islands out before global placement, fixed and
dont_touch, so the placer works round them and every island keeps its cells
together. Release 1.3 had used five muxes as clock leaves, so each island
keeps one mux and gains an ``sg13g2_buf_2`` of the tree's leaf kind
(``cts_leaf_buffer``) beside the flop, XOR, NAND, NOR and two ties. The 147
islands hold 1,176 cells of 19,737 um², on a checkerboard clear of the
macros and every bit-slice register site, where points in the lane bands
move into rows that the bit-slice map leaves empty (run record spares1). The
scan stitch leaves the spare flops out, and a fix that takes one into use
moves its clock pin to a leaf net, after which the chain check expects it on
a chain. ``make spares-floorplan`` checks the reach of 110 um on the
bit-slice DEF, where the farthest row point was 98.9 um from a clock leaf
buffer up to 106.7 um from a mux (spares1).

Clock tree and SRAM branch
^^^^^^^^^^^^^^^^^^^^^^^^^^

The five SRAMs get a clock branch of their own from the root net of the
``clk_core`` tree, so registers and SRAMs never share a net. Every leaf is
an ``sg13g2_buf_2``, and the trunk takes ``buf_4``, ``buf_8`` and ``buf_16``
only, since a ``buf_2`` on a trunk net set release 1.1's late end. The tree
stage stops on any breach of these rules (74 on release 1.3's tree in
clock1). The branch runs through ``buf_16`` repeaters to the road table and
on to both channels, and each SRAM has a buffer beside its clock pins with
as many delay stages as its lead needs (clock2 to clock6).

The branch did not save the hold delay cells that section SRAM clock lead
and BIST delay cells expected. Rescaled to the routed leads, the estimate
gave 138 to 177 fewer cells into the station SRAMs, but clock6 has 527
against clock1's 519, because the repairs before routing pad these paths to
the SRAM class margin. On the release layout (signoff6) the clock skew is
0.231 ns and the port skew 0.082 ns, against 0.397 and 0.220 ns in release
1.1 and 0.451 and 0.269 ns in release 1.3. The layout holds 832 hold delay
cells, 400 of them from flops into the station SRAMs.

Leads
"""""

A lead takes setup from the BIST and write paths into an SRAM and gives it
to its reads and its input hold. Each lead is the worst setup slack into the
SRAM on a routed layout, less 0.55 ns (the 0.45 ns goal and 0.10 ns to
spare), added to that layout's lead. The station BIST buses reach all four
stations, so the hold of S0 and S1 costs S2 and S3 setup. S2 and S3
therefore take 0.30 ns and the others 0.45 ns, the 0.5 ns window less 0.05
ns for routing. ``make sram-clocks`` prints the leads and each SRAM's worst
slack for your own layout.

==========  =======  ======================
SRAM        Lead     Routed lead (signoff6)
==========  =======  ======================
S0          0.45 ns  0.41 ns
S1          0.45 ns  0.42 ns
S2 and S3   0.30 ns  0.27 ns
Road table  0.45 ns  0.40 ns
==========  =======  ======================

Placement density
^^^^^^^^^^^^^^^^^

The placement density target must lie above the density of the cells spread
evenly over their free rows, 0.483 on the routed layout (place5a). A target
of 0.50 cost 0.40 mW and 0.11 ns of setup against 0.62 with the same
congestion, so the target stays at 0.62 (run record place5). You should run
``make place-density`` again when the cell area changes by a few percent.

Cell area against the goal
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first layout with every change (layout1) held 762,592 um² of cells, 27
um² over the goal, because the SRAM branch saved none of the 1.4k um² that
the estimate took off. Its routed writes into the SRAMs ended 0.10 to 0.16
ns past the 0.02 ns that the routed hold stage aims at, and that stage
repairs within about 0.01 ns of sign-off. Release 2.0 therefore gives the
SRAM class the register margin of 0.05 ns on the global routes and keeps
0.15 ns after the tree. In layout2 the cell area fell to 761,081 um², with
setup at +0.880 ns and fast-corner hold at +0.064 ns (run record layout1).

Crosstalk warning
^^^^^^^^^^^^^^^^^

Release 1.2's timing repair warned that switching neighbours could flip the
reset net ``net3560``. The repairs of layout1, layout2 and signoff6 give no
such warning. The block's timing still takes no account of crosstalk.

Release 2.0 goals
^^^^^^^^^^^^^^^^^

The goals were set from an estimate before the first release 2.0 layout run:
release 1.1's 741,516 um² (signoff3), plus the window logic and mode
register as synthesized (+2,712 um²), less the lower end of section SRAM
clock lead and BIST delay cells (-1,400 um²), plus the 147 spare islands
(19,737 um²). The goals are at most 762,565 um² of cells, at least +0.45 ns
of setup and at most 41.0 mW. Full layouts of one RTL had varied by about
10k um², so the cell area goal had little margin. Release 2.0 met it by
1,484 um².

Release 3.0
-----------

Release 3.0 lays release 1.3's RTL, as signed off in release 2.0, out in
the chip's new slot, which is at most 1,600.32 um wide and no larger than
release 2.0's die. The RTL, the ports and the testbench are unchanged.
Sign-off's frozen table starts from release 2.0's routed DEF and keeps the
ports alone. Against release 2.0 the release changes:

* the core, 3,270 sites by 415 rows (1,569.60 x 1,568.70 um, 55.95%), and
  the die, which the floorplan stage refuses to widen past the slot or to
  grow past the die area limit
* the road table, moved to the north-west corner above the station column,
  with a pin channel of its own (channel C, 120 um, since 80 um overflowed)
* the pins, placed from release 3.0's own pin plan with every bus in bit
  order, because release 1.3's pins lie outside the new die
* the lane bands, sized from the bit-slice map (x 999 to 1,400 um), with an
  east strip of 170 um, since a strip of 90 um slowed the lanes (place6c)
* the SRAM read capture flops, fixed within 250 um of wire of their pins,
  and the SRAM input delay cells, kept within 40 um
* soft blockages over the channels' closed ends, since nets between the
  channels ran round the column (place6e)
* an SRAM branch that shares its repeaters, which kept the power under its
  goal (square2, square3), with every lead at 0.45 ns
* hold margins set from the gap measured on the new layout, and the setup
  slack above 0.55 ns given back as smaller cells on the routed layout
* the power grid, scan chains and spare lattice (164 islands), laid out
  again over the new core

The goals were set from an estimate before the first layout run: at most
765,602 um² of cells, at least +0.45 ns of setup and at most 41.0 mW. All
three were met.

place6a to place6f judged the floorplan on the global routes (run record
place6), holdgap3 measured the hold gap on square1, and square1 to square6
were the first routed layouts (run record square). The whole sign-off
signoff7 passed on a clean checkout of ``e2b7c76`` with every own check,
and its routed DEF equals square6's. Commit ``fe251fa`` records it. The
release run release6 on ``fe251fa`` rebuilt release 2.0 equal to its
released layout, gave signoff7's DEF and GDS again with ``SIGNOFF PASS``
under the release bars, and wrote every view and read it back. Up to
release 3.1's mends, later commits changed the layout's settings and
scripts in comments alone (run record signoff8).

A few points stay open. The east strip holds fewer cells than its 170 um
allow, and the gather spreads into it (Fedaia-TOF design review, row P8).
The 164 spare islands take 940 um² more than the 157 of the estimate,
because channel C widened. The lanes are still synthesized flat (section
Lane synthesis). Crosstalk, signal electromigration, dynamic drop, scan
capture timing and the density of a filled block were not checked, and the
static drop is fed at every TopMetal1 strap.

``make release-3.0`` runs ``make finish`` on commit ``e2b7c76`` and
compares ``build/pnr/final.def`` with md5
``07601271965aaabe416d2f331154f39b``, the routed DEF of signoff7, signoff8
and threads1. Release 3.1 keeps its layout scripts, outline and pins.

Release 3.1
-----------

Release 3.1 lays release 3.0 out again from RTL that mends three faults of
release 3.0, each found with an input that the interface specification
allows (Fedaia-TOF design review, rows M1 to M3). The outline, ports, pins,
floorplan, macro places and power grid are release 3.0's, and release
3.0's layout scripts lay the block out afresh. Sign-off's frozen table
still starts from release 2.0's routed DEF and keeps the ports alone.
Against release 3.0 the release changes:

* the gather's hit check (commit ``ac5eb62``). A candidate held at the port
  behind a full queue was judged by its tag and ``AGE_LIMIT`` alone, so a
  road 10 candidate first offered in cycle 25 and accepted in cycle 59 was
  fitted with hits of crossings c + 16 to c + 18, which carry the same
  tags. The gather now counts each candidate's wait from its first offer,
  up to 127, and takes a word only if it was written by nine cycles after
  that offer.
* the APB handshake across a core reset (``d586fcc``). After a core reset
  pulse of a few nanoseconds the core could perform a write that the slave
  then refused with ``apb_pslverr``, and the acknowledge of a refused read
  answered the next read. A reset synchronizer of ``rst_core_n`` on
  ``pclk`` now clears the request and a link flag, and the core raises its
  ready status only with the link flag seen high.
* the SRAM pin drivers (``a254d68``, ``12081a6``). The core reset cleared
  the road table's request and address flops asynchronously, which could
  turn a road read into a half-word write between clock edges. Every flop
  on an SRAM enable, write or address pin now runs on the free-running
  clock and clears at a ``clk_core`` edge, and the road table writes only
  for a pending APB write.
* the testbench (``5647ffa``, ``dccbeb6``, ``b94d6ca``), which gains a run
  section for each fault that fails on release 3.0's RTL and passes on
  release 3.1's, and assertions in the SRAM wrappers that these pins change
  only at a clock edge.
* the clock leads of S2 and S3, 0.40 ns instead of 0.45 ns (``f2d05fb``),
  because on release 3.1's placement the SRAM branch alone reached S2
  0.06 ns after the 0.45 ns aim and the tree stage stopped (mend1).
* the goals (``bd499a3``), described below.

The mends add 43 registers (6,119 to 6,162) and 5,294 um² of synthesized
cells. mend1 stopped in the tree stage. mend2 was laid out with the new
leads but superseded before any check by the road table's write enable
change. mend3 laid out the RTL with both and passed sign-off's slack,
electrical and clock checks, but its cell area and power were over release
3.0's goals of 765,602 um² and 41.0 mW (run record mend). Release 3.1's
goals are release 3.0's raised by the mends' synthesis growth, scaled by
release 3.0's ratio of laid-out to synthesized cell area (1.288): at most
772,420 um² of cells and 41.37 mW on the workload run, and at least
+0.45 ns of setup as before. They were set after mend3's figures were
known, from synthesis alone, and all three are met.

The whole sign-off signoff9 ran on a clean checkout of ``df50ff3`` (run
record signoff9). It lays out the RTL and layout settings of mend3.

========================================  ===========================  ===========================
Figure                                    Release 3.0 (signoff7)       Release 3.1 (signoff9)
========================================  ===========================  ===========================
Setup, func, slow corner with OCV         +0.641 ns                    +0.628 ns
Hold, slow / fast corner                  +0.313 / +0.094 ns           +0.313 / +0.101 ns
Setup, shift                              +6.663 ns                    +5.291 ns
Power on the workload run (clock trees)   40.81 mW (7.50)              41.224 mW (7.75)
Cell area, spares included                763,514 um²                  771,996 um²
Placed cells, spares included             46,392                       46,665
Routed utilization                        59.3%                        59.6%
Wire length                               3.38 m                       3.40 m
Clock skew, port skew, clock slew         0.284, 0.151 ns, 97 ps       0.240, 0.122 ns, 96.5 ps
Static IR drop                            0.080% (0.956 mV)            0.081% (0.974 mV)
Scan chains                               861 or 862 and 88, 6,119     867 or 868 and 91, 6,162
Mutants all / control                     100% / 100%                  100% / 95% (19 of 20)
Coverage, lines / branches                99.4% / 99.4%                100% / 100%
========================================  ===========================  ===========================

The shift figure now comes from ``rst_core_n``, which also reaches the
reset synchronizer on ``pclk`` beside the APB pins, through 2.46 ns of
buffered route against the 8.0 ns bound. Synthesis gives 37,842 cells.
Throughput and latency stay at 41 and 69 cycles, every fit-lane register
lies at 0.000 um from its site, DRC finds no error, LVS matches, no
antenna violation is left, and equivalence with the RTL is proved. The
spare lattice is release 3.0's, 164 islands with 984 unused spares and
22,020 um². At the tree stage of mend3 the SRAM clocks led the register
mean by 0.504 (S0), 0.505 (S1), 0.413 (S2), 0.467 (S3) and 0.508 ns (road
table) on estimated wires.

Some points stay open. One control mutant survives: ``return2_valid_q``
held at 1 as the load condition of ``road_ref_q``. After any reset and
after every fetch, ``return2_station_q`` is 0 only while a fetch returns,
so ``road_ref_q`` takes other data only before the first fetch after a
reset, which every fill follows, and the mutant should change no output. No test kills it,
and a proof did not decide it within its time limit. Where a gather read
holds the road table's port beside a pending APB write, a core reset
within a pin flop's setup and hold window can still write that word at a
wrong address (design review, row M7). A core reset during BIST ends
``BIST_EN`` at the next edge without the macros' idle cycles (row M8), and
at that edge the ``BIST_EN`` pins, the BIST memory enable and the
functional enable gate change together, in an order that is not analysed.
No testbench run resets the core during BIST or stops ``pclk``, whose
restart after a core reset the specification describes. The cell area lies
424 um² under the goal. The points left open by release 3.0 stay open.

After the release commit the testbench times the first two scrub visits
after each core reset release on an idle block (``51e8f3f``), since a
scrubber that started its visit pace one cycle late after a clear had
passed every run, and ``make bench-faults`` keeps that fault as a case on
which the bench must fail (``1a33132``; design review, row V1). The RTL
did not change. The whole sign-off signoff10 on a clean checkout of
``1a33132`` passed with this bench, every own check included, and gave
signoff9's routed DEF, GDS and recorded figures (run record signoff10).

Release 3.0, the layout that release 3.1 replaces, stays buildable with
``make release-3.0`` (commit ``e2b7c76``, routed DEF md5
``07601271965aaabe416d2f331154f39b``). ``make finish`` builds release 3.1
from the head of the repository, and ``make signoff`` signs it off after it
has built release 2.0 for the frozen table. The design plan describes
release 3.1 in full (Fedaia-TOF design plan, section Layout).
