r24: 1.0's pin table, the timing and leakage budgets, the first whole sign-off
==============================================================================

r23's flow with ``::pin_table views/plover_spw_pins.csv``: the floorplan puts
every port where 1.0's table has it. This is the grade's flow as committed
(``flow/grade_1ghz.tcl``, commit 348f45b, make targets 89b9637), built in the
working tree with ``make grade-views-commit`` and ``make signoff-1.4`` at 6
threads. It was first run on the build machine that was replaced, and run
again on this one with the same figures at every stage (setup +11.2 ps and
hold +4.2 ps after the last repair both times).

Layout
------

::

   layout: place         worst slack max -78.4  tns max -1802.0  (before repair: ideal clocks)
   place_spares: 43 groups, 559 cells fixed before the clock tree
   layout: cts           worst slack max 2.8    tns max 0.0    worst slack min 1.3
   layout: route         worst slack max 11.1   tns max 0.0    worst slack min -5.7
   layout: eco           worst slack max 11.2   tns max 0.0    worst slack min 4.2
   func_ss (timing model): worst slack max 14.5  worst slack min 30.4

The pin table and the LEF abstract equal 1.0's committed views (sign-off
rebuilt, 8 of 8).

Timing and leakage budgets
--------------------------

``make grade-budget`` and ``make leakage-budget``, given in full with the worst
path in the plan's section Release 1.4 speed grade: 71 failing endpoints at
global placement (u_lz 69, ports 2), 58 with the tree built before its repair
(u_clk_ctrl 4 on the reset path bound, u_lz 47, u_col_in 2, u_transpose 5);
the quarter-load ratio bounds added leakage at 0.705 mW, the idle ratio at
1.178 mW.

Sign-off
--------

``make signoff-1.4``: 29 checks passed; faults failed, and record errored for
want of a recorded row::

   SIGNOFF FAIL plover_spw-1ghz (not signed off): 29 passed; failed: faults, record;
                not applicable: frozen, antenna, levels
   fail axi_spurious_response: no item of bench:run/test=workload went from pass to fail
   fail page_buffer_stuck_bit: no item of bench:run/test=mbist,mem_fault=u_bank0,... went from pass to fail

The fault runs build the patched sources with ``make grade-sources`` in a copy
of the project. Run from the grade's own make run, that make inherited its
command-line settings, built the sources into the grade's build folder, and
the bench ran on sources without the fault. A first fix cleared MAKEFLAGS
alone; ``signoff run --only faults`` with MAKEFLAGS set by hand passed, but
the first release attempt (r25) failed the same way, since the settings also
reach the environment. The fault's make now starts from an empty environment
(``env -i``, commit a781bd5), and the faults passed, 2 of 2, from within a
make run with the grade's settings.
The record row is written by the release run (r25).

Figures of the run: setup +13.4 ps (func, mbist) and +268.2 ps (shift) at SS,
hold +6.5 ps at FF; clock skew 23.8 ps; IR drop 2.20% at 73.9 mW of
peak-window power; wire 402,660 um, 518,875 vias, no router or DRC violation.

Own checks
----------

::

   PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
   PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   PASS power: idle/full 6.5%, quarter/full 36.8%, full 10.361 mW
   PASS static: gated 98.3%, SLVT 9.2% (559 idle spares apart), utilization 53.5%,
        18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 409.7 ps, largest spread 81.5 ps

Power by window (SS, sign-off parasitics, bench at 0.999 ns), mW::

   window   cells    clock    seq     comb    leak    macros
   idle     0.6762   0.3213   0.0732  0.2817  0.3261   1.8046
   quarter  3.8087   0.9770   1.3095  1.5223  0.2945  15.1912
   full    10.3606   2.3858   3.9311  4.0436  0.2865  29.3842

1.3's leakage in the same windows is 0.168, 0.148 and 0.143 mW (``make
leakage-budget``), so the grade adds 0.14 to 0.16 mW. Cells by threshold
voltage in the final netlist: 39,124 RVT, 3,435 LVT (297 of them clock
gates), 4,269 SLVT; every flip-flop and clock buffer is RVT.

Memory clocks
-------------

``make grade-memory-clocks`` (late arrival at SS, sign-off parasitics)::

   chain banks 0 to 3    406.3  405.0  405.0  403.0 ps
   head banks 0 to 3     407.0  409.7  407.3  407.0 ps (rclk)
   copies 0 to 3         401.1  403.3  399.6  401.5 ps
   transpose banks       406.1  403.2 ps

Every chain bank's clock arrives before the latest head bank's, by up to
7.1 ps: the plan's skew aim is not met, and no skew step was tried, since
timing closed without one.

Other results of this run
-------------------------

* 1.0 to 1.3 rebuilt in the same working tree after the grade's edits (make
  gds, eco-gds, spares-gds, metal-gds at 8 threads) give the DEF and GDS of
  r20 byte for byte: 1.0 ``f1920bfa`` and ``d288f497``, 1.1 ``68cee2ad`` and
  ``c720d18d``, 1.2 ``52307fdf`` and ``7b5a935e``, 1.3 ``accd8651`` and
  ``663a0776`` (sha256, first eight digits).
* 1.3's frozen M1 row tried again (``signoff run --only frozen`` on the
  metal-only configuration): the same 37 VIA12 counted as M1 changes, so the
  tool row stays.
* Mutant 1301, the 1.3 hand mutant that drops ``~cold`` from the stray term,
  was run by ``python3 tools/mutant_proofs.py --all-scopes --only 1301`` (4
  threads): the unit ``spw_axi_wr`` alone is NOT EQUIVALENT at
  ``err_stray``, the whole block without hints ends UNDECIDED after 1,049 s,
  and the block with the hints of 1301 (every flip-flop paired by name, and
  each stage of the core reset synchronizer high whenever the cold one's is)
  is EQUIVALENT in both directions, the checker accepting both certificates.
  The claim starts after the 16 reset cycles, which it does not compare.
  The demo 13010 (``count_zero`` dropped from the same line) is NOT
  EQUIVALENT at the unit in 4 frames; with the block's hints it ends
  UNDECIDED (925 s, the pairing of ``u_regs.error_stray_q`` not shown),
  since the difference reaches a port only through a ring read of ERROR.
  The block check therefore does not pass an observable mutation of that
  line, but it was not seen to find the trace.

  ::

     1301  unit spw_axi_wr                  NOT EQUIVALENT at err_stray after 3 frames  [5 s]
     1301  block plover_spw                 UNDECIDED: no answer within the budget  [1082 s]
     1301  block plover_spw, hints of 1301  EQUIVALENT  [80 s]  (proof 21 s, proof_back 23 s)
     13010 unit spw_axi_wr                  NOT EQUIVALENT at err_stray after 4 frames  [5 s]
     13010 block plover_spw, hints of 1301  UNDECIDED: no answer within the budget  [956 s]
