signoff8: whole sign-off of release 3.0 again
=============================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``3e286c1``, with an empty build cache, took 98 minutes, the first
six of them beside the layouts of run threads1. Since signoff7 the inputs
of the layout and of sign-off changed in comments alone: the hold margin
settings, the routed hold stage's recovery margin and the goals' comment
in sign-off's configuration. The run rebuilt release 2.0 from its commit
(routed DEF equal to the released one) for the frozen table, synthesized
and laid out the block, ran the whole sign-off and then every own check::

   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=69 bench_loop_cycles=41 synth_cells=37563 ... cell_area_um2=7.6351e+05
            wire_length_um=3.3767e+06 power_mw=40.811 period_ns=8.316 setup_slack_ns=0.64099 hold_slack_ns=0.093654 ...
   SIGNOFF PASS fedaia_tof: 30 passed; not applicable: rebuilt, levels, faults, record

   layout-checks: PASS      final-checks: PASS     floorplan-cases: PASS
   clock-leaves-cases: PASS own-sims: PASS         final-sims: PASS
   pin-table: PASS          pin-table-cases: PASS  spares-cases: PASS
   current-density: PASS    spares-check: PASS

Every check of signoff7 passed again. The routed DEF (md5 without its
comment, DATE and VERSION lines ``07601271965aaabe...``) and the GDS
(SHA-256 ``26d0e5d277d8...``) are signoff7's, and the recorded figures
wrote ``runs/signoff.csv`` again unchanged, byte for byte. The figures of
the README and the plan, which name signoff7, are therefore also this
run's, and so is the layout picture ``signoff7.png``.

Two notes of sign-off stand as they stood in signoff7. The rtl check,
which compares the synthesized netlist with the RTL, decides 1,282 of its
20,147 compare points (the lanes' chi-square registers among them) on
20,000 random cycles rather than by proof. The equivalence check of the
routed netlist (equiv) passed. DRC treats the SRAM macros as black boxes
and does not check density.
