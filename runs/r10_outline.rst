r10: centred M9 straps and the area for the fixed outline
=========================================================

RTL 627abd1, flow of 22e0fe0 before the outline was fixed (core 224.262 x
151.200 um). r09's straps stood 0.95 um west of the bump columns, since the
grid generator's offset places a strap's centre line, not its west edge. Here
the offsets name the centres. The generator also refuses a strap whose offset
and width together pass the core's east edge (PDN-0185), so the column at
225 um kept only its strap at 219 um on this core.

Layout to the ECO stage, no sign-off run:

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - placement
     - 48.4
     - 0.0
     - 26.4
   * - clock tree and repair
     - 3.8
     - 0.0
     - 13.3
   * - global route
     - -52.0
     - 
     - 
   * - detailed route, extracted
     - -4.7
     - -4.7
     - -25.6
   * - ECO, extracted
     - 0.4
     - 0.0
     - 15.3

The routed layout holds 18,352.3 um2 of cells, taps and macros (54.12% of the
core), with 46,786 cells of 7,242.9 um2 besides taps and macros. This area
sets the fixed outline of the plan's Floorplan section: 33,986 um2 at 54%,
225.78 x 150.52 um at 1.5 : 1, rounded to a core of 225.828 x 151.200 um.

Global routing ended with 22 gcell edges over their adjusted capacity, and the
detailed router with no marker.
