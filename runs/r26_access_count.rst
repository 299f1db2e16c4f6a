r26: memory access count, 1.3 baseline and port comparison for release 1.5
===========================================================================

The count that gives the release 1.5 change its reason, made before the
layout: ``make power-access`` (1.3 and 1.5 RTL), ``make power-baseline`` (the
own power check and the count on the 1.3 database with sign-off's
parasitics), and ``scripts/port_compare.py`` on the 1.3 and 1.5 RTL. Sources
at d4cd853 (the patch as committed), built in the working tree. The
derivation and the full tables are in the plan, section Release 1.5 memory
power.

Count on RTL
------------

::

   1.3  peak     10.20 clock-pin cycles a cycle, 29.39 mW (Liberty, estimate)
   1.3  quarter   4.96 clock-pin cycles a cycle, 14.75 mW; frozen head and chain reads 1.127 a cycle
   1.3  idle      0 clock-pin cycles, 1.80 mW (leakage)
   1.5  peak      8.12 clock-pin cycles a cycle, 24.35 mW
   1.5  quarter   2.75 clock-pin cycles a cycle,  9.41 mW; frozen head and chain reads 0.003 a cycle (at most 0.15)
   1.5  idle      0 memories clocked

.. list-table::
   :header-rows: 1

   * - quarter load, a cycle
     - 1.3
     - 1.5
   * - head banks: open cycles, clock-pin cycles
     - 1.423, 2.846
     - 0.743, 1.086
   * - head reads: advancing, frozen, first frozen
     - 0.558, 0.684, 0.121
     - 0.558, 0.003, 0.003
   * - head writes
     - 0.524
     - 0.524
   * - chain banks: open and clock-pin cycles
     - 0.879
     - 0.436
   * - chain reads: advancing, frozen, first frozen
     - 0.231, 0.444, 0.041
     - 0.231, 0, 0
   * - chain writes
     - 0.205
     - 0.205
   * - memories' Liberty power (mW, estimate)
     - 14.748
     - 9.413
   * - full-access figures (mW)
     - 6.552
     - 5.155

Advancing reads and writes are unchanged. The 0.003 frozen reads left are the
re-reads after a same-row write (head bank 0 55, head bank 1 5 in the
window). The count on the 1.3 final netlist equals the RTL count.

Baseline on the 1.3 database
----------------------------

::

   check_power: SS Liberty, parasitics from build/baseline/signoff/parasitics/SS.spef, netlist build/metal/final/final.v
   window      from ns      to ns  cells mW    clock      seq     comb     leak   macros  pins %
   idle       3004.144   7448.144    0.4858   0.2868   0.0768   0.1222   0.1684   1.8046    99.8
   quarter    1808.383  20891.244    3.2888   0.8669   1.1931   1.2288   0.1482  13.8421    99.8
   full      10312.302  16680.554    9.1511   2.1256   3.5595   3.4659   0.1431  26.6039    99.8
   PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.151 mW

The own check's memory column equals the count's derivation with the macros'
bus pins left out (26.607 and 13.842 mW); its timer does not charge the bus
pins' internal energy, 2.78 mW at peak and 0.91 mW at quarter load in 1.3.
This is listed as a weakness of the own power check, and the release 1.5
targets on memory power are held on its figure, as the plan sets them.

Port comparison
---------------

Every bench run on the 1.3 and 1.5 RTL, every output port at every change::

   1.3 against 1.3                            12 of 12 runs equal, 392,978 core cycles
   1.3 against 1.3 with one enable changed    10 of 12 runs differ (first: quarter, 2782.5 ns, axi_awaddr)
   1.3 against 1.5, bench register file       12 of 12 runs equal
   1.3 against 1.5, new-word register file    12 of 12 runs equal

The changed enable was ``c2_valid`` for ``c2_insert`` in the advancing term of
``head_ren``; the idle and pages runs did not catch it. A counting copy of the
new-word model saw 44,152 reads of a row written at the same edge over the 12
runs.

Not shown
---------

Removing the frozen re-reads of 1.3, or 1.5's ``head_stale`` re-read
altogether, changes no port in any run either. The forwarding makes those
reads unobservable, so the comparison shows that 1.5 equals 1.3, not that the
re-read is needed. The two random runs give identical core-domain traces,
since the seed only shifts the ring clock by 13 ps. Scan is not exercised
(``scan_en`` is held low and ``scan_out`` tied off in the RTL).
