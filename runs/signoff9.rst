signoff9: whole sign-off of release 3.1
=======================================

``make signoff THREADS=4 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit ``df50ff3``, with an empty build cache, took 125 minutes, the first 13 of them beside a CI run on the same commit. It rebuilt
release 2.0 from its commit (routed DEF equal to the released one) for the
frozen table, synthesized and laid out the block from the mended RTL, ran
the whole sign-off and then every own check::

   PASS  lock         3 of 3 items passed
   PASS  bench        13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 108 (control): rtl/tof_gather.sv:395: u_gather.return2_valid_q stuck at 1 as the
           condition of 'if (return2_valid_q) begin', in the logic of u_gather.road_ref_q
   PASS  goals        6 of 6 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_latency_cycles=69 bench_loop_cycles=41 synth_cells=37842 ... cell_area_um2=7.72e+05
            wire_length_um=3.4027e+06 power_mw=41.224 period_ns=8.316 setup_slack_ns=0.62816 hold_slack_ns=0.10128 ...
   SIGNOFF PASS fedaia_tof: 30 passed; not applicable: rebuilt, levels, faults, record

   layout-checks: PASS      final-checks: PASS     floorplan-cases: PASS
   clock-leaves-cases: PASS own-sims: PASS         final-sims: PASS
   pin-table: PASS          pin-table-cases: PASS  spares-cases: PASS
   current-density: PASS    spares-check: PASS

   check_current_density: PASS, worst ratio 0.249
   check_spares: 984 spares left, 0 used, 328 ties, 0 failures (reach 99.8 to 100.0 um)
   reset_x_final: pass, as expected          scan_shift_final: pass, as expected

The routed DEF (md5 without its comment, DATE and VERSION lines
``3de8327ef5c79ed736ffcbb048da6037``) and the GDS (SHA-256
``e7e19ec7196c...``) are those of run mend3, which was laid out in the
project's checkout before the last commits on documents, records, the
goals and a settings comment, so mend3's figures in its record are this
run's. The record file ``runs/signoff.csv`` was rewritten with release
3.1's figures. Against signoff7's record, the figure that moved out of
its tolerance was the count of endpoints under timing exceptions, 354
against 342: the link flag's synchronizer and the new pclk reset
synchronizer add crossing endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (signoff7)
     - Release 3.1 (signoff9)
   * - Setup, func, slow corner
     - +0.641 ns
     - +0.628 ns
   * - Hold, slow / fast corner
     - +0.313 / +0.094 ns
     - +0.313 / +0.101 ns
   * - Setup, shift
     - +6.663 ns
     - +5.291 ns
   * - Power (clock trees)
     - 40.811 mW (7.50)
     - 41.224 mW (7.75)
   * - Cell area, placed cells
     - 763,514 um2, 46,392
     - 771,996 um2, 46,665
   * - Registers, synthesized cells
     - 6,119, 37,563
     - 6,162, 37,842
   * - Clock skew, port skew, clock slew
     - 0.284, 0.151 ns, 97 ps
     - 0.240, 0.122 ns, 96.5 ps
   * - Static drop
     - 0.080%
     - 0.081% (0.974 mV)
   * - Wire length
     - 3,376,700 um
     - 3,402,745 um
   * - Endpoints under exceptions
     - 342
     - 354

A whole sign-off of the same layout in the project's checkout before the
new bench landed (run full1, ``signoff run -j 8`` on mend3's DEF, release
3.0's bench) passed every layout, timing, power, DRC, LVS and goal check.
It failed the bench and gate simulations on two runs whose expectations the
mends change (the ready edge after a core reset, and a forwarded word of a
candidate that waited), and the record on the exception count above.

Mutants caught 30 of 30 of the whole draw and 19 of 20 in control logic,
against bars of 26 and 14. The survivor makes ``road_ref_q`` load the read
data whenever ``return2_station_q`` is 0, not only with a returning word.
Station index 0 is in that register only while the first word of a fetch
returns, and after a reset before the first fetch, which every fill
follows, so the mutant seems to change no output. The prover did not
decide it within its time, and no test kills it. Coverage reached 903 of
903 lines and 341 of 341 branches. The rtl check passed, but decided
1,284 of its 20,276 compare points (the lanes' chi-square registers among
them) on 20,000 random cycles rather than by proof, as in release 3.0
(1,282 of 20,147). The equivalence check of the routed netlist (equiv)
passed.
DRC treats the SRAM macros as black boxes and does not check density.
