r08: router markers at the memory pin edges
============================================

r05 left 1,452 router markers, 1,419 of them at the pin edges of the head
banks, and the router stopped on two errors about density rules. Both are
closed here, and the routed design of r07 has no marker.

Head banks
----------

The signal pins of fakeregfile_128x64 are M4 squares of 24 nm on the macro
edge, 0.144 um apart. The macro's M4 supply bars start 48 nm inside the edge,
one every 0.384 um, and its M4 obstruction only starts at 0.1 um, so a strip of
M4 along the edge is left open. The router entered most pins with a via from
M5. A 24 nm square has 0.0006 um2 against the 0.002 um2 of the M4 area rule,
so each via got an M4 patch, and the patch ran into that strip, next to the
bars. The markers name the pin nets against VDD, VSS and the macro::

   violation type: Corner Spacing
   	srcs: net:_09293_ net:VDD
   	bbox = (89.7920, 86.5200) - (89.7970, 86.5440) on Layer M4
   violation type: Metal Spacing
   	srcs: net:_09291_ inst:u_lz.u_head1.u_mem
   	bbox = (89.7400, 86.2080) - (89.7970, 86.2320) on Layer M4
   violation type: Short
   	srcs: net:_09309_ net:_09310_
   	bbox = (89.8080, 88.7570) - (89.8320, 88.8350) on Layer M5

The shorts are M5 wires that come down onto neighbouring pins in the same
column. The 256-word memories have pins twice as far apart and an obstruction
that covers the whole macro, so they show none of this.

While wires are routed, every macro whose signal pins stand closer than
0.2 um now gets an M5 blockage over its pin edge, from 0.2 um inside to 0.3 um
outside (``flow/pin_edges.tcl``). The pins are then entered on M4 from the
channel, where the wire itself meets the area rule. The blockages are removed
before the database is written, and the ECO sets them again for its own
route.

Stacked banks
-------------

With the head banks clean, three markers were left, each at the lowest pin
(``rd_out[0]``) of the upper bank of a stacked pair of 256-word memories::

   violation type: Metal Spacing
   	srcs: net:_08971_ inst:u_lz.u_chain1.u_mem
   	bbox = (182.6560, 111.3600) - (182.6800, 111.4080) on Layer M4

That pin stands 48 nm above the bank's lower edge, and the bank below
abutted it with an M4 obstruction over its whole face. A wide shape needs
72 nm, so the pin could not be reached. The lower bank of each stacked pair of
256-word memories now stands two M4 tracks (0.096 um) lower. The floorplan
check allows the macro band to reach 0.2 um below the tallest macro for
this.

Density rules
-------------

The two errors were::

   [ERROR DRT-9890] No step holds MINIMUMDENSITY (M5 Pad). See report_lef_rules.
   [ERROR DRT-9890] No step holds MAXIMUMDENSITY (M5 Pad). See report_lef_rules.

The technology LEF sets a metal density of 15 to 90% in 20 um windows on M5
and 20 to 80% in 100 um windows on Pad. These are rules for metal fill and a
density deck, and ``report_lef_rules`` shows that neither the router nor the
grid generator holds them. No router option takes them out of the router's
view. The Makefile therefore makes a run-time copy of the kit's technology LEF
without the four density statements (``build/kit``), and the layout reads that
copy. The DEF and the GDS do not change by it.

Density is then unchecked. Measured on the final GDS, M5 covers 3 to 26% of
each 20 um window, and 246 of 294 windows lie below 15%, so the M5 rule needs
metal fill. Sign-off runs the density rules only when asked to.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - router markers
     - router errors
   * - r05, first routing
     - 1,452
     - 2
   * - M5 blockage at the head banks (on r04)
     - 3
     - 2
   * - r08, with the stacking gap and the LEF copy
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - global route
     - -27.9
     - -79.8
     - -9.1
     - -4.3
   * - detailed route, extracted
     - 21.0
     - 0.0
     - -15.5
     - -2.6

Global routing ends with 37 gcell edges over the adjusted capacity by 38
tracks in all, each with free tracks left. Detailed routing takes 22 s on 8
threads. Setup comes out 49 ps better after detailed routing than at global
route, and hold 6 ps worse at SS, which the ECO stage repairs (r09).
