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
