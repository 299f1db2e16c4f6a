COMPARE_BYTES from the first synthesis
======================================

COMPARE_BYTES sets the width of the four compare lanes and of the extension
step, and the plan allows 4 to 16. It is set from the cell count of the first
synthesis, to come nearest the planned 50,000 cells. Both counts come from
``make synth`` on the RTL at commit 97a93bc, at the slow corner with RVT first.

.. list-table::
   :header-rows: 1

   * - COMPARE_BYTES
     - cells
     - cell and macro area (um2)
     - worst slack at synthesis (ps)
   * - 8
     - 35,520
     - 16,077
     - -241
   * - 16
     - 38,068
     - 16,417
     - -307

Each step of eight bytes adds about 2,500 cells, so the top of the range is
the nearest to 50,000, and the design uses 16. The count stays about 12,000
below the plan's estimate, which rested on an RTL that did not exist yet.
No logic is added to reach a size.

The synthesis slack is not a timing figure. Both worst paths end on a net of
fanout 32 that synthesis leaves unbuffered (920 ps in one full-adder cell of
the transpose read-out), and placement repair buffers it. With 16 compare
bytes the placed design meets the clock at the slow corner (r06).

At 16 the testbench passes every run with exact compressed lengths after the
cases are regenerated for 16, and the dense pages of the workload run finish
1.5 us sooner than at 8, because each extension step covers twice the bytes.
