r13: release 1.0
================

Commit 4aea4b0 (RTL 627abd1, frozen), cloned fresh with an empty build
folder. Three steps ran one after the other, with 8 threads:

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis to the GDS, the views,
   ``signoff run`` in func, shift and mbist at SS, TT and FF, and the own
   checks. 28 minutes.
2. ``make handoff``: every hand-off view into ``build/handoff/``, from the
   signed-off database of step 1 without a second sign-off, since the stamp
   of its inputs matched. 6 minutes.
3. ``signoff run signoff/plover_spw.toml --release``: the release bars, with
   nothing open. 18 minutes.

The layout is the same as r12's, bit for bit, and ``runs/signoff.csv`` came
out of step 1 unchanged.

Results
-------

::

   step 1   SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
            PASS  rebuilt      8 of 8 items passed
            PASS scan: 16 chains, 9284 flip-flops shifted, longest 610
            PASS reset_x: 6 control outputs known from R+3, zero and random inputs
            PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.145 mW
            PASS static: gated 98.3%, SLVT 0.5%, utilization 53.3%, 18 of 18 SRAM enables low when idle
            PASS clocks: largest insertion 416.2 ps, largest spread 80.3 ps
   step 2   handoff_readme: 21 files listed in build/handoff/README.txt
   step 3   SIGNOFF PASS plover_spw: 31 passed; not applicable: frozen, antenna, levels
            PASS  gatesim      24 of 24 items passed
            PASS  mutants      2 of 2 items passed
            PASS  record       22 of 22 items passed

The committed views (LEF, six timing models, pin table) equal the ones built
in the release (rebuilt, 8 of 8). Every bench run passes on the synthesized
and on the final netlist from three random starts and from all ones, the
mbist run among them: MBIST passes on clean memories, and reports the stuck
bit planted in transpose bank 0's model as exactly that memory.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
   * - setup, SS: func, mbist, shift
     - +21.1, +14.3, +321.4 ps
   * - hold, FF: func, mbist, shift
     - +16.5, +16.5, +14.2 ps
   * - IR drop, VDD and VSS, at peak-window power
     - 2.00% (12.58 mV, u_lz.u_head0.u_mem), 1.81% (11.43 mV,
       u_transpose.u_bank0.u_mem), limit 2.4%
   * - power, peak window (sign-off)
     - 66.28 mW, of which 57.12 mW is the memories' estimate
   * - standard-cell power by window, SS (hand-off report)
     - peak 9.145 mW, quarter 3.284 mW (35.9%), idle 0.482 mW (5.3%)
   * - cells, die area
     - 37,668 at synthesis, 45,646 on the layout; 35,792.6 um2
   * - coverage, lines and branches (main bench)
     - 99.7%, 99.1%
   * - mutants, all and control (main bench, as a release judges)
     - 28 of 30 (93.3%), 18 of 20 (90.0%)

At a release the gate-probe bench does not count, so mutant 96 survives there
as well as 7, 26 and 97 (see r12).

Not checked
-----------

* Memory timing and power rest on the kit's typical view and on estimates.
* Antennas (no rules in the kit), device-level LVS (no deck) and metal
  density (the block is delivered without fill, ``make density``).
* The timing models carry no OCV derate.
