holdgap2: the hold gap on release 2.0's layout
=============================================

``make hold-gap-signoff`` and ``make hold-gap`` in the checkout of
signoff6 (commit ``872bb4e``), on its routed layout. The comparison times
the tree stage's and the global-route stage's databases against
sign-off's extracted slack, endpoint by endpoint, for each class of the
plan (section Hold repair margins). It was measured again because the
SRAM clocks moved to their own branch. Excerpt at the fast corner, where
hold binds (ns; "near" counts the endpoints whose flow slack is under
0.3 ns, near a repair, and gives their largest gap)::

   stage   class        endpoints  gap_max  near  near_gap_max  signoff_worst
   cts     register     5743       0.195    3820  0.076         0.124
   cts     scan         6119       0.273    5782  0.092         0.111
   cts     port_sram    743        0.305    369   0.175         0.113
   cts     other        1506       0.323    491   0.144         0.064
   global  register     5743       0.116    3976  0.054         0.124
   global  scan         6119       0.091    5844  0.069         0.111
   global  port_sram    743        0.260    429   0.126         0.113
   global  other        1506       0.188    573   0.118         0.064

After the tree, the register and scan classes stay within their 0.10 ns
margin. Ports into the SRAMs (0.175 ns against 0.15) and the other ports,
outputs and removal checks (0.144 ns against 0.05) have larger gaps than
their margins, and on the global routes every class but the SRAM outputs
does, by 4 to 76 ps (the SRAM class now takes 0.05 ns there, layout2). The
repairs before routing therefore aim short of what sign-off needs, and the
routed hold stage, which repairs on extracted wires to 0.02 ns, makes up
the difference: sign-off's worst hold at the fast corner is +0.064 ns, on
the other ports. No margin was changed after this run, because the routed
stage covers these classes, and larger margins before routing would add
delay cells that the routed stage does not need.
