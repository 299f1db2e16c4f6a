r14: the release 1.1 ECO on the 1.0 database
=============================================

The 1.0 database was rebuilt from commit d741c5f (the flow's figures equal
r12's) and signed off again (SIGNOFF PASS, 31 passed, own checks passing), which
gave the ECO its starting database and sign-off's SS and FF parasitics. The
RTL patch for AXI_ATTR was synthesized on its own copy of the sources
(37,744 cells against 1.0's 37,682, 9,310 registers against 9,296).

Finding the change
------------------

The two synthesis netlists differ in structure far beyond the change: 7,951
of 21,412 register inputs and outputs have other gates behind them, because
the mapper restructures the whole flat design. Simulating both netlists on
shared random values at every register, port and macro output (65,536
vectors) leaves 45 roots that differ: the 14 new registers' data and clock
inputs, ERROR.LOCKED, the two response status bits, read data bits 0 to 6
and the seven AWCACHE and AWPROT outputs. That is what the RTL change
predicts.

First patch and its sign-off
----------------------------

The first patch cut each copied cone wherever a net of the patched netlist
had the same simulated values as a net of the database: 88 gates and 14
registers added, 53 gates swept. At global route, before detailed routing,
the flow read::

   setup +13.7 ps, hold +6.1 ps (1.0: +13.7, +16.5)
   u_regs.axi_attr_q[0] -> u_axi_wr.aw_cache_q[0]  hold +7.4 ps  (FF)

The short paths between the two new banks were the worst hold, so hold
repair got a 20 ps margin and a second pass after legalization. The routed
layout then read setup +12.1 ps and hold +16.1 ps, with no router violation,
and 124 cells added, 53 removed and none moved. Its sign-off failed::

   FAIL  equiv     7 of 9324 registers' next states differ from the synthesised
                   netlist: u_regs.axi_attr_q[0] ... [6]
   FAIL  gatesim   final/test=random: AXI_ATTR written with 44221a79 reads 0000007d
   FAIL  parasitics 47 of 47287 loaded nets have no or partial parasitics
   ERROR power     net u_axi_wr.aw_cache_q\[1\]$_DFF_P_ not found

Two faults. The new registers had been created under names with bare
brackets, while the database keeps every name read from Verilog with escaped
brackets, so the DEF read them as bus bits and their nets as open. And the
cut points were wrong: a write to AXI_ATTR needs an access, a write, address
0x12 and no lock, about one vector in 260,000, so the register's hold path
(the net that keeps its value when no write hits it) had looked equal to an
old net that ignores the write. Fixes: the stage escapes the new names, and a
cut now needs the same gates and leaves behind both nets, which proves them
equal.

Second patch
------------

139 gates and 14 registers, 62 gates swept, and 32 hold and slew buffers from
repair on the changed nets. No tie cell is removed: the seven output buffers
leave tie nets that other constant outputs share. Sign-off's equiv, frozen and
gatesim checks passed on it (24 of 24 gate-simulation runs).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (start)
     - first patch
     - second patch
   * - changed cones, gates copied
     - 
     - 88
     - 139
   * - cells added, removed, moved (sign-off's count)
     - 
     - 124, 53, 0
     - 185, 62, 0
   * - nets routed again (sign-off's count)
     - 
     - 383
     - 482
   * - flow setup, hold at global route (ps; 1.0: the ECO session before the patch)
     - +13.7, +16.5
     - +13.7, +6.1
     - +13.7, +3.4
   * - flow setup, hold routed and extracted (ps)
     - +12.0, +16.9
     - +12.1, +16.1
     - +12.1, +16.3
   * - router violations
     - 0
     - 0
     - 0
   * - equivalence with the patched synthesis
     - 
     - 7 registers differ
     - pass

The global-route figures time the changed nets by estimate and the rest with
the 1.0 sign-off parasitics. ``eco.png`` shows the layout with the added
cells in red and the removed ones in blue (``make eco-picture``): the copied
read multiplexer and decode stand next to u_regs, the seven address-slice
registers between u_regs and the east edge, their output inverters at the
AXI port buffers, and a few repair buffers along changed nets that start at
registers elsewhere.

The whole sign-off of this layout (``make signoff-1.1
SIGNOFF_FLAGS=--record``) ended::

   SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
   PASS  frozen  7 of 7     PASS  goals  6 of 6     PASS  equiv  6 of 6
   PASS scan: 16 chains, 9298 flip-flops shifted, longest 624
   PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.148 mW
   PASS static: gated 98.3%, SLVT 0.5%, utilization 53.4%, 18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 424.8 ps, largest spread 88.9 ps

The own static check first stopped with an attribute error, since it reads
the idle window through the power check, which had just gained the design
description as an argument. With that passed on, it passed as above. All 14
new registers joined chain 2, whose neighbours were nearest to both banks,
so chain 2 grew from 610 to 624 stages and the others kept their lengths.
The release from a clean clone is run r15.
