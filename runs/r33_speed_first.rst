r33: first release 1.7 layout at 1.0 ns
======================================

Release 1.5's sources (``build/power/src``) through the 1.5 flow at four
threads in ``build/speed``, with the 1 GHz settings of ``flow/speed_1ghz.tcl``
(flip-flops and clock buffers RVT, clock gates RVT or LVT, hold repair with
15 ps of setup margin, 1.0's pin table) and ``CORE_PERIOD_PS=1000``: ``make
speed-budget``, ``speed-eco`` and ``speed-path-classes``. The 1.4 and 1.5
figures are those of their release databases (run r32).

Synthesis and budget
--------------------

Synthesis at 1.0 ns gives 37,960 cells with 9,311 registers, and its layout
estimate misses the clock by 415.4 ps (1.4: 37,995 cells, -400.6 ps; 1.5 at
1.111 ns: 37,807 cells, -309.9 ps). ``make speed-budget`` counts the failing
endpoints by unit and path group, against 1.4's budget of run r24::

   at global placement, ideal clocks, before repair: 102 failing endpoints (1.4: 71)
     u_lz          clk_core     98   worst -128.6 ps   total -5224.8 ps  (1.4: 69, -85.5, -2335.0)
     ports         clk_core      3   worst  -84.9 ps   total  -209.3 ps  (1.4: 2, -74.8, -122.8)
     u_transpose   clk_core      1   worst   -1.8 ps   total    -1.8 ps  (1.4: none)
     by kind: memory pins 61, register inputs 35, ports 3, clock-gate enables 3
   with the clock tree built, before its repair: 29 failing endpoints (1.4: 58)
     u_lz          clk_core     20   worst -192.8 ps   total  -755.5 ps  (1.4: 47, -72.7, -1029.6)
     u_clk_ctrl    path delay    4   worst  -73.5 ps   total  -172.3 ps  (1.4: 4, -77.3, -191.1)
     u_col_in      clk_core      3   worst  -56.5 ps   total  -108.0 ps  (1.4: 2, -56.6, -112.5)
     u_clk_ctrl    clk_core      1   worst   -9.4 ps   total    -9.4 ps  (1.4: none)
     u_transpose   clk_core      1   worst   -0.4 ps   total    -0.4 ps  (1.4: 5, -10.1, -34.1)
     by kind: memory pins 12, clock-gate enables 10, register inputs 7

At global placement the worst path runs from ``u_lz.c4_group[3]`` to chain
bank 3's address; with the tree built, from head bank 3's read data to the
enable of page buffer 1's clock gate (``u_lz.u_copy1.u_cg``), -192.8 ps
before repair. 1.5's sources put more of the compressor within reach of the
clock at placement (98 endpoints against 69), and after the tree fewer but
deeper misses (20 against 47).

Layout
------

::

   floorplan: cells and macros 16652.5 um2, core 225.828 x 151.200 um, utilization 48.8%
   floorplan: 462 pins placed from views/plover_spw_pins.csv
   spare_sites: 43 groups (27 grid, 12 channel, 4 beside units) for 46228 layout cells
   place_spares: 43 groups, 559 cells fixed before the clock tree
   place_gates: 8 head bank clock gates at their pins, the farthest 2.48 um away

.. list-table::
   :header-rows: 1

   * - stage, the layout's own worst setup / hold (ps)
     - 1.4 (r24)
     - 1.5 at 1.111 ns (r28)
     - 1.7 (r33)
   * - global placement, before repair
     - -78.4
     - -80.8
     - -56.7
   * - placement
     - +12.9 / +12.9
     - +71.7 / +18.6
     - +27.2 / +9.8
   * - clock tree, before and after its repair
     - -71.3, +2.8 / +1.3
     - -76.4, +4.6 / +14.9
     - -172.2, +8.1 / +5.4
   * - global route, detailed route
     - -7.0, +11.1 / -5.7
     - -49.2, -12.7 / -17.8
     - -20.6, +13.1 / -9.4
   * - ECO
     - +11.2 / +4.2
     - -0.2 / +14.8
     - +12.5 / +6.9
   * - global-route overflow (gcell edges, tracks over)
     - 119, 121
     - 25, 15
     - 9, 8
   * - cells after the last stage, SLVT share
     - 46,828, 9.1%
     - 46,245, 0.3%
     - 46,710, 9.8%

Worst setup slack by path class (``flow/path_classes.tcl`` with the grade's
classes), SS, ps: at placement with ideal clocks, and on the routed layout
with its own parasitics before the ECO:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - routed
   * - head banks to chain gate enables
     - +99.3
     - +25.2
   * - head banks to chain banks (address and data)
     - +27.2
     - +27.2
   * - into the match extender (``u_lz.u_extend``)
     - +34.4
     - +21.9
   * - column inputs to column gate enables
     - +118.3
     - +8.2
   * - column input to registers
     - +53.2
     - +14.0

The shift-mode hold stage breaks functional setup
-------------------------------------------------

1.5's shift-mode hold stage (``flow/shift_hold.tcl``) then padded 39 of the
column unit's ``b_beat`` registers with a BUFx2 each: they held 6.9 to 15 ps
of shift-mode hold at FF, inside the stage's 15 ps margin. The stage times
the shift mode alone, so its report did not show what the buffers did to the
functional mode. The functional SS timing-model session of ``make
speed-views`` read -24.5 ps, and a session with its constraints on the final
layout listed 35 endpoints below zero, all ``u_col_in.b_beat[*]/D``, from
-24.5 ps (``b_beat[59]``): the buffer costs the column input paths about
37 ps at SS, where the ECO had left them +12.5 ps. At 1.111 ns the same
padding had room (1.5: 3 buffers in r27, none in r28).

Cause and fix: the margin, not the stage. On release 1.5's own column-unit
endpoints, sign-off's shift-mode hold at FF read 0.1 to 1.2 ps less than the
stage's own report (``u_col_in.a_beat[88]`` 15.2 against 14.0 ps,
``b_beat[53]`` 15.3 against 14.4, ``b_beat[123]`` 16.0 against 14.9, r32
databases). Release 1.7 runs the same stage with a 5 ps margin
(``flow/shift_hold_grade.tcl``, which reads ``flow/shift_hold.tcl`` and
changes its margin line alone, so that 1.5's and 1.6's stage and stamps stay
as they are). A sign-off run already started on the padded layout was
stopped at its placement check, since it could not pass setup.

The same flow in a second build folder (``make speed-eco
BUILD=build/try2``) gave the ECO stage's DEF byte for byte (a50ca879), and the
grade's shift-hold stage then added nothing (0 cells; shift-mode hold +6.9 ps
at the layout's own FF figure). A session with the functional and MBIST
timing-model constraints on that final layout read +11.9 and +12.2 ps, from
``col_valid`` to the column input gate ``u_col_in.u_cg_b``, as in 1.4. Its
sign-off is run r34.
