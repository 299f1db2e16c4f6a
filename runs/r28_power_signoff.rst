r28: release 1.5 with the shift-mode hold stage, whole sign-off and own checks
==============================================================================

r27's layout with the shift-mode hold stage in its final form
(``flow/shift_hold.tcl``, commit 7753065), built in the working tree at four
threads, then ``make power-views-commit``, ``make signoff-1.5`` and ``make
power-checks``.

Shift-mode hold stage
---------------------

::

   shift_hold: round 1, buffer shift_hold_1 ahead of u_axi_wr.slot_base_q[8]$_SDFFE_PP0P_/SE
   shift_hold: round 1, buffer shift_hold_2 ahead of u_col_in.a_beat[81]$_DFF_P_/SI
   shift_hold: round 2, buffer shift_hold_3 ahead of u_axi_wr.slot_base_q[8]$_SDFFE_PP0P_/SE
   shift_hold: 7 cells added, moved or resized, 12 nets routed again
   worst slack min (shift, layout's own extraction)   before -8.5   after 15.2

Three BUFx2 cells, 46,242 to 46,245 cells.

Sign-off
--------

29 checks passed. Faults errored, 0 of 2: the fault builds ran the working
tree's Makefile at d0113a5, whose stamp recipe split one temporary file over
three shells; fixed in 811d15c, after which ``--only faults`` passed 2 of 2.
Record errored for want of a recorded row, as any run without ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r20)
     - 1.5 (r28)
   * - setup at SS: func, mbist, shift
     - +21.2, +14.3, +289.5 ps
     - +11.0, +6.4, +367.4 ps
   * - hold at FF, worst mode
     - +13.9 ps
     - +14.0 ps
   * - sign-off's peak-window power
     - 66.28 mW
     - 61.17 mW (22.13 memory Liberty, 9.04 cells, 30.0 estimates)
   * - static IR drop, VDD and VSS
     - 2.00%, 1.81%
     - 1.64%, 1.79%
   * - cells at synthesis, on the layout
     - 37,706, 46,328
     - 37,793, 46,245
   * - wire length
     - 389,337 um
     - 394,600 um
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS, rebuilt views
     - clean, passed, 8 of 8
     - clean, passed, 8 of 8

The worst func path at SS runs inside ``u_lz.u_extend``, from ``off[1]`` to
``length[3]`` (+11.0 ps), and the worst mbist path from head bank 3's read
data to the clock-gate enable of chain bank 2 (+6.4 ps); 1.3's worst func
path runs from head bank 0's read data to chain bank 1. Survivors: 7 and 26 (all), as in 1.3, and 98
(control), ``run_q`` stuck at 1 in ``run_q & issue_q`` of ``spw_mbist``. That
mutation was proved equivalent at the unit in r12 (then numbered 97), and
``spw_mbist.v`` is the same file in 1.3 and 1.5; the proof was not run again
on the 1.5 sources.

Own checks
----------

::

   PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
   PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   window      from ns      to ns  cells mW    clock      seq     comb     leak   macros  pins %
   idle       3004.144   7448.144    0.4886   0.3026   0.0769   0.1091   0.1570   1.8046    99.7
   quarter    1808.383  20891.244    3.2312   0.8456   1.1954   1.1901   0.1390   8.5077    99.7
   full      10312.302  16680.554    9.0391   2.0926   3.5715   3.3748   0.1349  21.5664    99.7
   check_power: quarter memories 8.508 mW, estimate on the kit's model (at most 10.0 mW)
   check_power: full memories 21.566 mW, estimate on the kit's model (at most 24.0 mW)
   PASS power: idle/full 5.4%, quarter/full 35.7%, full 9.039 mW
   PASS static: gated 98.3%, SLVT 0.3% (559 idle spares apart), utilization 53.5%, 18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 422.4 ps, largest spread 89.5 ps
   PASS memory access: peak 8.12 clock-pin cycles a cycle, 24.35 mW, quarter 2.75 clock-pin cycles a cycle,
        9.41 mW, idle 0.00 clock-pin cycles a cycle, 1.80 mW; quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
   PASS port compare: 12 runs equal on 19 output ports, 392978 core cycles   (bench register file)
   PASS port compare: 12 runs equal on 19 output ports, 392978 core cycles   (new-word register file)

Head clock pairs, late arrival, from the own clock check::

   register file            corner  read ps write ps write-read late write-read early pair spread
   u_lz.u_head0.u_mem       SS        414.9    417.4             2.6              0.3         2.6
   u_lz.u_head1.u_mem       SS        417.2    419.1             1.8              0.0         1.8
   u_lz.u_head2.u_mem       SS        422.4    420.9            -1.5             -3.7         3.7
   u_lz.u_head3.u_mem       SS        421.6    420.7            -0.9             -4.2         4.2
   u_lz.u_head0.u_mem       FF        211.7    212.8             1.1              0.2         1.1
   u_lz.u_head1.u_mem       FF        212.6    212.2            -0.3             -0.8         0.8
   u_lz.u_head2.u_mem       FF        214.8    214.5            -0.3             -1.2         1.2
   u_lz.u_head3.u_mem       FF        214.7    214.4            -0.3             -1.9         1.9

The memory count on the netlist equals the count on the 1.5 RTL. The memories'
figures rest on the kit's placeholder Liberty and are estimates.

Not checked
-----------

Setup fell by 10 ps in func and 8 ps in mbist against 1.3; no step was taken
to win it back, since every mode passes. The own power check leaves out the
macros' bus-pin energy (r26). The SLVT share is 126 of 45,686 cells, 0.3%, the
idle spares apart (1.3: 0.5%).
