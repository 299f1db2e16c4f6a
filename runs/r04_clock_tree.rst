r04: clock tree
===============

The clock tree stage (``make cts``) was run on the placement of the current
flow, to see whether the placed design holds its slack once the clocks are
real. It builds the tree from RVT buffers (BUFx4 to BUFx12), prices the clock
wires as M5, reads the constraints again with ``clock_tree_built`` set so that
the port budgets count from the mean register arrival, and repairs setup and
then hold at SS.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - leaf buffers
     - latency (ps)
     - skew (ps)
   * - clk_core
     - 8,847
     - 417
     - 363.6 to 409.0
     - 45.3
   * - clk_ring
     - 141
     - 5
     - 90.8 to 92.3
     - 1.5

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - after detailed placement (ideal clocks)
     - 48.3
     - 0.0
     - 20.1
   * - after the tree, before repair
     - 9.1
     - 
     - 
   * - after setup and hold repair
     - 39.0
     - 0.0
     - 13.8

Hold repair added 276 buffers for 337 endpoints::

   [INFO RSZ-0046] Found 337 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 276 hold buffers.

The first attempt stopped at the stage's own check, because with reference
pins on the port delays the timer lists an input that drives nothing as an
unconstrained endpoint::

   [ERROR STA-9764] check_setup: 4 unconstrained endpoint(s), first axi_bid[0].

axi_bid is not read by the RTL, since every burst uses ID 0. Its delay now
counts from the clock edge in every mode. The whole sign-off run can meet the
same fault on any input that the RTL leaves unread.

Hold was repaired at SS only. The fast corner, the memories' clock pins on
the register tree and a bound on the tree's skew are not done yet.
