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

``make views`` writes every view below to ``build/views/`` from the routed
block. The Liberty models are written one corner to a session, from
constraints without the port drivers, so that your own drivers are not
counted twice. The SPEF of every corner comes from the platform's single
extraction model, so it is the nominal wiring. Use your own extraction
corners for chip sign-off.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - View
     - Contents
     - Use at the chip
   * - GDS
     - The routed block with the SRAM macros merged in
     - Chip assembly, DRC and LVS
   * - LEF abstract
     - Outline, signal pins, supply pins on TopMetal1, obstructions up to TopMetal1
     - Chip floorplan and routing
   * - Liberty
     - Timing model of the block at the slow, typical and fast corners, clock insertion delay included
     - Chip timing with the block as one cell
   * - Netlist
     - Gate-level Verilog with the scan chains stitched
     - Flat chip timing, simulation, LVS
   * - SPEF
     - Parasitics extracted from the routed block
     - Flat chip timing with the netlist
   * - SDC
     - The block's constraints for the ``func`` and ``shift`` modes
     - Chip constraints and the port budgets below
   * - Placement script and report
     - The bit-slice placement of the fit-lane registers, and the distance of each register from its site after routing
     - Reproducing or checking the placement

Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - Hit links 0 and 1 at the height of the upper pin channel, links 2 and 3 at the lower one
   * - East
     - ``cand_valid``, ``cand_data``, ``cand_ready``, ``res_valid`` and ``res_data``
   * - North
     - Station BIST bus and ``bist_en`` west of the road table, and APB with ``pclk`` and ``presetn``, the road-table BIST bus, scan, ``clk_core`` and ``rst_core_n`` east of it

Signal pins are on Metal2 to Metal5. The block routes its signals on
Metal1 to Metal5 and has its power grid on Metal5 and TopMetal1. The supply
pins (``VDD`` and ``VSS``) are the TopMetal1 straps, which run north to
south across the whole block. TopMetal2 over the block is left to the chip,
which connects to the supply pins with TopVia2 where its TopMetal2 straps
cross them. The chip may route its own signals over the block on
TopMetal2 only.

The outline is fixed at RTL freeze and will not grow, so you can place the
neighbouring blocks against it from then on.

Power
-----

The block holds its static IR drop to 3% of the supply on each rail,
measured from its TopMetal1 pins. That 3% is the block's share of the
chip's budget, because the drop in the chip's grid and the drop in the
block add. The chip's grid, from the pads to the block's pins, must keep
its own drop within the chip budget minus the block's 3%.

The block's analysis feeds every TopMetal1 strap (6 um wide, 100 um apart
for each net) along its whole length, as if the chip's TopMetal2 grid
reached it everywhere, and measures 1.12 mV (0.094%) at the workload's
41.9 mW. A chip grid that lands on the straps at a coarse pitch moves part
of the drop into the block, so tell the block's owners before you widen
it.

Clocks
------

``clk_core`` runs at 120.24 MHz, three times the crossing rate, and enters
on the north edge, where the block's clock tree starts. The SRAM macros'
BIST clocks are taken from ``clk_core``, so no other clock enters the block
for BIST. ``pclk`` runs at 50 MHz and is asynchronous to ``clk_core``. The
block synchronizes every crossing between the two, and the chip needs no
relation between their phases.

In scan shift both clocks run at 25 MHz. ``scan_en`` and ``test_mode`` must
be held at 0 in functional operation and at 1 in shift. There are eight
chains, seven on ``clk_core`` and one on ``pclk``.

Resets
------

``rst_core_n`` and ``presetn`` are active low. You can assert them
asynchronously, and the block releases each through a synchronizer in its
own domain, so the chip needs no synchronizer of its own. Each reset acts
on its own domain only, and the chip may use either alone. What each reset
does alone, and how APB behaves while the core is in reset, is given in the
specification (section Resets). After a core reset the block clears its
station memories and holds ``cand_ready`` low meanwhile. The road table
keeps its contents through a core reset.

Coincidence logic
-----------------

The candidate interface is a valid and ready handshake. The coincidence
logic must hold ``cand_valid`` and ``cand_data`` while ``cand_ready`` is
low. It must also deliver each candidate early enough that the block
accepts it within the window of cycles given in the specification
(section Candidate timing). A candidate accepted later loses hits, as that
section describes. The coincidence logic sits across the die, so the
candidate ports carry the same budget in both directions.

BIST controller
---------------

The chip's BIST controller must run in the ``clk_core`` domain at speed,
because the macros' BIST clocks are ``clk_core``. It raises ``bist_en``,
waits before its first access, and reads data back with one cycle of
latency added to the macros' own, as the specification gives (section
BIST). The four station memories are tested in parallel on one bus and
return their data side by side on ``bist_st_dout``. The road table has its
own bus. The road table's contents are lost in BIST, and software must
write it again before candidates are sent.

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
