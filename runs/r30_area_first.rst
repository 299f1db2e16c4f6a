r30: first release 1.6 layout in the smaller outline
====================================================

Release 1.5's sources (build/power/src) through the 1.5 flow at four threads
in ``build/area``, with the derivative's floorplan script and settings
(commit 64e273b): ``make area-place``, ``area-cts``, ``area-route``,
``area-gds``, ``area-views`` and ``make area-path-classes`` beside ``make
power-path-classes`` on the 1.5 databases of r28. Synthesis in the
derivative's folder gave 1.5's netlist byte for byte (37,807 cells).

Layout
------

::

   floorplan: cells and macros 16626.1 um2, core 202.770 x 133.920 um, utilization 61.2%
   floorplan: band 183.520 um wide from 9.410 um, strip 47.760 um tall inside the halos
   floorplan: 159 pins on the W edge from 29.676 to 48.396 um
   floorplan: 222 pins on the E edge from 1.980 to 50.508 um
   floorplan: 81 pins on the S edge from 2.028 to 204.684 um
   spare_sites: 40 groups (20 grid, 16 channel, 4 beside units) for 46098 layout cells
   place_spares: 40 groups, 520 cells fixed before the clock tree
   place_gates: 8 head bank clock gates at their pins, the farthest 2.35 um away
   check_floorplan: core 202.77 x 133.92 um, utilization 65.4%   ... pass

.. list-table::
   :header-rows: 1

   * - stage, worst setup / hold (ps)
     - 1.5 (r27, r28)
     - 1.6 (r30)
   * - global placement, before repair
     - -80.8
     - -93.6
   * - placement
     - +71.7 / +18.6
     - +52.8 / +5.0
   * - clock tree
     - +4.6 / +14.9
     - +8.9 / +14.3
   * - global route
     - -49.2
     - -19.0
   * - detailed route
     - -12.7 / -17.8
     - +2.7 / -5.5
   * - ECO, then the shift-mode hold stage
     - -0.2 / +14.8, then 3 buffers
     - +3.1 / +15.7, then none needed
   * - global-route overflow
     - 25 gcell edges by 25 tracks, all in the band
     - 50 gcell edges by 51 tracks
   * - wire length, vias after detailed routing
     - 392,984 um, 508,123
     - 409,108 um, 519,501
   * - cells after the ECO (no macros or taps), SLVT
     - 46,242, 0.3%
     - 46,550, 0.5%
   * - router violations at the end
     - 0
     - 0

Of the 47 overflowing gcell edges that the congestion report lists, 35 lie in
the band, 3 in the rows above the transpose pair, 1 in the pair's channel, 1
beside the pair and 7 in the strip east of it, each one or two tracks over
with free tracks beside it. Detailed routing ended clean in 11 iterations.

Paths that the placement moves
------------------------------

Worst setup slack by path class (``flow/path_classes.tcl``), at placement
with ideal clocks and on the routed layout with its own parasitics before
the ECO, SS corner, ps:

.. list-table::
   :header-rows: 1

   * - class
     - 1.5 place
     - 1.6 place
     - 1.5 route
     - 1.6 route
   * - column input ports to registers
     - 149.0
     - 161.9
     - 68.1
     - 96.2
   * - column unit to transpose unit
     - 80.3
     - 94.4
     - 17.4
     - 66.3
   * - transpose logic to transpose banks
     - 437.0
     - 450.5
     - 431.3
     - 431.6
   * - transpose unit to row assembler
     - 113.4
     - 176.7
     - 69.8
     - 138.7
   * - row assembler to page buffers
     - 171.0
     - 164.1
     - 76.0
     - 128.3
   * - into the packer
     - 91.0
     - 73.4
     - 11.5
     - 20.8
   * - into the AXI master
     - 103.5
     - 107.0
     - 44.5
     - 75.3
   * - AXI inputs, AXI outputs
     - 255.1, 312.2
     - 255.9, 320.0
     - 207.9, 270.2
     - 202.3, 282.9
   * - compressor
     - 74.1
     - 63.0
     - -12.7
     - +19.5
   * - head banks to chain banks
     - 82.5
     - 52.8
     - 0.6
     - 2.7

Every path class that the outline moves routes with more slack than in 1.5,
since the pin channel of the transpose pair lies under the lane channel of
page-buffer pair 0/1 and the row assembler sits between the two. The
packer's worst path (``u_pack.u_seqq.read_ptr`` to ``u_pack.u_intake.ready_q``)
is the one that loses at placement, by 17.6 ps, and gains 9.3 ps by the
route. The worst routed path of the layout is head bank 0's read data to
chain bank 1's address (+2.7 ps), inside the band, as in 1.5.

The outline was kept as derived, so no second attempt was made. The layout
is ``runs/area.png``.
