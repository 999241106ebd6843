bench2: scrub visit timing against the scrubber pace fault
==========================================================

The bench checked that scrub visits came 15 cycles apart, but not in which
cycle. With the scrubber's visit pace starting from 15 instead of 0 after a
clear (``pace_q <= '1`` in the clear branch of ``rtl/tof_scrubber.sv``),
every visit comes one cycle late, and every bench run of commit
``07ef3a7`` passed (design review, row V1).

Runs, outside the repository, on the bench of commit ``51e8f3f``:

* ``signoff run signoff/fedaia_tof.toml -j 8 --only design,bench`` on
  ``07ef3a7``, to read the command's simulator options: PASS, bench 13 of
  13 items, 508 s.
* The bench built with Verilator under those options (``--timing
  --x-initial unique --x-assign unique``, the command's macro models, -O1),
  8 minutes a build, once on the RTL and once on the RTL with the fault,
  then the nine runs of ``design.json`` on each with
  ``+period_ns=8.316``.
* The nine runs on the RTL under the simulator of ``make bench-faults``,
  0.5 to 67 s each.

Results::

   RTL, Verilator, all nine runs    BENCH PASS, exit 0
     workload, random 1 and 2, apb_reset, bist, stamp, directed, window: 1 release followed
     core_reset: 16 releases followed
   fault, Verilator, all nine runs  exit 1, first miss in cycle 532:
     [546] MISMATCH cand_ready 1 in cycle 532 after the core reset release on an idle block, not 0
           (scrub visits in cycles 532 to 534 and 547 to 549)
   RTL, simulator, all nine runs    BENCH PASS, one release followed each (core_reset 16)

The fault is kept as the case ``tests/cases/bench_scrub_pace_after_clear.sed``
of ``make bench-faults``. The whole sign-off signoff10 ran the bench of
``1a33132``, which differs from the present one by a comment only.
