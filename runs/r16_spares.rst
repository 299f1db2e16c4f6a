r16: the release 1.2 spare-cell stage on the 1.1 layout
=======================================================

The stage started from the routed 1.1 layout of r15 (``build/eco/final``,
rebuilt bit for bit), in the development tree that became commit 9bcd1d2.
The site script found 51,202 cells without fill in the 1.1 DEF and asked for
43 groups of twelve. The grid and the unit groups gave exactly that: 27 grid
points below the macro band, 12 in the four lane channels and 4 beside the
units. Holding the 47,442 nets of 1.1 as special metal and routing the tie
nets took under 20 seconds for the whole stage on 8 threads.

First site model
----------------

The first query looked only at the M1 pins: a V1 landing on an M2 track with
the plain M2 spacing of 18 nm to 1.1's M2. The router stopped at once::

   [ERROR DRT-0073] No access point for spare_g21_dff_1/CLK (SDFHx1_ASAP7_75t_R).

The pin had a track that the model called free, exactly at minimum spacing
from the wires on both neighbouring tracks, but a landing of that size breaks
M2's minimum area and end-of-line rules. Once that group had moved, the next
round left 63 markers in 18 groups and the round after that 61 (44 shorts,
15 end-of-line, one corner and one metal spacing), until group g13 had no
candidate left. The shorts showed the larger fault. SDFHx1 draws on M2, with
its D, SE and SI pins and four obstruction bars across the cell, and the
query had never looked at them. A flip-flop dropped under a 1.1 M2 wire
shorts to it whatever the router does.

Second site model
-----------------

The query now keeps every M2 shape of the new cell 31 nm (the M2 end-of-line
keep-out) from 1.1's M2 along the track and 18 nm across it, asks each M1 pin
for a landing 37 nm long (the M2 minimum area at its width) with 100 nm of
free track either way, and asks each M2 pin for a free M3 track above it.
Anchors for the candidates go out in rings of 3 um until each group has four.
All 43 groups found four. The stage then read::

   spares: 47442 nets of 1.1 held as fixed metal
   spares: round 0, global route without overflow
   spares: round 0, 4 markers, 2 groups to move
   spares: round 1, global route without overflow
   spares: round 1, 0 markers, 0 groups to move
   spare_splice: 559 spare cells and 43 tie nets added, 2715 fill cells removed
                 and 257 added, 51202 cells of release 1.1 kept in place

Groups g25 (grid) and g39 (beside u_regs) took their second candidate. The
query models the router's access and spacing rules and is not the rules
themselves, so the stage's own route with the 1.1 wiring held is the check.
The tie nets have 371 um of wire, on M2 to M6. The splice copied every 1.1 net
from the 1.1 DEF, and the session that read the spliced layout back passed
the layout tool's placement, power-grid and routing checks.

First sign-off
--------------

The first run of ``signoff/plover_spw_spares.toml`` passed equivalence with
1.1's synthesis, structure, placement, routing, drc, lvs, timing, ir, bench,
gatesim and mutants, and failed four items::

   FAIL  rebuilt  views/plover_spw.lef: differs from build/spares/views/plover_spw.lef
                  views/eco/plover_spw_{func,mbist,shift}_ss.lib: 1 entries differ
   FAIL  frozen   1 frozen.except names that match no change: FILLER*
   FAIL  goals    nets_rerouted: 43 (at most 0)
   ERROR record   runs/signoff.csv has no row for plover_spw-spares

* The LEF abstract had VDD and VSS ahead of the signal pins, because a
  database read from DEF keeps the pins in the DEF's order. The abstract
  writer now puts supply pins last whatever the order, and 1.0's and 1.1's
  rebuilt abstracts are unchanged by it.
* The timing models give the block's cell area, 74.6 um2 more with the
  spares, and their tables moved by about 0.01 ps. They are committed apart
  in ``views/spares``.
* The frozen check counts no fill cell under any kept item, so the FILLER
  pattern left the except list. Netlist and logic could be kept with the
  spares excepted (559 and 86 changes allowed).
* The check counts each new tie net as rerouted. The goal is bounded at 43,
  their number, and not at 0. That no 1.1 net changed rests on the splice,
  which copies every 1.1 net from the 1.1 DEF and stops otherwise, and on
  the count being exactly the tie nets' number.

The own checks passed on the 1.2 netlist: scan 16 chains, 9,298 flip-flops
shifted, longest 624, with the 86 spare flip-flops on no chain; power idle
5.3% and quarter 35.9% of 9.149 mW; static 98.3% gated of 9,310 and 0.5%
SLVT of 45,769 functional cells, with 559 idle spares apart, utilization
53.6%; clocks 424.8 ps largest insertion, 88.9 ps spread.

1.1 against 1.2
---------------

Sign-off figures of the r15 1.1 run and the first 1.2 run:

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
   * - placed cells, cell area
     - 45,769, 7,105.1 um2
     - 46,328, 7,179.7 um2
   * - utilization (sign-off)
     - 53.35%
     - 53.57%
   * - power, of which leakage (mW)
     - 66.281, 1.9475
     - 66.282, 1.9482
   * - IR drop, VDD
     - 1.996%
     - 1.996%
   * - wire length, vias
     - 388,497 um, 514,839
     - 388,868 um, 517,376
   * - clock skew (sign-off)
     - 32.2 ps
     - 32.2 ps

Second sign-off
---------------

With the fixes, ``make signoff SIGNOFF_FLAGS=--record`` in the development
tree signed off all three releases, each with the own checks passing::

   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
   PASS static: gated 98.3%, SLVT 0.5% (559 idle spares apart), utilization 53.6%, ...

The 1.0 and 1.1 rows of ``runs/signoff.csv`` came out unchanged, and the 1.2
rows were written for the first time. A second ``make signoff-1.2`` started
by hand alongside it shared its sign-off folder, which the other run emptied,
so that run's clock check found no parasitics and failed. It is not counted.

In these development runs sign-off set mutant 26 aside by rule, since it
changes only a RAM's idle pins, unused reads or scan mode, and drew another,
which the bench caught, so they read 29 of 30. The set-aside analysis does
not always finish on this design, and a release counts 26 as a survivor
(r15, r17).
