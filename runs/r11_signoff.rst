r11: fixed outline, whole sign-off from ``make signoff``, recorded
===================================================================

RTL 627abd1 (frozen), flow and constraints of 22e0fe0: the fixed outline of
the plan's Floorplan section (core 225.828 x 151.200 um, die 230.148 x
155.520 um), the merged timing mode, three M9 straps of 1.9 um under each bump
pad, and sign-off power sources generated from this run's DEF. The build
folder started empty but for the synthesis, which the content stamps kept.

``make signoff SIGNOFF_FLAGS=--record`` ran the layout from the floorplan to
the GDS, then ``signoff run`` in func, shift and mbist at SS, TT and FF, then
the project's own checks on the final netlist with the sign-off parasitics.

Flow
----

.. list-table::
   :header-rows: 1

   * - point
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - placement
     - 55.4
     - 0.0
     - 20.2
   * - clock tree and repair
     - 1.0
     - 0.0
     - 14.8
   * - global route
     - -78.7
     - 
     - 
   * - detailed route, extracted
     - 13.1
     - 0.0
     - -19.6
   * - ECO, extracted
     - 12.0
     - 0.0
     - 16.9

Global placement ended at an overflow of 0.0996, global routing with 7 gcell
edges over their adjusted capacity, and detailed routing and the ECO with no
router marker.

Sign-off
--------

::

   SIGNOFF PASS plover_spw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        54 of 54 items passed, 1055 s
   PASS  ir           2 of 2 items passed, 1633 s
   PASS  drc          3 of 3 items passed, 1868 s
   PASS  mutants      2 of 2 items passed, 1996 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

``record`` is not applicable in the recording run itself; ``runs/signoff.csv``
holds its 20 figures and is committed with this record.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup (ps)
     - worst hold (ps)
   * - func
     - +21.1 at SS, u_lz.u_head0.u_mem/rdata_out[3] to u_lz.u_chain1.u_mem/addr_in[7]
     - +16.5 at FF, a scan input in u_pack.u_seqq
   * - shift
     - +321.4 at SS, u_ring.rq_addr[6] to u_regs.rq_rdata[6]
     - +16.5 at FF, the same path
   * - mbist
     - +14.3 at SS, u_lz.u_head0.u_mem/rdata_out[0] to u_lz.u_chain2.u_cg.u_icg/ENA
     - +16.5 at FF, the same path

.. list-table::
   :header-rows: 1

   * - figure
     - r11
   * - IR drop, VDD and VSS, at peak-window power
     - 2.00% (12.6 mV, at u_lz.u_head0.u_mem) and 1.81% (11.4 mV), limit 2.4%
   * - power in the peak window
     - 66.28 mW, 57.12 mW of it in the memories (Liberty and macro_mw), 2.11 mW clock
   * - clock skew, latency, slew, port skew
     - 21 ps, 376 ps, 33.8 ps, 9 ps
   * - cells, cell area (besides taps and macros)
     - 45,646, 7,091.3 um2; 37,668 at synthesis
   * - utilization (cells, taps, macros over the core)
     - 53.3%
   * - wire length, vias
     - 385,709 um, 512,735
   * - coverage, lines and branches
     - 99.7%, 99.1%
   * - mutants, all and control
     - 86.7% (26 of 30, one more proved equivalent), 90.0% (18 of 20)

Own checks
----------

From ``make checks``, which ``make signoff`` runs after the sign-off tool::

   PASS scan: 16 chains, 9284 flip-flops shifted, longest 610
   PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.145 mW
   PASS static: gated 98.3%, SLVT 0.5%, utilization 53.3%, 18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 416.2 ps, largest spread 80.3 ps

Standard-cell power at SS with the sign-off SPEF (mW; the memories' column is
their Liberty power, outside the ratios)::

   window      from ns      to ns  cells mW    clock      seq     comb     leak   macros
   idle       2218.667   6662.667    0.4827   0.2857   0.0758   0.1212   0.1670   1.8046
   quarter    1808.383  20891.244    3.2844   0.8657   1.1917   1.2270   0.1468  13.8421
   full      10024.553  16392.805    9.1449   2.1240   3.5580   3.4629   0.1417  26.6039

Quarter load was 43.4% of full on the first routed layout (RTL a6b394d,
before 627abd1); closing the unit gates while a unit waits, and gating
the column skid entries and the idle timer, brought it to 35.9%.

Clock trees, extracted::

   clock     corner  sinks   min ps   max ps  mean ps spread ps
   clk_core  SS       9169    335.9    416.2    375.9      80.3
   clk_ring  SS        141    104.8    122.5    113.4      17.8
   clk_core  FF       9169    175.3    223.7    199.3      48.4
   clk_ring  FF        141     55.0     64.6     59.7       9.6

The floorplan check now holds the fixed outline. On the placed DEF of r10
(core 224.262 um wide) it fails as it should::

   check_floorplan: FAIL core 224.262 x 151.200 um is not the fixed outline of 225.828 x 151.200 um
   check_floorplan: FAIL die 228.582 x 155.520 um does not hold the core with 2.16 um margins

``route.png`` and ``place.png`` show this run.
