r07: clock tree at two corners
==============================

From the clock tree on, the layout stages now load the FF libraries beside the
SS ones. Setup is repaired at SS, and hold at both corners with a margin of
15 ps. The memories have a single view, which is read at the fast corner too,
under a second library name (``build/kit``). The tree is built from RVT
buffers with a skew bound of 30 ps, clock wires are priced as M5, and the port
budgets are read again behind the tree before any repair.

Memory clock pins
-----------------

The first try took the 18 memory clock pins off their nets while the tree was
built and put them back afterwards, so that no tree of their own would clock
the memories ahead of the registers. Every memory sits behind its own ICG in
its wrapper, and that gate also clocks the wrapper's two compare flip-flops.
With the pins off, the tree builder saw only those two flip-flops behind the
gate, kept it an ICGx1 and left it where the placer had put it::

   281.5  711.1 ^ u_lz.u_head2.u_cg.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    74.8  786.0 ^ u_lz.u_head2.u_mem/rclk (fakeregfile_128x64)

Moving the gates and their flip-flops beside the clock pins before the tree
and making them ICGx4 afterwards cut the gate to 88 ps, but the memories still
came 90 to 130 ps after the registers. Left on the tree as sinks behind their
gates, they come 25 to 65 ps after the registers, and hold is less short, so
the flow keeps them there. The figures are before any repair, on the same
placement.

.. list-table::
   :header-rows: 1

   * - memory clock pins
     - register latency (ps)
     - latest memory (ps)
     - WNS (ps)
     - hold WNS (ps)
   * - off during the tree
     - 424 to 448
     - 786
     - -235.1
     - -350.0
   * - off, gates moved and resized
     - 444 to 465
     - 560
     - -18.7
     - -87.2
   * - on the tree (kept)
     - 448 to 472
     - 496 to 538
     - -31.3
     - -53.9

Scan enable
-----------

The clock tree stage now checks that scan_en reaches its sinks through
buffers alone. It found the port wired straight to
``u_ring.ring_out_sop`` beside its first buffer, because ``buffer_ports``
passes over inputs under case analysis. Placement now puts a BUFx4 on scan_en
and scan_mode by hand. The tree has 379 buffers in 17 levels for 9,593 sinks,
with at most 83 loads on one net and no slew or load violation.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - after placement
     - after the tree and repair
   * - WNS at SS (ps)
     - 62.1
     - 10.4
   * - TNS at SS (ps)
     - 0.0
     - 0.0
   * - hold WNS at SS (ps)
     - 20.6
     - 32.5
   * - hold WNS at FF (ps)
     - 
     - 15.0
   * - cells
     - 40,892
     - 44,451
   * - cell area (um2)
     - 6,652.7
     - 6,908.1
   * - RVT / LVT / SLVT (%)
     - 84.9 / 14.5 / 0.6
     - 86.2 / 6.2 / 7.6

Before repair, the tree missed by 67.8 ps, and the repair without SLVT left
one endpoint 2.2 ps short::

   [INFO LPN-0116] The worst path runs from rst_core_n to u_clk_ctrl.u_core_sync.stage1_q$_DFF_P_/D,
   with slack -2.160.

That is the core reset pin. Its input delay of 556 ps counts from the mean
register arrival (about 460 ps), while its bound of one period ignores clock
latency, so the tree's latency comes off the path's budget. The second round
with SLVT closed it, but swapped 14,893 cells to SLVT across the design. The
SLVT share of 7.6% is the price of a constraint that charges the tree to one
reset input, and it is open.

Hold repair at both corners found 2,398 endpoints short by up to 58 ps, nearly
all of them scan inputs at FF, and inserted 2,631 buffers (1.1% of the cell
area). Placement at SS alone had shown none of them.
