r27: first release 1.5 layout, a shift-mode hold miss on scan_en
================================================================

The 1.5 sources (d4cd853) through the 1.0 flow at four threads in
``build/power``, with 1.0's pin table, spare groups fixed before the tree and
the head banks' clock gates placed at their pins (``make power-cts``, then
``make power-gds``), and a partial sign-off (``--only
parasitics,slack,corners,electrical,clocks``).

Layout
------

::

   synthesis: cells 37807, worst slack -309.9 (synthesis estimate)
   floorplan: cells and macros 16626.1 um2, core 225.828 x 151.200 um, utilization 48.7%
   floorplan: 462 pins placed from views/plover_spw_pins.csv
   layout: place         worst slack max -80.8  tns -200.4 (global)   worst slack max 71.7  hold 18.6
   place_spares: 43 groups, 559 cells fixed before the clock tree
   place_gates: 8 head bank clock gates at their pins, the farthest 2.37 um away
   layout: cts           worst slack max 4.6    tns 0.0    hold 14.9
   layout: route         worst slack max -49.2 (global route)  -12.7 tns -52.7 (detailed)  hold -17.8
   layout: eco           worst slack max -0.2   tns -0.2   hold 14.8

The gate placement moved the read gate of head bank 0 from 29.9 um to 2.3 um
from its pin, and the other seven from 1.8 to 5.8 um to 2.0 to 2.4 um. The
flow's worst path after the ECO runs from ``u_lz.u_extend.off[1]`` to
``u_lz.u_extend.length[3]`` (-0.2 ps), with its launch clock at 408.6 ps and
its capture clock at 351.0 ps. Sign-off's extraction put it in the clear:
func at SS +11.0 ps, every setup item passed.

The hold miss
-------------

::

   fail hold/shift/SS: -0.003457 ns, scan_en to u_axi_wr.slot_base_q[8]$_SDFFE_PP0P_/SE; 1 of 30105 endpoints miss
   fail hold/shift/TT: -0.008119 ns, same endpoint
   fail hold/shift/FF: -0.011713 ns, same endpoint

Cause: every layout stage reads the functional constraints with the merged
mode's case analysis, which holds ``scan_en`` at 0, so no stage times
``scan_en`` to an SE pin, and hold there is whatever the scan-enable tree
happens to give. In 1.0 to 1.4 it gave enough. The shift mode's constraints
let ``scan_en`` switch with both clocks at 10 ns.

Fix: a stage after the ECO (``flow/shift_hold.tcl``) reads the routed layout
with the shift mode's constraints at both corners. Its first form ran
``repair_timing -hold -hold_margin 15``, which found two endpoints below the
margin and inserted 1,364 hold buffers and resized 333 cells, buffering the
scan-enable tree around the one pin. That was not taken further. The stage
now puts a buffer of its own ahead of each endpoint within 15 ps of hold, one
a round (run r28).
