equiv6: the equivalence proof again, with sign-off 1.6d
=======================================================

``signoff run signoff/fedaia_tof.toml --only equiv -j 4`` on the working
tree of ``1a719fe``, whose routed DEF is signoff5's (md5 09891815...
without its comment, date and version lines, as ``make release-1.2``
counts it) and whose netlist was synthesized from the same RTL. The
sign-off command was at version 1.6d. The run tried the open ``tool:``
item of the pending list again.

The result is the same as in eco3f and signoff5. The proof leaves the
same 125 registers undecided, in 654 s::

   OPEN  equiv        5 of 6 items passed, 654 s
           error registers: 125 of 6119 registers' next states are undecided:
           gen_lane[0].u_fit_lane.mult_offset_q[0], ... and 120 more
           note: compared only with scan_en = 0

The item stays in the pending list, and ``make equiv-final`` still stands
in for it: it proves ``build/eco/final.v`` equivalent to the RTL.
