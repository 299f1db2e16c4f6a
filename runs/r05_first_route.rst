r05: first routing
==================

Routing (``make route``) was run once on r04 to find what stands in the way.
Global routing passes with 19 gcell edges over the adjusted capacity, and
setup and hold hold at global route (22.7 and 2.4 ps). Detailed routing does
not close::

   Violations left: 714 Metal Spacing on M4, 210 Lef58SpacingEndOfLine on M4,
   204 Lef58EolKeepOut on M4, 156 Short on M4, 107 Corner Spacing on M4, 23 DeadEnd,
   15 Short on M5, 6 Lef58EolKeepOut on M5.

Of the 1,452 markers, 864 lie at x = 89 um and 555 at x = 104 um, which are
the pin edges of the head banks (fakeregfile_128x64, u_lz/u_head0 to
u_head3). They pair signal wires with the memory's own M4 supply bars, which
end 48 nm from the pin edge while the 210 signal pins stand 0.16 um apart.
The 256-word memories, whose pins stand about twice as far apart, show almost none.

The run also stops on two errors of the router about density rules of the
technology LEF that it cannot hold (DRT-9890, M5 and Pad), so the stage ends
non-zero even before its markers are counted. Both faults are open.
