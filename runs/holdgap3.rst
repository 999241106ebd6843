holdgap3: the hold gap on release 3.0's first routed layout
===========================================================

``make hold-gap-signoff`` and ``make hold-gap`` on the routed layout of
square1 (commit ``eb846eb``), the first release 3.0 layout in the square
slot. The comparison times the tree stage's and the global-route stage's
databases against sign-off's extracted slack, endpoint by endpoint. It was
measured so that the margins of the repairs before routing are set from
the new layout's own gap rather than from the cell area goal. Excerpt at
the fast corner, where hold binds (ns; "near" counts the endpoints whose
flow slack is under 0.3 ns and gives their largest gap)::

   stage   class        endpoints  gap_max  near  near_gap_max  signoff_worst
   cts     register     5749       0.191    3721  0.045         0.149
   cts     scan         6119       0.534    5753  0.070         0.086
   cts     port_sram    738        0.338    276   0.181         0.110
   cts     other        1505       0.486    440   0.135         0.112
   global  register     5749       0.133    3782  0.029         0.149
   global  scan         6119       0.078    5807  0.035         0.086
   global  port_sram    738        0.400    320   0.156         0.110
   global  other        1505       0.318    373   0.150         0.112

The class "other" mixes flops into the SRAMs, ports into flops, outputs
and removal checks. Split by start and end (near endpoints only), its
large gaps are the flops into the SRAMs, which take the SRAM margin:

.. list-table::
   :header-rows: 1

   * - Endpoints near a repair
     - After the tree
     - On the global routes
   * - Register to register
     - 0.045
     - 0.029
   * - Scan shift
     - 0.070
     - 0.035
   * - Ports into flops
     - 0.063
     - 0.026
   * - Ports into the SRAMs
     - 0.181
     - 0.156
   * - Flops into the SRAMs
     - 0.135
     - 0.150

square1 repaired with release 2.0's margins: 0.10 ns for registers and
0.15 ns for the SRAM class after the tree, and 0.05 ns for both on the
global routes. The SRAM class's gap on the global routes is three times
its margin there, and the routed hold stage made up the difference (78
cells changed; sign-off's worst fast-corner hold +0.086 ns). The register
margin after the tree is larger than any register gap.

The margins follow the largest near gap of each class, rounded up to
10 ps: after the tree 0.07 ns for registers (scan 0.070) and 0.18 ns for
the SRAM class, and on the global routes 0.04 ns for registers (scan
0.035) and 0.16 ns for the SRAM class. The next layout (square2) repairs
with them.
