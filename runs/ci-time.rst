CI time of release 1.3
======================

``.ci/run`` calls ``make ci``, which ran its eleven targets one after
another. On a clean clone of commit 5c45e9e with an empty home folder, each
target was timed on its own in the order make runs them. Together they took
2,312 s (38.5 minutes), against the 22 minutes measured at release 1.2 and
the 20 aimed at. Every target passed.

Cause
-----

The two sign-off runs with coverage and mutants, for the base and for the
speed grade, took 1,350 s, or 58% of the time. Each used about five of its
eight cores on average, while the flow targets used two to three::

    hampi_pna:       PASS  mutants      2 of 2 items passed, 644 s
    hampi_pna_fast:  PASS  mutants      2 of 2 items passed, 700 s

The speed grade's run repeats the base's. The grade's RTL is the base's
with two assertions added to the butterfly engine. The mutant draw leaves
assertions out, and coverage counts the same 915 lines and 393 branches in
both. Both runs drew the same 51 mutants with the same verdicts and left
the same four lines and three branches uncovered. The earlier 40-minute CI
run on 0bf0f56 shows the same match.

The steps themselves did not grow between the releases. The base's and the
grade's RTL, configurations and bench runs are unchanged since release 1.2.
The bench's changes for the metal stepping take effect only when its
define is set. The base's sign-off bench target, run on a clean clone of
release 1.2's commit 9cdcc57 on the same machine, took 602 s and drew the
same mutants with the same verdicts, against 645 s at 1.3 under a similar
load from other jobs. The metal stepping's bench and proof added 128 s.
The targets that release 1.2 also ran add up to about 36 minutes here, so
the 22 minutes recorded for release 1.2 were not reproduced.

The note ``the runs took 86 s in all; over 40 s makes gatesim and mutants
slow``, seen on the speed grade, is not a change of the bench either. The
workload run takes most of each revision's bench time, and its speed
follows the load on the machine. Sign-off's bench check runs its six
runs beside the coverage runs and the mutant build. The same workload
binary took these times, each alone or beside copies of itself:

.. list-table::
   :header-rows: 1

   * - Copies at once
     - Time of each (s)
   * - 1
     - 47.2
   * - 4
     - 63.9 to 67.5
   * - 8
     - 66.6 to 69.6

Fix
---

``make ci`` now runs two chains side by side, each one target at a time,
and keeps each chain's log in ``build/ci``. The bench chain holds the base's
sign-off run with coverage and mutants and the speed grade's bench. The
flow chain holds the three layouts through placement with their checks and
proofs, and then the stepping's bench and proof. The flow chain's tools
run on 4 cores and the bench chain's sign-off runs on the rest of
``CI_CORES``, which is 8 unless you set it. The patched RTL copies of the
speed grade and the stepping are made before the chains start, because
both chains read them.

The speed grade's coverage and mutants leave CI, since they repeat the
base's. The grade keeps its bench in CI, which runs its own clock period
and its two latency assertions. ``make signoff`` still runs its coverage
and mutants, as it does the stepping's.

The clone then got the new ``ci.mk``, its build folder was emptied, and
``.ci/run`` ran once with an empty home folder. It passed in 1,173 s::

    ci: flow chain passed in 1030 s, log in build/ci/flow.log
    bench: PASS  mutants      2 of 2 items passed, 1091 s
    ci: bench chain passed in 1172 s, log in build/ci/bench.log
    ci exit 0 after 1173 s

Times by target
---------------

Before, each target ran on its own. After, the times come from the files
that each target writes last, to the second, and the chains started within
3 s of ``.ci/run``.

.. list-table::
   :header-rows: 1

   * - Target
     - Before (s)
     - After (s)
     - Chain after
   * - ``ci-bench`` (base, coverage and mutants)
     - 645 (8 cores)
     - 1,091 (4 cores)
     - bench
   * - ``fast-ci-bench``
     - 705 (with coverage and mutants)
     - 79 (bench only)
     - bench
   * - ``ci-flow``
     - 238
     - 257
     - flow
   * - ``equiv``
     - 60
     - 37
     - flow
   * - ``fast-ci-flow``
     - 220
     - 235
     - flow
   * - ``fast-equiv``
     - 42
     - 35
     - flow
   * - ``compact-ci-flow``
     - 134
     - 137
     - flow
   * - ``compact-check-floorplan-faults``
     - 108
     - 150
     - flow
   * - ``compact-equiv``
     - 32
     - 38
     - flow
   * - ``compact-m1-ci-bench``
     - 95 (8 cores)
     - 102 (4 cores)
     - flow
   * - ``compact-m1-equiv``
     - 33
     - 37
     - flow
   * - All targets
     - 2,312
     - 1,173
     -

Not run or not checked
----------------------

- ``make signoff`` was not run, so the speed grade's coverage and mutants
  were not run after the change. They ran in the before run, with the
  base's results.
- Only the default split of 8 cores was run. With ``CI_CORES=15`` the bench
  chain gets 11 cores, and the flow chain, at about 1,030 s, would then set
  the time. That split was not measured.
- The bench chain ended 142 s after the flow chain. Moving the speed
  grade's bench (79 s) to the flow chain would even them out, but was not
  run.
- Other jobs shared the machine during every run here. During the before
  run the machine had 9.4 cores busy on average, of which the CI targets
  used 3.9, and it was fully busy in 33 of 232 ten-second samples. During
  the after run it averaged 8.1 busy cores and was never fully busy. Times
  on an idle machine will differ.
- The ``ci.mk`` in the repository differs from the one that ran by two
  reworded comments.
