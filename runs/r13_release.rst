r13: release 1.0
================

Commit 4aea4b0 (RTL 627abd1, frozen), cloned fresh with an empty build
folder. Three steps ran one after the other, with 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis to the GDS, the views,
   ``signoff run`` in func, shift and mbist at SS, TT and FF, and the own
   checks. 28 minutes.
2. ``make handoff``: every hand-off view into ``build/handoff/``, from the
   signed-off database of step 1 without a second sign-off, since the stamp
   of its inputs matched. 6 minutes.
3. ``signoff run signoff/plover_spw.toml --release``: the release bars, with
   nothing open. 18 minutes.

The layout is the same as r12's, bit for bit, and ``runs/signoff.csv`` came
out of step 1 unchanged.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            PASS  rebuilt      8 of 8 items passed
            PASS scan: 16 chains, 9284 flip-flops shifted, longest 610
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.145 mW
            PASS static: gated 98.3%, SLVT 0.5%, utilization 53.3%, 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 416.2 ps, largest spread 80.3 ps
   step 2   handoff_readme: 21 files listed in build/handoff/README.txt
   step 3   SIGNOFF PASS plover_spw: 31 passed; not applicable: frozen, antenna, levels
            PASS  gatesim      24 of 24 items passed
            PASS  mutants      2 of 2 items passed
            PASS  record       22 of 22 items passed

The committed views (LEF, six timing models, pin table) equal the ones built
in the release (rebuilt, 8 of 8). Every bench run passes on the synthesized
and on the final netlist from three random starts and from all ones, the
mbist run among them: MBIST passes on clean memories, and reports the stuck
bit planted in transpose bank 0's model as exactly that memory.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
   * - setup, SS: func, mbist, shift
     - +21.1, +14.3, +321.4 ps
   * - hold, FF: func, mbist, shift
     - +16.5, +16.5, +14.2 ps
   * - IR drop, VDD and VSS, at peak-window power
     - 2.00% (12.58 mV, u_lz.u_head0.u_mem), 1.81% (11.43 mV,
       u_transpose.u_bank0.u_mem), limit 2.4%
   * - power, peak window (sign-off)
     - 66.28 mW, of which 57.12 mW is the memories' estimate
   * - standard-cell power by window, SS (hand-off report)
     - peak 9.145 mW, quarter 3.284 mW (35.9%), idle 0.482 mW (5.3%)
   * - cells, die area
     - 37,668 at synthesis, 45,646 on the layout; 35,792.6 um2
   * - coverage, lines and branches (main bench)
     - 99.7%, 99.1%
   * - mutants, all and control (main bench, as a release judges)
     - 28 of 30 (93.3%), 18 of 20 (90.0%)

At a release the gate-probe bench does not count, so mutant 96 survives there
as well as 7, 26 and 97 (see r12).

Not checked
-----------

* Memory timing and power rest on the kit's typical view and on estimates.
* Antennas (no rules in the kit), device-level LVS (no deck) and metal
  density (the block is delivered without fill, ``make density``).
* The timing models carry no OCV derate.

Targets and results
-------------------

The release 1.0 column of the README's targets table, moved here when the
table took the release 1.4 column. Where it reads "the same", it repeats
the column of the next release (runs r15 and r17); "as 1.1" names that
release's column.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.0
     - source
   * - throughput, incompressible data
     - at most 1,400 cycles a page
     - 1,271
     - bench run workload
   * - core clock, setup, every mode and corner
     - 900 MHz (1.111 ns)
     - +21.1, +14.3, +321.4 ps
     - sign-off slack
   * - hold, every mode and corner
     - no negative slack
     - +16.5, +16.5, +14.2 ps
     - sign-off slack
   * - SLVT share of cells
     - at most 28%
     - 0.5% (215 of 45,646)
     - own static check
   * - flip-flops behind a clock gate
     - at least 92%
     - 98.3% of 9,296
     - own static check
   * - utilization and outline
     - 54% at 1.5:1, fixed at RTL freeze; die area 35,780 to 35,800 um2
     - 35,792.6 um2; 53.3%
     - sign-off goals, own static check
   * - cells
     - 37,668 at synthesis, 45,646 on the layout (plan, Sizing)
     - 37,668 and 45,646
     - sign-off frozen, runs/compare_bytes.rst
   * - idle and quarter-load power
     - at most 15% and 40% of full load
     - 5.3% and 35.9% (9.145 mW)
     - own power check
   * - static IR drop
     - 3% per rail at 1.25 times peak-workload power, held as 2.4% at
       peak-window power
     - 2.00%, 1.81% at 66.28 mW
     - sign-off ir
   * - SRAM enables in the idle run
     - all low
     - 18 of 18
     - own static check
   * - clock trees
     - insertion and skew reported
     - 416.2 ps, 80.3 ps; 21 ps
     - own clock check, sign-off clocks
   * - MBIST on the final netlist
     - passes
     - the same
     - sign-off gatesim
   * - scan
     - chains shift on the final netlist
     - longest 610
     - own scan check
   * - testbench
     - every run passes
     - 12 of 12
     - sign-off bench and gatesim
   * - coverage
     - 90% of lines and branches
     - 99.7%, 99.1%
     - sign-off coverage, CI
   * - mutants
     - the specification's limits as sign-off holds them: 26 of 30 drawn
       over all modules, 14 of 20 in control logic
     - 28 of 30 and 18 of 20 with the main bench, as a release judges
     - sign-off mutants, CI
   * - DRC
     - clean
     - 0
     - sign-off drc
