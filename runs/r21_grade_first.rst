r21: the 1 GHz grade's first layout
===================================

The first layout of the speed grade (plan, section Release 1.4 speed grade):
the 1.3 sources synthesized at 1.0 ns and laid out by the 1.0 flow of commit
a0d0b3d, with spare groups before the tree, 6 threads, no settings file
(flip-flop and clock-gate threshold voltage left to repair, hold repair as in
1.0, pins by the pin placer). It was run on a build machine that was replaced
before the release; its logs went with it, and the figures here are those
copied from them at the time.

Results
-------

* Synthesis: 37,995 cells, the clock of 1000 ps missed by 18 ps by the
  layout estimate.
* Layout, after the last repair: setup -1.2 ps.
* Sign-off slack (``--only slack``): setup -4.3 ps, from ``col_bytes[0]`` to
  ``u_col_in.b_beat[149]``, with three hold buffers of about 90 ps in all on
  it; hold +14.0 ps. 5,116 hold buffers in the layout.
* SLVT 9.2% of cells. Repair had made some flip-flops and clock gates LVT.
* Own power check at the 0.999 ns bench clock: full load 10.918 mW, quarter
  36.4%, idle 6.3%.

Decided
-------

* Flip-flops and clock gates held to RVT (the plan's rule for sequential
  cells), tried in r22.
* Hold repair keeps setup margin, so that it pads no column input into a
  setup miss, tried in r22.
