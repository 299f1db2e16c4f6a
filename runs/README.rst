Runs
====

``runs.csv`` has one row for each run that decided something, and each run has
a short record beside it. Timing is at the SS corner in the functional mode
with the OCV derates and the clock uncertainty of the constraints, after
detailed placement and repair, with ideal clocks. Hold is the worst hold
slack at the same point. Overflow is the density overflow at the end of
global placement, and the DRC count stays empty until a run is routed. Cells
and area leave out macros and tap cells. The commit is that of the RTL that
was built, and an asterisk marks RTL with uncommitted edits. From r04 on,
timing is behind the clock tree with propagated clocks, and r05 gives it at
global route. r06 is back at placement.

.. list-table::
   :header-rows: 1

   * - run
     - record
   * - r01
     - `first outline <r01_first_outline.rst>`_
   * - r02
     - `the flow's checks on bad inputs <r02_flow_checks.rst>`_
   * - r03
     - `threshold mix in repair <r03_threshold_mix.rst>`_
   * - r04
     - `clock tree <r04_clock_tree.rst>`_
   * - r05
     - `first routing <r05_first_route.rst>`_
   * - r06
     - `COMPARE_BYTES at 16, M9 under the bumps <r06_bump_straps.rst>`_

``place.png`` shows the placement of r06 (``make picture``).
