r19: the release 1.3 metal-only stage and its first sign-off
============================================================

Development runs of the metal-only change on the 1.2 layout (plan, section
Release 1.3 metal-only fix), from the 1.2 database of r17 in the working
tree, at 8 threads.

Plan
----

``make metal-plan`` found every net of the change by its function and chose
18 spares. The plan script's counts::

   metal_plan: 18 spares, 62 pin moves, 18 new nets, 6 tie nets, 40 nets to route, 1 removed

The reused nets are those that the plan section names (``_14628_`` for
count-is-zero, ``_14649_`` for not-cold, ``_35770_`` for the ERROR write
strobe, ``eco_net_35446`` and ``_35365_`` for the inverted ERROR and ID
decodes, ``net2549`` for the core reset, ``_31120_`` for write data bit 5,
``clknet_leaf_27_clk_core`` for the clock leaf). The count logic took groups
g17 and g16, which stand nearer the count registers than g40, and the three
repeaters took the idle buffers of g15, g05 and g04.

Global route
------------

The changed nets routed globally without overflow. Their readings, with the
held nets' 1.2 parasitics (``metal.global_route.*.rpt``):

.. list-table::
   :header-rows: 1

   * - reading
     - worst
     - where
   * - setup through the changed nets, SS
     - +99.6 ps
     - beat_off_q[1] to outstanding_q[2], through the count's AOI22 and INV
   * - hold through the changed nets, FF
     - +23.1 ps
     - rq_rdata[5] to the new flip-flop's SI (shift path)
   * - slew
     - 198.9 ps of 320
     - ``_31120_`` (write data bit 5, 14 pins); the stray pulse's first run
       (``metal_stray``, NOR2x1) 192.6 ps
   * - load
     - 31.7 fF
     - ``net795``, the synchronizer's scan enable (23 pins)
   * - slew or load limits broken
     - none
     -

No fix was needed, so no further spare was taken.

These readings time the changed nets by estimate and the held nets with
1.2's parasitics, in a session whose held wiring is special metal, so the
sign-off of the extracted layout is the real check. The FF library gives its
XOR and XNOR cells no arc from A to Y, so the session's own hold at FF skips
bit 0 of the count through the XOR spare, and only sign-off times it.

What failed on the way
----------------------

* The first stage was one session that read timing at global route and then
  routed in detail. The layout tool ends such a session as not checked for
  setup, since its wires changed after the last timing. Timing at global
  route and the detailed route are now two sessions; the second makes the
  same global route again from the same held wiring.
* The first timing session read the constraints without ``clock_tree_built``,
  so the port budgets counted from an ideal clock and the session read
  -242 ps of setup at an output. With the tree's budgets it reads +12.1 ps
  setup and +16.3 ps hold for the whole block, 1.2's own figures.
* A session with the held nets' parasitics missing timed the clock tree with
  no wires (-49.5 ps). The held nets' parasitics now come from the 1.2
  extraction with the changed nets left out (``scripts/spef_without.py``).
* The stage's DEF lists the held nets in NETS too, with their wiring in
  SPECIALNETS, so the splice takes only the planned nets from it and stops
  if any other net there carries wiring.

Result
------

The detailed route ended without a marker. The splice replaced 22 nets,
added 18 and removed 1, and kept all 544,396 components of 1.2 as they
were. The extraction session reads +12.1 ps setup and +16.3 ps hold.

The first sign-off run (``make signoff-1.3``) failed on three checks:

* frozen, layer/M1: 37 changes, each a VIA12 of a changed net on an M1 pin.
  The via's M1 enclosure (18 x 22 nm) lies within the pins' 18 nm strips,
  and a geometric XOR of drawn M1 (19/0) between the 1.2 and 1.3 GDS finds
  nothing (``make metal-m1``). The same XOR between the 1.1 and 1.2 GDS
  finds 7,055 polygons, where the spares' cells were added. The item stands
  in ``signoff/pending`` as a tool row.
* rebuilt: the timing models' largest transition moved by 0.001 ps, which
  renumbers their table templates. They have 1.2's arcs and are committed in
  ``views/metal``.
* record: ``runs/signoff.csv`` had no row for the new configuration.

Every other check passed, equivalence with the patched synthesis among them.
The frozen check reads 0 cells added, moved, resized or removed and 41 nets
rerouted, the planned number. Mutants: 93.3% of all and 90.0% of control
logic with the main bench, survivors 7 and 26 as in 1.2.
