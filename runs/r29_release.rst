r29: release 1.5
================

Commit 7753065, cloned fresh with an empty build folder at 01:19. The steps:

1. ``make signoff SIGNOFF_FLAGS=--record``. It built 1.0, the grade and 1.5
   to their GDS and views and ran their three sign-offs side by side
   (8, 6 and 4 threads). At 01:34 the kernel's out-of-memory killer took the
   grade's sign-off run (6.7 GB), with the build machine's 47 GB shared with
   the working tree's own checks and development runs of 1.5. The target's
   sequence was stopped by hand after that, at 01:49, so that the remaining
   runs could be ordered by memory; the runs already started went on.
2. The 1.1, 1.2 and 1.3 layouts and views by their own targets (``make
   eco-gds eco-views``, ``spares-gds spares-views``, ``metal-gds
   metal-views``), then ``make signoff-1.1``, ``signoff-1.2`` and
   ``signoff-1.3`` with ``SIGNOFF_FLAGS=--record``, at most two sign-off runs
   at once. A first start of 1.2 at 02:15, with three sign-off runs and two
   sets of own checks in memory, made the kernel kill the grade's second
   sign-off run (7.1 GB); 1.2 was stopped and started again at 02:42.
3. ``make handoff RELEASE=1.5`` (03:21 to 03:35) and ``signoff run
   signoff/plover_spw_power.toml --release -j 8`` from 03:35.
4. ``make signoff-1.4 SIGNOFF_FLAGS=--record``, the grade's third start,
   from 03:51.

Results
-------

::

   1.0   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
   1.1   SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
   1.2   SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
   1.3   SIGNOFF OPEN plover_spw-metal (not signed off): 30 passed; open: frozen;
                      not applicable: antenna, levels, record
   1.5   SIGNOFF PASS plover_spw-power: 30 passed; not applicable: frozen, antenna, levels, record
         PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
         PASS reset_x: 6 control outputs known from R+3, zero and random inputs
         PASS power: idle/full 5.4%, quarter/full 35.7%, full 9.039 mW
         PASS static: gated 98.3%, SLVT 0.3% (559 idle spares apart), utilization 53.5%,
              18 of 18 SRAM enables low when idle
         PASS clocks: largest insertion 422.4 ps, largest spread 89.5 ps
         PASS memory access: ... quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
         PASS port compare: 12 runs equal on 19 output ports, 392978 core cycles   (both models)
   handoff_readme: 21 files listed in build/handoff-1.5/README.txt
   --release  SIGNOFF PASS plover_spw-power: 31 passed; not applicable: frozen, antenna, levels
              PASS  faults  2 of 2     PASS  record  22 of 22    PASS  mutants  2 of 2
              PASS  gatesim 24 of 24    PASS  slack  54 of 54     PASS  rebuilt  8 of 8
   1.4   SIGNOFF PASS plover_spw-1ghz: 30 passed; not applicable: frozen, antenna, levels, record
         (the fourth start, 04:10 to 05:11; three earlier starts stopped, see below)
         PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
         PASS reset_x: 6 control outputs known from R+3, zero and random inputs

The hand-off holds the GDS, the LEF abstract and pin table (equal to 1.0's
committed ones), the six timing models (equal to ``views/power``), both
netlists, SPEF at SS and FF, the SDC of func, shift and mbist, and the power
and IR reports. Its power summary::

   window       cells mW   memories mW (est.)   total mW (est.)   cells/peak %
   peak          9.0389        21.5664             30.6056           100.0
   quarter       3.2311         8.5077             11.7389            35.7
   idle          0.4886         1.8046              2.2932             5.4
   Sign-off's power check, on the peak window of its own run, gives 9.0380 mW in
   standard cells and 52.1273 mW in memories (61.1653 mW in all).

The own checks of 1.0 to 1.3 passed as in r20 (1.3 with ``make metal-m1``).
``runs/signoff.csv`` gained the 20 figures of ``plover_spw-power``, and the
rows of 1.0 to 1.3 came out unchanged. The layouts of 1.0 to 1.4 are those of
r20 and r25 byte for byte: the DEF and GDS of 1.0 (``f1920bfa``,
``d288f497``), 1.1 (``68cee2ad``, ``c720d18d``), 1.2 (``52307fdf``,
``7b5a935e``), 1.3 (``accd8651``, ``663a0776``) and the grade (``89554c80``,
``abf6aa33``), sha256, first eight digits. The 1.5 DEF (``a2b11489``) and
GDS (``256a7162``) equal those of r28 in the working tree.

1.3 against 1.5
---------------

Sign-off figures of the two runs (``report.json`` of ``plover_spw-metal`` and
``plover_spw-power``), sign-off's power by memory on its own peak window
(``power/instances.tsv``), the own checks on each netlist (SS, the sign-off
parasitics, the bench at 1.111 ns; 1.3 from r26's baseline), the memory count
on RTL (r26), and cell counts from the final DEF. Memory power rests on the
kit's placeholder Liberty and is an estimate throughout.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.5
   * - memory clock-pin cycles a cycle: peak, quarter, idle
     - 10.201, 4.958, 0
     - 8.117, 2.754, 0
   * - head and chain reads in frozen cycles a cycle: peak, quarter
     - 0.495, 1.127
     - 0.010, 0.003
   * - memories' Liberty power, own check (mW): peak, quarter, idle
     - 26.604, 13.842, 1.805
     - 21.566, 8.508, 1.805
   * - the same under the specification's full-access figures (mW)
     - 15.04, 6.55, 0
     - 14.55, 5.16, 0
   * - standard cells, own check (mW): peak, quarter, idle
     - 9.151, 3.289 (35.9%), 0.486 (5.3%)
     - 9.039, 3.231 (35.7%), 0.489 (5.4%)
   * - sign-off's peak-window power (mW): all, memories' Liberty, estimates
     - 66.28, 27.12, 30.0
     - 61.17, 22.13, 30.0
   * - static IR drop, VDD and VSS
     - 2.00%, 1.81%
     - 1.64%, 1.79%
   * - setup at SS, TT, FF: func
     - +21.2, +128.9, +186.4 ps
     - +11.0, +123.6, +181.6 ps
   * - setup at SS, TT, FF: mbist
     - +14.3, +128.9, +186.4 ps
     - +6.4, +123.6, +181.6 ps
   * - setup at SS, TT, FF: shift
     - +289.5, +565.5, +718.6 ps
     - +367.4, +621.3, +758.0 ps
   * - hold at SS, TT, FF: func and mbist
     - +43.0, +27.0, +15.2 ps
     - +41.0, +26.4, +14.0 ps
   * - hold at SS, TT, FF: shift
     - +42.4, +27.0, +13.9 ps
     - +41.0, +26.4, +14.0 ps
   * - cells on the layout: RVT, LVT, SLVT
     - 46,328: 41,342, 4,765, 221
     - 46,245: 41,845, 4,274, 126
   * - cells at synthesis
     - 37,706
     - 37,793
   * - clock: sign-off skew; largest insertion and spread (own check)
     - 32.2 ps; 424.8 ps, 88.9 ps
     - 28.1 ps; 422.4 ps, 89.5 ps
   * - head clock pairs, largest spread at SS and FF (own check)
     - one gate (0)
     - 4.2 ps, 1.9 ps
   * - wire length, vias
     - 389,337 um, 517,699
     - 394,598 um, 516,819
   * - DRC
     - 0
     - 0

Sign-off's power by memory on its peak window (mW, 1.3 then 1.5): head banks
3.664/2.505, 3.421/2.264, 3.345/2.106, 3.433/2.219; chain banks
0.992/0.928, 0.994/0.932, 1.008/0.942, 0.995/0.936; copies 2.129/2.130,
1.839/1.841, 1.672/1.683, 1.705/1.716; transpose banks 0.965/0.967,
0.958/0.959. The own count by memory and window is in r26 and in the own
check's ``netlist.json``.

Mutants of the release bars (``mutants.csv``): 28 of 30 caught in the draw
over all modules and 17 of 20 in control logic, with the main bench as a
release judges. Survivors: 7 and 26 (all), as in 1.3; 98 (control),
``run_q`` stuck at 1 in ``run_q & issue_q`` of ``spw_mbist``, the mutation
proved equivalent at the unit in r12 in the same file; 94 (control),
``mb_sel`` inverted in the enable of head bank 3's new write-clock gate; and
97 (control), ``pg_closed`` inverted in ``u_axi_wr``'s ``moving`` term. 94
opens the write clock in every functional cycle and closes it in MBIST cycles
without a write, and the macro writes only with its write enable, so no port
changes and the main bench cannot see it; the gate-probe bench's idle run
would. No proof or further test was run for 94 or 97, and both stay listed
survivors; the bench is locked.

Worst paths at SS: 1.5's func path runs inside ``u_lz.u_extend``, from
``off[1]`` to ``length[3]`` (+11.0 ps), and its mbist path from head bank 3's
read data to the clock-gate enable of chain bank 2 (+6.4 ps), through the
chain grant that the patch's ``chain_ce`` term reads. 1.3's worst func path
runs from head bank 0's read data to chain bank 1 (+21.2 ps).

CI
--

``.ci/run`` on clean clones with the release runs beside it on the same
machine: 26 min 15 s at 7753065 (the 1.5 sign-off of r28 running beside it;
the three flows side by side) and 26 min 0 s at a406a8f (two release
sign-off runs beside it). In the second, the part that ran the three mutant
benches one after the other took 25 min and the three flows 15. A run of
55d26e4, with the 1.1 bench as a part of its own, was stopped at 04:07 by a
guard when free memory fell below 4 GB beside two release sign-off runs, and
that change was reverted (6dbf52b), so CI is that of a406a8f. No CI run was
made on an idle machine, so the 20-minute aim is not shown met: the last
measure is 26 minutes, 6 over, the mutant benches of 1.0, 1.1 and 1.3 taking
the time.

Not checked
-----------

``make signoff`` did not run to its end as one target; its steps ran by
their own targets in the same clone, as listed above. The memory power
saving exists under the kit's placeholder model only. The grade's sign-off passed
only at its fourth start: the kernel killed it at 01:34 and 02:15, and a
guard stopped its third start at 04:07 when free memory fell below 3 GB. Its
own power, static and clock checks were still running when this record was
written and are not reported here. Its layout and views equal r25's byte for
byte.
The 1.5 release bars passed in 60 minutes, from 03:35 to 04:35.
