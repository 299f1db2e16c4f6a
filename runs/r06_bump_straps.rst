r06: COMPARE_BYTES at 16, M9 under the bumps
============================================

This run takes the RTL with COMPARE_BYTES at 16 through the whole CI flow from
an empty build folder. Synthesis gives 38,173 cells (9,290 registers) and
16,416 um2 with the macros. The outline stays at 224.262 x 151.200 um, since
the macro band still sets the width, and utilization is 49.1% of the
synthesized design and 52.4% once placed.

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - after global placement
     - 18.1
     - 0.0
     - 
   * - after detailed placement and repair
     - 58.1
     - 0.0
     - 25.5

The placed design has 40,846 cells and 6,651 um2, with 88.8% RVT, 10.6% LVT
and 0.6% SLVT. 9,278 scan flip-flops form 15 core chains of 602 to 610 and a
ring chain of 136. Equivalence and the early sign-off run pass. The whole
``make ci-flow`` took 5 min 47 s on 8 threads, of which the early sign-off
run took about four.

M9 straps
---------

The floorplan check now holds the M9 straps to the bump sites (25 + 50 i um
from the die origin, VDD in even columns). On the grid of the earlier runs it failed
at all 15 sites::

   check_floorplan: FAIL no VDD strap on M9 under the bump at (25.0, 25.0)
   check_floorplan: FAIL no VSS strap on M9 under the bump at (75.0, 25.0)

The straps stood 0.8 um west of the bump columns, because the stripe offset
counts to the strap's centre and not its edge, and the grid started with VSS.
The offset is now the bump column less the core origin, and the stripes start
with VDD::

   check_floorplan: 15 bump sites on M9 straps of their nets

.. list-table::
   :header-rows: 1

   * - M9 strap centres (um)
     - before
     - after
   * - VDD
     - 74.2, 174.2
     - 25, 125, 225
   * - VSS
     - 24.2, 124.2, 224.2
     - 75, 175
