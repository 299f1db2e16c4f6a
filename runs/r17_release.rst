r17: release 1.2
================

Commit 7418bed, cloned fresh with an empty build folder. Four steps ran with
8 threads, the last two side by side:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 from synthesis to the
   GDS and its sign-off, the 1.1 ECO on it and its sign-off, then the
   spare-cell stage on the 1.1 layout, its GDS and views, ``signoff run`` on
   ``plover_spw-spares`` and the own checks on each of the three netlists.
   80 minutes.
2. ``make handoff``: every hand-off view of release 1.2 into
   ``build/handoff/``, from the signed-off database of step 1 without a
   second sign-off, since the stamp of its inputs matched. 6 minutes.
3. ``make handoff RELEASE=1.0``: release 1.0 into ``build/handoff-1.0/``, the
   same way. 7 minutes.
4. ``signoff run signoff/plover_spw_spares.toml --release``: the release bars
   on 1.2, with nothing open. 22 minutes.

The three layouts are those of the development builds bit for bit (the DEF
hashes of 1.0, 1.1 and 1.2 equal r16's), and the spare-cell stage took the
same rounds as in r16, with g25 and g39 on their second candidate.
``runs/signoff.csv`` came out of step 1 unchanged for all three
configurations.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
            spare_splice: 559 spare cells and 43 tie nets added, 2715 fill cells removed
                          and 257 added, 51202 cells of release 1.1 kept in place
            SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
            PASS scan: 16 chains, 9298 flip-flops shifted, longest 624
                 (86 idle spare flip-flops apart)
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.149 mW
            PASS static: gated 98.3%, SLVT 0.5% (559 idle spares apart), utilization 53.6%,
                 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 424.8 ps, largest spread 88.9 ps
            (the own checks passed on 1.0 and 1.1 as in r13 and r15)
   step 2   handoff_readme: 21 files listed in build/handoff/README.txt
   step 3   handoff_readme: 21 files listed in build/handoff-1.0/README.txt
   step 4   SIGNOFF PASS plover_spw-spares: 32 passed; not applicable: antenna, levels
            PASS  frozen   9 of 9     PASS  goals   9 of 9      PASS  rebuilt  8 of 8
            PASS  gatesim 24 of 24    PASS  mutants 2 of 2    PASS  faults   2 of 2
            PASS  record  22 of 22

The frozen check kept ports, pins, pin order, outline, placement, clock tree,
netlist and logic against the 1.1 DEF, with the spares excepted (559 changes
allowed under netlist, 86 under clock tree and logic). The goals read 559
cells added and none removed, moved or resized, and 43 nets rerouted, which
are the new tie nets. The 1.2 netlist is proved equal to 1.1's patched
synthesis (equiv) and matches its RTL (rtl). The LEF abstract and pin table
equal 1.0's committed ones and the timing models those in ``views/spares``
(rebuilt, 8 of 8).

The 1.0 hand-off of step 3 packages the 1.0 layout, whose DEF is that of the
development builds and of r15, and the derated timing models committed in
``views/`` since cf6389b, equal to them byte for byte. The 1.2 hand-off
packages the models of ``views/spares``. The merged GDS files differ from the
development builds' in 1,440 to 1,912 bytes from byte 16 on, which fits the
time stamps that the merge writes into the library and cell headers. That
was not checked further.

1.1 against 1.2
---------------

Sign-off figures of step 1 for both configurations, and standard-cell power
from the own power check (SS, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - setup, SS: func, mbist, shift (ps)
     - +21.1, +14.3, +292.7
     - +21.2, +14.3, +292.7
   * - hold, FF: func, mbist, shift (ps)
     - +15.2, +15.2, +14.4
     - +15.2, +15.2, +14.4
   * - cells on the layout; added, removed, moved, resized
     - 45,769; 185, 62, 0, 0 (against 1.0)
     - 46,328; 559, 0, 0, 0 (against 1.1)
   * - spares by kind
     - none
     - 86 dff, 43 aoi22, 43 oai22, 43 xor2, 86 nand2, 86 nor2, 43 buf,
       86 inv, 43 tielo
   * - nets routed again
     - 482
     - 43 (the new tie nets)
   * - cell area, utilization (sign-off)
     - 7,105.1 um2, 53.35%
     - 7,179.7 um2, 53.57%
   * - standard-cell power, peak, quarter, idle (mW)
     - 9.148, 3.286 (35.9%), 0.483 (5.3%)
     - 9.149, 3.287 (35.9%), 0.484 (5.3%)
   * - of which leakage, peak window (mW)
     - 0.1424
     - 0.1431
   * - sign-off power, peak window; leakage (mW)
     - 66.281; 1.9475
     - 66.282; 1.9482
   * - IR drop, VDD and VSS
     - 1.996%, 1.815%
     - 1.996%, 1.815%
   * - clock skew (sign-off), largest insertion and spread (own check)
     - 32.2 ps; 424.8 ps, 88.9 ps
     - 32.2 ps; 424.8 ps, 88.9 ps
   * - wire length, vias
     - 388,497 um, 514,839
     - 388,868 um, 517,376

The spares cost 0.7 uW of leakage and nothing else that the checks can see.
The tie nets run beside 1.1 wires, and their coupling moves the worst slacks
by 0.04 ps at most at SS and FF, and by 0.3 ps at the typical corner that
sign-off also reports.

Not checked
-----------

The kit has no antenna rules and no LVS deck (not applicable and trace-only,
as before). The power check annotates 99.7% of the pins of 1.2 against 100%
of 1.1's: the spare cells' pins have no record in the simulation's activity
and take the timer's default activity, which adds about 0.001 mW to each
window. Mutants 7 and 26 survive in the draw over all modules, and 96 and 110
in control logic, which only the gate-probe bench catches, so the release
reads 28 of 30 and 18 of 20 with the main bench, as r15 did. No metal-only change was made with a spare,
so using one (plan, section Using a spare) has not been tried. The memory
timing and power are estimates.

Targets and results
-------------------

The release 1.2 column of the README's targets table, moved here when the
table took the release 1.4 column. Where it reads "the same", it repeats
the column of the next release (runs r15 and r17); "as 1.1" names that
release's column.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.2
     - source
   * - throughput, incompressible data
     - at most 1,400 cycles a page
     - 1,271 cycles a page
     - bench run workload
   * - core clock, setup, every mode and corner
     - 900 MHz (1.111 ns)
     - func +21.2 ps, mbist +14.3 ps, shift +292.7 ps (SS)
     - sign-off slack
   * - hold, every mode and corner
     - no negative slack
     - func and mbist +15.2 ps, shift +14.4 ps (FF)
     - sign-off slack
   * - SLVT share of cells
     - at most 28%
     - 0.5% (221 of 45,769 functional cells; the 559 spare-group cells, all
       RVT, apart)
     - own static check
   * - flip-flops behind a clock gate
     - at least 92%
     - 98.3% of 9,310 (the 86 spare flip-flops apart)
     - own static check
   * - utilization and outline
     - 54% at 1.5:1, fixed at RTL freeze; die area 35,780 to 35,800 um2
     - die 35,792.6 um2; 53.6% covered
     - sign-off goals, own static check
   * - cells
     - 37,668 at synthesis, 45,646 on the layout (plan, Sizing)
     - 46,328 on the layout: 1.1's 45,769 and 559 in spare groups
     - sign-off frozen, runs/compare_bytes.rst
   * - ECO: cells added, moved; nets routed again
     - at most 200, none; at most 600 (the ECO's own limits, plan)
     - as 1.1
     - sign-off frozen and goals
   * - spares: cells added; 1.1 cells moved, resized or removed; 1.1 nets
       routed again
     - 559 (the group table), none, none (plan)
     - 559; 0, 0, 0; none (the 43 new tie nets count as rerouted)
     - sign-off frozen and goals
   * - idle and quarter-load power
     - at most 15% and 40% of full load
     - 5.3% and 35.9% (full 9.149 mW of standard cells at SS, the spares'
       leakage included)
     - own power check
   * - static IR drop
     - 3% per rail at 1.25 times peak-workload power, held as 2.4% at
       peak-window power
     - 2.00% VDD, 1.81% VSS at 66.28 mW
     - sign-off ir
   * - SRAM enables in the idle run
     - all low
     - 18 of 18 low
     - own static check
   * - clock trees
     - insertion and skew reported
     - largest insertion 424.8 ps, spread 88.9 ps; sign-off skew 32 ps
     - own clock check, sign-off clocks
   * - MBIST on the final netlist
     - passes
     - passes on both netlists, and reports a planted stuck bit in transpose
       bank 0 alone
     - sign-off gatesim
   * - scan
     - chains shift on the final netlist
     - 16 chains, longest 624, as in 1.1; the 86 spare flip-flops on no chain
     - own scan check
   * - testbench
     - every run passes
     - 12 of 12 runs of the patched bench, with the AXI monitor's new
       response check, on RTL and both netlists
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
