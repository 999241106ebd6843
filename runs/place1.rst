place1: first placement of the full netlist
===========================================

The synthesized netlist (37,405 cells, 6,097 registers, two lanes) was
placed through the stages ``1_floorplan`` to ``9_detail`` with
``make place THREADS=4``.

.. image:: place1.png

Cause and fix
-------------

The first attempt (place0) stopped in the bit-slice step::

   bitslice: bands of 154 rows, 100 bits of 1 rows
   bitslice: columns need 1203 um, lanes are 600 um wide

Synthesis writes a packed array of words as one flat vector, so
``op_slope_prod_q`` (four 25-bit products) arrives as bits 0 to 99, and the
map took bit 99 for bit 99 of a word. The settings now give the word width
of every packed lane register (``lane_element_width``), and the script
splits the flat index into word and bit. The band then holds 27 bits of 5
rows each, and all 2,080 lane registers are found and fixed::

   bitslice: 2080 registers in lanes 0 1
   bitslice: bands of 154 rows, 27 bits of 5 rows

Lane 1 has two registers fewer than lane 0 (``chi2_bank_q`` and
``keep_bank_q``), because the decision reads only the bank bit of lane 0 and
synthesis removed the unloaded pair.

The same run took three other changes. The layout reads the platform's
technology LEF, whose via rules are the ones the sign-off checks know. The
scan step removes the RTL's ``scan_out`` buffers and drives each port from
the chain end through a buffer of its own, and the ports get their buffers
after global placement. The road table moved from x 800 to x 850, so that
the BIST corridor (x 692 to 844) holds its 216 pins at the planned density.

The outline follows from the netlist, with every flop counted at its scan
twin's area::

   floorplan: cells 679692 um2, macros 695781 um2
   floorplan: core 1893.60 x 1300.32 um, 344 rows, aspect 1.456, utilization 55.9%

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place0
     - place1
   * - Stage reached
     - ``6_bitslice``
     - ``9_detail``
   * - Bits per band
     - 100 (1 row each)
     - 27 (5 rows each)
   * - Worst setup slack, slow corner, ideal clocks (ns)
     - none
     - +0.38
   * - Total negative slack (ns)
     - none
     - 0.00
   * - Utilization
     - 55.9% (floorplan)
     - 57.5%
   * - Layout checks
     - not run
     - 13 of 13, bit slices 2,080 at 0.000 um, 14 of 14 cases

The worst path runs from ``u_gather.road_slope_q[22]`` to
``u_gather.bank_slope_q[446]``. Its first net carries 0.231 pF at a slew of
1.44 ns, because the road coefficient reaches the multipliers of all four
stations, but the path meets the clock, so it was left as it is.

Not checked
-----------

The slack rests on ideal clocks and estimated wires. Hold, the fast corner
and shift mode were not timed at this stage.
