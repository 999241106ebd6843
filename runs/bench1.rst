bench1: loop figure, reset release and test mode
================================================

This run record covers two changes to the testbench and one to the
specification. The throughput figure could understate a miss, and three
mutants survived because the specification gave no reset release timing and
no function of ``test_mode``. The RTL did not change. Both runs below are
``signoff run signoff/fedaia_tof.toml -j 4 --only bench,coverage,mutants``,
the first on the committed state before the change (``--out build/bench1/before``)
and the second on the final testbench (``--out build/bench1/after``).

Loop figure
-----------

The workload run printed the mean interval between steady results through a
round-to-nearest conversion, so a mean of 41.4 cycles reported 41 and met the
specification's limit of 41. It also counted the candidates with 81
combinations without requiring them, and a shorter candidate lowers the mean.

Every steady workload candidate (all but the first four results and the
last) must now have 81 combinations, or the run fails. The figure is the
mean rounded up, and the exact mean is printed on its own line::

   [3074] workload: mean result interval 41.000 cycles over 42 steady intervals
   FIGURE loop_cycles 41

To see the new failure, the 21st workload candidate was given two hits in
station 2 (54 combinations) in a copy of the testbench, with this sed
script::

   /plan_track(crossing, road, 0.5 + 0.04/i\
           hits[2] = (count == 20) ? 2 : 3;

The changed testbench fails the workload run::

   [3060] MISMATCH workload candidate accepted in cycle 1809 has 54 combinations, the loop figure needs 81
   [3060] workload: mean result interval 40.667 cycles over 42 steady intervals
   FIGURE loop_cycles 41
   BENCH FAIL

The testbench before the change passed the same input with
``47 of 48 candidates had 81 combinations`` and ``FIGURE loop_cycles 41``.

Reset release and test mode
---------------------------

The interface specification (section Resets) now gives the release timing
of both resets and the function of ``test_mode``, all read from the RTL.
These figures are checked by the testbench:

* Hits are sent in cycles 1 to 4 and 514 to 517 after the release of
  ``rst_core_n`` at the start of every run. ``HIT_DROPS`` must read 2 during the clear and 4
  after it (counted from cycle 3 to cycle 515), and ``cand_ready`` must be
  low up to cycle 516 and high in cycle 517.
* After the core reset in mid-traffic, transfers follow back to back from
  the first ``pclk`` edge, and each must end with ``apb_pslverr`` exactly
  when the ``pclk`` edge two before it came before ``clk_core`` edge 5.
* ``presetn`` is released twice with a read held on ``apb_psel``, at edges
  chosen so that the core's third ``clk_core`` edge after E2 falls 3.45 ns
  after E3 and 2.33 ns before it. ``apb_pready`` must be low up to E3 and
  high with ``apb_pslverr`` at E4. The transfer taken at E5 must end with
  ``apb_pslverr`` only in the first case.
* With ``test_mode`` high, ``rst_core_n`` is held low for 40 cycles with
  four candidates in flight, and every result and counter must survive.
  With ``test_mode`` high and ``presetn`` low, two reads and a write to an
  unlisted address must complete as they do with ``presetn`` high.

Mutant #93 is named after ``u_apb_reset_sync.test_mode``, but the OR gate
it changes drives the core reset, because both synchronizers share the
``test_mode`` net. The ``core_reset`` run catches it. The APB check was
seen to fail on a copy of the RTL with ``u_apb_reset_sync`` tied to
``test_mode`` = 0::

   [2969] MISMATCH APB transfers did not complete with presetn low and test_mode high
   [2979] MISMATCH APB read of 010: pslverr 1, expected 0

Other survivors
---------------

The first run on the new testbench caught #9, #11 and #93, but #6 and
#104 survived. Both change how the scrubber cancels a rewrite when a hit
arrives in its last two cycles (``!wr_match`` in station 0 and ``next_en``
in station 1). Only the random scrub collisions of the ``stamp`` run had
caught them, at about 3.9 expected collisions a station, and the new hits
changed the random stream. The ``stamp`` run now also sends one hit a
station to word 20 at 0 to 3 cycles after each scrub visit is granted, as
seen at ``cand_ready``. A candidate checks the word after every visit, and
the offsets rotate over four blocks of 8,300 cycles, which is a whole
sweep each. This does not depend on the order of the visits.

Mutant #30 forces bit 10 of ``{total[26], total} + 1024`` to 0 in the slope
rounding of lane 1. The bit is read through the subtraction of the sign
that follows, so a negative sum that is an exact multiple of 2^11 rounds
one lower. The ``directed`` run now fits four two-combination candidates
with such slope sums (-6144, -22528, -22528 and -20480), two with the best
combination on each lane::

   [5209] MISMATCH result of candidate d94e (whole slope) accepted in cycle 5180: expected 794ff587 (chi2 68 index 1 of 2, slope -3 t0 391), got 794ff18b

The noise of the ``bist`` run is now stopped before the second BIST
period, because a hit within two cycles of the end of a drop period may be
written or dropped, and the changed random stream placed one there.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Loop figure (exact mean)
     - 41 (not printed)
     - 41 (41.000)
   * - Latency, cycles
     - 69
     - 69
   * - Mutants caught, all
     - 28 of 30, 93.3%
     - 30 of 30, 100%
   * - Mutants caught, control logic
     - 19 of 20, 95.0%
     - 20 of 20, 100%
   * - Survivors
     - #9, #30, #93
     - none
   * - Coverage, lines / branches
     - 99.4% / 99.3%
     - 99.4% / 99.3%

In the run before the change #11 was caught by the ``bist`` run, through
its check of the ID read after an APB reset under a waiting road write. It
is now also caught by the ``presetn`` release check of the ``apb_reset``
run.

All eight runs also pass in the simulator on the RTL. Gate-level runs were
not made. Coverage still misses two branches of the slave's wait for the
previous acknowledge to fall: losing the core's ready status there, and
staying there for more than one cycle.
