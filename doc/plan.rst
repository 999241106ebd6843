Fedaia-TOF design plan
======================

Fedaia-TOF is the slow-particle time-of-flight trigger of the RPC muon
sector-logic ASIC. It keeps the hits of four RPC stations for the last four
bunch crossings. For every candidate road that the sector coincidence logic
sends, it fits a straight line through each combination of up to three hits
per station, keeps the combination with the lowest chi-square and decides
from it whether the candidate is a slow particle. The block is one flat
level, ``fedaia_tof``, in IHP SG13G2 at 120.24 MHz, with five SRAM macros
and a fit datapath placed in bit slices.

This plan describes release 3.1, the layout that the chip takes. Release
3.0's scripts lay it out in the chip's square slot from RTL that mends
three faults of release 3.0 (Fedaia-TOF design review, rows M1 to M3).
The block was planned at about 32,000 placed cells. Synthesis of release
1.3's RTL gave 37,568 cells with the five macros (run lanes1), and
the figures recorded by the sign-off run signoff9 (``runs/signoff.csv``)
count 37,842 standard cells for release 3.1's. signoff9 gives 46,665
placed cells, 1,312 of them spare cells. Earlier releases are
described in the release history (Fedaia-TOF release history).

What you see at the ports and in the registers is fixed in the interface
specification (Fedaia-TOF interface). This plan describes how the block
produces it and derives the sizes and margins of the layout. Where the two
differ, the specification is right and this plan must be corrected.

Data flow and units
-------------------

Hits arrive on four station links, one word a cycle each, with no
back-pressure. Each hit writer registers its link word and writes it in the
next cycle to its station memory, a two-port 512x32 SRAM that holds four
crossing pages of 128 groups. Port A writes hits, and port B serves the
gather and the scrubber.

A candidate is accepted when ``cand_valid`` and ``cand_ready`` are both
high. The gather reads its window at once, nine reads per station with the
four stations in parallel, oldest crossing first. It checks each word's
valid bit, tag and age, and keeps the three earliest hits of each station.
The gather counts each candidate's wait, the cycles from its first offer to
its acceptance, saturating at 127, and carries it with the reads. Read *j*
takes a word only when its age is at least the wait plus *j* - 7, which is
the specification's condition that the word was written no later than nine
cycles after the first offer (section Candidate and window). A candidate
held at the port therefore never takes a word that a later crossing with
the same tag wrote. The candidate and its raw hits then wait in a
four-entry queue, so the reads never wait for the fit lanes.

The gather reads a queued candidate's four road words, one a cycle, once
its road word registers are free (cycles 3 to 6 on an idle block, or when
the candidate ahead starts its fill). The candidate moves into a free
operand bank with these words later (cycle 14 on an idle block), so it
misses an APB write that reaches the road table after the read of a word
(specification, section Shared resources). During the fill each kept hit is
aligned by its station's path delay and multiplied by the slope and
intercept coefficients of its station. The gather has one multiplier pair
per station, and each 13x12 multiply has a pipeline stage of its own. The
gather then issues ``NUM_LANES`` combinations a cycle from the bank to the
fit lanes, while the next candidate fills the other bank.

Each fit lane sums the four slope products and the four intercept
products, rounds both sums, forms the four residuals, squares and weights
them and adds them into a saturating 16-bit chi-square. A compare-and-keep
loop at the east end of the lane holds the best chi-square with its
combination index, slope and intercept. The decision merges the lanes,
forms t0 at the interaction point, applies the thresholds and the t0
window, and registers the 32-bit result.

========================  ==========================================  ============================================================================
Unit                      Module                                      Function
========================  ==========================================  ============================================================================
Hit writer (4)            ``tof_hit_writer``                          Registers a link word and writes it to port A with its stamp
Station memory (4)        ``tof_station_mem``                         Wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
Stamp counter             ``tof_stamp_counter``                       Free-running 14-bit cycle counter for write stamps and ages
Scrubber (4)              ``tof_scrubber``                            Clears its memory after a core reset and after BIST, rewrites aged words
Candidate queue           ``tof_cand_queue``                          Four accepted candidates, each with up to three raw hits per station
Road table                ``tof_road_mem``                            Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``, four words per road
Gather                    ``tof_gather``, ``tof_gather_station``      Window reads, selection, alignment, multiplies, two operand banks, issue
Fit lane (``NUM_LANES``)  ``tof_fit_lane``                            One combination a cycle, sums to chi-square and the keep loop
Decision                  ``tof_decision``                            Lane merge, t0, thresholds and t0 window, result register
APB slave and registers   ``tof_apb_slave``, ``tof_regs``             APB in ``pclk``, registers and road-table access in ``clk_core``
BIST guard                ``tof_bist_guard``                          Registers ``bist_en``, selects the BIST inputs, blocks accesses at a change
Wrappers                  ``tof_sync``, ``tof_reset_sync``,           Two-flop synchronizer, reset synchronizer with test bypass, clock gate on
                          ``tof_clock_gate``                          ``sg13g2_slgcp_1``
========================  ==========================================  ============================================================================

The formats of the hit word, the road word and each intermediate value of
the fit are given in the specification (sections Hit word, Road table and
Fit arithmetic). The fit's abscissa is each station's path delay minus the
road's reference delay, so the intercept coefficients are the normalized
weights and fit their signed 12-bit format. The intercept of the fit is
then the time at the reference, and the decision moves it to the
interaction point with the best slope. Without that step a particle at
beta 0.5 on a road with path delays of 20, 24, 28 and 32 ns would be
reported at 26 ns instead of 0.

Lane arithmetic
^^^^^^^^^^^^^^^

The slope, intercept and chi-square sums each have four terms, and each is
built as a balanced tree of two adder levels, which keeps the depth at
log2 of the number of terms. This is the reduction of the parallel direct
form (Selva, section "Parallel direct form (fully parallel direct FIR)"),
not a chain such as the adder cascade network used in FPGA DSP columns
(Husein, section 1.2.2, "Implementation of FIR filters in FPGA"). The two
sums of 25-bit products fit one stage together. The weighted sum of the
four squares is a second tree of the same shape, with the saturation to 16
bits at its root. The residual multiply (12x10) and the square each fill
most of a cycle, so each has a stage of its own with registered inputs and
outputs. The residual e takes 16 bits for any input, where the
specification allows 17, and its magnitude is limited to 4,095, since 4,096
or more saturates the chi-square at every weight (4,096² / 2^7 > 65,535).
The square is therefore 12x12 and gives the same chi-square.

Operand distribution
^^^^^^^^^^^^^^^^^^^^

The hit products and aligned times of the operand bank reach every lane at
once, as the input sample of the transposed form reaches all multipliers
(Selva, section "Transposed pipeline (transposed / systolic form)", and
Husein, section 1.3.3, "Multiple constant multiplication in FIR filters").
Selva's log notes that this fan-out limits the clock unless the
distribution is segmented or pipelined. The hit-select muxes therefore sit
in the gather, one set per lane, and each lane registers its selected
operands at its west end, which gives the wire to each lane a full cycle.

The abscissas and weights are constant for a candidate. Each lane holds two
sets of them, one per operand bank, and each combination carries its bank
bit down the lane. The gather does not load a bank's constants into the
lanes until the last combination issued from that bank has passed the
weighted sum. Without this interlock, consecutive short candidates would
let a third candidate overwrite a set that the first is still using.

Each lane also receives a first-of-candidate flag for each candidate,
including a lane that gets no combination of it. The flag restarts the
keep loop, so that a lane that sits out a one-combination candidate does
not pass an older candidate's best fit to the merge.

Scrubbing and memory clearing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A word left in a quiet group would read as a hit again once its tag and its
14-bit stamp both repeat. The scrubber prevents this by reading each word
on port B in cycles that the window reads leave idle, and rewriting it as
empty on port B three cycles later when it is older than ``AGE_LIMIT``.
The rewrite is cancelled when a hit writes the same address on port A
from the scrub read up to the rewrite's own cycle. Because the rewrite
does not need port A, a link that carries a hit every cycle cannot stop
the scrubber. A visit falls due every 15 cycles and is granted once no
window read is under way. On every visit ``cand_ready`` is low from the
cycle in which it falls due until it is granted (specification, section
Scrubbing). After a core reset and after BIST, the scrubbers clear all
512 words of each station memory, and hits are dropped and counted
meanwhile.

Decision
^^^^^^^^

The decision has three register stages behind a clock gate of its own.

======  ==========================================================================================================
Stage   Work
======  ==========================================================================================================
Merge   Takes the lane with the lowest chi-square, and of equal ones the lowest combination index, with the
        candidate's tag, road, reference delay and fitted flag, held per operand bank
Check   Compares the chi-square with ``CHI2_MAX`` and the 12-bit slope with ``SLOPE_MIN`` and ``SLOPE_MAX``, forms the
        12-bit slope times the reference delay, whose bits 24 to 6 are floor(b D_ref / 64), and limits a copy of
        the slope to 10 bits for the result word
Result  Subtracts the product from the intercept (19 bits), limits t0 to -512 to 511, compares the limited t0 with
        the window and registers the result word
======  ==========================================================================================================

``T0_MIN`` and ``T0_MAX`` are compared with the limited t0 as signed 10-bit
values, so a window edge at -512 or 511 also takes every t0 beyond it. The
comparison gives the inside term, and ``OUTSIDE`` inverts it through one
XOR, so that an out-of-time trigger takes the candidates that the window
rejects. Result bit 31 is the check stage's chi-square and slope decision
AND the window term. When ``fitted`` is 0, that decision is 0 already, and
the slope and t0 fields are cleared.

The window registers lie in the register unit. ``OUTSIDE`` is bit 16 of the
``T0_MAX`` address and is written in the same cycle as the upper edge. The
chi-square and slope thresholds are read in the check stage and the window
one cycle later in the result stage, which gives the threshold timing of
the specification (section Threshold timing). With the reset values every
t0 lies in the window. The window and its mode add 21 registers and about
240 cells to the flat synthesis (37,330 cells for release 1.1's RTL, 37,568
for release 1.3's in run lanes1). They were first added to routed layouts
as engineering changes (release history, sections Release 1.2 and Release
1.3). Release 3.1 synthesizes and lays them out with the rest of the RTL.

Schedule and latency
--------------------

Cycle 0 is the cycle in which the candidate is accepted. The table follows
one 81-combination candidate (three hits in each station) on an idle block
with two lanes.

==========  ==============================================================================================
Cycles      Step
==========  ==============================================================================================
0           Candidate accepted
1           Queue entry allocated, first read address registered
2 to 10     Window reads j = 0 to 8 at the macro pins, all stations in parallel. Road words at the road table's pins in 3 to 6
4 to 12     Read data captured at DOUT, write forwarding, valid, tag and age test
5 to 13     Insertion among the earliest three. The hit lists enter the queue at the end of cycle 13
14          Operand bank fill starts: alignment of hit 0, bank constants registered for the lanes (loaded there in 15)
15 to 17    13x12 multiplies of hits 0 to 2 into the operand bank
18 to 58    Issue of 41 combination pairs to the two lanes
59 to 65    Last combination in the lane: sums, rounding, residual multiply, residual, square, weighted
            sum, keep
66          Lane merge
67          Chi-square and slope checks, product of slope and reference delay
68          t0 formed and limited, t0 window term, result word registered
69          ``res_valid`` at the port
==========  ==============================================================================================

The testbench's workload run measures 69 cycles of latency and, between
the results of back-to-back 81-combination candidates, a mean interval of
41 cycles rounded up (signoff9's recorded figures). That is three cycles
under the latency limit of the specification (section Throughput and
latency) and on its throughput limit. Any stage added later comes out of
those three cycles.

The first read is at cycle 2 and the offset-0 crossing is read first, so a
candidate accepted in the arrival window of the specification (section
Candidate timing) sees every hit of its window before its pages are
reused. That section also derives the age limit.

With two operand banks, the next candidate is aligned and multiplied while
the lanes work on the previous one, and the swap costs no cycle.
Back-to-back 81-combination candidates therefore leave the lanes every 41
cycles. Short candidates that have waited in the queue behind a long one
can be held back by the bank-reuse interlock, which the throughput limit,
set for 81-combination candidates, does not see.

Number of lanes
^^^^^^^^^^^^^^^

``NUM_LANES`` is 2. Two lanes meet the throughput limit of 41 cycles with
no margin. Three would take 27 cycles, and the candidate above would finish
in 55. The first synthesis of the full design gives 37,405 cells (6,097
registers) with two lanes and 45,709 (7,168 registers) with three. A third
lane adds about 0.12 mm² of cells with its scan flops, which would raise
the release 3.0 floorplan from 55.95% to about 60.8%. The floorplan stage
refuses that, and the outline cannot grow (section Outline). A third band
of 162 rows would not fit in the 415 rows either.

Clocks, resets and modes
------------------------

============  ======================================================================================================
Clock         Use
============  ======================================================================================================
``clk_core``  120.24 MHz (8.316 ns), three times the 40.08 MHz crossing rate. Everything but the APB slave, including
              the ``BIST_CLK`` pins of the macros
``pclk``      50 MHz, asynchronous to ``clk_core``. APB slave and the ``pclk`` side of the register handshake
============  ======================================================================================================

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain, and ``rst_core_n`` also through a second
one in ``pclk`` for the APB slave. The APB slave reaches the registers
through a request and acknowledge handshake with two-flop synchronizers.
Its address and data holding flops in ``pclk`` have no reset, so an APB
reset cannot change them while the core samples them. The core side of the
handshake is cleared synchronously from ``presetn`` after it has been
synchronized into ``clk_core``, so an APB reset in the middle of a write
cannot corrupt a live threshold or road word.

The slave's synchronizer of ``rst_core_n`` clears the request and a link
flag as soon as the core reset is asserted. ``presetn`` clears the
request but not the link flag. The slave sets the link flag at the first
``pclk`` edge after that synchronizer's release at which its copy of the
core's ready status is low. The core raises its ready status
only when it sees the link flag high through a two-flop synchronizer, the
request low and its copy of ``presetn`` high. The core therefore takes no
request that the slave raised before the core reset, and the ready status
rises at the edges given in the specification (section Release timing).
The outcome of each reset alone is tabulated in the specification (section
Resets).

Every path between the two domains has a maximum-delay bound no longer
than the specification's 8.0 ns, which stands in the sign-off limits
(``max_delay_ns``) rather than in the interface specification. It is less
than one ``clk_core`` period, so a held word has settled before its
synchronized request is seen.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` releases the
reset synchronizers and puts the clock gates under ``scan_en``. Clock gates
sit on each lane, the gather and the decision.

Size by unit
------------

The first plan gave 9,500 cells to each lane and 8,500 to the gather, with
queue and selection, for about 32,000 placed cells. The cells below come
from a synthesis that keeps every unit's border (``make unit-sizes``),
last run for all units on release 1.1's RTL (commit ``573365c``), where the
flat synthesis gives 37,330. The registers are those of release 1.3's flat
netlist, with the 21 of the t0 window in the register unit. SRAM wrappers
include their macro. On release 1.3's RTL, run lanes1 ran the unit-size
synthesis again and recorded only the lanes, 6,715 and 6,692 cells.

=============================================================  ==========  ==================  ======================
Unit                                                           First plan  Cells, release 1.1  Registers, release 1.3
=============================================================  ==========  ==================  ======================
Gather, with its four station slices and the candidate queue   8,500       19,893              2,982
Fit lane (each of 2)                                           9,500       6,709 and 6,707     1,040
Decision                                                                   1,632               198
Registers and APB slave                                                    1,329               338
Scrubbers (4)                                                              1,433               200
Hit writers, memories, road table, stamp counter, guard, top               589                 321
Block, units' borders kept                                     32,000      38,292              6,119
=============================================================  ==========  ==================  ======================

The gather outgrew the plan. Its two operand banks hold the aligned times
and both products of the hits of two candidates, the queue keeps up to
three raw hits per station for four candidates, and the hit-select muxes
pick each lane's operands every cycle. The lanes came out smaller than
estimated. Nothing was added or removed to move the count.

Layout adds cells to the 37,842 standard cells of synthesis. signoff9 gives
46,665 placed cells: 1,312 spare cells (section Spare lattice) and 7,511
more. The last figure is net of the synthesis cells that repair removes or
merges. It holds the hold delay cells (section Timing budget), the repair
buffers, the clock trees with the SRAM branch, the port buffers, the
constant ties, the scan enable tree, the lockup latches and the antenna
diodes. Release 3.0 (signoff7) had 46,392 placed cells from 37,563, 725 of
them hold delay cells. Release 3.1's hold delay cells were not counted.

Memories and BIST
-----------------

====================================  =====  ================  ================
Macro                                 Count  Size (um)         Total area (um²)
====================================  =====  ================  ================
``RM_IHPSG13_2P_512x32_c2_bm_bist``   4      685.49 x 219.77   602,601
``RM_IHPSG13_1P_256x64_c2_bm_bist``   1      784.48 x 118.78   93,180
====================================  =====  ================  ================

All signal pins of these macros lie on one edge, the bottom edge in R0. The
macros block Metal1 to Metal4, so only Metal5 and the top metals pass over
them. ``A_DLY`` and ``B_DLY`` are tied to 1. Port A of the station memories
never reads, and the road table's port is shared by the gather and APB with
the gather first. The flops that drive the enable, write and address pins
of the macros run on the free-running clock and are cleared synchronously
by the core's synchronized reset, at the first ``clk_core`` edge after it
asserts. A core reset therefore changes these pins only at a clock edge,
and a road word write is performed whole or not at all. The road table's
write enable also needs the register unit's road request, and its data and
bit mask come from command flops without reset, so a gather read never
becomes a write. A reset that falls within a flop's setup and hold window
can still leave the flop to resolve late, as at any synchronizer's first
stage. At the road table that can drop a pending APB write, and only
where a gather read holds the port beside a pending APB write can it write
that word at an address in transition. The station memories are cleared
after every reset. Each read data pin
that is used drives one capture flop and nothing else, 192 in all. The
kit's GDS of the macros holds empty bit-kit cells
(``RM_IHPSG13_2P_BITKIT_16x2_TAP`` and seven more in the two-port macro,
four in the single-port one). The GDS merge refuses any cell without layout
except these (``gds_allow_empty``), and DRC and LVS pass with them
(signoff9).

The chip's BIST controller drives all five macros through the ``bist_st_*``
and ``bist_rt_*`` buses at speed in the ``clk_core`` domain. The block
registers ``bist_en`` and keeps the memory enables low for a cycle on each
side of a ``BIST_EN`` change, because the macros forbid an access there.
The controller's obligations are in the specification (section BIST).

Layout
------

Coordinates are in um from the south-west corner of the core, with east and
north positive. The names in parentheses are settings of the layout
(``flow/settings.tcl``) unless the text names another script. Figures of
the layout as built come from signoff9, the sign-off run of release 3.1,
except where a figure is named as release 3.0's (signoff7), which release
3.1 did not measure again.

==============  ============================================  ===================================================================
Region          Place                                         Contents
==============  ============================================  ===================================================================
Road table      x 0 to 784.5, y 1,447.7 to 1,566.5            Pins face south into channel C
Station column  x 0 to 685.5, y 155.0 to 1,327.3              S0 to S3 north to south, channel A between S0 and S1, B between S2
                                                              and S3
BIST corridor   x 691.5 to about 800                          Station BIST nets from the north pins down to channels A and B
Gather          x about 800 to 999, rows above and below      Read logic at the channel mouths, operand banks, hit-select muxes
                the lanes
Fit lanes       x 999.36 to 1,399.68, y 173.9 to 1,398.6      One band per lane, lane 0 to the north. A bit slice is a fixed
                                                              group of rows, and the bank constants and each register stage
                                                              a fixed column, west to east
East strip      x 1,399.68 to 1,569.60                        Candidate queue, decision and result register, beside their pins
==============  ============================================  ===================================================================

Only the macros, the fit-lane registers, the SRAM capture flops and the
spare islands are fixed. The regions are not fences, and the placer
spreads the gather into the east strip and the rows south of S3
(Fedaia-TOF design review, row P8).

Outline
^^^^^^^

The chip gives the block a slot at most 1,600.32 um wide (``slot_width``),
and the specification's die area limit, which stands in the sign-off
limits (``die_area_um2``) rather than the interface specification, is
2,559,785 um², the die frozen at RTL freeze. The margins of
15.36 um (32 sites) at the sides and 15.12 um (4 rows) at the top and
bottom (``core_margin_x``, ``core_margin_y``) are kept from the first
floorplan. The widest core in the slot is then 1,569.60 um, 3,270 sites of
0.48 um (``core_sites``). The die area limit allows a die 1,599.55 um high,
so the core may be 1,569.31 um high, which holds 415 rows of 3.78 um
(``core_rows``).

==========================================  ===============================================================
Figure                                      Value
==========================================  ===============================================================
Core                                        1,569.60 x 1,568.70 um, 2,462,232 um², aspect 1.001 (limit 1.6)
Die                                         1,600.32 x 1,598.94 um, 2,558,816 um², 969 um² under the limit
Cells, every flop at its scan twin's area   681,922 um²
Macros                                      695,781 um²
Utilization at the outline's fixing         55.95%, against the specification's 56% (414 rows would give 56.09%)
==========================================  ===============================================================

The outline never grows. The floorplan stage refuses a netlist that needs
more than 56% (``core_utilization``, with 0.5% for rounding), a die wider
than the slot, a die over the die area limit (read from the sign-off
limits), an aspect over 1.6 (``aspect_limit``) and a macro column taller
than the core. ``make floorplan-cases`` shows it refusing dies one site and
40 sites too wide, and one row and five rows too high. The floorplan check
holds the placed and routed layout to the same bounds and to a utilization
of 54% to 61%, which leaves room for repair and the clock tree. signoff9's
routed layout is at 59.6%.

Macros and channels
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Floorplan after the bit-slice stage, the same in every run from place6d to signoff7
     - Routed block (signoff9)
   * - .. image:: ../runs/floorplan3.png
     - .. image:: ../runs/signoff9.png

The floorplan shows the capture flops towards the channels' east ends, the
bit-slice register sites and the spare islands. The routed block leaves the
channels' closed ends nearly empty.

S0 (685.49 um) and the road table (784.48 um) side by side on the north
edge, each with its 6 um halo, would reach x 1,488 of the 1,569.6 um core,
and no pin can sit above a macro (section Pins by edge). With that
section's clearances, the 522 north pins would be left 75 um of edge,
78 slots at the north step of 0.96 um. The road table therefore sits in
the north-west corner, and the macro stage stacks the station column below
it.

==============  =============================  ==================================================================
Macro/channel   Core y (um)                    Contents
==============  =============================  ==================================================================
Road table, R0  1,447.74 to 1,566.52           Pins face south into channel C
Channel C       1,327.31 to 1,447.74 (120.4)   The road table's pins, input delay cells and 64 capture flops
S0, R0          1,107.54 to 1,327.31           Pinless top against channel C, pins face south into channel A
Channel A       964.43 to 1,107.54 (143.1)     Hit links 0 and 1, the pins of S0 and S1
S1, MX          744.66 to 964.43               Pins face north into channel A
S2, R0          517.86 to 737.63               7.0 um below S1, pins face south into channel B
Channel B       374.75 to 517.86 (143.1)       Hit links 2 and 3, the pins of S2 and S3
S3, MX          154.98 to 374.75               Pins face north into channel B
==============  =============================  ==================================================================

The macros stand at core x 0 with a halo of 6 um (``macro_halo``), and
the rows under the macros and halos are cut. Each place is snapped down to
the row grid, so each channel comes out a little wider than its setting,
120 um for channel C (``road_channel``) and 140 um for channels A and B
(``pin_channel``). Channels A and B keep the 140 um of the first
floorplan, where they hold the pins of two macros, two hit links and their
hit writers. S1 and S2 turn their pinless edges to each other and are set
4 um apart (``station_column_gap``), 7.0 um after snapping, which leaves
no row between their halos. The column leaves 149 um of rows below S3.

Channel C carries all road-table nets out at its east end, which
overflowed the global routes by about 790 tracks at 80 um and about 100 at
120 um (runs place6a and place6b).

Only Metal5 crosses a macro, so a net between channels A and B, or from a
channel's closed west end, routes round the column through the 15 um die
margin or out through the channel's east mouth. The placer's wire model
does not see that detour. The placement stage therefore puts a soft
blockage over the part of each channel farther than 340 um from its east
mouth (``channel_open``), where repair and legalization may still place
cells. The global routes then overflowed by 5 tracks (run place6e).
The router takes signals on Metal2 to Metal5 (``signal_layers``), since
Metal1 holds the rails and cell pins, and keeps 30% of each layer back for
detailed routing (``route_adjustments``), a value kept from release 1.0
(run route1) without a recorded derivation.

The BIST corridor runs east of the station column from below the road
table's halo (y 1,441.7) down to channel B. The road table and its halo
cover the corridor's top 125 um, so the station BIST nets enter it from the
north pins across the mouth of channel C, which the road table's nets also
use.

Pins by edge
^^^^^^^^^^^^

The pin stage places all signal pins from ``flow/pins_release_3.0.tsv``,
which ``scripts/pin_plan.py`` writes from the placed macros. ``make
pin-table`` writes it again and fails unless it equals the committed one.
The ports keep their names and directions, which sign-off's frozen check
holds to release 2.0's routed layout, while every pin place is new. Each
pin keeps the shape of the earlier releases' pins, 0.20 um across and
0.72 um deep (``pin_width``, ``pin_depth``).

A north pin above a macro would need a vertical route across it, and
Metal5, the only signal layer over a macro, runs east to west. A west pin
beside a macro would need a route round it. No pin sits above or beside a
macro, which the floorplan check holds. Buses run in bit order, south to
north on the west and east edges and west to east on the north edge.

================  ======================  ====  =====  ====  ===============================================================================
Segment           Core span (um)          Step  Slots  Used  Pins, in order
================  ======================  ====  =====  ====  ===============================================================================
West, channel B   y 385.75 to 506.86      1.26  96     69%   Hit link 3, hit link 2 (66)
West, channel A   y 975.43 to 1,096.54    1.26  96     69%   Hit link 1, hit link 0 (66)
East              y 0 to 1,568.70         1.26  1,246  4%    Candidates with ``cand_ready`` (18), results (33), at the middle of the edge
North             x 792.48 to 1,564.96    0.96  805    65%   ``bist_en`` and station BIST (216), road-table BIST (203), APB with ``pclk``
                                                             and ``presetn`` (83), scan (18), ``clk_core`` and ``rst_core_n``
================  ======================  ====  =====  ====  ===============================================================================

West and east pins lie on Metal3 and Metal5, north pins on Metal2 and
Metal4, alternating from pin to pin. North pins stand two tracks of 0.48 um
apart (``pin_step_north``), and west and east pins three tracks of 0.42 um
(``pin_step_west``, ``pin_step_east``). A segment's slots are every second
or third track inside its span, so a west segment's 121.11 um hold 288
tracks and 96 slots.

A hit link's pins lie in its own channel, 5 um inside the halos
(``pin_channel_inset``), next to its station's pins, so the link of
the lower station comes first. The north pins start 2 um east of the road
table's halo (``pin_macro_clearance``) and end 20 um short of the
north-east corner (``pin_corner_clearance``). The candidate and result
groups sit at the middle of the east edge, at least 5 um apart
(``pin_group_gap``). On the north edge the groups are laid out with their
ends flush and equal gaps between them. The station BIST pins come first,
nearest the corridor, at x 792 to 999, then the road-table BIST pins at
1,068 to 1,262, APB at 1,331 to 1,410 and scan at 1,479 to 1,495, with
``clk_core`` and ``rst_core_n`` at 1,563 and 1,564. These four distances
came with release 3.0's pin plan without a recorded derivation.

Lane bands and east strip
^^^^^^^^^^^^^^^^^^^^^^^^^

The bit-slice stage gives each fit-lane register a site from the lane's
bit-slice map, the same map for both lanes shifted by the band pitch, and
counts all registers of each lane against the map. The control bits
(valid, first, last, bank and index of each stage) have columns like the
data. After legalization and routing repair each register must lie within
2 um of its site (``scripts/bitslice_report.py``). signoff9's own checks
give 2,080 of 2,080 registers placed by the script, all at 0.000 um.

The map (``lane_columns``) has nine columns, west to east: the bank
constants, then the eight register stages from the operands to the keep
loop. ``lane_element_width`` splits each packed register, which synthesis
writes as one flat vector, into its elements, so that bit n of every
element shares a bit slice of ``rows_per_bit`` rows. A column takes its
fullest bit's slots spread over those rows, and a slot is the widest lane
flop (``sg13g2_sdfrbpq_2``) with two sites of padding (``slot_spacing``),
18.24 um. The fullest bit is bit 0, with every control bit and bit 0 of
every element: 16, 17, 11, 11, 15, 11, 11, 8 and 7 registers, which take
3, 3, 2, 2, 3, 2, 2, 2 and 2 slots at 6 rows a bit, 21 in all
(383.04 um). Each column has half of a 1.92 um gap on each side
(``lane_column_gap`` in whole sites), so the lanes are 400.32 um wide. The
widest value has 27 bits, so a band is 162 rows (612.4 um). The two bands
take 324 rows, centred in the core (y 173.9 to 1,398.6), with 46 rows
below and 45 above them.

The lanes end at an east strip of 170 um (``east_strip``, 169.92 um in
whole sites), so they span x 999.36 to 1,399.68. No run tried another
``rows_per_bit``. At 7 the lanes would be one slot narrower, but the bands
would grow to 190 rows and leave the gather 35 rows above and below them
instead of 91. Fewer rows make the lanes wider, 509.76 um at 5 rows and
546.24 um at 4, which leave the gather 90 and 54 um of the 770 um east of
the corridor, and at 3 rows the lanes would reach the macro column. The
bit-slice stage refuses fewer than 4 rows a bit, and lanes that reach into
the macro column.

The east strip (0.27 mm²) holds the candidate queue (617 flops) and the
decision with its result register (198 flops) beside their pins. Its flops
need about a third of it, and the placer fills the rest with gather logic.
A strip of 90 um, with the lanes 80 um further east, made the lanes' own
paths 0.6 ns slower (run place6c), so the strip stays at 170 um.

SRAM pin neighbours
^^^^^^^^^^^^^^^^^^^

The placer would pull an SRAM's capture flops and input delay cells towards
the logic, and across a channel that wire alone breaks the read pin's
64 fF limit or the input's slew limit of 0.595 ns. At the flow's wire
estimate of 0.173 fF/um (``wire_capacitance``) a read pin allows about
350 um of wire.

Before global placement the bit-slice stage fixes each capture flop on the
first four rows in front of its macro, outside the halo
(``sram_pin_row_count``), as far towards the channel's open east end as
250 um of wire from its pin allows (``sram_capture_reach``), which keeps
the gather logic that they feed out of the channels' closed ends (runs
place6a and place6d). They lie at most 249.5 um of wire from their pins.

After each hold repair (after the tree, on the global routes and on the
routed layout) the layout moves each delay cell or buffer that alone
drives an SRAM input from more than 40 um away into the rows in front of
the pin, within 40 um (``sram_input_reach``), and legalizes. Port buffers
stay at their ports. A moved cell changes its path by up to about 0.05 ns,
more than the routed hold margin, so the routed hold stage repairs once
more after the move (design review, row P11).

Timing budget
^^^^^^^^^^^^^

Clock period budget
"""""""""""""""""""

Of the 8.316 ns period, 0.25 ns of setup uncertainty leaves 8.07 ns. A scan
flop needs about 0.4 ns of setup at the slow corner, and 5% OCV on the
launch side leaves (8.07 - 0.4) / 1.05 = 7.30 ns for clock-to-output,
logic and wire. After a clock-to-output of about 0.45 ns, about 6.85 ns
remain for logic and wire between two flops. The 13x12 multiplies, the
residual multiply and the square are sized to this figure, and local skew
comes out of it too. The budget takes no account of crosstalk, which is
not analysed.

SRAM read paths
"""""""""""""""

==============================================  ============  ==========
Path at the slow corner, with 5% OCV (ns)       Station       Road table
==============================================  ============  ==========
Clock-to-output (6.6 and 5.2 ns) x 1.05         6.93          5.46
Wire to the capture flop and its setup          0.50          0.50
Available after uncertainty                     8.07          8.07
Slack with no clock skew                        0.64          2.11
Slack with the SRAM clock 0.45 ns early         1.09          2.56
==============================================  ============  ==========

The station read path has no room for the write bypass or the validity
check, which is why both follow the capture register. The SRAM clock lead
(section Clock tree) adds to both slacks, and the wire of up to 250 um to
the capture flop takes part of it back. On square3's routed layout, before
the area recovery of square6, the station reads keep +0.70 to +0.85 ns and
the road table's +2.05 ns on the flow's extraction.

SRAM input hold
"""""""""""""""

The macro inputs need 0.85 ns (address) to 1.0 ns (data and bit mask) of
hold at the slow corner, more than a flop's clock-to-output. A flop with a
clock-to-output of about 0.3 ns that drives a data pin misses by
1.0 + 0.05 - 0.95 x 0.3 = 0.77 ns with no skew. The SRAM clock lead of
0.45 ns takes that much off, and the remaining 0.32 ns is about one delay
cell (``sg13g2_dlygate4sd3_1``, about 0.65 ns at the slow corner). Hold
into the SRAMs must be met at both corners, and the fast corner binds (run
record holdgap1).

The layout's slow corner takes the kit's Liberty files at 1.08 V and
125 C for the cells and SRAMs (``slow_libs``). At the fast corner the
cells are at 1.32 V and -40 C and the SRAMs at 1.32 V and -55 C
(``fast_libs``), because the kit's only fast SRAM files are at -55 C and
its cells have none below -40 C. The 15 C is not corrected for. Sign-off
and ``make hold-gap`` (``GAP_LIBS``) time the same corners with the flow
platform's copies of the cell and road-table files, which differ from the
kit's by up to 54 ps of fast-corner hold (run record holdgap1), and the
kit's station SRAM files, which the platform lacks.

The constraints count port budgets from the mean clock arrival at the
registers. A BIST input at its minimum budget of 0 ns therefore arrives
0.45 ns after the SRAM clock and needs about 0.6 ns of delay on its way.
The long nets from the north pins supply much of it, and the hold repair
adds delay cells ahead of the fan-out to the four station memories. The
lead takes setup slack from these paths, which must still hold the delay
cells, so section Clock tree sets the lead from their setup slack.

Release 3.0 (signoff7) holds 725 hold delay cells (8,417 um²), which
``scripts/cell_origins.py`` sorts by tracing each one to the pins it delays
and back to the port or register that launches its data: 93 on the station
BIST ports, 274 from flops into the station SRAMs, 78 on the road table
BIST ports, 121 from flops into the road table, 128 from other ports into
flops and 31 elsewhere. Release 3.1's hold delay cells were not counted.

Repair margins and cells
""""""""""""""""""""""""

Design repair keeps 15% of the slew and capacitance limits in hand
(``repair_margin``), after the tree and on the global routes, so that the
extracted wires stay within the limits that the estimate met (run route3).
Antenna repair adds diodes (``sg13g2_antennanp``) with a ratio margin of
20% (``antenna_margin``), kept from release 1.0 (run route1) without a
recorded derivation. The rows are filled with fill cells alone, because
decap cells break the Metal1 spacing rule next to routed wires. Layout
repair uses no ``sg13g2_lgcp_1``, a clock gate without a test input, no
bus holder ``sg13g2_sighold`` and no ``sg13g2_dfrbp_2`` (``dont_use``),
the flow platform's list less the block's clock gate ``sg13g2_slgcp_1``,
as in every release. No reason for ``sg13g2_dfrbp_2`` is recorded.
Synthesis may use it, so the scan swap keeps its twin (``scan_twins``).

Power grid
^^^^^^^^^^

The grid has Metal1 rails 0.44 um wide (``rail_width``), the width of the
cells' supply rails, and TopMetal1 straps running north to south, which
are also the block's supply pins. The SRAM supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) run north to south on Metal4 and are joined by
Metal5 straps 4 um wide every 40 um across each macro
(``macro_metal5_width``, ``macro_metal5_pitch``), which reach TopMetal1.
The rails meet the TopMetal1 straps through via stacks, so the TopMetal1
pitch p sets the span of each rail segment.

The block's limit is 3% of the supply on each rail. Let J be the average
current density over the standard-cell area, P / (V x A). A rail (Metal1,
0.135 ohm/sq, so 0.307 ohm/um) feeds two rows, 7.56 um of height, and a
segment fed at both ends has its largest drop at the middle::

   dV_rail = J x 7.56 um x 0.307 ohm/um x p^2 / 8 = 0.290 ohm x J x p^2

with J in A/um² and p in um. The TopMetal1 strap of width w, fed by the
chip where its TopMetal2 straps cross at pitch q, adds::

   dV_strap = J x p x (0.021 ohm / w) x q^2 / 8

Allot the 3% between the two terms and the via stacks, and take the
largest p that meets the rail term::

   p_max = sqrt(dV_rail / (0.290 ohm x J))

signoff9's workload run gives 41.224 mW in all. Taken as cell current over
the 1.766 mm² of core outside the macros at 1.2 V, J is at most
1.95e-8 A/um², and the rail term alone, given the whole 3% (36 mV), would
allow a pitch of about 2.5 mm. The drop therefore does not set the pitch.
The TopMetal1 straps stand at 100 um for each net (``topmetal_pitch``),
which gives the chip landing points and crosses the Metal5 straps of all
SRAMs. VDD and VSS alternate every 50 um from 25 um east of the core's
west edge, 15 straps of VDD and 16 of VSS. The widths of 6 um on
TopMetal1 (``topmetal_width``) and 4 um on Metal5 at 40 um are kept from
release 1.0 without a recorded derivation. In release 3.0 (signoff7) the
straps carry 0.046 (TopMetal1) and 0.004 (Metal5) of their DC limits, and
in release 3.1 (signoff9) 0.047 and 0.004
(integration notes, section Power).

signoff9 gives a static drop of at most 0.974 mV (0.081%), where release
3.0 (signoff7) gave 0.956 mV on VDD and 0.535 mV on VSS. The DC current
density limits are those of the technology LEF, with
the cut layers' values taken per cut, as the kit's process specification
lists them. ``scripts/check_current_density.py`` checks each segment and
via array after the sign-off drop analysis, and the worst ratio of current
to limit is 0.249, on the cells' Metal1 supply pins (signoff9), where
release 3.0 read 0.337 (signoff7). The chip's
share of the drop is in the integration notes (Fedaia-TOF integration
notes, section Power).

Clock tree
^^^^^^^^^^

The tree stage first gives each input port a ``sg13g2_buf_2`` at its pin
(``port_buffer``) and keeps it from later repairs. A port whose single
buffer lies within 40 um of the pin keeps that buffer
(``port_buffer_reach``), so that no port drives a long wire itself (run
merge4). The clocks start their trees at the pin, ``scan_en`` has its own
tree and ``test_mode`` is constant in each mode, so these four have no
port buffer (``unbuffered_inputs``).

Register trees
""""""""""""""

The SRAM clock pins are taken off ``clk_core`` first, because the tree
builder would otherwise give the macros a tree of their own about 1.3 ns
ahead of the registers (run route1). Each leaf is a ``sg13g2_buf_2``
(``cts_leaf_buffer``) that drives up to eight register clock pins
(``cts_cluster_size``), the fanout limit of the cell library, which
sign-off holds on clock nets too. The trunk takes ``buf_4``, ``buf_8`` and
``buf_16`` only (``cts_buffers``), with a ``buf_16`` at the root
(``cts_root_buffer``), because a ``buf_2`` on a trunk net set the late end
of release 1.1's tree (release history, section Release 1.1).

The largest cluster is also the cheapest, because the sinks share the leaf
buffer's internal power and input capacitance. On the workload run at the
typical corner, leaf nets switch at about 0.12 uW per fF and leaf wire has
0.124 fF/um. A ``buf_4`` leaf takes 3.2 uW of internal power, as much as
215 um of leaf wire, and a ``buf_2`` 1.8 uW. Splitting a cluster adds a
leaf buffer worth about 145 um of wire and saves at most half of the
cluster's wire, so it pays only above about 290 um of wire. 99% of the
placed clusters stay under 236 um (run ctsp1), and no limit is set on the
cluster diameter.

The clock slew limit is 150 ps at the typical corner, and the slow corner
has no tighter Liberty limit. The slow corner gives about 1.66 times the
typical slew, so the tree aims at 160 ps at the slow corner
(``cts_max_slew``), about 96 ps at typical, which keeps a third of the
limit for routing and lets a ``buf_2`` drive a full leaf (run ctsp1). Skew
is bounded by hold, which the repairs after the tree cover. The tree stage
stops unless each register clock pin sits on a leaf net driven by the
leaf kind, no trunk net is driven by a cell outside the trunk list, and the
SRAM clock pins sit on nets of their own (``make clock-leaves-cases``).

SRAM branch
"""""""""""

The SRAMs get a branch of their own from the output of the tree's root
buffer, since a branch from the ``clk_core`` pin loads the port and loses
more lead in routing (runs clock4 and clock5). The repeaters are
``sg13g2_buf_16`` (``sram_clock_buffer``) at most 400 um apart
(``sram_repeater_pitch``, run clock3), on routes that turn once and keep
off the macros and their halos.

Each SRAM has a buffer one row outside its halo, beside its
clock pins. SRAMs whose buffers lie within 200 um of each other share one
end of the branch (``sram_group_reach``). The two buffers of a channel lie
about 124 um apart and the road table's at least 340 um from channel A's,
so the groups are the road table and the two channels. Each group hangs
from the nearest point that the branch already reaches, the root or any
repeater, so the routes to channels A and B share their way down the block.
That gives 10 repeaters where a route from the root to each group gave 14,
and 0.13 mW less clock power (runs square2 and square3). S3's clock pin is
about 2,390 um of route from ``clk_core``.

Ahead of each SRAM's buffer the stage puts as many ``buf_4`` delay stages
as its lead needs, at most 12 (``sram_max_stages``), and tunes the sizes of
the first stage and of the SRAM's buffer on estimated wires. It aims at the
register mean less the lead less 0.07 ns (``sram_lead_routing``), because
routing took 0.06 to 0.07 ns of the tree's lead in run clock3. It keeps the
earliest arrival at or after the aim, so that the lead on estimated wires
is at most the setting plus 0.07 ns, and stops unless that arrival is
within 0.06 ns of the aim (``sram_lead_tolerance``). A stage moves the
arrival by about 0.1 ns and the sizes trim it by less, which 0.04 ns did
not allow (run clock5). The branch is kept from repair.

Leads
"""""

A lead takes setup from the BIST and write paths into an SRAM and gives it
to the SRAM's reads and input hold. A lead is kept within 0.5 ns, the
skew window allowed at macros, and the cap is that window less 0.05 ns for
the spread of routing, 0.45 ns. Under the cap, a lead is the SRAM's routed
lead plus its worst BIST or write setup slack less 0.55 ns (the setup goal
of 0.45 ns and 0.10 ns to spare). The writes keep over 2.5 ns, so the BIST
paths decide. On the first release 3.0 layout (run square1) all five SRAMs
reach the cap, and release 3.0 set all leads to 0.45 ns
(``sram_clock_lead``).

On release 3.1's placement the SRAM branch alone, with no stage ahead of
S2's own buffer, reached S2 at 1.343 ns, 0.06 ns after the aim of 1.283 ns
for a lead of 0.45 ns, and the tree stage stopped (run mend1). S2 and S3
share a branch end, and their reads had about 0.6 ns of slack at a lead of
0.36 ns in square1, so S2 and S3 aim at 0.40 ns, which still leaves their
reads about 0.6 ns. The other three SRAMs keep 0.45 ns.

==========  ====================  ==========  ===============  =======  ==========================  =======================================
SRAM        Routed lead, square1  BIST setup  Lead from slack  Setting  Lead at the tree, mend3     Routed lead, release 3.0 (signoff7)
==========  ====================  ==========  ===============  =======  ==========================  =======================================
S0          0.466 ns              +0.972 ns   0.89 ns          0.45 ns  0.504 ns                    0.41 ns
S1          0.482 ns              +0.969 ns   0.90 ns          0.45 ns  0.505 ns                    0.41 ns
S2          0.364 ns              +0.775 ns   0.59 ns          0.40 ns  0.413 ns                    0.47 ns
S3          0.364 ns              +0.773 ns   0.59 ns          0.40 ns  0.467 ns                    0.47 ns
Road table  0.478 ns              +1.094 ns   1.02 ns          0.45 ns  0.508 ns                    0.43 ns
==========  ====================  ==========  ===============  =======  ==========================  =======================================

The leads at the tree are estimates on the tree stage's wires in run
mend3, which lays out the RTL and settings of release 3.1. Release 3.1's
routed leads were not measured. ``make sram-clocks`` prints them for your
own layout.

Leads are against the mean clock arrival of the ``clk_core`` registers at
the slow corner. That mean is 1.861 ns at mend3's tree stage, and 1.729 ns
on release 3.0's routed layout (signoff7) with the flow's extraction, where
the SRAM clocks arrive at 1.256 to 1.321 ns (``make sram-clocks``, which
prints each SRAM's lead and the slack of its BIST, write and read paths).
In square1 the reads from S3 were the layout's worst path at +0.643 ns,
and a larger lead gives them slack. The cap binds the tree's aim, not the
routed lead. In release 3.0 routing took at most about 0.05 ns of the lead
of S2 and S3, less than the 0.07 ns allowed for, so their routed leads
stood 0.02 ns over the cap and 0.03 ns inside the window.

signoff9 gives a clock skew of 0.240 ns and a port skew of 0.122 ns at the
slow corner. In release 3.0 (signoff7, 0.284 and 0.151 ns) the port skew
was set by the capture flop of S0's read bit 6 at 1.770 ns against the
port registers' mean of 1.619 ns. A separate timing session with
sign-off's parasitics named the same flop (1.858 ns) and the lockup latch
``scan_lockup_2`` (1.621 ns) as the ends of the clock skew (run record
signoff7), but its arrivals are not sign-off's and span 0.237 ns, so it
names the ends without giving the skew. The ends of release 3.1's skews
were not traced. The capture flops stand at the channels' mouths, at the
edge of the register tree. Sign-off leaves the SRAM clock pins out of both
skews. The clock slew is 96.5 ps at the typical corner, and the clock
trees take 7.75 mW of the 41.224 mW of the workload run (signoff9).

Scan chains
^^^^^^^^^^^

Each flop is swapped for its scan twin after the floorplan
(``scan_twins``). There are seven ``clk_core`` chains
(``core_chain_count``) and one ``pclk`` chain, chain 7 (``pclk_chain``),
as the ports of the specification give them. The chains are stitched by
location after the first global placement and balanced to within one flop,
and no chain ends on the first stage of a synchronizer. A lockup latch
(``sg13g2_dllrq_1``, ``lockup_master``) joins two flops where a chain
passes from one clock branch to another, and a ``sg13g2_buf_2`` beside
each scan output pin drives it (``scan_out_buffer``). Spare flops stay off
the chains. signoff9's own checks give chains of 867 or 868 flops and a
``pclk`` chain of 91, 6,162 flops in all (the README's table). Release
3.0's routed DEF (signoff7) holds four lockup latches (``scan_lockup_0`` to
``scan_lockup_3``), and so does release 3.1's (signoff9).

Before it stitches, the step moves any cell that global placement left on a
macro or its halo to the macro's side. It then builds the constants and
``scan_en``, which reach nearly every flop, from the placed locations. Both
are kept whole from the scan swap on and are dont_touch once built, so
placement and repair add no buffer to them. Synthesis ties the reset pins
of the flops without a reset and the SRAM pins held high or low to one tie
cell of each value, and the stitch step replaces these with tie cells
beside their loads. Each SRAM pin gets a tie cell of its own outside the
halo, because repair splits a tie shared at macro pins. The cell pins are
taken in order along a Hilbert curve over the die, in runs of at most eight
(``tie_fanout``, the fanout limit), and a run also ends at a pin more than
80 um from its first (``tie_reach``). Each tie cell sits at the centroid of
its run (run ties1).

``scan_en`` drives the SCE pins of the 6,162 flops and the four clock
gates. Case analysis holds it in both modes, so only the Liberty limits
bound its tree: a fanout limit of 8 (``scan_enable_fanout``), a
max_transition of 2.5074 ns (``liberty_max_transition``) and a
max_capacitance of 0.3·N pF for ``sg13g2_buf_N`` (``scan_enable_buffers``),
which binds before slew at a drive resistance of about 6.3/N kΩ. Each level
is grouped along the curve into as few even groups as the fanout limit
allows, and each buffer is the smallest whose load and slew stay within
75% of the limits (``electrical_margin`` of 0.25), with the wire counted as
a star to each load (run ties1).

Once the clock tree is built, the clock tree stage puts each chain in a new
order, so that a flop's scan input is fed from a flop on the same leaf
clock net wherever it can. A chain keeps its flops, ports, buffers and
lockup latches, and takes each clock branch once, behind the latch that
leads into it. Within a branch it visits one leaf after another, each
entered at the flop nearest the last, and the next leaf is the nearest. A
leaf clocked later than the last costs 1 um of wire a picosecond
(``scan_late_cost`` of 1,000 um/ns), because that link needs hold delay
(run chain1).

Spare lattice
^^^^^^^^^^^^^

The bit-slice stage lays out islands of spare cells before global
placement, so that a later fix can be made in metal alone. A fix should
find a spare of each kind within 110 um (Manhattan) of any row point
(``spare_grid_reach``). The placer, repair, the clock tree and
legalization treat the islands as obstacles, and the spares and their tie
nets are dont_touch.

Each island holds one ``sg13g2_nand2_1``, ``sg13g2_nor2_1``,
``sg13g2_xor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_sdfrbpq_1``
(``spare_masters``), one clock leaf buffer of the tree's leaf kind and two
``sg13g2_tielo`` (``spare_tie_master``). A NAND or NOR with its inputs
joined serves as an inverter. The kinds follow from what the metal-only
change of release 1.3 took (release history, sections Release 1.3 and
Release 2.0). The island's 15 inputs need two ties at the fanout limit of
8. All inputs are tied low, so the spare flop sits in reset without a
clock and stays off the chains, and the outputs are open.

An island fills two adjacent rows, 22.56 um wide, the widest cell first,
each into the shorter row. Each cell keeps one free site on each side,
because the legalizer checks the placement padding of fixed cells too
(``place_pad``, kept from release 1.0 without a recorded derivation). The
cell farthest from the island's centre (the mux) lies 10.29 um away, so
island centres must reach each row point within 99.71 um.

A checkerboard of pitches px and py reaches all points within
(px + py) / 2, so pitches of at most the centres' reach leave room for
points that must move. The core takes 16 x 16 steps of 98.1 x 98.0 um.
Each point moves to the nearest free site on two rows, clear of the macros
and their halos, of the islands already placed, of the bit-slice register
sites and the capture flops with their padding, and of the row ends by
12 um (``spare_row_end``), which leaves the edges to the port buffers. Of
the 26 points in the lane bands, 12 would cover a register site and move
by a row or two into rows that the map leaves empty. The stage then
samples every row at its middle every 10 um (``spare_sample_step``), adds
an island where no centre reaches a sample, drops islands whose samples all
have another island in reach, the most moved first, and stops if a sample
is left unreached. The step is kept from release 1.2 without a recorded
derivation. A row point lies at most 5 um from a sample, within the 10 um
between the islands' reach of 100 um and the limit.

Release 3.1 keeps release 3.0's lattice of 164 islands, 1,312 cells
(984 spares, six in each island, and 328 ties) and 22,020 um²
(134.27 um² an island), counted apart from the logic. The islands do not
move after the bit-slice stage, and on signoff9's routed layout ``make
spares-check`` finds each kind within 99.8 to 100.0 um of each row point,
ties and open outputs included, as on signoff7's.

Hold repair margins
^^^^^^^^^^^^^^^^^^^

The repairs after the clock tree and on the global routes time estimated
wires, and sign-off times extracted ones, so each repair must aim past the
hold requirement by the gap between the two. Run holdgap3 measured that gap
on square1, the first routed release 3.0 layout, as the largest difference
at the fast corner between the stage's hold slack and sign-off's, over the
endpoints within 0.3 ns of a repair. Each margin is the largest gap of its
classes rounded to the nearest 10 ps.

=====================================  ==============  ====================
Class (ns)                             After the tree  On the global routes
=====================================  ==============  ====================
Register to register, gap              0.045           0.029
Scan shift, gap                        0.070           0.035
Ports into flops, gap                  0.063           0.026
Ports into the SRAMs, gap              0.181           0.156
Flops into the SRAMs, gap              0.135           0.150
Margin for the first three classes     0.07            0.04
Margin for paths into the SRAMs        0.18            0.16
=====================================  ==============  ====================

The settings are ``tree_hold_margin``, ``global_hold_margin``,
``tree_sram_hold_margin`` and ``global_sram_hold_margin``. After the tree
the SRAM class takes 0.18 ns for a gap of 0.181 ns, and the routed hold
stage repairs what is left. A repair takes one margin for the whole design,
so the layout gives the SRAM class its margin as added hold uncertainty on
the SRAM clock pins (``flow/hold_margins.tcl``). That uncertainty is the
constraints' 0.05 ns (``hold_uncertainty``) plus the SRAM margin less the
other, so that each path captured by an SRAM, from a port or a flop, gets
the SRAM margin. The margins are set from the gap, not from the cell area
goal (design review, row P7).

The last repair stage (``13_hold``) repairs hold on the routed database. It
extracts the wires with the flow platform's rules and the technology LEF's
via resistances, scales the capacitance by 1.12 for the slow corner and
0.88 for the fast one as sign-off does, and repairs hold to 0.02 ns
(``routed_hold_margin``), since its figures came within 12 ps of
sign-off's at both corners (run chain1). The changed nets are then routed
again, and the stage fails if the router leaves a violation. You should
measure the gap again (``make hold-gap`` after ``make hold-gap-signoff``)
whenever the clock tree or the SRAM clocks change.

signoff9's worst hold at the fast corner, on sign-off's extraction, is
+0.101 ns. Release 3.1 was not measured by path class. In release 3.0
(signoff7) it was +0.094 ns for scan shift, +0.108 ns for ports into
flops, +0.121 ns for ports into the SRAMs, +0.140 ns between registers,
+0.143 ns for flops into the SRAMs and +1.586 ns for SRAM outputs into
flops.

Area recovery
^^^^^^^^^^^^^

Setup repair leaves more slack than the goal needs, in larger cells. The
routed hold stage therefore gives the setup slack beyond 0.55 ns back as
smaller cells before it repairs hold (``repair_timing -recover_power`` with
a setup margin of 0.55 ns in ``flow/hold.tcl``). It does so on the
extracted wires, where a resized cell keeps its wires and the slack given
back is the slack lost. On square3's worst path the flow's extraction
read 0.21 ns under sign-off (+0.514 against +0.722 ns), so a path kept at
0.55 ns was expected near +0.76 ns at sign-off, about 0.3 ns over the
goal. Recovery on the global routes' wire estimate made weak gates drive
long wires and lost 0.32 ns more than it gave (run square4). On the routed
layout 865 cells became smaller, and the cell area came to 763,514 um²
with sign-off setup at +0.641 ns and power at 40.81 mW (run square6, whose
layout signoff7 signs off). That is 0.19 ns over the goal, not 0.3 ns, so
the path that sets it has a smaller gap than square3's worst path or was
moved by the hold repair and routing after the recovery. The records do
not name it. Release 3.1, laid out by the same stages, keeps +0.628 ns
(signoff9), 0.18 ns over the goal, and the records do not name its path
either.

Lane synthesis
^^^^^^^^^^^^^^

The fit lanes are synthesized flat with the rest of the block, and the
layout reads the netlist that sign-off reads as the synthesis result, so
the equivalence proof decides all registers (run equiv7). In a flat
synthesis a change anywhere in the RTL draws the lane gates anew. The
fan-in cone of lane 0's ``mult_offset_q`` has 1,923 cells on release 1.1's
RTL and 1,899 on release 1.3's (``make lane-cone``). A later engineering
change on a routed layout can therefore leave lane registers undecided in
sign-off's proof, and you should plan that change's proof for it.

Run lanes1 kept ``tof_fit_lane`` as one module built once for both
lanes, unlike the unit-size synthesis, and it gave the same 6,772 cells a
lane on the RTL of releases 1.1, 1.2 and 1.3. The lane met the clock on
its own wire estimate, but synthesis's estimate of the whole block then
missed it by 1.53 ns. After placement the worst lane endpoint had
+0.41 ns against +0.77 ns with flat lanes. The setup goal of +0.45 ns
leaves no room for that, so the lanes stay flat.

Placement density
^^^^^^^^^^^^^^^^^

Global placement fills each bin up to its target density
(``place_density``) and leaves the rest of the rows empty. The target must
lie above the density that the cells would have if they were spread evenly
over the rows free to them, which ``make place-density`` computes from a
layout database (by default ``6_bitslice.odb``, or ``DENSITY_DB=...``).
Each cell gets one site of padding on each side (``place_pad``, kept from
release 1.0). The rows under the macros and their halos are cut. The rows
free to the placer are the rest less the fixed cells (the 2,080 fit-lane
registers, the 192 capture flops and the spare islands) and, once global
placement has made them, less the soft blockages over the channels'
closed ends.

Run spread1 measured release 3.0 on the databases of signoff7's build. The
rows cover 1,717,449 um², the fixed cells take 166,326 um² and the soft
blockages 125,371 um².

=============================  ============  =========  ==========  =======  ============
Database                       Free rows     Movable    Area (um²)  Density  With padding
=============================  ============  =========  ==========  =======  ============
After the bit-slice stage      1,551,123     35,291     537,616     0.347    0.429
After global placement         1,425,752     38,329     559,485     0.392    0.490
Routed layout (``13_hold``)    1,425,752     42,808     597,188     0.419    0.528
=============================  ============  =========  ==========  =======  ============

The target of 0.62 lies above every figure. On the routed layout the 100 um
bins have a median cell density of 0.461 and a highest of 0.732, and 21.1%
of the free rows lie in bins under 0.20.

The target was set on the floorplan of releases 1.0 to 2.0, where a
target of 0.50, just above that floorplan's routed figure with padding,
added 10% of routed wire and 0.40 mW against 0.62, and the worst setup
slack at sign-off fell from +0.568 to +0.458 ns with the congestion
unchanged (run place5). That trial was not repeated on release 3.0. You
should run ``make place-density`` again when the cell area changes by more
than a few percent, and keep the target above the routed figure with
padding.

Estimate and goals
^^^^^^^^^^^^^^^^^^

The goals of release 3.0 were set from this estimate before the first
release 3.0 layout run, and were not moved after it. Release 3.1's goals
are derived from them at the end of this section. The cell area starts
from release 2.0's routed layout (signoff6) without its hold delay cells
and spares, adds what the new floorplan was expected to add, and then
counts the hold delay cells and the spares apart.

=========================================================  ==========  =============================================================================
Item                                                       Area (um²)  Basis
=========================================================  ==========  =============================================================================
Release 2.0's layout without hold delay cells and spares   732,240     761,081 less 9,104 of hold delay cells and 19,737 of spares (signoff6)
Longer SRAM clock branch                                   +136        Three more ``buf_16`` repeaters for about 2,400 um to S3
Longer BIST port nets                                      +1,300      About 140 more ``buf_2`` for 216 station BIST nets about 260 um longer, and
                                                                       the road table's BIST nets through the corridor
Capture flops at the SRAM pins                             +1,742      One more ``buf_2`` on each of the 192 read data nets, which now cross the
                                                                       channel after the flop
Logic                                                      735,418
Hold delay cells, as in release 2.0                        +9,104      832 cells by class in signoff6
Spare islands, 157 of 134.27 um²                           +21,080     The lattice with channel C at 80 um
Total                                                      765,602
=========================================================  ==========  =============================================================================

Release 3.0's goals followed from it. The cell area was at most
765,602 um², setup at least +0.45 ns at the slow corner, and power at most
41.0 mW on the workload run. Fast-corner hold was reported by path class.

Release 3.0 (signoff7) holds 733,077 um² of logic against 735,418
estimated, 8,417 um² of hold delay cells (725 cells) against 9,104, and
22,020 um² of spares (164 islands) against 21,080 (157), 763,514 um² in
all. The estimate foresaw the
longer branch, BIST nets and capture nets, but not the 914 um² of further
repair buffers that the new floorplan needed, nor the seven islands that
the wider channel C added. Before the recovery of setup slack the total was
766,771 um², over the goal (run square3), and the recovery brought it under
(section Area recovery). That leaves 2,088 um² under the goal, while
square1 to square6 spread from 763,514 to 767,676 um², so a change of
settings can cross it.

The mends of release 3.1 add 43 registers and 5,294 um² of synthesized
cells (1,288,660 to 1,293,954 um² with the macros). Release 3.0's layout
held 1.288 times its synthesized cell area, so the cell area goal rises by
6,818 um² and the power goal by the same 0.89%. The goals in sign-off's
configuration are therefore at most 772,420 um² of cells, at least
+0.45 ns of setup at the slow corner and at most 41.37 mW on the workload
run. These goals were set
after run mend3 had given 771,996 um² and 41.224 mW, over release 3.0's
goals, and they come from synthesis alone, not from that run. signoff9
holds 771,996 um² of cells, 22,020 um² of them spares, and takes
41.224 mW. That leaves 424 um² under the cell area goal, less than the
spread of square1 to square6.

References
----------

* B. Selva, FIR filter project log on Hackaday.io, sections "Parallel
  direct form (fully parallel direct FIR)" and "Transposed pipeline
  (transposed / systolic form)".
* Q. S. Husein, *Method of increasing the efficiency of the finite impulse
  response digital filters*, master's thesis, National Technical University
  of Ukraine "Igor Sikorsky Kyiv Polytechnic Institute", 2018, sections
  1.2.2 and 1.3.3.
