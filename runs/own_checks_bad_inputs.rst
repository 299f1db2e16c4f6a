The own checks on bad inputs
============================

Each of the project's own checks was run on one bad input made from the final
netlist or layout of r11, with one change, by the same command line that
``make checks`` uses. Every run ended non-zero. The bad inputs are not kept:
each is one ``sed`` line on ``build/final/final.v``, given here.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - scan shift (``check_scan.py``)
     - the scan input of one flip-flop of chain 1 tied to 0
       (``.SI(net8765)`` made ``.SI(1'b0)``)
     - ``FAIL scan: 2 problems``: after 357 flip-flops chain 1 reaches
       nothing, and its pattern never appears at scan_out
   * - reset X (``check_reset_x.py``)
     - the col_ready output buffer fed by ``1'bx``
     - ``FAIL reset_x: 2 problems``: col_ready unknown in 3003 of 3003
       cycles from R+3, with zero and with random inputs
   * - static shares (``check_static.py``)
     - the chip enable of ``u_lz.u_chain0.u_mem`` tied to ``1'b1``
     - ``FAIL static: 1 problems``: no activity recorded for the enable's
       net. The check fails because that enable cannot be read, not because
       it reads it high; the high-enable branch itself was not driven by
       this input.
   * - clock trees (``check_clocks.py``)
     - the placed layout, before the clock tree (``CHECK_STAGE=place``)
     - ``FAIL clocks: 4 problems``: at each corner the clk_core port drives
       39 pins and the clk_ring port 141, so no tree is built
   * - power ratios (``check_power.py``)
     - no planted input: the first routed layout (RTL a6b394d) measured
       43.4% quarter/full against the 40% bound
     - ``FAIL``, which led to the clock-gating change of 627abd1

A first try of the scan and static runs without ``FLOW_LEFS`` in the
environment also failed (``inputs unreadable``), as a check that cannot read
its inputs must.
