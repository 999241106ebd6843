em1: current density of the supply grid
=======================================

The sign-off command measures the static drop but does not judge current
density. Its drop analysis writes the current of every supply segment and
via to ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, and
``scripts/check_current_density.py`` holds them to the DC current density
rules of the technology LEF. This record is its first run, on the current
routed layout, whose power and drop equal signoff1's::

   signoff run signoff/fedaia_tof.toml -j 4 --only power,ir
   PASS  power        4 of 4 items passed, 127 s
   PASS  ir           2 of 2 items passed, 256 s
           note: static, with ideal supplies: VDD over its 57 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1
   figures: power_mw=41.92

Reading the current tables
--------------------------

Each row of a current table is one resistor of the solver: two nodes, each
a layer and a point, and the current in amperes. The table gives no wire
width and no cut count, and the solver splits every via array into several
rows. The check therefore takes both from the DEF's special nets. A segment
is judged at the width of the widest supply wire that holds both its ends,
and the rows of a via level are added up per array and shared evenly over
its cuts. A segment that lies in no supply wire is inside a cell or SRAM
pin and is judged at the layer's minimum width.

The LEF gives one value per layer. The check reads a cut layer's value as
mA per cut, because the kit's process specification (SG13G2 Process
Specification, section Maximum Current Densities) lists the same figures
per via. The kit states them for 11 years at 105 °C.

.. list-table::
   :header-rows: 1

   * - Layer
     - DC limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut

The analysis feeds the TopMetal1 straps along their whole length, so their
own segments carry almost nothing. The check holds each strap instead to
the whole current that it delivers, which bounds every cross-section of it
wherever the chip feeds it.

Result
------

Every ratio of current to allowed current is below 0.3::

   VDD  Metal1     rails 0.44 um                           206829     0.0580       0.440   0.132  (86.35, 487.62)
   VDD  Via1       1x14 array, 5.62 x 0.44 um                2285     0.0847       5.600   0.015  (90.36, 979.02)
   VDD  TopMetal1  straps 6 um, all it delivers                19     3.2220      90.000   0.036  (1290.36, 665.28)
   check_current_density: PASS, worst ratio 0.297

.. list-table::
   :header-rows: 1

   * - Layer or via level
     - Worst part
     - VDD
     - VSS
   * - Metal1
     - cell pins at minimum width, rails 0.132 and 0.103
     - 0.297
     - 0.201
   * - Via1 to Via4
     - rail via stacks (1x14 cuts)
     - 0.015
     - 0.010
   * - Metal2, Metal3
     - via stack pads
     - 0.009
     - 0.004
   * - Metal4
     - SRAM supply pins at minimum width
     - 0.062
     - 0.043
   * - Metal5
     - via stack fill
     - 0.006
     - 0.004
   * - TopVia1
     - rail via stacks (1x6 cuts)
     - 0.010
     - 0.007
   * - TopMetal1
     - straps, all they deliver
     - 0.036
     - 0.037

``scripts/test_current_density.sh`` runs the check on the nine bad inputs
``tests/cases/current_density_*.sed`` and on a missing table, and each is
seen to fail with its own message (11 passed, 0 failed, the run itself
included).

The largest current flows in the rail ends next to the TopMetal1 straps
(58 uA) and in the via stacks where the rails meet them (85 uA in each
level). Even if a whole stack's current crowded into one cut, the ratio
would be 0.21 in Via1 to Via4 and 0.06 in TopVia1. The heaviest strap
delivers 3.3 mA.

Metal5 east-west straps
-----------------------

The grid's second pass adds Metal5 straps 2 um wide every 52.92 um, joined
to TopMetal1 only. In the routed layout they exist only over the SRAMs
(11 pieces on VDD, 16 on VSS). They do not cross the cell rows, and they
are not joined to the SRAM pins. The analysis gives them at most 0.24 pA.
Trials of the grid stage on the pinned floorplan show that the generator
keeps them only where no rail runs below:

.. list-table::
   :header-rows: 1

   * - Strap centre
     - Straps placed
   * - 1 um below a rail of the other net (as built)
     - 27, over the SRAMs only
   * - On a rail of its own net
     - 26, over the SRAMs only
   * - Half a row from the rails
     - 51, across the cell rows too

Even joined to the rails, an east-west strap would feed only the rail
under it, one in seven, and the drop of the other rails would not change.
The spread between TopMetal1 straps is the chip's TopMetal2 grid
(0.0145 ohm/sq, against 0.103 ohm/sq on Metal5). The straps were
therefore removed together with the second pass. The grid now has Metal5
only in the straps across the SRAMs, and the layout was built again. The
figures of the rebuilt layout are in the record of the sign-off run that
follows it (signoff2).

Not checked
-----------

Cell and SRAM pins are judged at the layer's minimum width, and the SRAMs'
internal grid is not analysed. Signal nets, RMS and peak currents are not
checked. TopMetal2 and TopVia2 belong to the chip. The limits hold at
105 °C, and a hotter junction lowers them.
