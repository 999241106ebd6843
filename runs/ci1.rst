ci1: CI's time on an idle machine
=================================

``.ci/run`` with ``HOME`` unset, on clean clones with build caches of their
own, with nothing else running on the machine's 15 cores. CI's aim is 20
minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit and recipe
     - CI
     - Function checks (bench, coverage, mutants)
     - Flow
   * - ci1a
     - ``d51d6cb``, function checks on 4 threads, then the flow
     - 1,947 s
     - 1,634 s (bench 1,443, coverage 1,444, mutants 1,632 s)
     - 312 s after them
   * - ci1b
     - ``e68c5df``, function checks on 11 threads beside the flow on 4
     - 614 s
     - 614 s (bench 469, coverage 528, mutants 612 s)
     - 323 s beside them
   * - ci1c
     - ``faf3330``, the same recipe as ci1b
     - 589 s
     - 589 s
     - 305 s beside them

Where the time went in ci1a, from the object files' times: the sign-off
command built the testbench's coverage model (06:38 to 06:47), then the
mutant model (06:47 to 06:55), then the bench model (06:55 to 07:02), one
after another on the four threads it was given, because each build takes
all of them. Each build is held up by one 19 MB C++ file of the testbench.
In ci1b the three builds ran side by side (07:13 to 07:22), and the flow,
which reads no result of these checks, ran beside them.

Tried and dropped: marking the bench package's functions as not to be
inlined shrank that C++ file from 19.4 to 7.6 MB, but the testbench is a
locked file, and the sign-off command's lock check failed on the edited
package. The bench is unchanged.

No check, mutant, coverage point or case was dropped. The CI time of a
machine with fewer cores was not measured; the recipe gives the function
checks at least as many threads as the flow.
