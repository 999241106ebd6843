signoff10: whole sign-off of release 3.1 with the bench's scrub visit timing
===========================================================================

``make signoff THREADS=4`` on a clean checkout of commit ``1a33132``, with
an empty build cache, took 110 minutes, the first 11 of them beside a CI
run on the same commit. The RTL, constraints and layout scripts are
release 3.1's (signoff9). The bench follows ``cand_ready`` after each core
reset release through the first two scrub visits (design review, row V1),
and ``make bench-faults`` is among the own checks. The command's excerpt::

   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      18 of 18 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 108 (control): rtl/tof_gather.sv:395: u_gather.return2_valid_q stuck at 1 as the
           condition of 'if (return2_valid_q) begin', in the logic of u_gather.road_ref_q
   PASS  goals        6 of 6 items passed
   PASS  record       17 of 17 items passed
   figures: ... cell_area_um2=7.72e+05 wire_length_um=3.4027e+06 power_mw=41.224 period_ns=8.316
            setup_slack_ns=0.62816 hold_slack_ns=0.10128 timed_endpoints=28031 exceptions=16 excepted_endpoints=354
   SIGNOFF PASS fedaia_tof: 31 passed; not applicable: rebuilt, levels, faults

   layout-checks: PASS      final-checks: PASS     floorplan-cases: PASS
   clock-leaves-cases: PASS own-sims: PASS         final-sims: PASS
   bench-faults: PASS       pin-table: PASS        pin-table-cases: PASS
   spares-cases: PASS       current-density: PASS  spares-check: PASS

   bench_rtl: pass, as expected
   bench_scrub_pace_after_clear: fail, as expected
   bench_scrub_pace_after_clear: failed on the expected check

The record check compared the figures with signoff9's record
(``runs/signoff.csv``, not rewritten) and all 17 matched. The gate-level
runs of the bench (synthesized and routed netlists, from three random
starts and from all ones) pass with the new check. The routed DEF (md5
without its comment, DATE and VERSION lines
``3de8327ef5c79ed736ffcbb048da6037``) and the GDS (SHA-256
``e7e19ec7196c99ebc78ff1345b7483c7720c6c98f53269513858ef885d8a7d40``) equal
signoff9's, so signoff9's figures and picture stand for this run.
