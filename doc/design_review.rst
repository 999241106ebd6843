Fedaia-TOF design review
========================

The plan of Fedaia-TOF was reviewed before design work started. Each fault
below was shown with a concrete case worked through the plan or with a
recomputed budget. Rows R1 to R9 come from the review of the first plan,
and rows C1 to C6 from a second review of the revised plan. Every fault was
accepted, and the plan and the specification were changed as the Fix
column says. Rows T1 to T5 cover the t0 window of release 1.2, worked
through the changed specification and its RTL. Row T5 is the one release
1.1 testbench check that the change alters. Rows T6 to T9 cover the
``OUTSIDE`` mode of the t0 window in release 1.3 in the same way, and row
T9 is the release 1.2 testbench check that the mode alters. Rows T10 and
T11 cover the mode register and the spares of the metal-only change.
Rows S1 to S5 come from the review of the release 2.0 plan, and rows S6
to S10 cover the other findings that led to release 2.0. Rows P1 to P5 come
from the review of the release 3.0 plan, which moves the block into a
square slot, rows P6 and P7 cover the SRAM pin load and the hold margins
that release 2.0 left, and rows P8 to P14 come from a second review of the
release 3.0 floorplan by one reader, who was given only the specification
and the plan, before the first layout run. Rows M1 to M3 are the three
design faults of release 3.0 that release 3.1 mends, each found with an
input that the specification allows, and rows M4 to M10 come from a review
of the mends, given only the requirements, the plan and the
specification. Row V1 is a gap in the testbench, shown by a one-line
fault of the RTL that passed every bench run.

A fault is rated high when it gives a wrong result or loses hits in normal
operation, medium when it needs a reset, a mode change or a budget
that leaves no margin, and low when only a test is wrong. The Covered by column names the testbench run,
selected with ``+test=NAME``, or the layout run that shows the fix. Status
stays open until that run has passed. "Passes" means that the named runs
passed in the sign-off run that the README names.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Four candidates of one crossing are accepted in cycles 0 to 3. If a window is read only when an operand bank frees, the third reads at about cycle 54 and the fourth at about 94. Their pages have been reused by then (every 12 cycles), their own hits are too old, and hits of crossing X+16 with the same tag pass the checks
     - high
     - Windows are read at acceptance, nine cycles per candidate. The four-entry queue holds each candidate with its selected raw hits, and ``cand_ready`` follows the read engine
     - ``+test=directed``, four back-to-back candidates of one crossing, each fitted on its own hits and checked against the model
     - passes
   * - R2
     - A 15-bit stamp wraps every 2^15 cycles, so a word in a quiet group reads as a hit again after 272 us, about 3e-3 phantom hits per candidate. With no empty code, power-up contents, a core reset and BIST patterns also read as hits
     - high
     - A valid bit and a 14-bit stamp. The scrubber rewrites aged words as empty within 2^13 cycles and clears every word after a core reset and after BIST. Hits are dropped and counted meanwhile
     - ``+test=stamp`` with a group quiet for more than 2^14 cycles, netlist runs from random memory contents, ``+test=core_reset``, ``+test=bist``
     - passes
   * - R3
     - Back-to-back candidates on different roads share lane constants loaded once, so combinations 69 to 80 of the first are weighted with the second candidate's constants, or the second's first combinations with the first's
     - high
     - Two constant sets per lane, chosen by a bank bit that travels with every combination. The keep loop restarts on the same bit
     - ``+test=workload`` with alternating roads and unequal weights, every result checked against the model
     - passes
   * - R4
     - With stations at 7.8 to 10.3 m and the abscissa measured from the interaction point, the intercept coefficients run from +2.91 to -2.41. None fits a signed 12-bit value with 11 fraction bits
     - high
     - The abscissa is centred on a reference delay per road, which makes the intercept coefficients the normalized weights. The specification fixes the scale of the slope coefficients (64) and every binary point
     - The testbench's check that every road table it loads is representable, including evenly spaced stations from 7.8 to 10.3 m, and ``+test=random`` with realistic geometry
     - passes
   * - R5
     - The best of 81 combinations is number 17. Only its chi-square and index were kept, so its slope, which the velocity window and the result need, is gone by the merge
     - high
     - The keep register holds chi-square, index, rounded slope and intercept. The compare stays 16 bits wide
     - ``+test=directed``, a candidate whose best combination is not the last issued and whose outcome depends on the slope window
     - passes
   * - R6
     - The latency table summed to 69 cycles, not 68, and road words read one a cycle reached the aligner of station 3 three cycles late, which left no margin
     - medium
     - Table corrected. Road words are read so that they reach the aligners first, and the specification gives the schedule cycle by cycle
     - ``+test=workload``, ``FIGURE latency_cycles`` held to the sign-off goal of 72
     - passes
   * - R7
     - ``rst_core_n`` held alone during a pending APB read leaves the request unacknowledged and ``apb_pready`` low for good. ``presetn`` pulsed alone lets the next access see the old acknowledge and return stale data
     - medium
     - Handshake flops are reset from both resets, each synchronized into its own domain. APB transfers complete at once with ``apb_pslverr`` while the core is in reset. The specification tabulates what each reset does alone
     - ``+test=core_reset`` and ``+test=apb_reset``, each reset alone in mid-traffic and an access in the first cycle after it ends
     - passes
   * - R8
     - A hit on link 2 in the cycle before ``bist_en`` rises, or after it falls, makes a memory access next to a ``BIST_EN`` change, which the macros forbid. Candidates also go on being fitted on BIST patterns
     - medium
     - ``bist_en`` is registered and every memory enable is low for a cycle on each side of a change. In BIST, hits are dropped and counted, ``cand_ready`` is low and the road-table port is held. The station memories are cleared afterwards
     - ``+test=bist``, entering and leaving BIST during traffic
     - passes
   * - R9
     - SRAM data inputs need up to 1.0 ns of hold at the slow corner, so a flop driving ``A_DIN`` misses by about 0.77 ns there. The plan checked hold only at the fast corner and had the effect of the early SRAM clock backwards
     - medium
     - SRAM clocks early by up to 0.5 ns, which helps both the read paths and input hold. Hold is met at the slow corner with OCV and at the fast corner. About 1,000 delay cells are budgeted in the channels
     - Layout runs route9 and signoff1: worst hold, into the road table's inputs, is +0.265 ns at the slow corner with OCV and +0.110 ns at the fast corner
     - passes
   * - C1
     - t0 is reported at the road's mean path delay instead of at the interaction point, wrong by the slope times the reference delay. With path delays of 20, 24, 28 and 32 ns and beta 0.5, a particle from the interaction point is reported at 26 ns instead of 0
     - high
     - A t0 step after the lane merge subtracts the best slope times the road's reference delay, which the road word of station 0 now holds
     - ``+test=directed`` with this case, and ``+test=random`` against the model
     - passes
   * - C2
     - The rule for when a candidate may arrive let window reads run after their pages were reused. Crossing w+4 reuses the page of crossing w from cycle 13
     - high
     - The oldest crossing of the window is read first, and the specification requires acceptance in cycles 1 to 8 of the window
     - ``+test=directed`` with acceptance at the first and last allowed cycles and later, and ``+test=random``
     - passes
   * - C3
     - A lane that gets no combination of a short candidate keeps an older candidate's best fit. Candidate A has 81 combinations in bank 0, B has one in bank 1 and C has 81 in bank 0. The second lane never sees B, so B's merge takes that lane's keep register from A
     - high
     - Every lane receives a first-of-candidate flag for each candidate, and the flag restarts its keep loop
     - ``+test=directed`` with the sequence A, B, C
     - passes
   * - C4
     - An APB reset during a write clears the core side of the handshake asynchronously in mid-cycle, which can corrupt a live threshold or road word
     - medium
     - The core side of the handshake is cleared synchronously from ``presetn`` after synchronization into ``clk_core``. The address and data holding flops in ``pclk`` have no reset
     - ``+test=apb_reset`` with ``presetn`` asserted in each phase of a register write and a road-table write
     - passes
   * - C5
     - A hit link busy in every cycle stops the scrubber, because its rewrite used port A only in cycles without a hit. After 49,152 cycles, when tag and stamp both repeat, a hit 0.41 ms old reads as valid
     - high
     - The scrub rewrite moves to port B and is cancelled by a port-A write to the same address. A catch-up rule holds ``cand_ready`` low while the scrubber is behind. The BIST bus gains port-B writes
     - ``+test=stamp`` with one link busy in every cycle and a group quiet for more than 49,152 cycles, and ``+test=bist`` for the port-B writes
     - passes
   * - C6
     - Two sets of lane constants are too few for consecutive short candidates. The weights of candidate C overwrite set 0 while candidate A is still in the lane
     - high
     - A bank is not reloaded until the last combination issued from it has passed the weighted sum
     - ``+test=directed`` with consecutive one-combination candidates on roads with different weights, and ``+test=workload``
     - passes
   * - V1
     - Found by the testbench. With the slope coefficients scaled by 128, stations spread evenly from 7.8 to 10.3 m need coefficients of 1.34, outside the signed 12-bit format, so only two-doublet layouts could be loaded
     - high
     - The scale is 64, so any layout whose stations span 58 LSB (5.7 ns) or more fits. The road recipe centres on the exact weighted mean, because centring on the rounded mean biased the slope
     - ``+test=directed`` fails when evenly spaced stations are not representable, and ``+test=workload`` and ``+test=random`` load both layouts
     - passes
   * - T1
     - The host empties the t0 window to stop every acceptance, with ``T0_MIN`` = 1 and ``T0_MAX`` = 0. A window check built as one unsigned subtract, (t0 - ``T0_MIN``) mod 1024 <= (``T0_MAX`` - ``T0_MIN``) mod 1024, reads this window as all 1,024 values and accepts every fitted candidate
     - high
     - Two signed compares on the limited t0. The specification states that a window with ``T0_MIN`` above ``T0_MAX`` is empty and accepts nothing, and that the other result fields do not change
     - ``+test=window``, the empty-window case (``T0_MIN`` = ``T0_MAX`` + 1) for a track inside the range, a negative one and tracks limited to 511 and -512
     - passes
   * - T2
     - ``T0_MIN`` = 300 and ``T0_MAX`` = -300 (0x12C and 0x2D4). Compared unsigned, this is the window 300 to 724, which wraps and accepts a t0 of 400 or -400. The ordinary window -20 to 40 reads as 1004 to 40 and accepts nothing
     - high
     - Signed compares. The specification states that the window never wraps and is empty when ``T0_MIN`` is above ``T0_MAX``
     - ``+test=window``, windows 300 to -300 and 511 to -512 for every track, edges on negative t0, and windows across 0 in the writes under traffic
     - passes
   * - T3
     - ``T0_MAX`` is lowered from 511 to 0 while three candidates are in flight. The t0 compare sits one stage after the chi-square and slope compares, and the specification did not say which results the write reaches, so the host cannot tell which results and which ``ACCEPTED`` counts used the old window
     - medium
     - The specification gives the cycle in which each threshold acts (*n* - 2 for chi-square and slope, *n* - 1 for the t0 window, for a result in cycle *n*) and, at APB, the old value before the slave takes the transfer and the new value after it completes. The model decides every result as it leaves
     - ``+test=window``, five window writes each with a candidate in flight and every result before and after a write checked against its side. ``+test=random``, window writes under traffic in bursts 4 and 5
     - passes
   * - T4
     - At the reset window of -512 to 511 a candidate with t0 = 735 must be accepted with the field 511, as in release 1.1. A compare on the unlimited 19-bit t0 rejects it, and so changes release 1.1 results at reset values. ``T0_MIN`` read back sign-extended would give 0xFFFFFE00 where the register map gives 0x200
     - high
     - The compare uses the limited ``t0`` field. ``T0_MIN`` and ``T0_MAX`` reset to -512 and 511 with the core reset alone, take bits 9:0 of a write and read back with bits 31:10 at 0. The specification states that every result at reset values equals release 1.1's
     - ``+test=window``, reset values read back, writes with bits above 9 set, and the reset-window case for tracks limited to 511 and -512. ``+test=core_reset``, the window read back at reset values after a core reset in mid-traffic. ``+test=apb_reset``, the window kept through APB resets. Every release 1.1 run at reset values
     - passes
   * - T5
     - Found by the testbench. The release 1.1 random run reads address 0x018 and expects ``apb_pslverr``, because the address was not listed. Release 1.2 places ``T0_MIN`` there, so the check fails on a correct block
     - low
     - The check reads 0x030 instead, which stays unlisted. The window run reads 0x018 and 0x01C as registers and checks the unlisted 0x01A and 0x01F
     - ``+test=random``, ``+test=window``
     - passes
   * - T6
     - A calibration run sets ``OUTSIDE`` with the empty window ``T0_MIN`` = 1 and ``T0_MAX`` = 0 to take every candidate that passes the chi-square and slope checks. An outside term built as the complement of one unsigned subtract, (t0 - ``T0_MIN``) mod 1024 > (``T0_MAX`` - ``T0_MIN``) mod 1024, reads this window as all 1,024 values and passes no t0. The release 1.2 sentence that an empty window accepts no candidate no longer holds either
     - medium
     - The specification states that with ``OUTSIDE`` at 1 the term holds for t0 < ``T0_MIN`` or t0 > ``T0_MAX`` on the limited t0, so an empty or reversed window passes every t0 and the reset window passes none. The model compares the limited t0 with both edges, signed
     - ``+test=window``, with ``OUTSIDE`` at 1, the empty window (``T0_MIN`` = ``T0_MAX`` + 1), windows 300 to -300 and 511 to -512 and the reset window for a track inside the range, a negative one and tracks limited to 511 and -512, and the empty and reversed windows with the slope or chi-square check failing
     - passes
   * - T7
     - One write to ``T0_MAX`` moves the window from -512 to 100 with ``OUTSIDE`` at 0 to -512 to 20 with ``OUTSIDE`` at 1 while candidates are in flight. A track with t0 = 40 is accepted on both sides. If the mode acted one cycle apart from the edge, the result that leaves in that cycle would be decided on edge 20 with ``OUTSIDE`` at 0, or edge 100 with ``OUTSIDE`` at 1, and rejected, which neither setting does. The specification gave the cycle for ``T0_MIN`` and ``T0_MAX`` only
     - medium
     - A result that leaves in cycle *n* is decided on ``T0_MIN``, ``T0_MAX`` and ``OUTSIDE`` as they are in cycle *n* - 1, and the specification states that one write to ``T0_MAX`` moves the edge and the mode together. The model decides every result as it leaves, on the old or the new pair while a write is under way
     - ``+test=window``, twelve window writes each with a candidate in flight, four of which change ``OUTSIDE`` and three of those the edge too, then 40 writes back to back alternating ``T0_MAX`` 100 with ``OUTSIDE`` 0 and 20 with ``OUTSIDE`` 1 while results leave. ``+test=random``, ``OUTSIDE`` chosen at random in the window writes under traffic of bursts 4 and 5
     - passes
   * - T8
     - A core reset hits a calibration run with ``OUTSIDE`` at 1. A mode bit kept through the core reset, like the road table, leaves the block with the reset window and ``OUTSIDE`` at 1, which accepts no candidate at all. One cleared by ``presetn`` drops out of the outside mode at an APB reset that the core does not see
     - medium
     - ``OUTSIDE`` resets to 0 with the core reset alone, like the window edges, and reads back in bit 16 of ``T0_MAX`` with bits 31:17 and 15:10 at 0. The specification states that with ``OUTSIDE`` at 0 every result equals release 1.2's
     - ``+test=window``, the reset value read back and writes of all ones to ``T0_MAX`` and ``T0_MIN``. ``+test=core_reset``, ``OUTSIDE`` set before each core reset and read back as 0 after it, and kept through ``rst_core_n`` low with ``test_mode`` high. ``+test=apb_reset``, ``OUTSIDE`` kept through the APB resets. Every release 1.2 run with ``OUTSIDE`` at 0
     - passes
   * - T9
     - Found by the testbench. The release 1.2 window run writes negative upper edges (-300, -512 and those of the negative tracks) to ``T0_MAX`` as sign-extended 32-bit words, which release 1.2 cut to bits 9:0. Release 1.3 takes bit 16 of such a word as ``OUTSIDE``, so these cases run in the outside mode and fail on a correct block
     - low
     - The run writes the upper edge as its 10-bit field and gives ``OUTSIDE`` on its own, and compares bit 16 too when it decides whether a threshold needs writing. The register map notes the hazard
     - ``+test=window``
     - passes
   * - T10
     - The mode register is a spare flop, which release 1.2 left off the chains. Taken into use but left off a chain, it is untestable and the shift check still passes, because that check counted only the registers of release 1.2. Stitched between two registers of different clock branches, chain 6 misses hold in shift
     - medium
     - The patch puts the spare flop on chain 6 between ``u_regs.t0_max_q[9]`` and ``u_regs.t0_min_q[5]``, clocked from the same leaf as the first. The shift check and the floorplan check count a spare flop once its clock leaves the tie net, so they now expect 6,119 flops
     - ``make final-sims`` (chain 6 shifts through 879 flops, 6,119 on chains), ``make final-checks`` (6,119 of 6,119 scan flops on chains), sign-off slack in mode ``shift``
     - passes
   * - T11
     - Spares beyond the planned reach of 110 um. The load and read-back muxes of the mode sit 160 um from the register unit, and the mode register drives the decision unit 410 um away, so the mode's wire reaches 575 um. The window buffer drives the window compare's 375 um wire. A spare so far out could miss setup or the slew limit with no cell left to mend it
     - low
     - Each spare is the nearest of its kind to the pins it joins (release history, section Spares chosen). The register paths have over 6 ns to spare, the mode is quasi-static, and the buffer replaces a weaker driver on that wire. ``make spares-check`` gives each used spare's farthest joined pin
     - ``make spares-check`` (used spares and their reach), the ECO timing stage's limit check on every changed net, sign-off slack and electrical
     - passes
   * - S1
     - A 0.45 ns SRAM lead costs 0.34 ns of setup over release 1.1's 0.11 ns. On release 1.1's worst path (+0.788 ns, a BIST path into S2 or S3) that leaves +0.448 ns, under the +0.45 ns goal, and earlier layouts had that path at +0.28 to +0.69 ns
     - high
     - Each SRAM's lead is set from the new layout's own BIST, write and read slack, keeping the setup goal with about 0.1 ns to spare: 0.45 ns for S0, S1 and the road table, 0.30 ns for S2 and S3. The hold-cell estimate is rescaled to those leads (release history, section Clock tree and SRAM branch)
     - Runs clock1 to clock6 (leads and slack per SRAM, hold cells by class before and after), the tree log of the record run, and sign-off setup in signoff6
     - passes
   * - S2
     - Spare flops placed before global placement are scan flops with a tied clock. The stitch step collects them and stops on a clock that it cannot trace, so the layout through stitching fails
     - high
     - The stitch step, the scan enable tree and the scan order skip the spare flops, as the chain checks do
     - CI's layout through stitching with the islands in place, ``make layout-checks`` and ``make final-checks`` (6,119 of 6,119 scan flops on chains, 147 spare flops on none), ``make final-sims``
     - passes
   * - S3
     - On release 1.2's lattice 30 points fall in the lane bands and 8 put a 16.8 um spare flop over a bit-slice register slot (9.1 um between columns), so either a register moves more than 2 um or the placement is illegal
     - high
     - Lane-band points move into rows that the bit-slice map leaves empty, and every island is checked against the bit-slice sites. The reach is checked on the floorplan before the first layout (release history, section Spare cells at placement)
     - Run spares1 (36 points in the lane bands, 12 moved off a register site, reach on the floorplan), the bit-slice report (2,080 of 2,080 registers within 2 um) and ``make spares-check`` at 110 um on the record run's layout
     - passes
   * - S4
     - A cap of release 1.3's 758,185 um2 leaves no room: the islands, their clock buffers and the window logic synthesized outweigh what the SRAM branch saves, and full layouts of one RTL have varied from 740.7k to 751.4k um2
     - high
     - The cell area goal is the plan's estimate, a sum with the spares apart, set before the first release 2.0 layout run: 762,565 um2 (release history, section Release 2.0 goals)
     - The goal in sign-off's configuration against signoff6's figure. layout1 missed it by 27 um2, and layout2 met it with the SRAM class at the register hold margin on the global routes
     - passes
   * - S5
     - A project script to measure skew apart from the macros would repeat a sign-off figure, and the command's skew appears to leave the macro pins out already
     - low
     - The command's clock and port skew are used, with the SRAM pins' arrivals from the tree beside them
     - Sign-off's clock check in signoff6 against signoff3 (release 1.1) and signoff5 (release 1.3), and the tree log's SRAM arrivals
     - passes
   * - S6
     - Release 1.3's layout came from release 1.1's netlist by ECO, while sign-off proved it against a new flat synthesis that had rebuilt the lane multipliers, and 125 ``mult_offset_q`` registers stayed undecided
     - high
     - The layout is built from the netlist that sign-off reads as the synthesis result. A trial kept the fit lanes' border through synthesis, which keeps their gates across releases but cost 0.3 to 0.4 ns of placed slack, so the lanes stay flat (plan, section Lane synthesis)
     - Runs equiv7 (every register decided in 27 s) and lanes1, and sign-off's equiv check in signoff6
     - passes
   * - S7
     - Release 1.3's spares left miss the 110 um reach (NAND 130, NOR 138, XOR 207, mux 624 and flop 242 um), because full rows spread the islands and the ECO took the nine muxes round the register unit
     - medium
     - Islands are laid out before global placement with room for their cells and padding, every row is checked, and each island has a spare leaf clock buffer, so that a clock fix takes no logic spare
     - ``make spares-check`` at 110 um for every kind over every row on the record run's layout, and its bad inputs (``make spares-cases``)
     - passes
   * - S8
     - Release 1.2 hung window registers on the nets above the clock leaves and release 1.3 made spare muxes into leaves, which raised the clock skew to 0.503 and 0.451 ns
     - medium
     - Every register hangs on a leaf of one kind (``sg13g2_buf_2``) and the trunk uses ``sg13g2_buf_4`` and larger. The tree stage fails on a register on a net that also drives clock cells
     - The tree stage's leaf check on the record run, ``make clock-leaves-cases`` (three broken trees), and the clock and port skew of signoff6
     - passes
   * - S9
     - The layout of signoff5 packs the cells into the middle of the core, with a band along the south edge and a strip beside the east pins nearly empty
     - low
     - The placement density target follows from the floorplan's free rows. Spreading to an even 0.50 cost 10% more wire, 0.40 mW and 0.11 ns of setup with the congestion unchanged, so 0.62 stays (plan, section Placement density)
     - Runs place5a and place5b
     - passes
   * - S10
     - Release 1.2's timing repair warned of crosstalk on a reset net (``net3560``), and crosstalk is not analysed
     - low
     - The repair logs of each new layout are read for the warning
     - The layout logs of layout1, layout2 and the record run: no crosstalk warning. Crosstalk itself stays unanalysed
     - passes
   * - P1
     - Lanes at release 2.0's 600 um width leave a 19.6 um east strip, about 30.7k um2 of rows, where the queue's 617 flops and the decision's flops alone take 51.8k um2
     - high
     - The lane width follows from the bit-slice map: 21 slots of 18.24 um at 6 rows a bit, lanes at x 999.36 to 1,399.68 and an east strip of 170 um. A band keeps at least 4 rows a bit, and the bit-slice stage refuses fewer (plan, section Lane bands and east strip)
     - Global placement runs place6a to place6e, and the bit-slice report (2,080 of 2,080 registers within 2 um) on signoff7's routed layout
     - passes
   * - P2
     - The road table and its halo cover the north edge from x 0 to 790, so station BIST nets enter the corridor across channel C's mouth, and ``bist_st_ren`` to S3 grows from 1,362 to about 1,620 um on the class that set release 2.0's worst path
     - medium
     - The corridor starts below the road table's halo, the station BIST pins take the west end of the north pins, and the S2 and S3 leads are taken from a routed release 3.0 run
     - The routed timing of the BIST classes per SRAM with the leads chosen, in signoff7 and ``make sram-clocks``
     - passes
   * - P3
     - The frozen table starts from release 1.3's DEF and keeps pins and outline, and the pin stage reads release 1.3's table (``apb_paddr[0]`` at x 1,814, outside a 1,600 um die), so ``frozen`` fails and no SIGNOFF PASS is possible
     - medium
     - The frozen table starts from release 2.0's routed DEF and keeps the ports alone, with its reason, and the pin stage reads a table written from release 3.0's pin plan (``make pin-table``)
     - Sign-off's frozen check in signoff7, and ``make release-2.0`` with its DEF check
     - passes
   * - P4
     - 414 rows give 56.09% for release 1.3's netlist, not 56%
     - low
     - 415 rows: core 1,569.60 x 1,568.70 um, 55.95%, die 1,600.32 x 1,598.94 um, 969 um2 under the die area limit
     - The floorplan log and the floorplan check's utilization, and ``make floorplan-cases``
     - passes
   * - P5
     - S3's clock pin lies at x 328 in channel B, at least 1,610 um of route from a root at x 800 on the north edge, not about 1,300 um
     - low
     - The branch is estimated from the real distance, 4 to 6 repeaters at the 400 um pitch (plan, section Clock tree)
     - The tree log's branch and the SRAM arrivals of the routed layout (``make sram-clocks``)
     - passes
   * - P6
     - Nothing holds an SRAM's capture flops and input delay cells near its pins: release 2.0's trial1 had the road table's ``A_DOUT[40]`` at 66.34 fF against 64 fF
     - high
     - The bit-slice stage fixes every read pin's capture flop within 250 um of wire of its pin, and each hold repair moves a delay cell that alone drives an SRAM input to within 40 um of it (plan, section SRAM pin neighbours)
     - The stage logs (``sram pins:`` lines) and sign-off's capacitance and slew checks in signoff7
     - passes
   * - P7
     - Release 2.0 met its cell area goal by giving the SRAM class the register margin on the global routes, and fast-corner hold fell from +0.109 to +0.064 ns with it
     - medium
     - The hold margins by class are set from the hold gap measured on the release 3.0 layout, not from the cell area goal
     - ``make hold-gap`` on the first routed release 3.0 layout, and fast-corner hold by class in signoff7
     - passes
   * - P8
     - The gather, about 0.33 mm2 of cells, has 0.45 mm2 of rows between the corridor and the lanes and above and below them, near 0.9 at the placement density of 0.62, while the east strip's flops need about a third of its 0.27 mm2
     - high
     - None in the plan: the regions are not fences, and global placement spreads the gather into the east strip and the rows south of S3. A strip of 90 um was tried and made the lanes' own paths 0.6 ns slower, so the strip stays at 170 um
     - Runs place6a and place6c, and setup in signoff7
     - passes
   * - P9
     - Channel C's east mouth, 82.6 um high, is the only way out for at least 250 road-table nets, 63 to 71% of its tracks before local wiring
     - high
     - Channel C is 120 um wide, and soft blockages keep the placer's logic out of the channels' closed ends, which leaves the mouths to the nets that must pass
     - Global routes of place6a, place6b and place6e (overflow 1,923, 1,141 and 5 tracks), and signoff7's routing
     - passes
   * - P10
     - With ``clk_core`` east of 520 other north pins, S3 is at least 1,869 um of route from the root, and the branch could take 7 to 8 stages, making S2 and S3 late against their 0.30 ns lead
     - medium
     - The branch routes turn once from the root or from a point it already reaches, and each SRAM's stages are tuned one at a time until the arrival is within 0.06 ns of its aim. The tree stage stops otherwise
     - The tree logs of place6c (stopped on S3) and place6e (10 repeaters, every SRAM within 0.06 ns of its aim), and ``make sram-clocks`` in signoff7
     - passes
   * - P11
     - Moving a delay cell next to its SRAM pin after the routed hold repair changes the path by about 0.05 ns, past the routed margin of 0.02 ns
     - medium
     - The routed hold stage repairs, moves the cells, and repairs once more before it routes the changes
     - The hold stage log and sign-off's fast-corner hold in signoff7
     - passes
   * - P12
     - No release 3.0 goal was set, and the new lattice alone takes 1,343 of the 1,484 um2 that release 2.0 had under its goal
     - medium
     - The goals were set from the plan's estimate before the first release 3.0 layout run (plan, section Estimate and goals)
     - The goals in sign-off's configuration against signoff7's figures
     - passes
   * - P13
     - The outline cases of the floorplan stage lie about 19 um beyond each bound, so a rounding error in the check would pass them
     - low
     - Cases one site wider than the slot and one row over the die area limit are added
     - ``make floorplan-cases``
     - passes
   * - P14
     - Several figures of the plan were wrong: rows above and below the lanes, the route to S3, the decision's flops, the pin slots and the TopMetal1 strap count
     - low
     - The figures are corrected in the plan
     - The floorplan and power grid logs
     - passes
   * - M1
     - Eight 81-combination candidates fill the queue, and a road 10 candidate of crossing c, first offered in cycle 25, is accepted in cycle 59. Its window reads find words of crossings c + 16 to c + 18, which carry the tags of c to c + 2 and are far younger than ``AGE_LIMIT``, and it comes out fitted and accepted
     - high
     - The gather counts each candidate's wait from its first offer to its acceptance, up to 127, and a word is a hit only if it was written by nine cycles after the first offer. The coincidence logic must first offer a candidate in cycles 1 to 39 of its crossing
     - ``+test=directed`` (road 10 candidates first offered in cycles 25 and 39, and offers accepted in cycles 1 to 8)
     - passes
   * - M2
     - A core reset of 4.7 ns ends before the slave's copy of the ready status falls. The slave raises a request for a write to ``CHI2_MAX`` on its stale copy, the core raises ready at edge 5 and performs it, and the slave then answers the write with ``apb_pslverr``. With reads, the acknowledge of a refused read answers the next read
     - medium
     - A reset synchronizer of ``rst_core_n`` on ``pclk`` clears the request and a link flag at once. The slave sets the link flag once it has seen ready low, and the core raises ready only with the link flag seen high
     - ``+test=core_reset`` (400 short pulses against a read and a write)
     - passes
   * - M3
     - A core reset whose asynchronous clear of ``rt_req_q``, ``rt_addr_q`` and ``road_req_q`` reaches the road table within an ``A_CLK`` setup or hold window turns a road read into a half-word write at an address in transition
     - medium
     - Every flop on an SRAM enable, write or address pin is cleared by the synchronized core reset at a clock edge, on the free-running clock. Each wrapper asserts that these pins change only at a rising clock edge
     - ``+test=core_reset`` (twelve resets between clock edges with road reads, window reads, hit writes and a road write under way)
     - passes
   * - M4
     - A candidate offered and accepted in cycle 0 reads offset 0 in cycle 2, before the last hit of crossing c is written, and with ``AGE_LIMIT`` at 47 a word of crossing c - 16 is then 47 cycles old
     - low
     - The first offer must come in cycles 1 to 39
     - The specification, section Candidate timing
     - passes
   * - M5
     - A coincidence logic that changes ``cand_data`` while ``cand_valid`` stays high gives the new candidate the old first-offer cycle, and its own hits are rejected
     - low
     - The specification requires ``cand_data`` to stay unchanged from the first offer to the acceptance
     - The specification, section Candidate and window
     - passes
   * - M6
     - The slave's pclk response logic would sample signals that the core reset changes between pclk edges
     - low
     - None needed: the response logic reads only the two-flop copy of the ready status, and the asynchronously cleared request and link flag go to the core alone. The specification gives the edge by which a caught transfer is answered
     - ``+test=core_reset``
     - passes
   * - M7
     - A reset within a flop's setup and hold window can leave a road table pin flop to resolve late, and a read beside a write enable could write at an address in transition
     - medium
     - The road table writes only for a pending APB write, and its data and bit mask come from command flops without reset. Where a gather read holds the port beside a pending APB write, a late-resolving flop can still write that word at a wrong address, as the plan says
     - The plan, section Memories and BIST
     - open, listed in the README
   * - M8
     - A core reset during BIST ends ``BIST_EN`` at the next edge, without the idle cycles that the macros need around a ``BIST_EN`` change
     - medium
     - The specification asks for ``rst_core_n`` to stay high while ``bist_en`` is high, and a BIST run that a core reset interrupts is repeated
     - The specification, section BIST
     - open, listed in the README
   * - M9
     - The stopped-``pclk`` sentence of Release timing said that the first transfer after a restart may be refused, where the rule of the paragraph refuses several
     - low
     - The sentence refers to the rule of the paragraph
     - The specification, section Release timing
     - passes
   * - M10
     - The documents did not say whether ``presetn`` clears the link flag, whether the road table's data pins move at a core reset, or which transfers wait for a road access held by BIST across a ``presetn`` pulse
     - low
     - The specification and the plan say so
     - The specification, sections Resets and Release timing
     - passes
   * - V1
     - With the scrubber's visit pace starting from 15 instead of 0 after a clear, every scrub visit comes one cycle late, and every bench run passed, since the bench checked that visits came 15 cycles apart but not in which cycle
     - low
     - After each core reset release the bench follows ``cand_ready`` to cycle 550 while no candidate is offered and ``bist_en`` and ``test_mode`` stay low: low in cycles 532 to 534 and 547 to 549 (specification, section Scrubbing) and high in the others. A run that follows no release so fails. The fault is kept as a bench case
     - All nine bench runs, each of which failed on the fault in cycle 532 when the bench of ``51e8f3f`` was built with it under the sign-off command's simulator options (run record bench2); ``make bench-faults``, in which the workload run passes on the RTL and fails on the fault
     - passes (sign-off run signoff10, commit ``1a33132``)
