Benches, sign-off checks and CI on the registered-enable RTL
===========================================================

Runs on commit 3cab58f (ray ready and clock-gate enables from registers) and
the commits after it that changed benches, constraints and CI, each with
its own output folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run_bench.sh``, every run of ``tb/runs.txt``, before the bench fix
     - 11 of 12; ``test=power`` measured 0 and 1 cycles from the taken ray to
       the power-off write instead of 1 and 2, because it expected a ray to
       be taken in the cycle it is offered
   * - ``tb/run_bench.sh`` after the bench fix
     - 12 of 12, ``node_port_pct`` 97.7
   * - Box bench, its seven runs
     - 7 of 7
   * - ``signoff ... --only bench`` (rt_array), after the box bench's port
       checker was connected to the ray input
     - PASS, 15 of 15 items
   * - ``signoff ... --only coverage`` (rt_array)
     - PASS, lines 100%, branches 99.8%
   * - ``signoff ... --only mutants`` (rt_array)
     - PASS, 29 of 30 caught, 17 of 20 in control; the own bench alone
       catches 73.3% and 65.0%, below the release bars of 85% and 70%
   * - Drain run of the box bench, ``+seed=1`` to ``+seed=12``, before the fix
     - 12 of 12 passed, but seed 5 dropped the supply with five answers
       outstanding after a silent 2,000-cycle time-out. A later probe, the
       current bench with only its count reverted and the array's own tag
       count printed, found seeds 2, 5, 10 and 11 at that time-out, each
       with 11 requests outstanding in the tag table, of which the bench
       counted only the held answers; the drain condition of the RTL
       counts every tag
   * - The same after the fix (deferred root requests counted, time-out fails)
     - 12 of 12, each dropping with six outstanding
   * - ``make ci`` through ``.ci/run`` with an empty HOME, NUM_CORES=6, steps
       side by side
     - 9 of 9 steps pass in 2,428 s on a machine loaded by other runs; the
       suite needs about 10,700 CPU-seconds
   * - ``signoff ... --only lock,design`` at both levels, on commit 177567b
     - PASS at both
   * - ``make early-tile`` and ``make early-array`` on commit 177567b
     - PASS (partial verdicts, as an early run gives)
   * - ``make model-test``
     - 40 passed

Not run on the last commits: the whole CI suite, and the tile's bench,
coverage and mutants (the tile RTL did not change).
