r25: release 1.4
================

Commit a781bd5, cloned fresh with an empty build folder. Three steps, the
last two side by side:

1. ``make signoff SIGNOFF_FLAGS=--record``: releases 1.0 to 1.3 one after
   the other as in r20 (8 threads), and beside them the 1.4 grade from
   synthesis of the 1.3 sources at 1.0 ns to its GDS and views, ``signoff
   run`` on ``plover_spw-1ghz`` and the own checks on its netlist (6
   threads). 117 minutes.
2. ``make handoff RELEASE=1.4``: every hand-off view of the grade into
   ``build/handoff-1.4/``, from the signed-off database of step 1 without a
   second sign-off. 7 minutes.
3. ``signoff run signoff/plover_spw_1ghz.toml --release``: the release bars
   on the grade. 27 minutes.

A first attempt at commit 92934ae was stopped after the grade's sign-off in
step 1 failed on faults, 0 of 2: its fault builds inherited the grade's make
settings through the environment and built the patched sources where the
bench did not read them (run r24). Commit a781bd5 starts the fault's make
from an empty environment, and the release was run again from a new clone.
CI on a clean clone of a781bd5 (``.ci/run``) passed in 934 s.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
            SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
            SIGNOFF OPEN plover_spw-metal (not signed off): 30 passed; open: frozen;
                         not applicable: antenna, levels, record
            gds_xor: build/spares/final/final.gds and build/metal/final/final.gds are equal on 19/0
            (the own checks passed on 1.0 to 1.3 as in r20)
            SIGNOFF PASS plover_spw-1ghz: 30 passed; not applicable: frozen, antenna, levels, record
            PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 6.5%, quarter/full 36.8%, full 10.361 mW
            PASS static: gated 98.3%, SLVT 9.2% (559 idle spares apart), utilization 53.5%,
                 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 409.7 ps, largest spread 81.5 ps
   step 2   handoff_readme: 21 files listed in build/handoff-1.4/README.txt
   step 3   SIGNOFF PASS plover_spw-1ghz: 31 passed; not applicable: frozen, antenna, levels
            PASS  faults   2 of 2     PASS  record  22 of 22    PASS  mutants  2 of 2
            PASS  gatesim 24 of 24    PASS  slack  54 of 54     PASS  rebuilt  8 of 8

``runs/signoff.csv`` gained the grade's 20 figures in step 1, and the rows of
1.0 to 1.3 came out unchanged. The hand-off holds the GDS, the LEF abstract
and pin table (equal to 1.0's committed ones), the six timing models (equal
to ``views/grade``), both netlists, SPEF at SS and FF, the SDC of func, shift
and mbist with clk_core at 1000 ps, and the power and IR reports. Its power
summary::

   window   cells mW  memories mW (est.)  total mW (est.)  cells/peak %
   peak      10.3605     29.3842             39.7448           100.0
   quarter    3.8088     15.1912             18.9999            36.8
   idle       0.6762      1.8046              2.4808             6.5
   Sign-off's power check, on the peak window of its own run, gives 10.4070 mW in
   standard cells and 63.4919 mW in memories (73.8989 mW in all).

The four 900 MHz layouts are those of r20 byte for byte: the DEF and GDS of
1.0 (``f1920bfa``, ``d288f497``), 1.1 (``68cee2ad``, ``c720d18d``), 1.2
(``52307fdf``, ``7b5a935e``) and 1.3 (``accd8651``, ``663a0776``), sha256,
first eight digits. The grade's DEF (``89554c80``) and GDS (``abf6aa33``)
equal those of r24 in the working tree. 1.3 stays SIGNOFF OPEN on the frozen
M1 tool row, as in r20; the grade has no open row.

1.3 against 1.4
---------------

Sign-off figures of step 1 (``report.json`` of ``plover_spw-metal`` and
``plover_spw-1ghz``), the own checks on each netlist (standard-cell power at
SS with the sign-off parasitics, 1.3's bench at 1.111 ns and the grade's at
0.999 ns), cell counts from the final netlists, and ``make memory-clocks``
(r24):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (900 MHz)
     - 1.4 (1 GHz)
   * - setup, func: SS, TT, FF (ps)
     - +21.2, +128.9, +186.4
     - +13.4, +87.5, +125.9
   * - setup, mbist: SS, FF (ps)
     - +14.3, +186.4
     - +13.4, +125.9
   * - setup, shift: SS, FF (ps)
     - +289.5, +718.6
     - +268.2, +646.3
   * - hold, func: SS, FF (ps)
     - +43.0, +15.2
     - +26.8, +6.5
   * - hold, mbist: SS, FF (ps)
     - +43.0, +15.2
     - +21.2, +6.5
   * - hold, shift: SS, FF (ps)
     - +42.4, +13.9
     - +21.2, +6.5
   * - worst clk_core setup path, func SS
     - head bank 0's read to chain bank 1's address, +21.2 ps
     - ``col_valid`` to the enable of ``u_col_in.u_cg_b``, +13.4 ps
   * - worst clk_core setup path, mbist SS
     - head bank 0's read to chain bank 2's gate enable, +14.3 ps
     - ``col_valid`` to the enable of ``u_col_in.u_cg_b``, +13.4 ps
   * - worst hold path, func FF
     - ``u_axi_wr.aw_addr_q[11]`` to ``aw_addr_q[16]``, +15.2 ps
     - ``col_data[65]`` to ``u_col_in.b_beat[65]``, +6.5 ps
   * - cells on the layout (spare-group cells included); at synthesis
     - 46,328; 37,706
     - 46,828; 37,995
   * - LVT and SLVT cells
     - 4,765 and 221
     - 3,435 and 4,269 (9.2% of functional cells)
   * - flip-flops behind a clock gate
     - 98.3% of 9,311
     - 98.3% of 9,311
   * - standard-cell power: full, quarter, idle (mW)
     - 9.151, 3.289 (35.9%), 0.486 (5.3%)
     - 10.361, 3.809 (36.8%), 0.676 (6.5%)
   * - standard-cell leakage in the full window (mW)
     - 0.143
     - 0.287
   * - sign-off peak-window power; its leakage (mW)
     - 66.28; 1.948
     - 73.90; 2.090
   * - IR drop, VDD and VSS
     - 2.00%, 1.81%
     - 2.20%, 2.02%
   * - utilization
     - 53.6%
     - 53.5%
   * - clock: largest insertion and spread (own check); sign-off skew
     - 424.9 ps, 88.9 ps; 32.2 ps
     - 409.7 ps, 81.5 ps; 23.8 ps
   * - memory clocks: chain banks, head banks (late, SS)
     - 406.7 to 412.5 ps, 408.1 to 416.3 ps
     - 403.0 to 406.3 ps, 407.0 to 410.1 ps
   * - scan chains, longest
     - 16, 624
     - 16, 611
   * - wire length, vias
     - 389,337 um, 517,699
     - 402,660 um, 518,875
   * - DRC and router violations
     - 0, 0
     - 0, 0
   * - throughput
     - 1,271 cycles a page
     - 1,271 cycles a page

The grade closes with less margin everywhere. Its worst setup path moved from
the head-to-chain memory path to the column stream's valid input, which has
250 ps after uncertainty at the column gate enables. Hold at FF falls to
+6.5 ps on the column data inputs, since hold repair kept 15 ps of setup
margin there.

Not checked
-----------

The kit has no antenna rules and no LVS deck (not applicable and trace-only,
as before). The memory timing and power are estimates. The power check
annotates 99.7% of the pins: the idle spares' pins take the timer's default
activity. Mutants 7 and 26 survive in the draw, so the grade reads 28 of 30
and 18 of 20 with the main bench, as 1.3 did. The plan's skew aim for the
memory clocks is not met (r24). r21 to r23, which decided the settings, ran
on a replaced build machine and were not repeated.

Targets and results
-------------------

The release 1.4 column of the README's targets table in full, moved here
when the README was shortened to the main figures. The grade's own clock
target is 1 GHz (1.0 ns), and its bench runs at 0.999 ns.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.4
     - source
   * - throughput, incompressible data
     - at most 1,400 cycles a page
     - 1,271 cycles a page at the 0.999 ns bench clock
     - bench run workload
   * - core clock, setup, every mode and corner
     - 1 GHz (1.0 ns) for the grade, 900 MHz (1.111 ns) for the other
       releases
     - func +13.4 ps, mbist +13.4 ps, shift +268.2 ps (SS), at 1.0 ns
     - sign-off slack
   * - hold, every mode and corner
     - no negative slack
     - func, mbist and shift +6.5 ps (FF)
     - sign-off slack
   * - SLVT share of cells
     - at most 28%
     - 9.2% (4,269 of 46,269 functional cells; 3,435 LVT; the 559 idle spare
       cells apart)
     - own static check
   * - flip-flops behind a clock gate
     - at least 92%
     - 98.3% of 9,311 (the 86 idle spare flip-flops apart)
     - own static check
   * - utilization and outline
     - 54% at 1.5:1, fixed at RTL freeze; die area 35,780 to 35,800 um2
     - 1.0's outline and pins: die 35,792.6 um2; 53.5% covered
     - sign-off goals, own static check
   * - cells
     - 37,668 at synthesis, 45,646 on the layout (plan, Sizing)
     - 37,995 at synthesis, 46,828 on the layout with the 559 spare-group
       cells
     - sign-off frozen, runs/compare_bytes.rst
   * - spares: cells added
     - 559 (the group table, plan)
     - 559 in 43 groups, placed before the clock tree; all idle
     - sign-off frozen and goals
   * - idle and quarter-load power
     - at most 15% and 40% of full load
     - 6.5% and 36.8% (full 10.361 mW, bench at 0.999 ns)
     - own power check
   * - static IR drop
     - 3% per rail at 1.25 times peak-workload power, held as 2.4% at
       peak-window power
     - 2.20% at 73.90 mW, 1.0's grid
     - sign-off ir
   * - SRAM enables in the idle run
     - all low
     - 18 of 18 low
     - own static check
   * - clock trees
     - insertion and skew reported
     - largest insertion 409.7 ps, spread 81.5 ps; sign-off skew 24 ps
     - own clock check, sign-off clocks
   * - MBIST on the final netlist
     - passes
     - passes on the final netlist (gatesim), and the planted stuck bit is
       reported (faults)
     - sign-off gatesim
   * - scan
     - chains shift on the final netlist
     - 16 chains, longest 611; the 86 idle spare flip-flops on no chain
     - own scan check
   * - testbench
     - every run passes
     - 12 of 12 runs of the 1.3 bench at 0.999 ns, on RTL and the netlist
     - sign-off bench and gatesim
   * - coverage
     - 90% of lines and branches
     - 99.7% of lines, 99.1% of branches
     - sign-off coverage, CI
   * - mutants
     - the specification's limits as sign-off holds them: 26 of 30 drawn
       over all modules, 14 of 20 in control logic
     - 28 of 30 and 18 of 20 with the main bench, as a release judges;
       survivors 7 and 26
     - sign-off mutants, CI
   * - DRC
     - clean
     - 0
     - sign-off drc
