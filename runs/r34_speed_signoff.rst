r34: release 1.7 signed off in the working build
================================================

The second layout of release 1.7 (``make speed-eco`` after r33, with 1.5's
shift-mode hold stage at the grade's 5 ps margin), its views (``make
speed-views-commit``), GDS, a whole sign-off with the own checks (``make
signoff-1.7``), the same with ``SIGNOFF_FLAGS=--record``, the release bars
(``signoff run signoff/plover_spw_1ghz_power.toml --release``) and the
hand-off (``make handoff RELEASE=1.7``), all in the working build at four
threads, beside other work. The layout is r33's up to the ECO stage byte for
byte (DEF a50ca879); the grade's shift-mode hold stage added nothing, so the
final DEF is the ECO stage's.

This is not the release run that the release asks for: ``make signoff`` of
1.0 to 1.7 from a fresh clone with an empty build folder, on a machine with
nothing else running, is still to be run (Not run, below).

Sign-off
--------

The first whole run (its sign-off folder later emptied by the recorded run)
gave 30 passed and ``record`` failed, since ``runs/signoff.csv`` had no row for
``plover_spw-1ghz-power``; the own checks then stopped at the port comparison
(below). The recorded run wrote the row::

   SIGNOFF PASS plover_spw-1ghz-power: 30 passed; not applicable: frozen, antenna, levels, record
   figures: ... synth_cells=37946 die_area_um2=35793 cell_area_um2=7152.6 wire_length_um=3.9055e+05
            power_mw=68.214 period_ns=1 setup_slack_ns=0.012056 hold_slack_ns=0.009834

The release bars::

   signoff run signoff/plover_spw_1ghz_power.toml --release -j 4 --out build/speed/signoff/release
   PASS  record       22 of 22 items passed
   SIGNOFF PASS plover_spw-1ghz-power: 31 passed; not applicable: frozen, antenna, levels

(19:17 to 20:31, working tree at 54e6e28 with only this record and the README
uncommitted.)

Figures of the sign-off run, against 1.4's (r25, rebuilt in r32) and 1.5's
(r29, rebuilt in r32), ps and mW:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.4
     - 1.5 (900 MHz)
     - 1.7
   * - cells on the layout, SLVT share (own static check)
     - 46,828, 9.2%
     - 46,245, 0.3%
     - 46,671, 9.9%
   * - cells at synthesis (sign-off's count)
     - 37,995
     - 37,793
     - 37,946
   * - wire length, vias
     - 402,660 um, 518,875
     - 394,598 um, 516,819
     - 390,555 um, 517,180
   * - global-route overflow (gcell edges, tracks over)
     - 119, 121
     - 25, 15
     - 9, 8
   * - setup, func: SS, TT, FF
     - +13.4, +87.5, +125.9
     - +11.0, +123.6, +181.6
     - +12.1, +87.1, +126.5
   * - setup, mbist SS; shift SS
     - +13.4; +268.2
     - +6.4; +367.4
     - +12.1; +208.0
   * - hold, func: SS, TT, FF (every mode at FF)
     - +26.8, +17.0, +6.5
     - +41.0, +26.4, +14.0
     - +44.4, +22.7, +9.8
   * - worst setup path (func SS)
     - ``col_valid`` to ``u_col_in.u_cg_b`` enable
     - ``u_lz.u_extend.off[1]`` to ``length[3]``; mbist head bank 3 to chain
       bank 2's gate enable
     - ``col_valid`` to ``u_col_in.u_cg_b`` enable (func and mbist)
   * - worst hold path (FF)
     - ``col_data[65]`` to ``u_col_in.b_beat[65]``
     - ``u_col_in.b_beat[30]`` to ``a_beat[88]`` (scan)
     - ``col_data[58]`` to ``u_col_in.b_beat[58]``
   * - standard cells, own power check: idle, quarter, peak
     - 0.676, 3.809, 10.361
     - 0.489, 3.231, 9.039
     - 0.671, 3.772, 10.400
   * - ratios idle and quarter to peak
     - 6.5%, 36.8%
     - 5.4%, 35.7%
     - 6.5%, 36.3%
   * - memories' Liberty power, own power check: idle, quarter, peak
     - 1.805, 15.191, 29.384
     - 1.805, 8.508, 21.566
     - 1.805, 9.259, 23.782
   * - sign-off's peak-window power (of it, memories)
     - 73.90 (63.49)
     - 61.17 (52.13)
     - 68.21 (57.80)
   * - IR drop, VDD and VSS
     - 2.20%, 2.02%
     - 1.64%, 1.79%
     - 1.83%, 1.99%
   * - clock insertion and spread (own clock check, SS)
     - 409.7, 81.5
     - 422.4, 89.5
     - 408.2, 87.9
   * - head banks' read and write clocks, largest pair spread
     - one gate a bank
     - 4.2
     - 5.6 (SS), 2.7 (FF)
   * - chain banks' gate enables at 1.0 ns (``make gate-path``, SS)
     - +21.9 to +40.3
     - -75.8 to -104.2 (at 1.0 ns; +6.8 at 1.111 ns)
     - +27.4 to +54.2
   * - DRC
     - 0
     - 0
     - 0

The 1.4 and 1.5 figures come from their release databases and sign-off
folders of r32 and from the records of r25 and r29.

Own checks on the 1.7 netlist
-----------------------------

Bench activity at 0.999 ns, SS, sign-off's parasitics::

   PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
   PASS reset_x: 6 control outputs known from R+3, zero and random inputs
   check_power: quarter memories 9.259 mW, estimate on the kit's model (at most 10.9 mW)
   check_power: full memories 23.782 mW, estimate on the kit's model (at most 26.4 mW)
   PASS power: idle/full 6.5%, quarter/full 36.3%, full 10.400 mW
   PASS static: gated 98.3%, SLVT 9.9% (559 idle spares apart), utilization 53.5%, 18 of 18 SRAM enables low when idle
   PASS clocks: largest insertion 408.2 ps, largest spread 87.9 ps
   PASS memory access: peak 8.12 clock-pin cycles a cycle, 26.88 mW, quarter 2.75 clock-pin cycles a cycle, 10.27 mW,
        idle 0.00 clock-pin cycles a cycle, 1.80 mW; quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
   PASS port compare: 12 runs equal on 19 output ports, 404857 core cycles (49 s)
   PASS port compare: 12 runs equal on 19 output ports, 404857 core cycles (53 s)   (new-word register file)
   check_floorplan: core 225.83 x 151.20 um, utilization 52.0% ... pass   (make speed-check-floorplan, placement)

Mutants: 28 of 30 caught (7 and 26 survive, 27 proved equivalent) and 19 of
20 control mutants (98 survives; 94 and 97, which survive in 1.5 and 1.6, are
caught at the grade's bench clock).

The memory checks and the port comparison ran because the Makefile switches
them on for the layouts of 1.5's sources by name (G2). In the first whole run
the port comparison could not start: it copies each side's folder with its
design description, and every file that a description lists must lie inside
that folder, which the grade's descriptions in ``build/grade`` and
``build/speed`` do not. ``make speed-sources`` now makes copies of the 1.3
and 1.5 sources with the grade's description inside each
(``build/speed/ports``), and both sides run at 0.999 ns. The memory access
check's own power figures (10.27 and 26.88 mW) count the bus pins, which the
own power check leaves out (plan, Release 1.5 memory power).

Hand-off
--------

``make handoff RELEASE=1.7`` (19:17 to 19:29, beside the release bars) found
the sign-off stamp of the recorded run current and built 21 files in
``build/handoff-1.7/``, listed in its README: the GDS, the LEF abstract and
pin table (1.0's), the timing models of func, shift and mbist at SS and FF,
the netlist with and without supplies, SPEF at SS and FF, the SDC of each mode
at 1.0 ns, the power reports by window (peak 10.40 mW of standard cells and
23.78 mW of memories' Liberty power on the own check's activity) and the IR
report (VDD 1.83%, VSS 1.99% against 2.4%).

Releases 1.0 to 1.6 beside it
-----------------------------

With the 1.7 commits, ``make gds eco-gds spares-gds metal-gds power-gds
area-gds`` in the working build ran no synthesis or layout stage (every stamp
unchanged), and the six GDS files equal r32's (d288f497, c720d18d, 7b5a935e,
663a0776, 256a7162, e483f680), as do their DEFs. 1.4 has no build in the
working folder and was not rebuilt here.

1.3's frozen tool row was tried again with sign-off 1.6d (``signoff run
signoff/plover_spw_metal.toml --only frozen`` in the r32 clone): still OPEN,
``layer/M1: 37 changes`` of VIA12 on M1 pins, so the row stays.

Not run
-------

* ``make signoff SIGNOFF_FLAGS=--record`` of 1.0 to 1.7 as one target from a
  fresh clone with an empty build folder on an idle machine, and the hand-off
  and release bars from it: the next release run.
* 1.4's layout in this build.
