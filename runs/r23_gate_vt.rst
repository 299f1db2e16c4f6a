r23: clock gates in RVT or LVT
==============================

r22's flow with ``::clock_gate_vts {R L}``: flip-flops RVT, clock gates RVT
or LVT, hold repair with 15 ps of setup margin, 6 threads. Run on the build
machine that was replaced; the figures are those copied from its logs at the
time.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r22
     - r23
   * - layout, after the last repair: setup, hold
     - -31.5 ps, not read
     - +1.3 ps, +9.5 ps
   * - ``col_valid`` to the enable of ``u_col_in.u_cg_a``
     - -31.5 ps
     - met
   * - sign-off slack (``--only slack``, 54 items)
     - not run
     - PASS: setup +8.3 ps, hold +10.8 ps
   * - cells, SLVT share
     -
     - 46,590, 9.3%

Decided
-------

Timing closed, but the pin placer had placed the pins by the 1.3 netlist's
connections, so the LEF abstract and pin table differed from 1.0's, and the
grade would not take 1.0's place. The floorplan takes 1.0's pin table in r24.
