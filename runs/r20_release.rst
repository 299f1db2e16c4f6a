r20: release 1.3
================

Commit b71cc34, cloned fresh with an empty build folder. Four steps ran with
8 threads, the last two side by side:

1. ``make signoff SIGNOFF_FLAGS=--record``: release 1.0 from synthesis to the
   GDS and its sign-off, the 1.1 ECO on it, the 1.2 spare cells on that, then
   the 1.3 metal-only change on the 1.2 layout, its GDS and views,
   ``signoff run`` on ``plover_spw-metal``, the own checks on each of the four
   netlists and the M1 XOR. 100 minutes.
2. ``make handoff``: every hand-off view of release 1.3 into
   ``build/handoff/``, from the signed-off database of step 1 without a
   second sign-off. 5 minutes.
3. ``make handoff RELEASE=1.0``: release 1.0 into ``build/handoff-1.0/``, the
   same way. 5 minutes.
4. ``signoff run signoff/plover_spw_metal.toml --release``: the release bars
   on 1.3. 17 minutes.

``runs/signoff.csv`` came out of step 1 unchanged for all four
configurations.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
            SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
            metal_plan: 18 spares, 62 pin moves, 18 new nets, 6 tie nets, 40 nets to route, 1 removed
            metal_splice: 22 nets rerouted, 18 added and 1 removed, 0 vias defined,
                          544396 cells as in release 1.2
            SIGNOFF OPEN plover_spw-metal (not signed off): 30 passed; open: frozen;
                          not applicable: antenna, levels, record
            PASS scan: 16 chains, 9299 flip-flops shifted, longest 624
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.151 mW
            PASS static: gated 98.3%, SLVT 0.5% (541 idle spares apart), utilization 53.6%,
                 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 424.9 ps, largest spread 88.9 ps
            gds_xor: build/spares/final/final.gds and build/metal/final/final.gds are equal on 19/0
            (the own checks passed on 1.0, 1.1 and 1.2 as in r17)
   step 2   handoff_readme: 21 files listed in build/handoff/README.txt
   step 3   handoff_readme: 21 files listed in build/handoff-1.0/README.txt
   step 4   SIGNOFF FAIL plover_spw-metal (not signed off): 31 passed; failed: frozen;
                          not applicable: antenna, levels
            FAIL  frozen  12 of 13    PASS  goals    8 of 8     PASS  rebuilt  8 of 8
            PASS  equiv    6 of 6     PASS  gatesim 24 of 24    PASS  mutants  2 of 2
            PASS  faults   2 of 2     PASS  record  22 of 22

The frozen check kept ports, pins, pin order, outline, placement, base
layers and the clock tree against the 1.2 DEF, with spare_g39_dff_0, the new
sink, excepted, and layers V7, M8, V8 and M9 unchanged. Layer M1 reads 37
changes, each a VIA12 of a changed net landing on an M1 pin::

   fail layer/M1: 37 changes: _09117_ (VIA12 new at 214.515 40.653), _14628_ (VIA12 new
        at 203.931 33.291), _14649_ (VIA12 new at 214.947 39.267), ... and 32 more

That item is the one open row (``signoff/pending``, a tool row), so step 1
reads SIGNOFF OPEN and step 4, whose release bars allow nothing open, reads
SIGNOFF FAIL on it alone. Release 1.3 is therefore not signed off by the
sign-off command; every other check of it passed at the release bars. Drawn M1 of
the 1.3 GDS equals 1.2's by the XOR of step 1. The goals read no cell added,
removed, moved or resized and 41 nets rerouted, the number that the plan
derives. The 1.3 netlist is proved equal to the patched synthesis (equiv)
and matches its RTL (rtl). The LEF abstract and pin table equal 1.0's and the
timing models those in ``views/metal`` (rebuilt, 8 of 8).

The four layouts are those of the development builds byte for byte: the DEF
files and the merged GDS files of 1.0, 1.1, 1.2 and 1.3 equal those of the
working tree, where 1.0 to 1.2 were merged again after the time stamps went
(sha256 of the 1.2 GDS ``7b5a935e``, of the 1.3 GDS ``663a0776``). Every
BGNLIB and BGNSTR record carries zero dates. Before the change the only
bytes that differed between two merges of one DEF were those dates (960 to
1,440 bytes over 240 records), and a geometric XOR of every layer of those
two merges found nothing.

1.2 against 1.3
---------------

Sign-off figures of step 1, the changed nets' slew and load from ``make
metal-nets`` on the same extracted layout (SS), and standard-cell power from
the own power check (SS, sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup, SS: func, mbist, shift (ps)
     - +21.2, +14.3, +292.7
     - +21.2, +14.3, +289.5
   * - hold, FF: func, mbist, shift (ps)
     - +15.2, +15.2, +14.4
     - +15.2, +15.2, +13.9
   * - changed nets: worst slew, SS (limit 320 ps)
     - 
     - 200.0 ps (``_31120_``, write data bit 5, 14 pins); the stray pulse's
       first run 191.2 ps, its repeated runs under 75 ps
   * - changed nets: largest load, SS
     - 
     - 28.1 fF (``net795``, the scan enable, 23 pins); new nets at most
       11.7 fF (``metal_stray``)
   * - spares used by kind
     - none of 559
     - 18: 1 dff, 2 aoi22, 1 oai22, 1 xor2, 3 nand2, 3 nor2, 3 buf, 4 inv
   * - cells added, removed, moved, resized; nets routed again
     - 559, 0, 0, 0; 43
     - 0, 0, 0, 0; 41
   * - scan chains
     - 16, longest 624, chain 1 at 610
     - 16, longest 624, chain 1 at 611
   * - flip-flops behind a clock gate
     - 98.3% of 9,310
     - 98.3% of 9,311 (the new one ungated)
   * - standard-cell power, peak, quarter, idle (mW)
     - 9.149, 3.287 (35.9%), 0.484 (5.3%)
     - 9.151, 3.289 (35.9%), 0.486 (5.3%)
   * - sign-off power, peak window; leakage (mW)
     - 66.282; 1.9482
     - 66.284; 1.9482
   * - IR drop, VDD and VSS
     - 1.996%, 1.815%
     - 1.996%, 1.815%
   * - clock skew (sign-off), largest insertion and spread (own check)
     - 32.2 ps; 424.8 ps, 88.9 ps
     - 32.2 ps; 424.9 ps, 88.9 ps
   * - wire length, vias
     - 388,868 um, 517,376
     - 389,337 um, 517,699

The shift mode's setup falls by 3.2 ps and its hold by 0.5 ps. Both worst
paths are outside the change. The new flip-flop's own shift path, from
rq_rdata[5] into its SI, read +23.1 ps of hold at global route (r19).

Not checked
-----------

The kit has no antenna rules and no LVS deck (not applicable and trace-only,
as before). The frozen M1 item rests on the XOR of drawn M1, which sees the
mask and not the via records. The power check annotates 99.8% of the pins:
the idle spares' pins take the timer's default activity. Mutants 7 and 26
survive in the draw over all modules, so the release reads 28 of 30 and 18
of 20 with the main bench, as r17 did. No drawn mutant fell in the 1.3
logic. The memory timing and power are estimates.

The bench checks the outcome that the interface note states for a stray
response, not a fix of its limits. It injects no stray with SLVERR in
traffic, which would set the flag of the wrong page. It cannot
place a clear of ERROR bit 5 in the exact cycle of a stray, so it sweeps 32
offsets around it and checks bit 5 against bit 2, which takes the same event
on the same edge. The ring access after a core reset is likewise retried
from the reset's release and not pinned to one cycle.

Targets and results
-------------------

The release 1.3 column of the README's targets table in full, moved here
when the README was shortened to the main figures. "As 1.1" and "as 1.2"
name those releases' columns (runs r15 and r17).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - release 1.3
     - source
   * - throughput, incompressible data
     - at most 1,400 cycles a page
     - 1,271 cycles a page
     - bench run workload
   * - core clock, setup, every mode and corner
     - 900 MHz (1.111 ns)
     - func +21.2 ps, mbist +14.3 ps, shift +289.5 ps (SS)
     - sign-off slack
   * - hold, every mode and corner
     - no negative slack
     - func and mbist +15.2 ps, shift +13.9 ps (FF)
     - sign-off slack
   * - SLVT share of cells
     - at most 28%
     - 0.5% (221 of 45,787 functional cells, the 18 spares in use included;
       the 541 idle spare cells apart)
     - own static check
   * - flip-flops behind a clock gate
     - at least 92%
     - 98.3% of 9,311 (the new ERROR.AXI_STRAY flip-flop ungated; the 85 idle
       spare flip-flops apart)
     - own static check
   * - utilization and outline
     - 54% at 1.5:1, fixed at RTL freeze; die area 35,780 to 35,800 um2
     - as 1.2: die 35,792.6 um2; 53.6% covered
     - sign-off goals, own static check
   * - cells
     - 37,668 at synthesis, 45,646 on the layout (plan, Sizing)
     - 46,328 on the layout, as 1.2, of which 18 spares are now in use; the
       patched RTL synthesizes to 37,706
     - sign-off frozen, runs/compare_bytes.rst
   * - ECO: cells added, moved; nets routed again
     - at most 200, none; at most 600 (the ECO's own limits, plan)
     - as 1.1
     - sign-off frozen and goals
   * - spares: cells added; 1.1 cells moved, resized or removed; 1.1 nets
       routed again
     - 559 (the group table), none, none (plan)
     - as 1.2; 18 of the 559 spares in use
     - sign-off frozen and goals
   * - idle and quarter-load power
     - at most 15% and 40% of full load
     - 5.3% and 35.9% (full 9.151 mW)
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
     - largest insertion 424.9 ps, spread 88.9 ps; sign-off skew 32 ps
     - own clock check, sign-off clocks
   * - MBIST on the final netlist
     - passes
     - passes on both netlists, as in 1.2
     - sign-off gatesim
   * - scan
     - chains shift on the final netlist
     - 16 chains, longest 624; chain 1 grows from 610 to 611 stages with the
       new flip-flop; the 85 idle spare flip-flops on no chain
     - own scan check
   * - testbench
     - every run passes
     - 12 of 12 runs of the 1.3 bench, which injects stray responses, on RTL
       and the netlist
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
   * - metal-only change: cells added, moved, resized or removed; nets
       routed again
     - none, fill included; at most 41 (plan)
     - 0, 0, 0, 0; 41
     - sign-off frozen and goals
   * - DRC
     - clean
     - 0
     - sign-off drc
