full4: the full flow on release 1.3's RTL, before the release 2.0 changes
==========================================================================

``make finish THREADS=4`` on an empty build cache, at commit ``a5b1daa``
(the flow of release 1.1 with the RTL of release 1.3), took 2.5 minutes.
It is the starting point of release 2.0: no spare islands, the SRAMs on
taps of the register tree, and flat synthesis. Sign-off's equivalence and
clock checks then ran on it alone (run equiv7, ``signoff run
--only equiv,clocks`` at commit ``644e49c``, whose configuration reads
the full flow's layout).

::

   PASS  equiv        6 of 6 items passed, 27 s
   PASS  clocks       16 of 16 items passed, 295 s

The equivalence proof decides every register once the layout comes from
the netlist that sign-off reads as the synthesis result, so the 125
``mult_offset_q`` registers that release 1.3 left undecided are proved
here. The row of the proof leaves ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 / equiv7
   * - Setup, slow corner (flow extraction, after hold repair)
     - +0.453 ns
   * - Hold, slow / fast corner (flow extraction)
     - +0.318 / +0.082 ns
   * - Cell area (design area less 695,781 um2 of macros)
     - 743,558 um2
   * - Global-route overflow
     - 44 tracks after repair
   * - Clock skew, port skew, clock slew (sign-off)
     - 0.209 ns, 0.127 ns, 98 ps
   * - ``clk_core`` mean arrival, slow corner (sign-off)
     - 1.699 ns

The tree log puts the SRAM clocks 0.242 ns (S0), 0.070 ns (S1), 0.214 ns
(S2), 0.213 ns (S3) and 0.558 ns (road table) ahead of the register mean
of 1.848 ns. Not run here: the rest of sign-off.

Sign-off's frozen check on full4 against release 1.3's routed DEF (run
frozen1, ``--only frozen``) failed on the pins::

   FAIL  frozen       2 of 4 items passed, 46 s
           fail pins: 503 changes: apb_paddr[0] (was Metal4 1814.3 1329.84 1814.5 1330.56, is Metal4 1763.42 1329.84 1763.62 1330.56), ...
           fail pin_order: 318 changes: ...

The pin placer places within the planned edge segments but not at the same
places for a new netlist. The pin stage now reads every signal pin's layer
and shape from a table of release 1.3's routed DEF
(``flow/pins_release_1.3.tsv``, written by ``make pin-table``).

With the pin table, the same flow (run full5, commit ``bcc928b``, setup +0.471 ns and hold +0.097 ns at the fast corner
on the flow's extraction) passed the frozen check (run frozen2)::

   PASS  frozen       4 of 4 items passed, 51 s
