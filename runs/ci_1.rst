CI with each level's checks split by check
=========================================

At five cores the suite took 1,649 s, and its length was set by the top's
sign-off run of lock, design, bench, coverage and mutants on two cores. Its
mutants alone ran for 1,648 s. The tile's checks ended at 877 s and the
flow chain at 866 s, so three of the five cores stood idle for the last
770 s. A level's mutants are some fifty independent trials, each a proof of
at most 20 CPU-seconds and a few short bench runs, so they spread over
whatever cores the run is given.

Each level's checks now run as three sign-off runs (lock, design and bench,
then coverage, then mutants), each with its own output folder, since a run
empties its folder first. Both mutant runs start at once, the top's on
(NUM_CORES + 4) / 3 cores and the tile's on (NUM_CORES + 2) / 5, which is
three and one at five cores. The bench, coverage and model steps wait for
the tile's synthesis, so that its placement takes its threads first, and
they fill the cores that the flow and the mutants leave. The tile's early
run now reads its build folder from BUILD, as the top's does. Every check
of the old suite still runs once with the same content. Both levels' mutant
draws gave the same verdict for every mutant as before (4 survivors at the
top, 6 at the tile, compared line by line in ``mutants.csv``).

Both runs used ``make ci NUM_CORES=5 BUILD=...`` with an empty build folder
of their own, in clones of commit b6ee310, the second with this change. In
each clone ``build`` was a read-only empty file, so a step that wrote into
``build/`` instead of BUILD would have failed. None did. A 10-thread route
of the tile ran beside both runs on the 15-core machine.

.. list-table::
   :header-rows: 1

   * - Run at five cores
     - Wall
     - CPU
     - Cores busy
     - Steps
   * - Before, nine steps
     - 1,649 s
     - 5,982 s
     - 73%
     - 8 of 9 passed; the model step did not run
   * - After, thirteen steps
     - 1,268 s
     - 5,740 s
     - 91%
     - 13 of 13 passed

The steps, as the suite's own table printed them:

.. list-table::
   :header-rows: 1

   * - Step
     - Before (cores, wall, CPU)
     - After (cores, wall, CPU)
   * - synth-tile
     - 1, 26 s, 28 s
     - 1, 23 s, 26 s
   * - synth-array
     - 1, 21 s, 22 s
     - 1, 19 s, 21 s
   * - model
     - 1, failed at once
     - 1, 17 s, 18 s
   * - checks-array (before, all five checks)
     - 2, 1,649 s, 3,394 s
     - 3, 90 s, 171 s (lock, design, bench)
   * - coverage-array
     - in checks-array
     - 1, 416 s, 416 s
   * - mutants-array
     - in checks-array
     - 3, 930 s, 2,721 s
   * - checks-tile (before, all five checks)
     - 2, 856 s, 1,698 s
     - 1, 165 s, 166 s (lock, design, bench)
   * - coverage-tile
     - in checks-tile
     - 3, 145 s, 368 s
   * - mutants-tile
     - in checks-tile
     - 1, 1,083 s, 1,071 s
   * - place-tile
     - 1, 498 s, 496 s
     - 1, 449 s, 449 s
   * - views-tile
     - 1, 47 s, 47 s
     - 1, 44 s, 44 s
   * - early-array
     - 1, 137 s, 138 s
     - 1, 120 s, 121 s
   * - early-tile
     - 1, 158 s, 159 s
     - 1, 147 s, 148 s

In the run before the change, pytest was not installed for the Python that
ran it, so the model step failed in 0 s. ``make model-test`` alone then passed its
40 tests in 17 s on one core. The run after the change had pytest installed
with ``pip --user`` in a HOME of its own, as ``.ci/run`` does. The suite now
needs about 5,700 to 6,000 CPU-seconds.

The top's mutants spend their first 197 s on elaboration, the mutation pass,
the bench builds and the unmutated runs, and the trials then took 730 s on
three cores. The tile's took 170 s and then 911 s on one core. The tile's
placement stage, run alone on the same database at four threads, took
347 s of wall time and 648 CPU-seconds, against 415 s at one thread in the
run after the change, so placement gains little from its threads.

Projection at 15 cores
----------------------

The following figures are a projection and were not measured, since the
other cores were busy. Each step is modelled as a serial time plus its
remaining CPU-seconds shared over its cores, fitted to the runs above, and
the suite's scheduler is replayed on that model. The model gives 1,266 s
for the run after the change (measured 1,268 s) and 1,792 s for the run
before it (measured 1,649 s), because it cannot show how the five checks of
one run share their cores.

.. list-table::
   :header-rows: 1

   * - Cores
     - Before (projected)
     - After (projected)
   * - 3
     - 3,411 s
     - 1,923 s
   * - 5
     - 1,792 s
     - 1,266 s
   * - 15
     - 590 s
     - 568 s

At 15 cores the suite is bound by the flow chain (synthesis, placement at
four threads, views and the top's early run, about 570 s) and by the top's
mutants on six cores (about 555 s), so the split gains little at full
width. Its gain is on fewer cores. At 7, 11 and 12 cores the model puts
the new suite 80 to 100 s behind the old one, and level with it at 8 to 10.

Not measured: the suite at full width, the suite after the change at any
count other than five cores, and ``.ci/run`` itself, whose last step is the
same ``make ci``.
