r15: release 1.1
================

Commit 0af9960, cloned fresh with an empty build folder. Three steps ran one
after the other, with 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 from synthesis to the
   GDS, its views, ``signoff run`` on ``plover_spw`` and the own checks; then
   the patched copy of the sources, its synthesis, the ECO on the 1.0
   database with the 1.0 sign-off's parasitics, the ECO's GDS and views,
   ``signoff run`` on ``plover_spw-eco`` and the own checks on the ECO's
   netlist. 48 minutes.
2. ``make handoff``: every hand-off view of release 1.1 into
   ``build/handoff/``, from the signed-off ECO database of step 1 without a
   second sign-off, since the stamp of its inputs matched. 6 minutes.
3. ``signoff run signoff/plover_spw_eco.toml --release``: the release bars on
   the ECO, with nothing open. 19 minutes.

Both layouts are the same as in r14, bit for bit (the 1.0 DEF and the ECO's
DEF have the hashes of the development builds), and ``runs/signoff.csv``
came out of step 1 unchanged for both configurations.

Two commits followed 0af9960 before the release was named. 7262edf makes the
two CI targets of release 1.1 depend on ``eco-sources``, since ``make ci``
stopped on a prerequisite that was read before its folder was named.
a8eb127 makes the hand-off README name the database, sign-off run and views
target it came from: the README of step 2 said ``build/final`` and the 1.0
sign-off run, which is wrong for the 1.1 hand-off. Neither touches an input
of sign-off. In the same clone, pulled to a8eb127, ``make handoff`` found the
sign-off stamp matching and rewrote only its README, and step 3 ran again:
SIGNOFF PASS plover_spw-eco, 32 passed, not applicable antenna and levels
(18 minutes). Release 1.1 is therefore named by a8eb127.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            PASS scan: 16 chains, 9284 flip-flops shifted, longest 610
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.145 mW
            SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
            PASS  frozen  7 of 7     PASS  goals  6 of 6     PASS  rebuilt  8 of 8
            PASS scan: 16 chains, 9298 flip-flops shifted, longest 624
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.148 mW
            PASS static: gated 98.3%, SLVT 0.5%, utilization 53.4%, 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 424.8 ps, largest spread 88.9 ps
   step 2   handoff_readme: 21 files listed in build/handoff/README.txt
   step 3   SIGNOFF PASS plover_spw-eco: 32 passed; not applicable: antenna, levels
            PASS  gatesim  24 of 24     PASS  mutants  2 of 2     PASS  record  22 of 22
            PASS  frozen    7 of 7      PASS  goals    6 of 6     PASS  faults  1 of 1

The ECO's LEF abstract and pin table equal 1.0's committed ones, and its six
timing models equal those in ``views/eco`` (rebuilt, 8 of 8). Every run of
the patched bench passes on the patched RTL, on its synthesis and on the
ECO's netlist, from three random starts and from all ones (gatesim, 24 of
24), the mbist run among them: MBIST passes on clean memories and reports the
stuck bit planted in transpose bank 0's model as exactly that memory. The
ECO's netlist is proved equal to the patched synthesis (equiv) and matches
the patched RTL (rtl).

Before and after
----------------

Sign-off figures of the two configurations in step 1, standard-cell power
from the hand-off reports (SS, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - setup, SS: func, mbist, shift (ps)
     - +21.1, +14.3, +321.4
     - +21.1, +14.3, +292.7
   * - hold, FF: func, mbist, shift (ps)
     - +16.5, +16.5, +14.2
     - +15.2, +15.2, +14.4
   * - cells on the layout; added, removed, moved by the ECO
     - 45,646
     - 45,769; 185, 62, 0
   * - nets routed again by the ECO
     - 
     - 482
   * - standard-cell power, peak, quarter, idle (mW)
     - 9.145, 3.284 (35.9%), 0.482 (5.3%)
     - 9.148, 3.286 (35.9%), 0.483 (5.3%)
   * - sign-off power, peak window (mW)
     - 66.28
     - 66.28
   * - IR drop, VDD and VSS
     - 2.00%, 1.81%
     - 2.00%, 1.81%
   * - scan chains
     - 14 of 610, one of 608, one of 136
     - chain 2 of 624, the rest as in 1.0
   * - clock skew (sign-off), largest insertion and spread (own check)
     - 21 ps; 416.2 ps, 80.3 ps
     - 32 ps; 424.8 ps, 88.9 ps

The shift mode's worst setup path is the ring-to-core crossing bound from
u_ring.rq_addr into the read data, whose bit 0 now has the copied read
multiplexer, 29 ps longer than 1.0's path into bit 6. The worst functional
hold moved to a scan path in u_axi_wr's address slice, whose leaf clock net
gained the seven attribute registers and now arrives a little later. The
seven new registers on one leaf net also account for the larger skew.

Not checked
-----------

The kit has no antenna rules and no LVS deck (N/A and trace-only, as in
1.0). ``make handoff RELEASE=1.0`` was not run in this release; r13 made the
1.0 hand-off. Mutant 7 survives, as in 1.0 (``mutant7_window.rst``). The memory
timing and power are estimates.

Targets and results
-------------------

The release 1.1 column of the README's targets table, moved here when the
table took the release 1.4 column. Where it reads "the same", it repeats
the column of the next release (runs r15 and r17); "as 1.1" names that
release's column.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.1
     - source
   * - throughput, incompressible data
     - at most 1,400 cycles a page
     - 1,271
     - bench run workload
   * - core clock, setup, every mode and corner
     - 900 MHz (1.111 ns)
     - func +21.1 ps, mbist +14.3 ps, shift +292.7 ps (SS)
     - sign-off slack
   * - hold, every mode and corner
     - no negative slack
     - func and mbist +15.2 ps, shift +14.4 ps (FF)
     - sign-off slack
   * - SLVT share of cells
     - at most 28%
     - 0.5% (221 of 45,769)
     - own static check
   * - flip-flops behind a clock gate
     - at least 92%
     - 98.3% of 9,310
     - own static check
   * - utilization and outline
     - 54% at 1.5:1, fixed at RTL freeze; die area 35,780 to 35,800 um2
     - 35,792.6 um2; 53.4%
     - sign-off goals, own static check
   * - cells
     - 37,668 at synthesis, 45,646 on the layout (plan, Sizing)
     - 45,769 on the layout (185 added, 62 removed by the ECO); the patched
       RTL synthesizes to 37,744
     - sign-off frozen, runs/compare_bytes.rst
   * - ECO: cells added, moved; nets routed again
     - at most 200, none; at most 600 (the ECO's own limits, plan)
     - 185, 0; 482
     - sign-off frozen and goals
   * - idle and quarter-load power
     - at most 15% and 40% of full load
     - 5.3% and 35.9% (9.148 mW)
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
     - 424.8 ps, 88.9 ps; 32 ps
     - own clock check, sign-off clocks
   * - MBIST on the final netlist
     - passes
     - the same
     - sign-off gatesim
   * - scan
     - chains shift on the final netlist
     - longest 624 (chain 2 holds the 14 new flip-flops)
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
     - 28 of 30 and 18 of 20 with the main bench, as a release judges (20 of
       20 with the gate-probe bench); survivors 7 and 26
     - sign-off mutants, CI
   * - DRC
     - clean
     - 0
     - sign-off drc
