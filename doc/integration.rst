Plover-SPW integration notes
============================

Plover-SPW is one flat hard block, ``plover_spw``, placed eight times on the
query-offload card's ASIC, once per query pipeline. These notes cover what the
chip team must provide around it and what it must do with it. Ports, registers
and formats are in the interface note (Plover-SPW interface).

Clocks and resets
-----------------

* clk_core runs at 900 MHz and clk_ring at 125 MHz. The two are asynchronous
  to each other, and the block synchronizes everything that crosses.
* Every reset must be held low for at least 16 cycles of its own clock with
  that clock running, because both edges are synchronized and every clock
  gate must see the reset.
* rst_cold_n must be asserted at power-up and whenever the AXI fabric that the
  block writes into is reset. rst_core_n alone resets the writer but lets the
  AXI master finish what the fabric has accepted (the drain), so it must not
  be used while the fabric is itself in reset.
* rst_ring_n resets the ring node only. Writer traffic goes on.

Host procedure
--------------

1. After a core or cold reset, wait for STATUS.INIT to clear (the head table
   clear takes 128 cycles; the column port accepts beats meanwhile).
2. Program SCHEMA, COLTYPE0 to COLTYPE3, BASE_LO, BASE_HI, SLOTS and
   IDLE_LIMIT.
3. Clear the header (at least bytes 12 and 13) of every slot in DRAM, because
   sequence numbers start again at 0 after a reset and an old header cannot be
   told from a new one.
4. Set CTRL.ENABLE.
5. Poll the headers, read each page whose flags bit 0 is set, clear that
   header and advance CONSUMER.
6. At the end of a query, write CTRL.FLUSH and wait for STATUS.FLUSH_DONE.

AXI fabric
----------

The master uses one ID, INCR bursts of up to eight 16-byte beats that never
cross a 128-byte boundary, and at most four bursts outstanding. It holds BREADY high.
A fabric that completes every offered handshake within T cycles bounds the
drain after a core reset to 69 x (T + 1) + 8 cycles.

Scan and test
-------------

scan_en and scan_mode must be tied to 0 in functional use. There are 16
chains (scan_in[k] to scan_out[k]), chain 15 in the clk_ring domain, shifted at
up to 100 MHz with scan_en and scan_mode at 1. MBIST is started and read over
the register ring.

Timing budgets at the pins
--------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - budget outside the block
   * - column stream
     - west edge
     - 720 ps for inputs and for col_ready
   * - AXI4 write
     - east edge
     - 500 ps
   * - ring
     - south edge
     - half the ring period
   * - scan
     - south edge
     - half the shift period

Budgets count from the mean clock arrival at the block's registers. Inputs are
expected to be driven by a cell as strong as BUFx4_ASAP7_75t_R, and outputs
see at most 10 fF.

Power
-----

Supply comes from M9 bumps at a 50 um pitch, VDD and VSS alternating. The
block's grid has M8 and M9 straps for power only, and signals stay on M1 to
M7.
