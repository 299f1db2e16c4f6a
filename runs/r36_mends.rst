r36 to r38: the mended sources of releases 1.5 to 1.7, laid out once each
==========================================================================

Releases 1.5, 1.6 and 1.7 share release 1.5's sources and constraints. Five
faults at the ports and a sixth at the ring node were mended in those
sources (``eco/fixes/``, design review section "Faults of release 1.5's
sources", M1 to M6), the func and mbist modes were corrected (M7), and each
release was laid out again from synthesis and signed off: r36 is 1.5, r37 is
1.6 and r38 is 1.7. All ran in the working build at four threads a layout,
several side by side.

Bench tests of the mends
------------------------

Each new check was run against the unmended RTL with the bench of its own
mend, and failed there; on the mended sources all twelve runs pass, at
COMPARE_BYTES 16 and, with cases made at 4, at COMPARE_BYTES 4 (``make
bench-1.5-cb4``)::

   M1 pages       BENCH FAIL page: page 13 header at 000000004001a000, slot base is 0000000040006000
   M2 pages       BENCH FAIL STATUS.FLUSH_DONE set with 8 of the 9 headers up to the flushed page answered
   M2 random      BENCH FAIL STATUS.FLUSH_DONE set with 11 of the 12 headers up to the flushed page answered
   M2 pages       BENCH FAIL STATUS.FLUSH_DONE set with page 18 answered and page 19, which holds the flushed rows, held
   M3 workload    BENCH FAIL workload page_cycles 1914 above 1,400               (COMPARE_BYTES 4)
   M4 mbist       BENCH FAIL MBIST ran over a batch whose first beat was taken 1 cycles after its offer
   M5 core_reset  BENCH FAIL IDLE_LIMIT write with a core reset from -6 core cycles after its first flit:
                  answered 0, IDLE_LIMIT then reads 77 (status 0)
   M6 cold_reset  BENCH FAIL ring: ring_out_valid raised inside an empty slot      (COMPARE_BYTES 4)

The third M2 line comes from the mended sources without the registers' part
of the mend. With the whole new bench the unmended RTL fails earlier, on
compressed lengths, since the model follows M3. The rate cases, cycles a page:

.. list-table::
   :header-rows: 1

   * - case
     - COMPARE_BYTES 16, before and after
     - 4, before
     - 4, after
   * - workload
     - 1,271
     - 1,914
     - 1,306
   * - 16 columns of 4-byte values, 15-row batches
     - 1,286
     - 3,379
     - 1,321
   * - 32 columns of 8-byte values, 7-row batches
     - 1,249
     - 1,414
     - 1,285

The budget first applied at every size. The first whole sign-off of 1.5 then
passed every check but the peak-window power goal, 65.32 mW against at most
63.5: at 16 it refused short extensions in the dense-match window, which ended
10% sooner (5,707 ns against 6,368 ns), so the same work came out as more
power at 4% less energy. At 16 the rate needs no budget, so it is built
below 16 only, and the pages at 16 equal those of the unmended sources. With
16's timing back, cold_reset at 16 then failed on the first form of M6, which
zeroed the data of invalid flits that the bench checks as forwarded; the node
now forwards them with valid low. Coverage of the mended sources is 99.9% of
lines and 99.2% of branches.

Constraints
-----------

With the new mode files on the unmended 1.5 layout (before any new layout),
the timing models show the handshake in func, and sign-off's slack, sdc,
exceptions and constrained checks pass (setup +6.4 ps, hold +14.0 ps)::

   axi_awready setup at SS   old func -93.07   new func +69.68   new mbist -93.07 ps
   axi_wready                       +10.89            +65.43             +10.89
   axi_bvalid                       -94.20             +0.95             -94.20

A fourth sign-off mode with the register free was tried first. The locked
limits hold every port of a mode other than func and mbist to half its
period, which the AXI budget of 500 ps does not meet at 1.111 ns, so func
leaves the register free instead (plan, Clocks, resets and modes).
``make run-register-paths`` names the register's worst paths on each final
layout with sign-off's SS parasitics, at the release's period:

.. list-table::
   :header-rows: 1

   * - loads
     - 1.5, setup and hold
     - 1.6
     - 1.7 (r38)
   * - col_ready
     - +633.7, +260.4
     - +668.3, +250.2
     - +484.5, +303.4
   * - clock-gate enables
     - +143.1, +305.3
     - +185.7, +296.0
     - +102.7, +375.7
   * - memories
     - +156.0, +134.6
     - +233.6, +165.2
     - +68.1, +150.1

Layouts
-------

The flow's own figures after the ECO stage (``runs.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r36)
     - 1.6 (r37)
     - 1.7 (r38)
   * - cells at synthesis
     - 37,974
     - 37,974
     - 38,187
   * - setup, TNS, hold (ps)
     - +17.1, 0.0, +14.8
     - +1.5, 0.0, +14.2
     - +2.8, 0.0, +1.4
   * - cells, area, SLVT share
     - 46,618, 7,240.8 um2, 0.5%
     - 47,189, 7,267.1 um2, 0.5%
     - 47,442, 7,222.0 um2, 8.9%
   * - global-route overflow (gcell edges, tracks over)
     - 48, 42
     - 143, 151
     - 85, 86
   * - shift-mode hold stage
     - 15 cells
     - 24 cells
     - 85 cells (36 b_beat inputs)
   * - routing DRC
     - 0
     - 0
     - 0

1.7 took six layouts. The first reached -35.6 ps at the ECO stage:
col_valid reached ``u_col_in.u_cg_b``'s enable through three cells, and
repair had sized that gate and two others into ICGx8DC, with 85 ps of enable
setup. Keeping DC gates out of repair moved the column gates earlier in the
tree (-46.7 ps). A synthesis margin on col_valid and a swap of failing DC
gates to ICGx5 gave +0.5 ps, and a 10 ps setup margin in repair +10.8 ps,
but the shift-mode hold stage's buffers at b_beat inputs took col_data[43] to
-4.4 ps at sign-off, and at a 1.5 ps margin the stage padded two scan-enable
inputs alone. The budget's change at 16 then gave a new netlist, on which
the synthesis margin no longer shaped col_valid's cone (-8.3 ps). Useful skew
in the tree changed nothing, since its reserve took the 30 ps skew bound. The
ECO stage now swaps DC gates within the margin and splits an enable that is
still late from an input port on that input (``flow/eco_grade.tcl``): +2.8 ps
at the ECO stage, and after 36 shift-mode hold buffers +0.1 ps in the timing
model session.

Sign-off
--------

``make signoff-1.5``, ``signoff-1.6`` and ``signoff-1.7`` with
``SIGNOFF_FLAGS=--record``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r36)
     - 1.6 (r37)
     - 1.7 (r38)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF OPEN (setup), 29 passed
   * - setup SS: func, mbist, shift (ps)
     - +22.3, +41.8, +400.7
     - +24.4, +28.2, +392.5
     - -7.2, -7.2, +279.9
   * - worst setup path
     - head bank 0 to chain bank 0's address (func)
     - head bank 0 to chain bank 1's address
     - col_data[88] to b_beat[88], 12 endpoints
   * - hold FF (ps)
     - +16.2 (col_data[89] to b_beat[89])
     - +14.1
     - +2.6
   * - peak-window power (goal)
     - 61.29 mW (63.5)
     - 61.57 mW (63.5)
     - 68.26 mW (70.0)
   * - IR drop VDD, VSS
     - 1.63%, 1.79%
     - 1.72%, 1.67%
     - 1.81%, 1.99%
   * - wire length
     - 396,780 um
     - 416,590 um
     - 396,480 um
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC
     - 0
     - 0
     - 0

1.7's first run failed besides setup on the split step: the tie cells and
their nets shared names, which the netlist writer cannot hold, so gatesim,
equiv, rtl, structure, crossings, power and ir stopped on "Cannot add cell",
and the two tie nets had no parasitics. The names were mended (97f3515), the
layout built again with the same timing, and the setup miss listed in
``signoff/pending``. The second whole run::

   SIGNOFF OPEN plover_spw-1ghz-power (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, levels, record
   figures: ... power_mw=68.258 setup_slack_ns=-0.007236 hold_slack_ns=0.002644

with 68.26 mW of peak-window power (goal 70.0) and IR 1.81% and 1.99%; the
table's 1.7 power and IR figures come from it.

Own checks
----------

1.5 and 1.6, bench activity at 1.111 ns, SS, sign-off's parasitics::

   1.5 PASS scan: 16 chains, 9331 flip-flops shifted, longest 613
   1.5 PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   1.5 PASS power: idle/full 5.8%, quarter/full 36.0%, full 9.203 mW
   1.5 PASS static: gated 98.3%, SLVT 0.5% (559 idle spares apart), utilization 53.8%, 18 of 18 SRAM enables low when idle
   1.5 PASS clocks: largest insertion 401.9 ps, largest spread 80.5 ps
   1.6 PASS power: idle/full 4.9%, quarter/full 35.3%, full 9.482 mW
   1.6 PASS static: gated 98.3%, SLVT 0.5% (520 idle spares apart), utilization 67.7%, 18 of 18 SRAM enables low when idle
   1.6 PASS clocks: largest insertion 414.9 ps, largest spread 86.7 ps
   1.6 PASS memory access: ... quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
   1.6 PASS port compare: 12 runs equal on 19 output ports, 464810 core cycles (both register-file models)

The memories' Liberty power is 8.51 mW at quarter load and 21.57 mW at peak
in both (bounds 10.0 and 24.0). The port comparison now reads the mended
1.3 sources against 1.5's, both with the mended bench. 1.7, bench activity
at 0.999 ns, in its second whole run::

   1.7 PASS scan: 16 chains, 9331 flip-flops shifted, longest 613
   1.7 PASS power: idle/full 6.4%, quarter/full 36.3%, full 10.386 mW
   1.7 PASS static: gated 98.3%, SLVT 8.9% (559 idle spares apart), utilization 53.7%, 18 of 18 SRAM enables low when idle
   1.7 PASS clocks: largest insertion 443.7 ps, largest spread 93.6 ps
   1.7 PASS memory access: ... quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
   1.7 PASS port compare: 12 runs equal on 19 output ports, 476738 core cycles (both register-file models)

with the memories at 9.26 and 23.78 mW (bounds 10.9 and 26.4).

Release bars and hand-off
-------------------------

::

   signoff run signoff/plover_spw_power.toml --release -j 4 --out build/power/signoff/release
   SIGNOFF PASS plover_spw-power: 31 passed; not applicable: frozen, antenna, levels
   signoff run signoff/plover_spw_area.toml --release -j 4 --out build/area/signoff/release
   SIGNOFF PASS plover_spw-area: 31 passed; not applicable: frozen, antenna, levels

``make handoff RELEASE=1.5``, ``RELEASE=1.6`` and ``RELEASE=1.7`` found each
sign-off stamp current and built 21 files each in ``build/handoff-1.5/`` to
``build/handoff-1.7/``; 1.7's is the hand-off of a layout that is not signed
off. Their func SDC holds scan_en and scan_mode alone, and
their mbist SDC adds ``set_case_analysis 0`` on the run register's QN pin.

Not run
-------

* ``make signoff`` of 1.0 to 1.7 from a fresh clone. Releases 1.0 to 1.4 were
  not built in this build; their sign-off configurations now name
  ``constraints/superseded/`` for the mode files that they were signed off
  with, whose content is unchanged.
* CI as a whole: its new and changed parts were run on their own in the
  working build (``make bench-1.5-cb4``, ``bench-1.6``, ``bench-1.7``,
  ``ci-flow-1.5``, ``ci-flow-1.6``, ``ci-flow-1.7``, all passing).
* A better test or a proof for control mutant 99, which survives in 1.5 to
  1.7.
* The release bars of 1.7, which its open setup row keeps from passing.
