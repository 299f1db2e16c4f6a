r35: CI on an idle machine
==========================

``.ci/run`` on a fresh clone of commit 54e6e28 with an empty build folder,
an empty HOME and the project's neighbours as CI has them, on the build
machine (15 cores, 47 GB) with nothing else running: load average 3.0 at the
start, the last sign-off run ended 30 s before. It passed (exit 0) in
1,315 s, 21.9 minutes, against the 20-minute aim: 115 s over.

CI runs five parts side by side since release 1.7, which took the grade's
(1.4's) part. Times by part, from the start of ``make ci``:

.. list-table::
   :header-rows: 1

   * - part
     - what it runs
     - s
   * - benches
     - model self-checks and case files, then the bench with coverage and
       mutants for 1.0, 1.1 and 1.3, one after the other
     - 1,308
   * - flow-1.0
     - 1.0 through placement, equivalence, early sign-off, floorplan check
     - 650
   * - flow-1.5
     - 1.5's lock, design and bench, then its flow steps
     - 707
   * - flow-1.6
     - 1.6's lock and design, then its flow steps
     - 654
   * - flow-1.7
     - 1.7's lock, design and bench at 0.999 ns, then its flow steps
     - 719

The benches part sets the time. Of its 1,308 s, the three mutant runs take
1,264 s, measured from each run's start: 580 s for 1.0 (bench 90 s, coverage
to 100 s, mutants to 580 s), 331 s for 1.1 and 353 s for 1.3, one after the
other because three at once would hold three sign-off runs in memory beside
the four flow parts. The flow parts end 589 s or more before it. At the 1.5
landing CI took 1,208 s idle with four parts; r32 measured 1,380 s beside a
sign-off run.

The log is ``build/ci-*.log`` in the clone; this record holds the figures.
