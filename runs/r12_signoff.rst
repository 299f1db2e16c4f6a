r12: closure under the fixed outline, scan-enable tree timed, recorded
=====================================================================

RTL 627abd1 (frozen, unchanged), testbench, shift constraints and locked
limits of f8c19c8. ``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh
clone with an empty build folder, from synthesis to the GDS, then
``signoff run`` in func, shift and mbist at SS, TT and FF, then the project's
own checks.

What changed since r11
----------------------

* The locked limits hold the fixed outline as a goal on the die area, from
  35,780 to 35,800 um2. The outline is unchanged (35,792.6 um2).
* scan_en is a live input in the shift mode, with half the shift period
  outside, timed against clk_core into both domains. It was held by case
  analysis in every mode, so its tree to the scan-enable and clock-gate
  test-enable pins was timed nowhere. The shift mode's ring crossing bounds now
  start at the registers, because from the clocks they also caught the port
  and bounded it to one core period. Timed endpoints rose from 61,744 to
  71,346.
* Tests for the surviving mutants: the memory models watch their clocks
  (+gate_watch in the idle run), a gate-probe bench checks every clock-gate
  enable in the idle window, the mbist run plants a stuck bit in transpose
  bank 0 and expects exactly that memory in the fail mask, and the idle run
  holds the page's data burst until the packer alone holds data and reads
  STATUS.BUSY.
* The plan states the design's size from synthesis and the layout.

The layout is the same as r11's: the final DEF and database are bit for bit
those of a rebuild of r11's commit on this machine, so cells, area, wiring,
IR drop and power are unchanged.

Sign-off
--------

::

   SIGNOFF PASS plover_spw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   PASS  slack        54 of 54 items passed, 692 s
   PASS  ir           2 of 2 items passed, 1014 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1225 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

The goals are the page rate and the two bounds of the die area.

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - func setup, SS
     - +21.1 ps
     - +21.1 ps
   * - func hold, FF
     - +16.5 ps
     - +16.5 ps
   * - mbist setup, SS
     - +14.3 ps
     - +14.3 ps
   * - mbist hold, FF
     - +16.5 ps
     - +16.5 ps
   * - shift setup, SS
     - +321.4 ps
     - +321.4 ps
   * - shift hold, FF
     - +16.5 ps
     - +14.2 ps (scan_en to u_lz.c6_bytes[43]/SE)
   * - scan_en tree, setup and hold
     - not timed
     - +3.654 ns at SS, +4.318 ns at FF (to the test enable of
       u_clk_ctrl.u_cg_lz); hold +41.1 ps at SS, +14.2 ps at FF
   * - IR drop, VDD and VSS
     - 2.00%, 1.81%
     - 2.00%, 1.81%
   * - power in the peak window
     - 66.28 mW
     - 66.28 mW
   * - idle and quarter against full (own check)
     - 5.3%, 35.9%
     - 5.3%, 35.9%
   * - flip-flops behind a gate, SLVT
     - 98.3%, 0.5%
     - 98.3%, 0.5%
   * - cells at synthesis, on the layout
     - 37,668, 45,646
     - 37,668, 45,646
   * - die area
     - 35,792.6 um2
     - 35,792.6 um2, goal 35,780 to 35,800
   * - coverage, lines and branches
     - 99.7%, 99.1%
     - 99.7%, 99.1%
   * - mutants, all and control
     - 26 of 30, 18 of 20
     - 28 of 30 (93.3%), 19 of 20 (95.0%); the main bench alone 28 of 30
       and 18 of 20

Worst paths
-----------

The worst functional path is unchanged: head bank 0's read data to the
address of chain bank 1, +21.1 ps at SS. Of its 977 ps from the clock pin of
head bank 0 to the chain bank's address pin, the register file's read takes
240 ps, 18 cells take about 715 ps, and the wires' own RC takes 23 ps. The
capture clock reaches chain bank 1 48 ps before the launch clock reaches head
bank 0, and a hold buffer on the address pin adds 43 ps. The path runs about
85 um from the centre of the die (head banks at x = 81 to 113 um) to the
chain banks at the east (x = 166 um), and the loads of the longer nets slow
their drivers, but the wire itself does not dominate. Logic depth, the
memory read and the clock skew between two gated memory clocks do. Moving the
chain banks next to the head banks would save little of the wire's share.
A shorter path needs fewer levels between the hash read and the chain address
(an RTL change, which the freeze rules out without a failing figure) or a
launch clock that is not later than the capture clock.

The worst mbist path (+14.3 ps at SS) starts at the same read data and ends on
the enable of chain bank 2's clock gate. The new scan_en paths are far from
binding in setup, and their hold at FF (+14.2 ps) is now the shift mode's
worst.

Own checks
----------

::

   PASS scan: 16 chains, 9284 flip-flops shifted, longest 610
   PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   PASS power: idle/full 5.3%, quarter/full 35.9%, full 9.145 mW
   PASS static: gated 98.3%, SLVT 0.5%, utilization 53.3%, 18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 416.2 ps, largest spread 80.3 ps

Standard-cell power at SS with the sign-off SPEF (mW)::

   window      from ns      to ns  cells mW    clock      seq     comb     leak   macros
   idle       3004.144   7448.144    0.4824   0.2857   0.0756   0.1210   0.1670   1.8046
   quarter    1808.383  20891.244    3.2844   0.8657   1.1917   1.2270   0.1468  13.8421
   full      10024.553  16392.805    9.1449   2.1240   3.5580   3.4629   0.1417  26.6039

The idle window starts 785 ns later than in r11, because the idle run now
holds a data burst before its flush completes. Its activity is unchanged.

Mutants
-------

The draw is r11's. Three mutants had a new test that fails on them:

* 24, head bank 3's gate enable stuck at 1: the register file's model reports
  its clock running 1,000 edges without an access in the idle run.
* 96, pg_closed inverted in u_axi_wr's wake term: the gate-probe bench finds
  the unit's gate enable high in the idle window. That bench reaches inside
  the design, so it counts for coverage and mutants but not at a release.
* 18, an inverted MBIST compare enable in transpose bank 0's wrapper: MBIST
  misses the planted stuck bit and the fail mask reads 0.

Three survive the benches:

* 7, the holding term of u_pack.busy stuck at 0. The new directed phase of the
  idle run reads STATUS.BUSY = 1 while the packer holds the held page's last
  sequences, and passes with the mutant too, because the lz unit and
  u_axi_wr are busy then as well. A probe over all twelve bench runs found no
  cycle in which the packer alone held data, which does not show that there
  is none (see Proofs).
* 26 and 97, which are proved equivalent below.

Proofs
------

``make mutant-proofs`` (``tools/mutant_proofs.py``) runs the equivalence
checker on the RTL against a copy with one mutation, from reset, in both
directions. Its result::

    97  unit spw_mbist                         EQUIVALENT  [3 s]
    26  scope u_read+u_row_asm                 EQUIVALENT  [10 s]
     7  block plover_spw                       UNDECIDED: no answer within the budget  [949 s]
   3 mutants, 1 ended without an answer

* 97 is equivalent at u_mbist with every input free: issue_q is set only
  together with run_q, and run_q clears only once issue_q is low, so
  ``run_q & issue_q`` equals issue_q from reset on.
* 26 differs at the transpose read-out alone. After reset, op2 and dlast2
  hold power-up values that the reset cycle loads into stage 3, so the mutant
  drives rw_last and rw_flush high while rw_valid is low. The row assembler
  reads both only with ``rw_valid & rw_ready``, and with it wired in (all
  other inputs free) the mutant is equivalent. The proof uses hints that
  the equivalence checker checks (at each stage a valid last word is a data word), and reads
  each clock gate as the enable of its flip-flops, which the equivalence checker proved of
  both netlists first.
* 7 ended without an answer at the whole block, so it is not proved and
  stays a survivor. Reading the RTL leaves one window open: when the packer
  takes the decision that ends a very small page while u_axi_wr is idle, the
  row assembler and the lz unit may go idle while the packer's emitter still
  holds the page and its sequence queue is empty. The mutant's STATUS.BUSY
  would then read 0 for about a cycle, and a START of MBIST or a schema
  write landing in that cycle would be accepted. No bench run aims at that
  cycle, and it has not been simulated.

Two observable mutations of the same lines (issue_q stuck at 1 in u_mbist,
and OP_MAP in place of OP_DATA with 26's hints) end NOT EQUIVALENT with a
trace (``--demo``), so the runs can fail.

Not checked
-----------

* The memories have a typical view only, so every path through them is an
  estimate, the worst functional and mbist paths included.
* M5 density is below the kit's rule without fill: 152 of 308 windows of
  20 um lie below 15% (``make density``).
* Antennas (no rules in the kit) and device-level LVS (no deck).
