r03: threshold mix in repair
============================

In r01 the placement repair was free to use every threshold flavour. It met
the clock, but 6.0% of the cells came out SLVT. One endpoint missed after
global placement, and ``repair_timing`` then resized 3,578 cells, 2,982 of them
by threshold alone::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 3578 instances: 365 up, 0 up match, 231 down, 2982 VT

SLVT leaks several times more than RVT, and idle power counts, so SLVT is now
barred during placement and repair. A second round of ``repair_timing`` with
SLVT allowed runs only if the clock is still missed after the first. Synthesis
is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - r01, SLVT free
     - r03, SLVT held back
   * - WNS after global placement (ps)
     - -9.9
     - -20.2
   * - TNS after global placement (ps)
     - -9.9
     - -92.6
   * - WNS after repair (ps)
     - 38.4
     - 45.1
   * - hold WNS (ps)
     - 12.9
     - 16.2
   * - cells
     - 37,910
     - 38,126
   * - cell area (um2)
     - 6,205.1
     - 6,271.9
   * - RVT / LVT / SLVT (%)
     - 86.3 / 7.7 / 6.0
     - 85.2 / 14.2 / 0.6

Without SLVT the timing-driven placement leaves 19 endpoints behind instead of
one, all of them chain bank addresses::

   u_lz.u_chain1.u_mem/addr_in[3] (fakeram_256x64) 1031.00 1051.23  -20.23 (VIOLATED)

RVT and LVT close them, so the second round did not run. The cost is 67 um2
of cells and more LVT. The SLVT that is left comes from synthesis.

Leakage was not measured. The clock tree and the fast corner were not run.
