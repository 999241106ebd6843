Fedaia-TOF design plan
======================

Fedaia-TOF is the slow-particle time-of-flight trigger of the RPC muon
sector-logic ASIC. It keeps the hits of four RPC stations for the last four
bunch crossings. For every candidate road that the sector coincidence logic
sends, it fits a straight line through each combination of up to three hits
per station, keeps the combination with the lowest chi-square and decides
from it whether the candidate is a slow particle. The block is one flat
level, ``fedaia_tof``, in IHP SG13G2 at 120.24 MHz, with five SRAM macros.
It was planned at about 32,000 placed cells and has 37,330 synthesized and
44,771 placed in release 1.1 (section Size by unit). Its fit datapath is placed in bit slices.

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
The candidate and its raw hits then wait in a four-entry queue, so the
reads never wait for the fit lanes.

When an operand bank is free, the oldest queued candidate moves into it.
Its four road words are read so that they reach the aligners first. Each
kept hit is aligned by its station's path delay and multiplied by the
slope and intercept coefficients of its station. The gather has one
multiplier pair per station, and each 13x12 multiply has a pipeline stage
of its own. The gather then issues ``NUM_LANES`` combinations a cycle from
the bank to the fit lanes, and the next candidate fills the other bank
meanwhile.

Each fit lane sums the four slope products and the four intercept
products, rounds both sums, forms the four residuals, squares and weights
them and adds them into a saturating 16-bit chi-square. A compare-and-keep
loop at the east end of the lane holds the best chi-square with its
combination index, slope and intercept. The decision merges the lanes,
computes t0 at the interaction point from the best slope and the road's
reference delay, checks the slope window and the chi-square threshold and
registers the 32-bit result.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Function
   * - Hit writer (4)
     - ``tof_hit_writer``
     - Registers a link word and writes it to port A with its stamp
   * - Station memory (4)
     - ``tof_station_mem``
     - Wrapper of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Stamp counter
     - ``tof_stamp_counter``
     - Free-running 14-bit cycle counter for write stamps and ages
   * - Scrubber (4)
     - ``tof_scrubber``
     - Clears its memory after a core reset and after BIST, and rewrites aged words as empty on port B
   * - Candidate queue
     - ``tof_cand_queue``
     - Four accepted candidates, each with up to three raw hits per station
   * - Road table
     - ``tof_road_mem``
     - Wrapper of ``RM_IHPSG13_1P_256x64_c2_bm_bist``, four words per road
   * - Gather
     - ``tof_gather``
     - Window reads, selection, alignment, coefficient multiplies, two operand banks, combination issue
   * - Fit lane (``NUM_LANES``)
     - ``tof_fit_lane``
     - One combination a cycle, sums to chi-square and the keep loop
   * - Decision
     - ``tof_decision``
     - Lane merge, t0, window and threshold, result register
   * - APB slave and registers
     - ``tof_apb_slave``, ``tof_regs``
     - APB in ``pclk``, registers and road-table access in ``clk_core``
   * - BIST guard
     - ``tof_bist_guard``
     - Registers ``bist_en``, selects the BIST inputs and holds memory enables low around a ``BIST_EN`` change
   * - Wrappers
     - ``tof_sync``, ``tof_reset_sync``, ``tof_clock_gate``
     - Two-flop synchronizer, reset synchronizer with test bypass, clock gate on ``sg13g2_slgcp_1``

The formats of the hit word, the road word and every intermediate value of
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
sums of 25-bit products fit one stage together. The weighted sum
of the four squares is a second tree of the same shape, with the
saturation to 16 bits at its root.

The residual multiply (12x10) and the square (17x17) each fill most of a
cycle, so each has a stage of its own with registered inputs and outputs.

Operand distribution
^^^^^^^^^^^^^^^^^^^^

The hit products and aligned times of the operand bank reach every lane at
once, as the input sample of the transposed form reaches every multiplier
(Selva, section "Transposed pipeline (transposed / systolic form)"; Husein,
section 1.3.3, "Multiple constant multiplication in FIR filters"). Selva's
log notes that this fan-out limits the clock unless the distribution is
segmented or pipelined. The hit-select muxes therefore sit in the gather,
one set per lane, and each lane registers its selected operands at its
west end, so the wire to each lane has a full cycle.

The abscissas and weights are constant for a candidate. Each lane holds two
sets of them, one per operand bank, and every combination carries its bank
bit down the lane. The gather does not load a bank's constants into the
lanes until the last combination issued from that bank has passed the
weighted sum. Without this interlock, consecutive short candidates would
let a third candidate overwrite a set that the first is still using.

Every lane also receives a first-of-candidate flag for each candidate,
including a lane that gets no combination of it. The flag restarts the
keep loop, so a lane that sits out a one-combination candidate does not
pass an older candidate's best fit to the merge.

Scrubbing and memory clearing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A word left in a quiet group would read as a hit again once its tag and its
14-bit stamp both repeat. The scrubber prevents this by reading each word
on port B in cycles that the window reads leave idle, and rewriting it as
empty on port B three cycles later when it is older than ``AGE_LIMIT``.
The rewrite is cancelled when a hit has written the same address on port A
since the scrub read. Because the rewrite no longer needs port A, a link
that carries a hit every cycle cannot stop the scrubber. When the scrubber
falls behind, ``cand_ready`` is held low until it has caught up. The rule
is given in the specification (section Scrubbing).

After a core reset and after BIST, the scrubbers clear all 512 words of
each station memory. Hits are dropped and counted meanwhile.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Clock
     - Use
   * - ``clk_core``
     - 120.24 MHz (8.316 ns), three times the 40.08 MHz crossing rate. Everything but the APB slave runs on it, including the ``BIST_CLK`` pins of the macros
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk_core``. APB slave and the ``pclk`` side of the register handshake

Each reset is asserted asynchronously and released through a reset
synchronizer in its own domain. The APB slave reaches the registers through
a request and acknowledge handshake with two-flop synchronizers. Its
address and data holding flops in ``pclk`` have no reset, so an APB reset
cannot change them while the core samples them. The core side of the
handshake is cleared synchronously from ``presetn`` after it has been
synchronized into ``clk_core``, so an APB reset in the middle of a write
cannot corrupt a live threshold or road word. The outcome of each reset
alone is tabulated in the specification (section Resets).

Every path between the two domains has a maximum-delay bound no longer
than the specification's 8.0 ns, which is less than one ``clk_core``
period, so a held word has settled before its synchronized request is
seen.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
25 MHz and ``scan_en`` and ``test_mode`` are 1. ``test_mode`` releases the
reset synchronizers and puts the clock gates under ``scan_en``. Clock gates
sit on each lane, the gather and the decision.

Schedule
--------

Cycle 0 is the cycle in which the candidate is accepted. The table follows
one 81-combination candidate (three hits in each station) on an idle block
with two lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Step
   * - 0
     - Candidate accepted
   * - 1
     - Queue entry allocated, first read address registered
   * - 2 to 10
     - Window reads j = 0 to 8 at the macro pins, all stations in parallel. Road words read in cycles 3 to 6
   * - 4 to 12
     - Read data captured at DOUT, write forwarding, valid, tag and age test
   * - 5 to 13
     - Insertion among the earliest three. The hit lists enter the queue at the end of cycle 13
   * - 14
     - Operand bank fill starts: alignment of hit 0, lane constants loaded
   * - 15 to 17
     - 13x12 multiplies of hits 0 to 2 into the operand bank
   * - 18 to 58
     - Issue of 41 combination pairs to the two lanes
   * - 59 to 65
     - Last combination in the lane: sums, rounding, residual multiply, residual, square, weighted sum, keep
   * - 66
     - Lane merge
   * - 67
     - Window and threshold check, product of slope and reference delay
   * - 68
     - t0 formed and limited, result word registered
   * - 69
     - ``res_valid`` at the port

The testbench's workload run measures 69 cycles (``FIGURE latency_cycles``),
three under the latency bound of the specification (section Throughput and
latency). Any stage added later comes out of those three cycles. With three
lanes the same candidate takes 55 cycles.

The first read is at cycle 2 and the offset-0 crossing is read first, so a
candidate accepted in the arrival window of the specification (section
Candidate timing) sees every hit of its window before its pages are
reused. That section also derives the age limit, which this plan does not
repeat.

With two operand banks, the next candidate is aligned and multiplied while
the lanes work on the previous one, and the swap costs no cycle.
Back-to-back 81-combination candidates therefore leave the lanes every 41
cycles. Candidates that come straight from their reads are spaced further
apart than the bank-reuse interlock needs. Short candidates that have
waited in the queue behind a long one can be held back by the interlock,
which the throughput goal, set for 81-combination candidates, does not
see.

Number of lanes
^^^^^^^^^^^^^^^

``NUM_LANES`` is 2. Two lanes meet the throughput goal of 41 cycles
exactly, with no margin, and three lanes would take 27 cycles. A third lane
would raise the core to about 2.65 mm² (see below), which at the planned
height gives an aspect of 1.64, so a three-lane block would also have to
grow to about 1,290 um high to stay within an aspect of 1.6. The first
synthesis of the full design gives 37,405 cells (35,614 without buffers,
6,097 registers) with two lanes and 45,709 with three. Two lanes are nearer
the planned 32,000, so ``NUM_LANES`` stays at 2.

Size by unit
^^^^^^^^^^^^

The first plan gave 9,500 cells to each lane and 8,500 to the gather, with
queue and selection, for about 32,000 placed cells. The table below
replaces those figures with measured ones. The synthesized counts come
from a second synthesis that keeps the units' borders (``make
unit-sizes``), which gives 38,292 cells against 37,330 for the flat
synthesis that the layout uses. SRAM wrappers include their macro.

.. list-table::
   :header-rows: 1

   * - Unit
     - First plan
     - Synthesized
     - Registers (flat)
   * - Gather, with its four station slices and the candidate queue
     - 8,500
     - 19,893
     - 2,982
   * - Fit lane (each of 2)
     - 9,500
     - 6,709 and 6,707
     - 1,040
   * - Decision
     -
     - 1,632
     - 198
   * - Registers and APB slave
     -
     - 1,329
     - 317
   * - Scrubbers (4)
     -
     - 1,433
     - 200
   * - Hit writers, station memories, road table, stamp counter, BIST guard, top
     -
     - 589
     - 321
   * - Block
     - 32,000 placed
     - 38,292
     - 6,098

The gather is the part that outgrew the plan. Its two operand banks hold
the aligned times and both products of every hit of the candidate being
fitted and of the next one, the queue keeps up to three raw hits per
station for four candidates, and the hit-select muxes pick each lane's
operands from the bank every cycle. The lanes came out smaller than
estimated. Nothing was added or removed to move the count.

Layout adds cells to the 37,330 of synthesis. Release 1.0 placed 48,635
cells besides the macros, and release 1.1 places 44,771 (run merge4), with
the same RTL, outline and pins. In release 1.1 repair removed or merged
2,692 synthesis cells, and layout added 10,138:

.. list-table::
   :header-rows: 1

   * - Added in layout
     - Release 1.0
     - Release 1.1
     - Mostly serving, in release 1.1
   * - Timing repair buffers
     - 6,798
     - 4,312
     - Combinational nets (2,322), the hit-select control (601). In release
       1.0 also ``scan_en`` (1,162) and the constant on the reset pins
       (1,111), which release 1.1 builds at stitching instead
   * - Hold delay cells
     - 4,152
     - 936
     - Chains on the BIST inputs into the SRAMs (813), data inputs (117),
       scan data inputs (6, against 3,071 in release 1.0)
   * - Constant ties
     - 409
     - 1,145
     - One tie for each SRAM pin held constant and one for up to eight
       reset pins of flops without reset, beside their loads
   * - Scan enable tree
     -
     - 874
     - ``scan_en``, at most eight loads a buffer, built at stitching
   * - Clock tree
     - 964
     - 937
     - Both clocks, with the SRAM clock buffers
   * - Port buffers
     - 590
     - 717
     - Every signal port, a buffer at the pin
   * - Electrical repair buffers
     - 625
     - 672
     - Slew and fanout of wide nets
   * - Timing repair gate remaps
     - 409
     - 536
     - Gates rebuilt by timing repair
   * - Antenna diodes and scan lockup latches
     - 26
     - 9
     -
   * - Placed cells
     - 48,635
     - 44,771
     -

The operand broadcast to both lanes costs few added cells: in release 1.0,
833 repair buffers served the hit-select control (665) and the road
coefficient and alignment registers (168) that feed every lane. Release 1.1
removes the repairs of the two high-fanout constant and enable nets and
most of the hold delay cells on the scan chains (sections Scan and Hold
repair margins). The figures come from ``scripts/cell_origins.py`` on
the routed netlists of signoff2 and merge4.

Memories and BIST
-----------------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Total area (um²)
   * - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - 685.49 x 219.77
     - 602,601
   * - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1
     - 784.48 x 118.78
     - 93,180

Every signal pin of these macros lies on one edge, the bottom edge in R0.
The macros block Metal1 to Metal4, so only Metal5 and the top metals pass
over them. ``A_DLY`` and ``B_DLY`` are tied to 1. Port A of the station
memories never reads, and the road table's port is shared by the gather
and APB with the gather first.

The chip's BIST controller drives all five macros through the ``bist_st_*``
and ``bist_rt_*`` buses at speed in the ``clk_core`` domain. The block
registers ``bist_en`` and keeps every memory enable low for a cycle on each
side of a ``BIST_EN`` change, because the macros forbid an access there.
The controller's own obligations are in the specification (section BIST).

Floorplan
---------

Coordinates are in um from the south-west corner of the core, with east and
north positive.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Region
     - Place
     - Contents
   * - Station column
     - x 0 to 686, full height
     - S0 at the top in R0 (pins face south), S1 below it mirrored (pins face north), and channel A of about 140 um between them. S2 and S3 the same below, with channel B. Hit writers and hold delay cells in the channels
   * - BIST corridor
     - x 686 to about 850
     - Station BIST pins on the north edge. The station BIST buses run from there down to both channels, over the gather's read logic
   * - Road table
     - north edge, x about 850 to 1,635
     - R0, pins face south toward the gather
   * - Gather
     - x about 686 to 1,100, below the road table
     - Read logic at the mouth of each channel, operand banks and hit-select muxes at the height of the lanes
   * - Fit lanes
     - x about 1,100 to 1,700
     - One band per lane, stacked north to south. In a band each bit slice is a fixed group of rows and each pipeline stage a fixed column, west to east
   * - East strip
     - x about 1,700 to 1,850
     - Candidate queue, decision and result register, beside their pins
   * - APB and registers
     - north-east corner
     - APB slave, handshake, registers and counters

The placement script gives every fit-lane register a site from the lane's
bit-slice map, and every lane uses the same map shifted by the band pitch.
The registers are placed before global placement and kept there. After
legalization and routing repair, each must lie within 2 um of its site in
every lane, which a script of the project reports. The placement script
counts every register of each lane against the map, and the control bits
(valid, first, last, bank and index of each stage) have columns like the
data. The report gives the count (2,080 of 2,080 registers placed by the
script) and fails on any lane register that is left to the placer.

Core outline
^^^^^^^^^^^^

The planning figure for the standard cells is 19 um² per cell, with scan
flops included (``sg13g2_sdfrbp_1`` alone is 69 um²). The area follows from
the cell count and the macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm²)
   * - 32,000 cells at 19 um²
     - 0.608
   * - Five macros
     - 0.696
   * - Cells and macros
     - 1.304
   * - Core at 56% utilization
     - 2.33

Height is set by the station column, which needs 4 x 219.77 um of macros
and two channels of 140 um, 1,159 um in all, plus halos. A core of
1,270.08 um (336 rows of 3.78 um) leaves 111 um for the halos. The width
for 2.33 mm² is then 1,834 um, rounded up to 1,850.4 um (3,855 sites of
0.48 um) for a core of 2.35 mm². The aspect is 1.46, under the limit of
1.6.

The outline is fixed at RTL freeze from the measured cell area and never
grows afterwards. Each 1 um² of average cell area moves the core by
0.057 mm² at 56%, so you should recompute the width from the synthesis
report rather than from the planning figure. The hold delay cells (about
1,000 cells of 16.3 um²) come after layout and add about 0.7% of
utilization.

Outline at RTL freeze
^^^^^^^^^^^^^^^^^^^^^

The RTL was frozen at 37,330 cells with two lanes. The floorplan stage sums
the synthesized cells with every flop at the area of its scan twin, which
gives 679,210 um² of cells, and adds 695,781 um² of macros. At 56% that
asks for 2.455 mm² of core. At an aspect of 1.46 and whole rows of
3.78 um, the core is 1,893.12 x 1,300.32 um (344 rows of 3,944 sites),
2.462 mm², for a utilization of 55.9% (aspect 1.456). With margins of
15.36 um at the sides and 15.12 um at the top and bottom, the die is
1,923.84 x 1,330.56 um, 2.560 mm². This outline is fixed from here on.
Clock tree, hold delay cells and repair bring the routed utilization to
about 60%.

Two lanes of about 6,700 cells take 0.24 mm² of cells with their scan
flops (0.105 mm² each as synthesized, plus the scan twins of 1,040 flops)
in a lane region of about 600 x 1,130 um below the road table, a local
density of 35% before repair.

Pins per edge
^^^^^^^^^^^^^

Pins on the north edge use Metal2 and Metal4 (0.48 um pitch), and pins on
the east and west edges use Metal3 and Metal5 (0.42 um pitch). The plan
allows one pin on every second track of each of the two layers, which is
2.08 pins per um on the north edge and 2.38 on the others.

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

The north edge above S0 and above the road table cannot take pins. A pin
there would need a vertical route across the macro, and Metal5, the only
signal layer over a macro, runs east to west. This leaves two north
segments for 522 pins. With the road table at x 800 the corridor would be
114 um wide, and its 216 pins would fill 91% of the slots, so the road
table starts at about x 850. Check the two north segments again whenever
the outline or the road table moves.

Clock period budget
^^^^^^^^^^^^^^^^^^^

Of the 8.316 ns period, 0.25 ns of setup uncertainty leaves 8.07 ns. A scan
flop needs about 0.4 ns of setup at the slow corner, and 5% OCV on the
launch side leaves (8.07 - 0.4) / 1.05 = 7.30 ns for clock-to-output,
logic and wire. After a clock-to-output of about 0.45 ns, about 6.85 ns
remain for logic and wire between two flops. The 13x12 multiplies, the
residual multiply and the square are sized to this figure, and local skew
comes out of it too.

SRAM read paths
^^^^^^^^^^^^^^^

The station memories have a clock-to-output of 6.6 ns at the slow corner,
and the road table 5.2 ns. Their read data is captured by flops placed at
the ``DOUT`` pins, with nothing else on those nets.

.. list-table::
   :header-rows: 1

   * - Path at the slow corner, with 5% OCV
     - Station memory (ns)
     - Road table (ns)
   * - Clock-to-output x 1.05
     - 6.93
     - 5.46
   * - Wire to the capture flop and its setup
     - 0.50
     - 0.50
   * - Available after uncertainty
     - 8.07
     - 8.07
   * - Slack with no clock skew
     - 0.64
     - 2.11

The station read path has no room for the write bypass or the validity
check, which is why both follow the capture register. The SRAM clock pins
are clocked early by up to 0.5 ns, which adds that much to both slacks.

SRAM input hold
^^^^^^^^^^^^^^^

The macro inputs need 0.85 ns (address) to 1.0 ns (data and bit mask) of
hold at the slow corner, more than a flop's clock-to-output, so hold is
worst at the slow corner and must be met there with OCV as well as at the
fast corner. A flop with a clock-to-output of about 0.3 ns that drives a
data pin misses by 1.0 + 0.05 - 0.95 x 0.3 = 0.77 ns with no skew. The
early SRAM clock takes up to 0.5 ns off this. The remaining 0.3 ns, and
part of the skew that the clock tree may not deliver, is covered by one
delay cell (``sg13g2_dlygate4sd3_1``, about 0.65 ns at the slow corner).

The BIST inputs come straight from ports with a minimum input delay of
0 ns, so each of those nets needs the SRAM clock's insertion delay plus the
hold requirement, about 2 ns or three delay cells. The cells are placed
ahead of the fan-out to the four station memories. Setup from these ports
still has room for the cells, because the same insertion delay also
extends the setup window. The margin is smallest on the enables, which
need 0.3 to 0.6 ns of setup, and must be checked after clock tree
synthesis.

.. list-table::
   :header-rows: 1

   * - Inputs
     - Nets
     - Delay cells each
     - Delay cells
   * - Station memories, from flops (address, data, enables)
     - about 220
     - 1
     - 220
   * - Road table, from flops, and the registered ``BIST_EN`` pins
     - about 150
     - 1
     - 150
   * - BIST buses, from ports
     - 226
     - about 3
     - about 680
   * - Total
     -
     -
     - about 1,050

Pins driven by constants need no cells. The delay cells sit in the pin
channels and below the road table.

Hold repair margins
^^^^^^^^^^^^^^^^^^^

The repairs after the clock tree and on the global routes time estimated
wires, and sign-off times extracted ones, so each repair must aim past the
hold requirement by the gap between the two. On release 1.0's layout
(run record holdgap1) the gap near a repair at the fast corner is at most
0.051 ns after the tree and 0.029 ns on the global routes between registers,
and 0.064 and 0.042 ns on scan data inputs, which the functional constraints
time as well. Paths into the SRAMs differ by up to 0.212 ns, because the
global-route estimate overstates the long wires to the memories and places
the SRAM clock late. Rounding up to the next 0.05 ns gives 0.10 ns after the
tree and 0.05 ns on the global routes for registers, scan data inputs and
SRAM outputs, 0.25 ns for ports into the SRAMs, 0.15 and 0.20 ns for flops
into the SRAMs (release 2.0 keeps 0.15 ns for the SRAMs after the tree and
takes 0.05 ns on the global routes, section Cell area against the goal), and 0.05 ns for the other port, output and removal checks. You should measure the gap again (``make hold-gap``)
whenever the clock tree or the SRAM clocks change.

The paths into the SRAMs are the exception. Their ports carry a 4.2 ns
budget and the SRAM input needs a long hold time, so their setup and hold
share a narrow window, and each delay cell added for hold at the fast corner
costs about three times its delay in setup at the slow corner. With 0.25 ns
before routing, the bit-line data inputs of the BIST port into stations S2
and S3 ended at +0.398 ns of setup (run merge1c), below the 0.45 ns that the
block keeps. Since the hold stage after routing repairs on extracted wires,
within 0.012 ns of sign-off (run record chain1), the SRAM classes take
0.15 ns before routing, and that stage adds what the extracted wires still
need. In merge2c it added 22 cells and the setup slack came back to
+0.689 ns, with the hold at +0.107 ns.

The repair takes one margin for the whole design, so the layout applies the
SRAM class as added hold uncertainty on the SRAM clock pins
(``flow/hold_margins.tcl``). Every path captured by an SRAM, flops into the
SRAMs too, then gets 0.15 ns. Registers, scan data inputs and SRAM outputs
are captured at the same flop clock pins and share the base margin. The hold
stage after routing aims 0.02 ns past every hold requirement, which covers
the 0.012 ns between its figures and sign-off's.

Power grid
^^^^^^^^^^

The grid has Metal1 rails and TopMetal1 straps running north to south,
which are also the block's supply pins. The SRAM supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run north to
south on Metal4 and are joined by Metal5 straps across each macro. The
Metal1 rails connect to the TopMetal1 straps through via stacks where they
cross, so the TopMetal1 pitch p sets the span of every rail segment.

The block's limit is 3% of the supply on each rail. Let J be the average
current density over the standard-cell area, P / (V x A), taken from the
power of the workload run. A supply rail is 0.44 um wide (Metal1,
0.135 ohm/sq, so 0.307 ohm/um) and feeds two rows, 7.56 um of height. A
rail segment fed at both ends has its largest drop at the middle::

   dV_rail = J x 7.56 um x 0.307 ohm/um x p^2 / 8 = 0.290 ohm x J x p^2

with J in A/um² and p in um. The TopMetal1 strap of width w, fed by the
chip where its TopMetal2 straps cross at pitch q, adds::

   dV_strap = J x p x (0.021 ohm / w) x q^2 / 8

Allot the 3% between the two terms and the via stacks, and take the
largest p that meets the rail term::

   p_max = sqrt(dV_rail / (0.290 ohm x J))

The workload run of the sign-off gives 41.5 mW, of which 37.3 mW is in the
standard cells. Over the 1.77 mm² of core outside the macros, J is about
1.8e-8 A/um², so the rail term alone would allow a TopMetal1 pitch of
about 2.6 mm. The drop therefore does not set the pitch. The grid uses
TopMetal1 straps 6 um wide at 100 um for each net (VDD and VSS 50 um
apart), which give the chip landing points and cross every SRAM's Metal5
straps, and Metal5 straps 4 um wide every 40 um across each SRAM. The
sign-off drop is 0.90 mV (0.075%) on each rail (signoff2).

Metal5 straps running east to west were tried in an earlier grid. The
generator kept them only over the SRAMs, where no rail runs below, joined
to TopMetal1 alone, and the drop analysis gave them no current. Joined to
the rails they would lie parallel to them and could feed only the rail
below each, one in seven, so the drop of the other rails would not change.
They were removed, and the spread between TopMetal1 straps is left to the
chip's TopMetal2 grid.

The DC current density limits are those of the technology LEF, with the
cut layers' values taken per cut, as the kit's process specification
lists them. The heaviest parts are the rail ends and the via stacks where
the rails meet the TopMetal1 straps (64 uA and 73 uA), and the worst ratio
of current to limit is 0.29, on the cells' Metal1 supply pins (signoff2).
``scripts/check_current_density.py`` checks every segment and via array
after the sign-off drop analysis. The chip's share of the drop is described
in the integration notes (Fedaia-TOF integration notes, section Power).

Clock tree
^^^^^^^^^^

The ``clk_core`` tree is built from its pin on the north edge. The SRAM
clock pins are clocked early by up to 0.5 ns, within the skew window
allowed at macros, which helps the read paths and the input hold above.
``pclk`` serves only the north-east corner.

Each leaf buffer drives up to eight register clock pins, the fanout limit
of the cell library, which sign-off holds on clock nets too. The largest
cluster is also the cheapest, because the sinks share the leaf buffer's
internal power and input capacitance. At the typical corner and on the
workload run, leaf nets switch at about 0.12 uW per fF, a clock pin has
3.0 fF and leaf wire 0.124 fF/um. An ``sg13g2_buf_4`` leaf buffer takes
3.2 uW of internal power, as much as 27 fF or 215 um of leaf wire, and an
``sg13g2_buf_2`` takes 1.8 uW. You should therefore drive the leaves with
the smallest buffer that meets the slew.

No limit is set on the cluster diameter. Splitting a cluster adds a leaf
buffer worth about 145 um of wire and saves at most half of the cluster's
own wire, so it pays only on clusters with more than about 290 um of wire.
The placed clusters have a median of 93 um, and 99% of them stay under
236 um (release 1.0).

The clock slew limit is 150 ps at the typical corner, and the slow corner
has no tighter Liberty limit. The slow corner gives about 1.66 times the
typical slew (106 ps against 64 ps in release 1.0), so the tree aims at
160 ps at the slow corner, about 96 ps at typical, which keeps a third of
the limit for routing. At that aim an ``sg13g2_buf_2`` can drive a full
leaf. Skew is bounded by hold. Before hold repair the worst
register-to-register hold slack at the fast corner is +0.076 ns, so about
75 ps of added local skew costs no delay cells beyond those that repair
inserts for its margin after the tree.

With these settings the trees take 7.12 mW of the 40.13 mW of the workload
run, against 8.32 mW before, with a clock skew of 0.268 ns and a clock slew
of 99 ps at typical (run ctsp1). The registers' own clock pins take about
10.5 mW more, which no tree setting changes.

The smaller leaves cost the SRAM clocks part of their lead. The tree step
hangs each SRAM on a free-running tap within 500 um that has room for one
more load, and the taps early enough lie farther out in the new tree. In
merge2c the road table leads the register mean by 0.39 ns, stations S0 and
S1 by 0.27 ns and S2 and S3 by 0.10 ns. A longer reach did not help: taps
900 um away put the long wire into the SRAM clock, which then came 0.26 to
0.36 ns late (run record area1). The smaller lead at S2 and S3 adds delay
cells on the BIST inputs, and their setup and hold still hold.

Scan
----

Every flop is a scan flop. There are seven ``clk_core`` chains and one
``pclk`` chain, stitched by location after the first global placement and
balanced to within one flop. No chain ends on the first stage of a
synchronizer.

The same step builds the two nets that reach nearly every flop, the
constants and ``scan_en``, from the placed locations. Both are kept whole
from the scan swap on, and their cells and nets are marked dont_touch once
built, so placement and repair add no buffer to them.

Synthesis ties the reset pins of the flops without a reset and the SRAM
pins held high or low to one tie cell of each value, 5,825 pins in all. The
stitch step replaces these with tie cells beside their loads. Each SRAM pin
gets a tie cell of its own outside the macro halo, because repair splits a
tie that is shared at macro pins. The cell pins are taken in order along a
Hilbert curve over the die, in runs of at most eight (the fanout limit),
and a run also ends at a pin more than 80 um from its first pin. Each tie
cell is placed at the centroid of its run. The layout then has 1,145 tie
cells (405 of them at SRAM pins), and no constant net is longer than
161 um.

``scan_en`` drives 6,102 pins, the SCE pins of the 6,098 flops and of the
four clock gates. Case analysis holds it in both modes, so only the
Liberty limits bound its tree. Every corner's Liberty sets a fanout limit
of 8 and a max_transition of 2.5 ns, and gives ``sg13g2_buf_N`` a
max_capacitance of 0.3·N pF with a drive resistance of about 6.3/N kΩ at
the slow corner. A buffer at its capacitance limit has a slew of about
1.9 ns, so capacitance binds before slew. You size each buffer to 75% of
its max_capacitance, with the wire counted as a star from the buffer to
each load at 0.173 fF/um, which is longer than the route:

.. list-table::
   :header-rows: 1

   * - Level
     - Flops below one buffer
     - Spread
     - Load
     - Buffer
   * - Leaf
     - 8 (SCE pins of 4.8 fF)
     - 46 um square, 180 um of star wire
     - 70 fF
     - ``sg13g2_buf_1``
   * - 1
     - 64
     - 130 um square, 520 um
     - 110 fF
     - ``sg13g2_buf_1``
   * - 2
     - 512
     - 370 um square, 1,500 um
     - 280 fF
     - ``sg13g2_buf_2``
   * - 3
     - up to 3,072
     - half the core, 3,000 um
     - 0.54 pF
     - ``sg13g2_buf_4``

The spread follows from the 1.62 mm² of core outside the macros, about
266 um² for each flop. The fanout limit, not slew or capacitance, sets
the leaf at eight pins and the smallest buffer. Each level is grouped
along the same curve into as few even groups as the fanout limit allows,
so the 6,102 pins need 763 leaf buffers, then 96, 12 and 2, and one buffer
beside the port drives the top: 874 buffers. The script sizes each buffer
from its own group, and the layout has 857 ``sg13g2_buf_1``, 15
``sg13g2_buf_2`` and 2 ``sg13g2_buf_4``. At stitching the timer gives a
worst slew of 1.06 ns in the tree at the slow corner (run ties1).

Once the clock tree is built, the clock tree stage puts each chain in a new
order, so that a flop's scan input is fed from a flop on the same leaf
clock net wherever it can. A chain keeps its flops, ports, buffers and
lockup latches, and takes each clock branch (a clock gate's output or a
clock port) once, behind the latch that leads into it. Within a branch it
visits one leaf after another, each entered at the flop nearest the last.
The next leaf is the nearest, and a leaf clocked later than the last one
costs 1 um of wire a picosecond (``scan_late_cost``), because that link
needs hold delay. In chain1, 5,253 of the 6,086 links join flops of one
leaf, against 3,210 in stitch order, and the scan wire is 20% shorter.

Hold repair
-----------

The repairs before routing aim 0.05 ns past hold. Paths into the SRAMs get
0.15 ns more, as hold uncertainty on the macro clock pins, because their
slack read about 0.1 ns lower at sign-off than on the global routes
(route8). Both figures stand until the gap to sign-off is measured for each
class. You can change them in ``flow/settings.tcl``, and the clock tree log
shows one path of each class with the uncertainty it gets.

The last layout stage (``13_hold``) repairs hold on the routed database. It
extracts the wires with the flow platform's rules and the technology LEF's
via resistances, scales the capacitance by 1.12 for the slow corner and
0.88 for the fast one as sign-off does, and repairs hold to 0.02 ns. The
changed nets are then routed again, and the stage fails if the router
leaves a violation. In chain1 its hold figures were within 12 ps of
sign-off's at both corners.

Release 1.2 ECO
---------------

Release 1.2 adds the t0 window (``T0_MIN``, ``T0_MAX`` and the window term
of result bit 31) to the routed release 1.1 layout. Every release 1.1 cell
stays where it is, the new logic goes into free sites, and only new and
changed nets are routed.

Patch
^^^^^

No tool computes a functional patch, so the patch is written once as a
small module (``eco/t0_window_patch.sv``) that restates the RTL change in
terms of signals that release 1.1 already has. It is derived from the RTL
difference as follows.

* The new RTL differs from release 1.1 in four places: the two window
  registers, the read data of the two addresses, the error flag of the two
  addresses, and result bit 31. No other register's next state changes.
* Release 1.1 answers 0x018 and 0x01C with read data 0 and an error. The
  next state of ``rdata_q[9:0]`` therefore only needs an OR with the new
  register in the execute state of a read, and the error's next state an
  AND with the inverse of the new address decode.
* Result bit 31 needs the window compare on the limited t0. Release 1.1
  forms the limited t0 only merged with the fitted flag, so the patch takes
  the difference bits 0 to 8, the sign (bit 18) and two range terms (bits
  17 to 9 all 0, not all 1) from release 1.1's subtraction and limits t0
  itself. In range, bits 18 to 9 are equal, so bit 18 is also bit 9 of the
  limited value.
* The taps (``eco/t0_window_taps.tsv``) were found by simulating release
  1.1's routed netlist against the RTL's subtraction on random states.
  ``make eco-taps`` repeats that on 4,096 states, half of them near the
  limits, and also checks that release 1.1's read data is 0 and its error 1
  at both addresses. A tap moved to the wrong bit fails
  (``make eco-cases``). Sign-off's equivalence check proves the result
  against the synthesized new RTL.

The module is synthesized with the block's register rules to the budgets
of ``eco/t0_window_patch.sdc``, and ``scripts/eco_patch.py`` turns the
netlist and the taps into the readable patch ``eco/t0_window.patch``, whose
new registers take the names that the block's synthesis gives them.
``make eco-patch`` fails unless the committed patch is the one that the
module gives.

Release 1.1's subtraction gives the low bits of t0 0.9 to 2.6 ns after the
clock and the sign and range bits 5.1 to 5.4 ns after it, at the slow
corner. A first patch built for area limited t0 first and compared after
it, so the late bits rippled through the whole compare, and result bit 31
missed setup by 1.9 ns on the routed layout. The patch now compares the
low bits against the window for either sign and lets the late bits only
pick the result, and its SDC gives synthesis those arrivals.

The patch holds 147 cells, 20 of them registers. It is the smallest one
found because it adds only the new function. Copying the fan-in cones of
the changed registers from the synthesized new RTL, the usual method, would
bring the whole read multiplexer of ``rdata_q[9:0]`` and the t0 subtraction
and limit of result bit 31 again, and would remove their release 1.1 cells.

Estimate and goals
^^^^^^^^^^^^^^^^^^

The goals of release 1.2 were set from this estimate before the first ECO
run.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Estimate
     - Basis
   * - Patch cells
     - 148
     - the synthesized patch
   * - Repair cells
     - 20
     - hold delay cells on the scan links and taps, buffers on long nets
   * - New nets of the patch
     - 150
     - one a patch output, and the rewired register inputs
   * - Release 1.1 nets that gain or lose a pin
     - 80
     - 51 taps, up to 20 clock nets, reset, scan enable and one chain link
   * - Nets of the spare cells
     - 230
     - one tie net for up to 8 spare inputs, about 113 islands of 14 inputs
   * - Nets that the router moves besides
     - 100
     - neighbours of the new pins
   * - Power on the workload run
     - +0.1 mW
     - 20 flops and 128 gates, against 44,771 cells

The goals in ``signoff/fedaia_tof.toml`` follow from it: at most 170 cells
added by the patch and its repair (148 + 20, spare cells apart), at most
600 nets routed again (150 + 80 + 230 + 100 = 560, rounded up), and power
and setup as in release 1.1 (at most 41.0 mW, at least +0.45 ns at the slow
corner).

The patch later lost one cell (147), when it was rebuilt to its timing
budgets.

Release 1.1 clock tree
^^^^^^^^^^^^^^^^^^^^^^

The new flops join release 1.1's ``clk_core`` tree, so its skew was traced
first, in the sign-off runs signoff2 (release 1.0) and signoff3 (release
1.1), from their sink arrivals and routed databases.

Clock skew rose from 0.184 to 0.397 ns (slow corner) at both ends. At the
late end, release 1.1 allowed ``sg13g2_buf_2`` in the tree, and the tree
builder used one on a trunk net as well as on the leaves:
``clkbuf_2_2_0_clk_core`` drives 571 um of wire with a slew of 0.315 ns and
takes 0.349 ns, and the ``buf_8`` after it adds 0.324 ns. The 298
free-running sinks below it (227 in ``u_regs`` and 63 ``u_road_mem.rdata_q``)
arrive 0.174 ns after the clock mean on average, and the latest at 1.886 ns
against 1.765 ns in release 1.0. At the early end sits ``scan_lockup_1``,
a latch that sign-off times on the falling edge, alone on a leaf of the
decision unit's gated branch, which has one buffer stage fewer than before.
Without the lockup latches the spread is 0.271 ns (0.136 ns in release
1.0).

Port skew rose from 0.086 to 0.220 ns (bar 0.5 ns) for the same reason:
in both releases it is set by ``bist_rt_dout``, launched by
``u_road_mem.rdata_q`` on the late branch.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure, slow corner, ``clk_core``
     - signoff2
     - signoff3
   * - Clock skew
     - 0.184 ns
     - 0.397 ns
   * - Earliest sink, ``scan_lockup_1``
     - 1.581 ns
     - 1.490 ns
   * - Latest sink
     - 1.765 ns
     - 1.886 ns
   * - Free-running sinks, mean
     - 1.705 ns
     - 1.779 ns
   * - Port skew
     - 0.086 ns
     - 0.220 ns

The cure is a tree without ``buf_2`` on its trunk, which changes the tree
and is left to the next full layout. For the ECO it means that the
registers that the patch taps are late (``u_regs``, about 0.17 ns after the
mean) or early (``u_decision``, behind its gate), and that the leaves near
them are nearly all full.

New registers on the tree
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.1 has 120 free leaf sinks, nearly all far from the patch: near
``u_regs`` four leaves have one free sink each. The ECO therefore takes each
new flop's clock from an ungated ``clk_core`` net with a free sink, within
700 um, whose arrival lies within 0.45 ns of the mean arrival of the 39
registers that the patch taps, at least cost (the arrival difference plus
1 ps a um). Five flops take free leaf sinks (the four ``u_regs`` leaves
and a road table leaf about 570 um away), 14 the nets that feed leaf
buffers one level up (``clknet_4_*__f``, about 0.2 ns earlier, as early as
the decision unit's flops), and one ``clknet_3_3_0``, 0.42 ns earlier. The flops are then placed beside their clock nets' drivers, so the
clock wires stay short, and the patch's gates at the mean of the pins they
join. No clock buffer is added.

The other connections follow the neighbours. Each new flop is reset from a
reset net of a ``u_regs`` register with a free sink, and enabled for scan
by one of three new ``scan_en`` leaf buffers on the tree's root net, since
the tree's leaves near it are full. The 20 flops are stitched, in order of
distance, between the two ungated flops of the nearest chain link
(``u_regs.chi2_max_q[12]`` and ``[13]``), which makes chain 6 878 flops long
against 858 and 859. A tap net with no free sink (``cmd_addr_q[2]``) gets a
buffer that takes its farthest load and the patch's.

New cells are legalised with every release 1.1 cell locked, and the spare
cells then take free sites. Only nets with a new or moved pin lose their
wires and are routed again. The router still moves neighbours to make
way, dont_touch or not. Stage ``15_eco_timing`` extracts the layout as
sign-off does, with sign-off's Liberty files, and repairs setup to
0.55 ns and hold to 0.02 ns on changed paths only: every release 1.1 cell
is kept from the repair, and the stage fails if an untouched path is under
either margin.

Current density
^^^^^^^^^^^^^^^

The worst current-density ratio of the grid rose from 0.292 (signoff2) to
0.412 (signoff3), on a Metal1 segment at the west end of a VDD rail at
(69.73, 480.06) um. The check judges it as a cell pin, because the drop
analysis joins the rail 0.013 um outside it, so the figure is really the
rail's current: 65.8 uA, the sum of the 22 cells west of it. The core
begins at x = 15 um and the first VDD strap is at x = 90.36 um, so that
part of each rail is fed from one side. In release 1.1, 42% of the current
is one cell, ``clkbuf_leaf_5_clk_core``, a ``buf_16`` leaf that draws
27.4 uA where ``buf_4`` leaves drew 8.4 uA in release 1.0. Judged as a
rail, the segment reads 0.150.

A new cell raises the figure only on a rail end west of x = 90 um, by its
own current (a scan flop about +0.04). The ECO's logic lies at x > 1,500
um, and the spare cells are held in reset or tied and draw leakage only.

SRAM clock lead and BIST delay cells
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The SRAM clocks of stations S2 and S3 lead by 0.11 ns against the plan's
0.4 ns (signoff3). The 813 cells named with the cell-area goal are hold
cells that drive further delay cells or logic. Traced from their loads,
release 1.1's 936 hold cells (11,732 um2) are 164 on the station BIST
ports, 337 from flops into the station SRAMs, 237 on the road table BIST
ports, 43 from flops into the road table, 133 from other ports into flops
and 22 elsewhere.

Each 0.1 ns of lead adds 0.1 ns of hold slack and takes 0.1 ns of setup
slack at the slow corner, and adds 0.044 to 0.057 ns of hold slack at the
fast corner, where hold binds. The S2 and S3 BIST pins keep 0.79 ns of
setup slack, so about 0.45 ns of lead is the most that setup allows. A
first-order estimate, removing hold cells nearest the SRAM first wherever
every SRAM pin below keeps 0.15 ns of hold margin at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clocks
     - BIST ports into station SRAMs
     - Flops into station SRAMs
   * - As built
     - 93 cells, 833 um2
     - 38 cells, 303 um2
   * - S2 and S3 lead 0.4 ns
     - 98 cells, 887 um2
     - 95 to 103 cells, 909 to 1,038 um2
   * - All stations lead 0.4 ns
     - 121 to 130 cells, 1,194 to 1,328 um2
     - 147 to 167 cells, 1,325 to 1,608 um2

A branch of its own for the S2 and S3 clocks would save about 62 to 70
cells (0.7k um2) beyond those removable today, and one for all four
stations about 137 to 166 (1.4k to 1.8k um2). The estimate ignores slew
changes, the repair's own margins, placement changes and the new branch's
buffers, and its uncertainty is about a third. No case closes the 6,516
um2 between release 1.1's 741,516 um2 and its 735,000 um2 goal. It was not
checked by a layout run.

Spare cells
^^^^^^^^^^^

Release 1.2 adds islands of spare cells so that a later fix can be made in
metal alone. A fix should find a spare of each kind within about 110 um of
routing (Manhattan) distance.

Islands on a checkerboard of pitches px and py reach every point within
(px + py) / 2, so a lattice of reach R needs A / (2 R^2) islands. The
standard-cell rows cover 1,721,310 um2 of the 2,461,662 um2 core, which
gives 71 islands at R = 110 um for an ideal lattice. A lattice that reaches
the core's edges and the channels west of the station SRAMs needs more: at
110 um it has 124 points, each moved to the nearest row. Four islands are
added where holes remained beside the macros, and 15 are dropped because
every row point within reach of them has another island, which leaves 113.

Each island holds one cell of each kind below, for the usual metal fixes,
and two tie cells, because the fanout limit of 8 binds them and an island
has 14 inputs. An inverter is left out: a NAND or NOR with its inputs
joined serves as one.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Cell
     - Count
     - Serves
   * - ``sg13g2_nand2_1``
     - 113
     - gated or inverted condition
   * - ``sg13g2_nor2_1``
     - 113
     - gated or inverted condition
   * - ``sg13g2_xor2_1``
     - 113
     - changed compare bit
   * - ``sg13g2_mux2_1``
     - 113
     - mux select
   * - ``sg13g2_sdfrbpq_1``
     - 113
     - one more flop with reset, the registers' scan flop
   * - ``sg13g2_tielo``
     - 226
     - ties, 8 and 6 loads

The 565 spare cells are 1.26% of release 1.1's 44,771 placed cells (1.77%
with their ties). The spare flop has D, SCD, SCE, CLK and RESET_B tied
low, so it sits in reset without a clock. Spares and tie nets are
dont_touch.

The spares take free sites only, the widest cell first, nearest the
island's centre within 30 um and 4 rows, a reach that doubles where nothing
fits. Where an island's cells would spread over more than 10 um, its centre
may shift by 15 um.

The reach is missed where full rows spread an island's cells. On the
release 1.2 layout the worst points lie under the road table, and 1% to
5% of the row area is beyond 110 um of some kind (the flop most, whose
16.8 um needs the longest free stretch). ``make spares-check`` gives the
figures, and the README lists the miss. Meeting the reach there takes
islands planned from the free stretches, or sites kept free at the next
placement.

Release 1.3 ECO
---------------

Release 1.3 adds the OUTSIDE mode of the t0 window (``T0_MAX`` bit 16) as a
metal-only change of the routed release 1.2 layout. The base layers of
release 1.2 are fixed for the chip, so every cell keeps its master, place
and orientation, and the new logic is made from release 1.2's spare cells
by changing their connections. The same change moves the clock pins of
most window registers to leaf nets (section Clock leaves of the window
registers).

Patch
^^^^^

The new RTL differs from release 1.2 in three next states only: the new
mode register, bit 16 of the read data, and result bit 31. The patch
restates each on nets that release 1.2 already has, found by reading
release 1.2's routed netlist around its own window patch.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Release 1.2 net
     - Meaning
   * - ``eco_t0_n097``
     - T0_MAX write strobe: the inverse of the window patch's NAND of the
       execute state, a write, the window address decode and address bit 2
   * - ``eco_t0_n019``
     - T0_MAX read select, high in the execute state of a read of 0x01C
   * - ``_00817_``
     - next state of ``rdata_q[16]``, which release 1.2 gives as 0 on a read
       of 0x01C
   * - ``eco_t0_n095``
     - the window patch's reject term: a valid check whose t0 lies outside
       the window
   * - ``net1291``
     - a buffered copy of ``u_decision.check_valid_q``
   * - ``u_regs.cmd_wdata_q[16]``
     - command write data, bit 16

The three next states are then:

* mode register: ``D = eco_t0_n097 ? cmd_wdata_q[16] : Q``, a mux;
* read data bit 16: ``eco_t0_n019 ? Q : _00817_``, a mux in front of
  ``rdata_q[16]``;
* result bit 31: release 1.2 merges the valid flag into the reject term
  (``reject = valid AND NOT inside``), so an XOR with the mode alone would
  reject candidates in cycles without a valid check. With OUTSIDE the reject
  term is ``valid AND NOT (inside XOR mode)``, which equals
  ``reject XOR (valid AND mode)``. A mux with A0 tied low gives the AND,
  and an XOR takes the place of ``eco_t0_n095`` at the last gate's input.

This is the smallest patch that the spare kinds allow: one register, the
register's load and read-back muxes, and an inversion that is gated by the
valid flag. The spares hold no AND or XNOR, so the AND is a mux with a tied
input. Sign-off's equivalence check proves the result against the
synthesized new RTL.

``eco/outside_mode.patch`` names every spare that it takes into use and
every pin that it moves. An input of a used spare that the function does
not need stays on its tie net.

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
     - 18 um from ``t0_max_q[9]``, its neighbour on chain 6, in the
       register unit
   * - ``spare_12_16_mux2``
     - mode load
     - between ``cmd_wdata_q[16]``, the write strobe and the mode register
       (at most 160 um from each); the register path has over 6 ns to spare
   * - ``spare_12_18_mux2``
     - read-back
     - 100 um from ``rdata_q[16]``; the nearer mux is a clock leaf
   * - ``spare_8_18_mux2``, ``spare_8_18_xor2``
     - valid and mode, inversion
     - 36 um from the last gates of the window term, on the critical path
   * - ``spare_10_16_mux2``
     - buffer
     - 17 um from ``eco_t0_g196``, whose output wire to ``eco_t0_g199`` is
       375 um long (below)
   * - ``spare_11_17_mux2``, ``spare_10_18_mux2``, ``spare_9_17_mux2``,
       ``spare_11_16_mux2``, ``spare_11_15_mux2``
     - clock leaves
     - the muxes nearest each group of window registers

Window term timing
^^^^^^^^^^^^^^^^^^

Release 1.2's worst setup path runs from ``u_decision.check_icpt_q[1]``
through the t0 subtraction and the window compare into result bit 31
(+0.624 ns in signoff4, against +0.788 ns in release 1.1). The window term
arrives there last, so the XOR has to sit on the critical path wherever it
goes. It costs 0.28 ns. The same path holds the window patch's weakest
stage, a ``nor3_1`` that drives a 375 um wire (45 fF) in 0.78 ns with a
slew of 0.92 ns. The spare mux beside it, with S and A1 tied low, drives
that wire instead.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage on the path (slow corner)
     - Release 1.2 (signoff4)
     - Release 1.3 (run eco3e)
   * - ``eco_t0_g196`` (``nor3_1``)
     - 0.782 ns, 44.9 fF
     - 0.257 ns, 9.0 fF
   * - ``spare_10_16_mux2`` (buffer)
     -
     - 0.450 ns, 44.9 fF
   * - ``eco_t0_g199`` (``a22oi_1``)
     - 0.389 ns
     - 0.245 ns
   * - ``spare_8_18_xor2`` (inversion)
     -
     - 0.277 ns
   * - Arrival at ``res_data_q[31]/D``
     - 8.808 ns
     - 8.844 ns
   * - Slack
     - +0.624 ns
     - +0.590 ns

Mode register and scan
^^^^^^^^^^^^^^^^^^^^^^

The mode register is clocked from a leaf of the register unit's branch
(``eco_clock_leaf_0``, below), together with ``t0_max_q[9]``. It is reset
from ``net3568``, the reset net of ``t0_min_q[6]`` and ``t0_min_q[7]``, and
takes scan enable from ``eco_scan_enable_2_out``. On chain 6 it sits
between ``t0_max_q[9]`` and ``t0_min_q[5]``, so the chain holds 879 flops.

Clock leaves of the window registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 hung ``t0_min_q[8]`` on ``clknet_3_3_0_clk_core``, which set the
block's early clock end, and 14 other window registers on the nets one
level above the leaves. Every clk_core leaf within 500 um of the register
unit drives eight sinks, Liberty's fanout limit, so no register can move
to an existing leaf. Instead, spare muxes with S and A1 tied low serve as
leaf buffers on the sinks that the moved registers free on the nets above.

A mux drives at most three registers. Six on one mux (run eco3, study m1)
gave a clock-pin slew of 248 ps at the typical corner, against sign-off's
limit of 150 ps. A spare XOR as a leaf buffer arrived 0.2 ns after the
block's late end (study m2), so none is used. The mux inputs avoid
``clknet_3_3_0_clk_core`` and ``clknet_4_16__f_clk_core``, which then only
lose a pin and keep their wires: routed again beside held wires, the
former picked up 40% more capacitance and made the road table's branch
0.09 ns later (run eco3c).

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

Arrivals are the ECO timing stage's, at the slow corner on the flow's
extraction; the register unit's own leaves arrive at 1.95 to 2.05 ns
there. ``t0_min_q[2]`` to ``[4]`` stay on ``clknet_4_16__f_clk_core``: the
only mux near them buffers the window term, and an XOR leaf is too late.
In sign-off's clock check the clock skew fell from 0.503 to 0.451 ns, the
port skew from 0.280 to 0.269 ns, and the worst clock-pin slew is 117 ps
(run eco3e).

Routing with held nets
^^^^^^^^^^^^^^^^^^^^^^

Release 1.2's ECO routed 745 nets again against 600, because the router
moves the wires of nets beside new ones, dont_touch or not (run record
eco1). Release 1.3 routes in a scratch session instead
(``flow/eco_route.tcl``). It reads the patched DEF, makes every other net
special with its wire shapes as special wires, routes the changed nets,
checks the restored layout, and ``scripts/eco_splice.py`` puts only the
changed nets' wiring into the patched DEF. ``scripts/def_wiring_diff.py``
then fails unless exactly the changed nets differ from release 1.2's DEF,
once after the splice and once on the final DEF.

Three further rules came out of the first runs (run record eco3):

* A spare's output had no net in release 1.2, so other nets' Metal1 and
  Metal2 may run over it, and the router found no access point there.
  Stage ``16_metal`` routes such nets again too (14 nets).
* A net that only loses pins keeps its wires, and ``scripts/eco_trim.py``
  takes off the stub to each pin it lost, back to the first branch. Tie
  nets are routed again all the same, because their Metal2 runs over the
  spare inputs that they free.
* Clock nets routed again take the tree's non-default rule (CTS_NDR_0),
  because the held wires left no room for the default spacing's
  coupling to stay low.

Estimate and goals
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - Item
     - Estimate
     - Basis
   * - Nets with a changed pin
     - 38
     - the patch: 11 new nets, 10 tie nets, 17 release 1.2 nets
   * - Nets over a used spare's output
     - 14
     - stage ``16_metal``'s search
   * - Cells added, removed, moved or resized
     - 0
     - a metal-only change
   * - Power on the workload run
     - +0.05 mW
     - one register and ten gates, five of them in the clock tree

The goals in ``signoff/fedaia_tof.toml`` follow: at most 56 nets routed
again (52, with room for one more spare in a repair), power at most 41.0
mW, and setup at least +0.45 ns at the slow corner. They were committed
after the first ECO runs (eco3a to eco3c), which found the access and
clock rules above, and before the sign-off runs.

Release 2.0
-----------

Release 2.0 lays out release 1.3's RTL afresh for the chip's next
tape-out, which opens the base layers again. The chip keeps release 1.3's
abstract, so the outline, the ports and every pin's layer, shape and place
stay as they are, while placement and the base layers are new. The RTL is
unchanged. The release also plans spare cells at placement and gives the
station SRAMs a clock branch of their own.

Start and pins
^^^^^^^^^^^^^^

``make release-1.3`` rebuilds release 1.3 from its release commit
(``1a719fe``) and fails unless its routed DEF equals the released one.
That DEF is the start of sign-off's frozen table, which keeps the ports,
the pin shapes, the pin order and the outline.

The pin placer of the earlier releases does not give the same places for
a new netlist: on the full flow of the new RTL it moved 503 pins and
changed the order of 318 (run record full4, run frozen1). The pin stage
therefore places every signal pin from a table of release 1.3's routed
DEF (``flow/pins_release_1.3.tsv``), which ``make pin-table`` writes
again from the rebuilt release and compares. With it, the frozen check
passes (run frozen2). The edge segments of section Pins per edge still
describe where the pins lie.

Equivalence
^^^^^^^^^^^

Release 1.3's layout was an ECO on release 1.1's netlist, so its lanes
came from release 1.1's synthesis, while sign-off proved the layout
against a new synthesis of the new RTL. Flat synthesis had rebuilt the
lane multipliers for a two-line change elsewhere, and the proof could not
match the two versions of the 125 ``mult_offset_q`` registers. In release
2.0 the layout comes from the netlist that sign-off reads as the synthesis
result, and the proof decides every register in 27 s (run equiv7 on
full4).

Lane synthesis
^^^^^^^^^^^^^^

The fit lanes are synthesized flat with the rest of the block. In a flat
synthesis a change anywhere in the RTL draws the lane gates anew, so
release 1.3's two-line change outside the lanes rebuilt the lane
multipliers: the fan-in cone of lane 0's ``mult_offset_q`` has 1,923 cells
on release 1.1's RTL and 1,899 on release 1.3's, with 252 inverters against
173 and 180 ``a21oi`` against 129 (``make lane-cone``). An ECO's
resynthesized reference then differs from the layout inside the lanes, and
sign-off's proof can leave those registers undecided.

Run lanes1 tried the other way. Synthesis kept ``tof_fit_lane`` as a module
with the ports of its text and built it once, from its own text, for both
lanes (``LANE_SYNTHESIS=kept``). The lanes then had the same 6,772 cells on
the RTL of releases 1.1, 1.2 and 1.3, with one ``or4_1`` whose inputs
changed pin order, and the layout found every register by its usual name.
The kept lanes cost 154 cells (990 um² less area) and two registers of lane
1 that the decision unit does not read, and the bit-slice report gave 2,082
of 2,082 registers at 0.000 um. They cost timing, however. The lane, built
on its own wire estimate, missed the clock by 1.53 ns when timed in the
whole block, and the worst lane endpoint fell from +0.77 to +0.41 ns at
placement and from +0.92 to +0.64 ns after the tree (block: +0.60 to +0.29
and +0.84 to +0.63 ns).

Release 2.0's setup goal of +0.45 ns leaves no room for that loss, because
the flat layout of full4 reached +0.453 ns after routing, so the lanes stay
flat. A full layout loses nothing by it, since sign-off's proof decides
every register when the layout comes from the netlist that it reads
(equiv7). You should expect the undecided lane registers again after a
functional ECO outside the lanes, and plan that ECO's proof for it.

Spare cells at placement
^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 lays out its spare islands before global placement, so the
placer works round them and every island keeps its cells together. A fix
should find a spare of each kind within 110 um (Manhattan) of any row point.

Kinds and counts
""""""""""""""""

The kinds follow from what the two ECOs took. Release 1.2 added new cells
and used no spare. Release 1.3 took one flop, one XOR and nine muxes: four
muxes for logic (mode load, read-back, an AND with a tied input and a
buffer on a long wire) and five as clock leaves, because no clock buffer was
spare and a mux drives at most three registers within the slew limit. A
spare leaf buffer drives eight registers, so the 13 registers that release
1.3 moved would have taken two buffers and no mux, and its logic four muxes
of the nine islands round the register unit. One mux an island is therefore
kept, and each island gains one buffer of the tree's leaf kind
(``cts_leaf_buffer``), which the script reads from the settings.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 50

   * - Cell
     - Count
     - Area (um²)
     - Serves
   * - ``sg13g2_sdfrbpq_1``
     - 147
     - 9,335.1
     - one more flop with reset, the registers' scan flop
   * - ``sg13g2_mux2_1``
     - 147
     - 2,667.2
     - mux select, AND or buffer with a tied input
   * - ``sg13g2_xor2_1``
     - 147
     - 2,133.7
     - changed compare bit, inversion under a condition
   * - ``sg13g2_nand2_1``
     - 147
     - 1,066.9
     - gated or inverted condition, inverter with joined inputs
   * - ``sg13g2_nor2_1``
     - 147
     - 1,066.9
     - gated or inverted condition, inverter with joined inputs
   * - ``sg13g2_buf_2`` (``cts_leaf_buffer``)
     - 147
     - 1,333.6
     - clock leaf for up to eight registers
   * - ``sg13g2_tielo``
     - 294
     - 2,133.7
     - ties, 8 and 7 loads

The 1,176 spare cells take 19,737 um² (16,270 um² of logic spares, 1,334
um² of clock buffers and 2,134 um² of ties), 134.3 um² an island. They are
counted apart from the logic. An island has 15 inputs, and Liberty's fanout
limit of 8 gives two ties. The spare flop has D, SCD, SCE, CLK and RESET_B
tied low, so it sits in reset without a clock.

Islands
"""""""

An island fills two adjacent rows, 22.56 um wide: the flop and one tie in
the lower row, the mux, XOR, buffer, NAND, NOR and the other tie in the
upper row. Every cell keeps one free site on each side, because the
legalizer checks the placement padding of fixed cells too. The cell farthest
from the island's centre (the mux) lies 10.29 um away, so island centres
must reach every row point within 99.71 um.

Lattice
"""""""

A checkerboard of pitches px and py reaches every point within
(px + py) / 2. The core of 1,893.12 x 1,300.32 um takes 19 x 14 steps of
99.6 x 92.9 um, which gives 150 points with the core's edges and corners.
Each point moves to the nearest island site that lies on two rows, clear of
the macros with their halos, of the row ends by 12 um, of the islands
already placed, and of every bit-slice register site with its padding,
taken from the bit-slice map. The rows between the station macros are the
two channels and the south strip, so the points over the macros gather
there.

Of the 150 points, 36 fall in the lane bands, and 12 of these would put an
island over a register slot. In each bit slice of five rows the map fills
only the upper two or three rows in most columns, so these points move by
a row or two into rows that the map leaves empty. Row points that no centre then reaches get an island
of their own (17), and islands whose row points all have another island in
reach are dropped, the most moved first (20). That leaves 147 islands,
against 87 for an ideal lattice over the 1.72 mm² of rows, because the
edges, the channels and the halos all need points of their own.

Reach before the first layout
"""""""""""""""""""""""""""""

``make spares-floorplan`` checks the islands on the bit-slice DEF with the
same script that checks the routed layout (``make spares-check``). It
samples every row at its middle, every 10 um (45,460 points in 378 rows),
and measures to each cell's centre (run spares1):

.. list-table::
   :header-rows: 1

   * - Kind
     - Farthest row point
   * - NAND2
     - 99.0 um
   * - NOR2
     - 99.1 um
   * - XOR2
     - 101.4 um
   * - MUX2
     - 106.7 um
   * - Scan flop
     - 99.8 um
   * - Clock leaf buffer
     - 98.9 um

The islands never move afterwards, so the routed layout gives the same
figures.

Sites kept from the placer
""""""""""""""""""""""""""

The bit-slice stage creates the spare cells right after it fixes the lane
registers, on their final sites, fixed and dont_touch, with their tie nets
dont_touch too. Global placement, repair, the clock tree and legalization
then treat them as obstacles. The clock tree builder runs with the spare
flops dont_touch and reports nothing on them, since their clock pins are on
tie nets.

Stitching
"""""""""

A spare flop is a flop named ``spare_*`` whose clock pin is on its island's
tie net (``spare_*_low*``), the rule that the chain check already uses. The
stitch step leaves these flops off the chains, keeps their tie nets whole
when it rebuilds the constants, and stops with an error if one reaches the
scan enable tree. The scan order step after the clock tree leaves them out
too. The chains therefore hold the 6,119 flops of the logic, as without
islands. A fix that takes a spare flop into use moves its clock pin to a
leaf net, and the chain check then expects it on a chain.

Clock tree and SRAM branch
^^^^^^^^^^^^^^^^^^^^^^^^^^

The ``clk_core`` and ``pclk`` trees are built with the SRAM clock pins taken
off, and the five SRAMs then get a branch of their own from the root net of
the ``clk_core`` tree. Registers and SRAMs never share a net.

Register trees
""""""""""""""

Every leaf is a ``sg13g2_buf_2`` (``cts_leaf_buffer``), which drives up to
eight register clock pins at the 160 ps slew aim. The trunk takes
``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` only, because a ``buf_2`` on a
trunk net set the late end of release 1.1's tree (section Release 1.1 clock
tree). The spare islands keep one clock buffer of the leaf kind, read from
the same setting.

The tree stage checks the result before it writes its database and stops
on any breach:

* a net that reaches a register clock pin (a flop or a lockup latch) drives
  no buffer or clock gate, so the window registers and the ``OUTSIDE``
  mode register hang on leaves like any other register;
* every such leaf net is driven by the leaf kind;
* no trunk net is driven by a cell outside the trunk list;
* the SRAM clock pins sit on nets that hold SRAM pins alone.

In clock6 the stage prints::

   clock leaves: 6123 register clock pins on 862 leaf nets of sg13g2_buf_2, 189 trunk nets, 18 SRAM clock pins on 5 nets of their own, 0 breaches

The present tree of release 1.3's flow fails this check in 74 places
(clock1): four ``buf_2`` trunk nets and 70 leaves of other kinds. You can
see the check fail on a register moved to a trunk net, a trunk buffer made
a ``buf_2`` and an SRAM pin moved to a register leaf with ``make
clock-leaves-cases``.

SRAM branch
"""""""""""

The branch starts at the output of the tree's root buffer. Its repeaters
are ``sg13g2_buf_16`` at most 400 um apart, along routes that turn once and
keep off the macros and their halos. The road table's buffer lies nearest
the root, so the branch runs there first, then to channel A (S0 and S1) and
from the road table on to channel B (S2 and S3). Each SRAM has a buffer of
its own beside its clock pins, and ahead of it as many delay stages as its
lead needs. The tree stage tunes the count and the sizes of the first
stage and the SRAM's buffer on estimated wires, and keeps the earliest
arrival at or after the aim, so that the lead is a bound. In clock6 the
branch holds 26 cells (793 um²).

Routing takes part of every lead, because the register mean falls and the
branch's long wires come later than the placement estimate. The loss was
0.06 to 0.10 ns from the root net (clock2, clock3), and the tree aims 0.07
ns further ahead (``sram_lead_routing``). A branch from the ``clk_core``
pin, which saves the root buffer's delay, lost 0.14 to 0.16 ns and made
every register 0.036 ns later (clock4, clock5), so it is not used.

The road table joins the branch. On a tap of the register tree its lead
was set by which tap happened to be free: 0.39 ns in merge2c and 0.57 ns
in clock1, past the 0.5 ns window. On the branch its lead is set like the
stations', and the station branch passes its buffer anyway.

Leads
"""""

A lead takes setup from the BIST and write paths into the SRAM and gives
it to its reads and to its input hold. Each station's lead starts from the
worst setup slack into it on a routed layout, less 0.55 ns (the 0.45 ns
goal and 0.10 ns to spare), added to that layout's lead. The station BIST
buses reach all four stations, and the hold repair puts their delay cells
ahead of the fan-out, so the hold of the near stations S0 and S1 sets cells
that the far S2 and S3 pay for in setup. With S0 and S1 at 0.34 ns, the S2
and S3 BIST paths fell to +0.459 ns (clock4), and with them at 0.45 to 0.52
ns they kept +0.763 ns (clock3). S0, S1 and the road table therefore take
0.45 ns, the plan's 0.5 ns window less 0.05 ns for routing, and S2 and S3
take 0.30 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 18 18

   * - SRAM
     - Lead
     - Slack it comes from
     - Tree (clock6)
     - Routed (clock6)
   * - S0
     - 0.45 ns
     - BIST +1.292 ns at 0.454 ns (clock3)
     - 0.490 ns
     - 0.402 ns
   * - S1
     - 0.45 ns
     - BIST +1.265 ns at 0.515 ns (clock3)
     - 0.506 ns
     - 0.415 ns
   * - S2
     - 0.30 ns
     - BIST +0.799 ns at 0.051 ns (clock2)
     - 0.348 ns
     - 0.276 ns
   * - S3
     - 0.30 ns
     - BIST +0.798 ns at 0.051 ns (clock2)
     - 0.347 ns
     - 0.274 ns
   * - Road table
     - 0.45 ns
     - BIST +1.417 ns at 0.449 ns (clock3)
     - 0.501 ns
     - 0.404 ns

Leads are against the mean clock arrival of the ``clk_core`` registers at
the slow corner (1.888 ns after the tree, 1.841 ns routed). At the fast
corner the routed leads are 0.149, 0.154, 0.095, 0.094 and 0.164 ns. The
worst setup slack of each SRAM's paths on the routed layout (clock6, flow
extraction) is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - SRAM
     - BIST ports in
     - Writes in
     - Reads
   * - S0
     - +1.518 ns
     - +5.037 ns
     - +1.041 ns
   * - S1
     - +1.467 ns
     - +5.086 ns
     - +1.053 ns
   * - S2
     - +0.695 ns
     - +4.788 ns
     - +0.884 ns
   * - S3
     - +0.696 ns
     - +4.789 ns
     - +0.902 ns
   * - Road table
     - +1.592 ns
     - +3.362 ns
     - +1.843 ns

You can print the same table for your own layout with ``make
sram-clocks``, and the tree stage's log has it after the tree and after
repair.

Hold delay cells
""""""""""""""""

The cells are sorted by ``scripts/cell_origins.py``, which traces each one
forward to the pins that it delays and back to the port or register that
launches its data.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class (cells, um²)
     - Tap of the register tree (clock1)
     - SRAM branch (clock6)
   * - Station BIST ports
     - 19, 274
     - 96, 1,022
   * - Flops into the station SRAMs
     - 500, 5,793
     - 431, 4,625
   * - Road table BIST ports
     - 65, 989
     - 43, 662
   * - Flops into the road table
     - 82, 844
     - 215, 2,253
   * - Other ports into flops
     - 194, 2,881
     - 150, 2,103
   * - Elsewhere
     - 122, 1,537
     - 88, 1,049
   * - All
     - 982, 12,318
     - 1,023, 11,714

The estimate in section SRAM clock lead and BIST delay cells saves 62 to 70
cells when S2 and S3 go from 0.10 to 0.40 ns, and 75 to 96 more when S0 and
S1 go from 0.27 to 0.40 ns. Per station that is 103 to 117 cells a
nanosecond for S2 and S3 and 288 to 369 for S0 and S1. From clock1's
routed leads (0.276, 0.083, 0.243 and 0.243 ns) to clock6's it expects 138
to 177 fewer cells into the station SRAMs, 342 to 381 of clock1's 519.
There are 527, and 420 um² less. Over the five branch runs (clock2 to
clock6) the count ranged from 409 to 527. The estimate was wrong in the
direction of too large a saving. The cells are not set by the lead alone:
they are inserted after the tree and on the global routes with the SRAM
margin of 0.15 ns on estimated wires, the global stage alone added 236 to
524 of them from run to run, and the routed writes into the SRAMs end with
+0.12 to +0.18 ns of hold at the fast corner where +0.02 ns is needed. The
hold gap to sign-off should be measured again for the branch (``make
hold-gap``) before these margins change. The road table's cells rose from
147 to 258 as its lead came down from 0.573 to 0.404 ns. The plan's cell
area estimate should take no saving from the branch, and should add its 26
cells (793 um²) and the 88 more leaf buffers of the register trees
(512 um²).

Skew
""""

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (sign-off, slow corner)
     - Release 1.1 (signoff3)
     - Release 1.3 (signoff5)
     - Release 2.0 tree (clock6)
   * - Clock skew
     - 0.397 ns
     - 0.451 ns
     - 0.214 ns
   * - Early end
     - ``scan_lockup_1``, 1.490 ns
     - ``scan_lockup_1``, 1.493 ns
     - ``scan_lockup_0/GATE_N``, 1.598 ns
   * - Late end
     - ``u_regs`` below ``clkbuf_2_2_0``, 1.886 ns
     - ``u_regs.t0_min_q[8]`` on a spare-mux leaf, 1.944 ns
     - ``u_stamp_counter.cycle_count[11]``, 1.812 ns
   * - Port skew
     - 0.220 ns, ``u_road_mem.rdata_q``
     - 0.269 ns, ``u_road_mem.rdata_q[33]`` at 1.938 ns against 1.670 ns
     - 0.091 ns, ``gen_station[1].u_station_mem.rdata_q[28]`` at 1.812
       ns against 1.721 ns

The release 1.3 ends come from a sign-off report of its routed layout with
signoff5's figures. In every release the early end is a lockup latch,
which sign-off times on the falling edge. Release 1.1 was late below a
``buf_2`` trunk buffer and release 1.3 at the spare muxes used as leaves,
and release 2.0 has neither, so both figures are well under release 1.1's.

Without the lockup latches the clock skew is 0.146 ns. The SRAM clock pins
are not among sign-off's sinks, and arrive at 1.439 (S0), 1.425 (S1),
1.565 (S2), 1.567 (S3) and 1.437 ns (road table) against the 1.841 ns
mean of the flow's extraction. The clock slew at typical is 102 ps.

On the release layout, with the spare islands (signoff6), the clock skew
is 0.231 ns, from ``scan_lockup_0/GATE_N`` at 1.550 ns to
``gen_lane[0].u_fit_lane.op_index_q[2]`` at 1.781 ns, and the port skew
0.082 ns, set by ``gen_station[1].u_scrubber.addr_q[3]`` at 1.604 ns
against the mean of 1.686 ns. The SRAM clock pins arrive there at 1.389
(S0), 1.377 (S1), 1.530 (S2), 1.533 (S3) and 1.404 ns (road table)
against the flow's register mean of 1.801 ns, and the layout holds 832
hold delay cells, 400 of them from flops into the station SRAMs.

Timing of clock6, sign-off with ``--only slack`` and the flow's last stage:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Sign-off
     - Flow
   * - Setup, slow corner
     - +0.747 ns (``bist_st_ren`` to S3's ``B_BIST_REN``)
     - +0.695 ns
   * - Hold, slow corner
     - +0.351 ns
     - +0.343 ns
   * - Setup, fast corner
     - +2.702 ns
     - +2.667 ns
   * - Hold, fast corner
     - +0.120 ns
     - +0.099 ns
   * - Setup, shift mode, slow corner
     - +6.746 ns
     -

Placement density
^^^^^^^^^^^^^^^^^

Global placement fills each bin up to its target density (``place_density``
in ``flow/settings.tcl``) and leaves the rest of the rows empty. The target
must therefore lie above the density that the cells would have if they
were spread evenly over the rows that are free to them. That figure
follows from the floorplan, and ``make place-density`` computes it from a
layout database (by default ``6_bitslice.odb``, or any other with
``DENSITY_DB=...``).

The rows cover 1,721,307 um² of the 2,461,662 um² core, because the rows
under the five macros and their 6 um halos are cut. The 2,080 fit-lane
registers are fixed on their bit-slice sites before global placement and
take another 132,114 um², which leaves 1,589,193 um² of free rows. After
the scan swap the placer moves 35,483 cells of 549,809 um², or
678,569 um² with the one site of padding that each cell gets on each side
(``place_pad``).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cells spread evenly over the free rows
     - Area (um²)
     - Density
     - With padding
   * - After the scan swap (``6_bitslice``)
     - 549,809
     - 0.346
     - 0.427
   * - With the placer's timing-driven repair (+44,168 um²)
     -
     -
     - 0.441
   * - Routed layout (``13_hold``, run place5a)
     - 611,444
     - 0.385
     - 0.483

The placer reports 0.441 as its minimum feasible density, so no target
below it can be met. The cells that come after global placement (constant
ties, the scan enable tree, port buffers, the clock tree, repair buffers
and hold delay cells) raise the even spread to 0.483 by the end of the
flow. A target of 0.50, the routed figure rounded up, would spread the
placed cells over 88% of the free rows and leave room beside their loads
for the cells that come later. At 0.62 the cells fill about 71% of the
free rows, and the rest lies mainly in a band along the south edge and a
strip beside the east pins (run place5a: 20.1% of the free rows in
100 um bins that are less than 20% full, against 6.6% at 0.50).

Both targets were laid out in full (run place5). The even spread at 0.50
added 10% of routed wire and 0.40 mW on the workload run (40.37 against
39.97 mW), and the worst setup slack at sign-off fell from +0.568 to
+0.458 ns. The congestion stayed the same, because nearly all gcell edges
over capacity lie along the north edge, where the BIST buses enter.
The target therefore stays at 0.62, and the empty band costs nothing that
was measured. You should run ``make place-density`` again when the cell
area changes by more than a few percent, and keep the target above the
routed figure with padding. The
spare islands of release 2.0 keep about 14.1k um² of rows, which raises
each figure above by about 0.9% of its value.

Cell area against the goal
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first layout with every release 2.0 change (run layout1) held
762,592 um2 of cells, 27 um2 over the goal. Its hold delay cells were the
largest part of what the estimate did not foresee: the SRAM branch saved
none of the 1.4k um2 that the estimate took off (section Clock tree and
SRAM branch), because the repairs before routing padded the paths into
the SRAMs to their 0.15 ns class margin, and the routed writes into the
SRAMs then ended 0.10 to 0.16 ns past the 0.02 ns that the routed hold
stage aims at. Since that stage repairs on extracted wires within about
0.01 ns of sign-off, the SRAM class now takes the register margin of
0.05 ns on the global routes and keeps 0.15 ns after the tree (section
Hold repair margins), and the routed stage adds what the paths still need.
In layout2 that stage changed 229 cells where it had changed 6 in layout1, and the
cell area fell to 761,081 um2, under the goal, with sign-off setup at
+0.880 ns and hold at +0.064 ns at the fast corner.

Crosstalk warning
^^^^^^^^^^^^^^^^^

Release 1.2's timing repair warned that switching neighbours could flip
the reset net ``net3560`` (RSZ-9971). The repairs of the release 2.0
layouts (layout1, layout2 and the record run) give no such warning. The
block's timing still takes no account of crosstalk.

Estimate and goals
^^^^^^^^^^^^^^^^^^

The goals of release 2.0 were set from this estimate before the first
release 2.0 layout run, and are not moved after it. The cell area is the
sum of release 1.1's layout, the logic that releases 1.2 and 1.3 added, the
spare islands and the hold cells that the SRAM clock branch saves, with the
spares counted apart.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Cell area (um2)
     - Basis
   * - Release 1.1's layout
     - 741,516
     - signoff3
   * - Window logic and mode register, as synthesized
     - +2,712
     - 238 cells and 21 flops: the floorplan's sum with scan flops, 681,922
       against 679,210 um2 for release 1.1's RTL
   * - Hold cells that the SRAM clock branch saves
     - -1,400
     - the lower end of section SRAM clock lead and BIST delay cells (1.4k
       to 1.8k um2 for a 0.4 ns lead at all four stations), since the
       stations with the least setup slack will take less lead
   * - Logic
     - 742,828
     -
   * - Spare islands, 147 of 134.27 um2
     - +19,737
     - NAND2, NOR2, XOR2, MUX2, scan flop, a leaf clock buffer and two tie
       cells each (section Spare cells at placement); 16,270 um2 of logic
       spares, 1,334 of clock buffers and 2,134 of ties
   * - Total
     - 762,565
     -

The goals in ``signoff/fedaia_tof.toml`` follow: cell area at most
762,565 um2, setup at least +0.45 ns at the slow corner, and power at most
41.0 mW on the workload run, as in the earlier releases. The spare islands
add leakage only, since every input is tied. Full layouts of one RTL have
varied by about 10k um2 (740.7k to 751.4k), so the cell area goal has
little margin. The outline goal of the specification holds unchanged.

Release 3.0
-----------

Release 3.0 lays out release 1.3's RTL, as signed off in release 2.0, in
the chip's new slot, which is at most 1,600.32 um wide and takes no more
area than release 2.0's die. The RTL, the ports and the testbench stay as
they are. The outline, the pins, the macro places, the power grid, the
clock tree, the scan chains, the bit-slice bands and the spare lattice are
laid out again from the data flow. Release 2.0 stays buildable with ``make
release-2.0`` and stays the released design until release 3.0 is signed
off.

Start and frozen table
^^^^^^^^^^^^^^^^^^^^^^

``make release-2.0`` rebuilds release 2.0 from its release commit
(``5003b69``) in a cache of its own, and fails unless its routed DEF equals
the released one. That DEF is the start of sign-off's frozen table, which
keeps the ports alone, because the chip gives the block a new slot: the
outline, the pins and the placement are new. Release 1.3's pin table stays
in release 2.0's commit, which ``make release-2.0`` builds. The pin stage of
release 3.0 reads a table that ``scripts/pin_plan.py`` writes from the pin
plan below.

Outline
^^^^^^^

The core keeps release 2.0's area and is made square. At 3,270 sites of
0.48 um it is 1,569.60 um wide, and 415 rows of 3.78 um make it 1,568.70 um
high, 2.462 mm². With release 2.0's margins (15.36 um at the sides and
15.12 um at the top and bottom) the die is 1,600.32 x 1,598.94 um,
2,558,816 um², 969 um² under the specification's die area, with an aspect
of 1.001. Release 1.3's netlist, with every flop at its scan twin's area,
holds 681,922 um² of cells and 695,781 um² of macros, 55.95% of the core.
A 414-row core would give 56.09%.

The floorplan stage refuses a die wider than the slot (``slot_width``) or
larger than the die area limit of the specification, which it reads from
the limits file, and the floorplan check holds the routed layout to the
same bounds. ``make floorplan-cases`` shows the stage refusing a die 3310
sites wide and one of 420 rows.

Macros and channels
^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Floorplan after the bit-slice stage
     - Routed block (signoff7)
   * - .. image:: ../runs/floorplan3.png
     - .. image:: ../runs/signoff7.png

The pictures show the road table in the north-west corner, the station
column below it, the capture flops at the channels' east ends, the
bit-slice register sites of the two lanes and the spare islands, and then
the placed block with the soft blockages over the channels' closed ends
left nearly empty.

S0 (685.49 um) and the road table (784.48 um) side by side on the north
edge would take 1,483 um of the 1,570 um with their halos, and no pin can
sit above a macro. The 522 north pins would be left under 90 um of edge,
about 187 slots. The road table therefore moves to the north-west corner,
above the station column.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Macro or channel
     - Core y (um)
     - Contents
   * - Road table, R0
     - 1,447.74 to 1,566.52
     - pins face south into channel C
   * - Channel C
     - 1,327.31 to 1,447.74 (120.4 um)
     - the road table's pins, its input delay cells and its 64 capture flops, against S0's pinless top
   * - S0, R0
     - 1,107.54 to 1,327.31
     - pins face south into channel A
   * - Channel A
     - 964.43 to 1,107.54 (143.1 um)
     - hit links 0 and 1, S0's and S1's pins
   * - S1, MX
     - 744.66 to 964.43
     - pins face north into channel A
   * - S2, R0
     - 517.86 to 737.63
     - 7.0 um below S1, pins face south into channel B
   * - Channel B
     - 374.75 to 517.86 (143.1 um)
     - hit links 2 and 3, S2's and S3's pins
   * - S3, MX
     - 154.98 to 374.75
     - pins face north into channel B

Every macro stands at core x 0 with a halo of 6 um. Each position is
snapped down to the row grid, so each channel comes out a little wider
than its setting (120 and 140 um). The column with the road table and
channel C takes 1,412 um of the core's height, and leaves 149 um of rows
below S3 over the column's width.

Channel C was planned at 80 um. Every road-table net leaves it at its east
end, and at 80 um that mouth overflowed by about 790 tracks on the global
routes. At 120 um, with the column 40 um lower, it overflowed by about 100
(runs place6a and place6b).

The BIST corridor runs east of the station column, at x 691.5 to about
800, from below the road table's halo (y 1,441.7) down to channel B. The
road table and its halo cover the corridor's top 125 um, so the station
BIST nets enter it from the north pins across the mouth of channel C,
which the road table's nets also use.

Pins
^^^^

Every signal pin is placed from a table, ``flow/pins_release_3.0.tsv``,
which ``scripts/pin_plan.py`` writes from the placed macros and ``make
pin-table`` writes again and compares. No pin sits above a macro or beside
one, and every bus is in bit order along its edge.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10

   * - Edge segment
     - Pins, in order
     - Count
   * - West, channel A
     - Hit links 0 and 1
     - 66
   * - West, channel B
     - Hit links 2 and 3
     - 66
   * - East, middle
     - Candidates (18) and results (33)
     - 51
   * - North, x 791 to 1,570
     - ``bist_en`` and the station BIST bus (216) at the west end, the
       road-table BIST bus (203), APB with ``pclk`` and ``presetn`` (83),
       scan (18), ``clk_core`` and ``rst_core_n``
     - 522

``scripts/pin_plan.py`` puts north pins two tracks apart (0.96 um) and
west and east pins three tracks apart (1.26 um), on alternate layers, and
shares the spare slots of a segment out as equal gaps between its groups.
It prints the slots of every segment.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - Segment
     - Core span (um)
     - Step (um)
     - Slots
     - Pins
     - Used
   * - West, channel A
     - y 975.43 to 1,096.54
     - 1.26
     - 96
     - 66
     - 69%
   * - West, channel B
     - y 385.75 to 506.86
     - 1.26
     - 96
     - 66
     - 69%
   * - East
     - y 0 to 1,568.70
     - 1.26
     - 1,246
     - 51
     - 4%
   * - North
     - x 792.48 to 1,564.96
     - 0.96
     - 805
     - 522
     - 65%

On the north edge the station BIST pins take x 792 to 999, the road-table
BIST pins 1,068 to 1,262, APB 1,331 to 1,410 and scan 1,479 to 1,495, with
``clk_core`` and ``rst_core_n`` at 1,563 and 1,564. Buses rise from south
to north on the west and east edges and from west to east on the north
edge.

Lane bands and east strip
^^^^^^^^^^^^^^^^^^^^^^^^^

The band width follows from the bit-slice map, not from release 2.0's lane
x range. A column takes its fullest bit's slots spread over the rows of a
bit, at a slot pitch of 18.24 um (the widest lane flop and two sites of
padding). With 27 bits at 6 rows a bit, the nine columns need 21 slots,
383.04 um, and a band is 162 rows (612.4 um). The bit-slice stage puts the
lanes east of the gather and west of an east strip of 170 um, with 1.92 um
between columns: x 999.36 to 1,399.68. Two bands take 324 rows, centred in
the core (y 173.9 to 1,398.6), which leaves 46 rows below the lanes and 45
above them for the gather.

Fewer rows a bit make the band wider (4 rows need about 529 um), which
leaves too little of the 770 um east of the corridor for the gather and the
east strip, so a band keeps at least 4 rows a bit and the stage refuses
fewer. It also refuses lanes that reach into the macro column.

The east strip, x 1,399.68 to 1,569.60 over the full height (0.27 mm²),
holds the candidate queue (617 flops), the decision (198 flops) and the
result register beside their pins. Release 2.0's strip held 2,686 cells
(42.7k um²). The gather sits between the corridor and the lanes (x 800 to
1,000), with its read logic at the mouths of channels A, B and C, and
above and below the lanes.

SRAM pin neighbours
^^^^^^^^^^^^^^^^^^^

Every SRAM read data pin that is used drives exactly one capture flop. At
the 0.173 fF/um of the flow's wire estimate the 64 fF limit of a read pin
allows about 350 um of wire. Before global placement the bit-slice stage
fixes each of these 192 flops on the four rows in front of its macro,
outside the halo, as far towards the channel's open east end as 250 um of
wire from its pin allows. Flops right in front of their pins (at most
21.4 um away) pulled the gather logic that reads them into the channels'
closed ends (run place6a). Placed towards the mouths, the flops lie at most
249.5 um of wire from their pins.

After each hold repair (tree, global routes, routed layout) the stage
moves every delay cell or buffer that alone drives an SRAM input and lies
more than 40 um from it to the rows in front of the pin, and the stage's
legalization follows. The SRAM inputs' slew limit of 0.595 ns then no
longer depends on a delay cell driving a wire across the channel.

Clock tree
^^^^^^^^^^

``clk_core`` enters at the north edge, east of the APB pins, and the tree
keeps release 2.0's structure: a trunk of ``buf_4`` and larger, every
register on a ``buf_2`` leaf, and the SRAM branch from the root net with a
lead for each SRAM.

S3's clock pin lies on its top edge in channel B, at x 328. From a root at
x 800 on the north edge that is at least 1,628 um of route (about 470 um
west and 1,156 um south around the column). The pin plan puts
``clk_core`` at x 1,563, at the east end of the north pins, which gives
about 2,390 um. At the branch's repeater pitch of
400 um that takes 4 to 6 repeaters, against 3 to 4 in release 2.0. The
leads start from release 2.0's values and are set again from the release
3.0 layout's own BIST, write and read slack, keeping the setup goal with
about 0.1 ns to spare (section Leads).

A route to each channel from the root gave 14 ``buf_16`` repeaters
(square2), because the routes to channels A and B run down the east side
of the block together. The branch now hangs each group from the nearest
repeater that it already has, which gives 10 repeaters and 0.13 mW less
clock power (square3). On square1, with release 2.0's leads, the routed
S2 and S3 BIST paths kept +0.77 ns at a lead of 0.36 ns, and reads into S3
were the layout's worst path at +0.64 ns. Every SRAM therefore takes the
0.45 ns cap, and the routed leads come out 0.41 to 0.47 ns. The station BIST paths grow: from
the nearest north pin at x 791 to S3's ``B_BIST_REN`` is about 1,620 um
against 1,362 um in release 2.0, and the far ``bist_st_dout`` bits of S2
and S3 about 260 um more.

Power grid
^^^^^^^^^^

The grid keeps its layers and rule (section Power grid): Metal1 rails,
TopMetal1 straps 6 um wide at 100 um for each net running north to south,
and Metal5 straps across each SRAM. The rail term allows a TopMetal1 pitch
of about 2.6 mm at the workload's current density, so the drop does not
set the pitch. The straps start 25 um from the core's west edge and
alternate every 50 um, so the 1,569.6 um core takes 31 straps, 15 of VDD
and 16 of VSS, where release 2.0's 1,893 um took 19 of each. The drop is
0.956 mV (0.080%) on VDD and 0.535 mV on VSS, and the worst ratio of
current to the DC limit is 0.337, on the cells' Metal1 supply pins
(signoff7). Release 2.0's drop was 0.078%.

Scan chains and spares
^^^^^^^^^^^^^^^^^^^^^^

The chains are stitched again by location after the first global
placement and balanced to within one flop, with the spare flops off the
chains, as in release 2.0.

The spare lattice is laid again over the new core by the bit-slice stage:
a checkerboard of 16 x 16 steps at a pitch of 98.1 x 98.0 um, with 12 of
the 26 points in the lane bands moved off register sites and the fixed
capture flops kept clear. With channel C at 80 um it held 157 islands
(21,080 um², the figure of the estimate below), and with the column moved
for the 120 um channel it holds 164 (22,020 um²), since more points fall
on macros and are replaced by islands in the holes. On the bit-slice
stage's placement every kind of spare reaches every row point within 99.8
to 100.0 um, under the 110 um limit (``make spares-floorplan``).

Channels
^^^^^^^^

Only Metal5 crosses a macro, so a net between channels A and B, or from
the closed west end of a channel, routes round the column's west side
through the 15 um die margin, or out through the channel's east mouth.
The placer's wire model does not see that detour. In place6a it filled the
west halves of channels A and B with gather logic that reads more than one
station, and the nets between them overflowed the west margin by about
1,160 tracks. Routability-driven placement did not see it either (run
place6f). Before global placement the placement stage therefore puts a
soft blockage over the part of each channel that lies farther than
``channel_open`` (340 um) from its east mouth. The fixed capture flops
stay there, and repair and legalization may still place cells there. With
the blockages the global routes overflowed by 5 tracks (place6e).

Hold margins
^^^^^^^^^^^^

The first release 3.0 layout repairs with release 2.0's margins by class.
The hold gap between the flow's estimates and sign-off is then measured on
that layout (``make hold-gap``), and each class's margin before routing is
set from it, not from the cell area goal. Release 2.0 met its area goal by
1,484 um² once the SRAM class took the register margin on the global
routes, and fast-corner hold fell from +0.109 to +0.064 ns with it (layout1
against layout2).

On square1 the largest gap near a repair was 0.045 ns for registers,
0.070 ns for scan shift and 0.063 ns for ports into flops after the tree,
and 0.181 ns into the SRAMs. On the global routes it was 0.029, 0.035,
0.026 and 0.156 ns (run holdgap3). The margins are these gaps rounded up
to 10 ps: 0.07 ns for registers and 0.18 ns for the SRAM class after the
tree, and 0.04 and 0.16 ns on the global routes. With them the routed hold
stage changed 20 cells where it had changed 78 (square2).

Area recovery
^^^^^^^^^^^^^

With the margins from the gap the routed layout held 766,771 um² of cells,
1,169 um² over the goal, with sign-off setup at +0.72 ns (square3). The
routed hold stage now gives the setup slack beyond 0.55 ns back as smaller
cells (``repair_timing -recover_power``) before it repairs hold, on the
extracted wires, where a resized cell keeps its wires. The flow's
extraction reads about 0.2 ns under sign-off, so sign-off keeps about
0.3 ns over the 0.45 ns goal. Recovery on the global routes' wire estimate
made weak gates drive long wires and lost 0.32 ns more than it gave
(square4). On the routed layout 865 cells became smaller, and the cell
area came to 763,514 um² with setup at +0.641 ns and power at 40.81 mW
(square6).

Estimate and goals
^^^^^^^^^^^^^^^^^^

The goals of release 3.0 were set from this estimate before the first
release 3.0 layout run, and are not moved after it. The cell area starts
from release 2.0's routed layout (signoff6) without its hold delay cells
and spares, adds what the new floorplan is expected to add, and then counts
the hold delay cells by class and the spares apart.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Item
     - Cell area (um2)
     - Basis
   * - Release 2.0's layout without hold delay cells and spares
     - 732,240
     - 761,081 less 9,104 of hold delay cells and 19,737 of spares
       (signoff6, ``scripts/cell_origins.py``)
   * - Longer SRAM clock branch
     - +136
     - three more ``buf_16`` repeaters for about 2,400 um to S3
   * - Longer BIST port nets
     - +1,300
     - about 140 more ``buf_2``, for 216 station BIST nets each about
       260 um longer and the road table's BIST nets through the corridor
   * - Capture flops at the SRAM pins
     - +1,742
     - one more ``buf_2`` on each of the 192 read data nets, which now
       cross the channel after the flop
   * - Logic
     - 735,418
     -
   * - Hold delay cells, as in release 2.0
     - +9,104
     - by class (cells, um2): station BIST ports 71, 586; flops into the
       station SRAMs 400, 4,111; road table BIST ports 93, 1,230; flops
       into the road table 115, 1,027; other ports into flops 114, 1,686;
       elsewhere 39, 464
   * - Spare islands, 157 of 134.27 um2
     - +21,080
     - the new lattice (section Scan chains and spares)
   * - Total
     - 765,602
     -

The goals in ``signoff/fedaia_tof.toml`` follow: cell area at most
765,602 um2, setup at least +0.45 ns at the slow corner, and power at most
41.0 mW on the workload run. Fast-corner hold is reported by path class
against release 2.0's +0.064 ns. Full layouts of one RTL have varied by
about 10k um2, so the cell area goal has little margin.

Against the layout of square6 (the record run signoff7), the logic holds
733,077 um2 against 735,418 estimated, the hold delay cells 8,417 um2
(725 cells) against 9,104, and the spares 22,020 um2 (164 islands) against
21,080 (157), 763,514 um2 in all. Before the recovery of setup slack on
the routed layout the logic held 736,332 um2 and the total 766,771 um2,
over the goal (square3): the estimate had foreseen the longer branch,
BIST nets and capture nets, but not the 914 um2 more of repair buffers
that the new floorplan needed, nor the seven islands that the wider
channel C added.

References
----------

* B. Selva, FIR filter project log on Hackaday.io, sections "Parallel
  direct form (fully parallel direct FIR)" and "Transposed pipeline
  (transposed / systolic form)".
* Q. S. Husein, *Method of increasing the efficiency of the finite impulse
  response digital filters*, master's thesis, National Technical University
  of Ukraine "Igor Sikorsky Kyiv Polytechnic Institute", 2018, sections
  1.2.2 and 1.3.3.
