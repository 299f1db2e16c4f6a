r01: first outline
==================

This is the first run of the committed RTL (``rtl/files.f``, COMPARE_BYTES at
its default of 8) through synthesis, floorplan, power grid and placement.

Outline
-------

The outline is a 1.5:1 core at 54% utilization of the synthesized design:

* Synthesis gives 35,520 cells (8,970 registers). Cells and macros cover
  16,300 um2 by their LEF sizes, of which the macros take 10,955 um2.
* At 54% this asks for a core of 30,185 um2, so 212.8 x 141.9 um at 1.5:1.
* The macro band needs 212.24 um from west to east: seven 256-word memories
  of 16.72 um, two register files of 8.36 um, the 12 um channel east of the
  transpose banks, four lane channels of 15 um and three back-to-back gaps of
  2.16 um. 12 um stay free east of the chain banks for the AXI side, so the
  core must be at least 224.24 um wide.
* The core therefore grows at the same aspect ratio to 224.262 x 151.200 um
  (a whole number of sites, and a height in steps of 2.16 um so that every
  macro top edge sits on the M4 track grid). The die adds 2.16 um on each
  side, 228.582 x 155.520 um.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 224.262 x 151.200 um (33,909 um2)
   * - utilization of the synthesized design
     - 48.1%
   * - utilization after placement (cells, taps and macros)
     - 51.1%

The plan sized the core at 228 x 152 um for 7,800 um2 of cells after scan,
clock tree and repair. The placed cells cover 6,205 um2, so the clock tree
and the repair after routing have about 1,600 um2 before that figure is
reached. The outline is not frozen yet.

Placement
---------

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - after global placement
     - -9.9
     - -9.9
     - 
   * - after detailed placement and repair
     - 38.4
     - 0.0
     - 12.9

The one endpoint that missed after global placement is a chain bank address,
which the plan names as the head and chain forwarding loop::

   u_lz.u_chain3.u_mem/addr_in[6] (fakeram_256x64) 1031.00 1040.92   -9.92 (VIOLATED)

Repair closed it with 29 buffers and 3 resized cells. The placed design has
37,910 cells and 6,205 um2, of which 86.3% of the cells are RVT, 7.7% LVT
and 6.0% SLVT. All 8,958 flip-flops outside the synchronizers are scan
flip-flops, in 15 core chains of 576 to 589 and a ring chain of 136. The
equivalence check proves the placed netlist equal to the RTL with scan_en
held at 0, and the early sign-off run passes its constraint and tap checks in
the func, shift and mbist modes.

Observations
------------

* The placer leaves the south third of the core nearly empty at the target
  density of 0.70, and the lane channel of page-buffer pair 0/1 holds only
  553 cells against 2,754 in the channel of pair 2/3. Synthesis flattens the
  compare lanes into unnamed cells, so a region that draws them into their
  channel needs the lane module kept.
* Timing here has ideal clocks. Hold at the fast corner, the clock tree and
  routing were not run for this record.
