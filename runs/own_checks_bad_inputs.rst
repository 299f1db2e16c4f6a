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

The guards of the timing models
-------------------------------

The timing model stage has three guards, and each was run once on a bad input
for the func mode at the SS corner, made from the final layout of 1.0
(``build/final/final.odb``, ``final.def`` and ``final.spef``). These were
development runs in a scratch build folder with ``THREADS=4``, and ``make``
does not rerun them. The bad inputs are not kept. How each was made is given
below.

The good input passes. With a scratch ``BUILD`` whose ``final/`` links to the
1.0 files, ``make BUILD=<scratch> THREADS=4
<scratch>/views/plover_spw_func_ss.lib`` ran only the view rule (checked
first with ``make -n``) and ended with exit 0 and
``func_ss: worst slack max 15.9  worst slack min 43.7``. The model is
identical to the committed ``views/plover_spw_func_ss.lib``. The stage
started by hand with the view rule's environment passed as well and wrote
the same file.

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - result
   * - derates (``flow/timing_model.tcl``)
     - a copy of ``constraints/func`` whose ``clocks.sdc`` has
       ``set_timing_derate -late -cell_delay 1.08`` in place of 1.05, with
       the late net derate left at 1.05. The stage was started by hand with
       the view rule's environment and ``FLOW_SDC`` naming the copies.
     - exit 2 at line 39, after the model was written but before the view:
       ``timing_model: the constraints give no single design-wide late
       derate for cells and nets``
   * - memory to output (``flow/timing_model.tcl``)
     - a copy of ``final.odb`` in which the drivers of two nets were
       swapped in a session of the layout tool (``read_db``, ``disconnect``
       and ``connect`` on the two pins, ``write_db``). The memory pin
       ``u_lz.u_chain0.u_mem/rd_out[0]`` now drives ``col_ready``, and
       ``output378/Y`` drives the memory's net ``_09297_``. A copy of
       ``final.spef`` had the same two pin names swapped by ``sed`` (six
       lines). The model was built by ``make`` on that folder.
     - ``make`` exit 2 (recipe ``Error 1``), stopped at line 53 with
       ``timing_model: a path runs from a memory to an output port``
   * - clock driver in ``drive.sdc`` (view rule of the Makefile)
     - a copy of ``constraints/func/drive.sdc`` with
       ``set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [get_ports clk_core]``
       appended, fed through the recipe's ``sed`` and ``grep`` lines by
       hand, because the recipe reads the committed file
     - exit 1 with ``views: constraints/func/drive.sdc may give a clock port
       a driving cell``. The unchanged file passes the same lines with exit
       0, its one ``set_driving_cell`` line ending in
       ``[all_inputs -no_clocks]``.

The first try of the memory input changed the database alone, and the stage
stopped earlier, in ``read_spef``, because the SPEF still named the old
drivers (``STA-1647`` and ``STA-1654`` on ``col_ready`` and ``_09297_``). The
SPEF was edited to match for that reason. A copy of ``final.odb`` written by
``read_db`` and ``write_db`` with no edit, read with the original SPEF,
passed and gave the committed model, so the rewrite alone does not trip the
guard.

Only func_ss was run, and not on the 1.1 layout. The ``drive.sdc`` guard
then matched only lines that begin with spaces and ``set_driving_cell``, and a
further try with the same extra line indented by a tab passed the recipe's
lines with exit 0. The recipe's ``sed`` and ``grep`` now match any leading
white space (``[[:space:]]``), and the tab-indented line fed through the new
lines stops with exit 1. The rebuilt 1.0 and 1.1 views are byte for byte the
committed ones. The derate guard reads only the line form
``set_timing_derate -early|-late -cell_delay|-net_delay VALUE``, so a derate
written in another form would pass it unseen. That was not tried.

The write response check of the AXI monitor
-------------------------------------------

The bench's AXI monitor now fails a write response (BVALID and BREADY) that
arrives with no burst outstanding. Before, such a response was passed by
without a word. The monitor books the address and data handshakes of an edge
before its response, so a burst whose AW and last W beat are taken on the
same edge as the response still counts as outstanding. The older check, a
response for a burst whose last beat has not been sent, is unchanged but for
its message, which now gives the burst's address and the beats left.

The bad input is the sign-off fault
``tests/faults/axi_spurious_response.patch`` in both configurations. It makes
the bench's AXI slave raise BVALID for one cycle with nothing outstanding,
once, when the first header of the run has its response and no burst is
open. The fault entries name the workload run. In the planted copy all twelve
runs failed in both releases, and each stopped on the monitor's line alone.
In the workload run of 1.0 it reads::

   BENCH FAIL axi monitor: write response with no burst outstanding (edge 3184, t=3536.869 ns)

These were development runs, with ``-j 4`` and the run folders given below.

.. list-table::
   :header-rows: 1

   * - configuration
     - run folder
     - result
   * - ``signoff/plover_spw.toml --only faults``
     - ``/var/cache/h2_axi/so_faults``
     - ``PASS faults 2 of 2 items passed``
   * - ``signoff/plover_spw_eco.toml --only faults``
     - ``/var/cache/h2_axi/so_faults_eco``
     - ``PASS faults 2 of 2 items passed``

On the good sources the new check stayed quiet. Bench, coverage, mutants and
gatesim passed in both releases, with 16 of 16 bench items and 24 of 24
gatesim items each. The 1.1 runs read a fresh patched copy through
``-D eco``. No mutant run failed on either response check, and 1.0 still
catches 28 of 30 mutants, with 7 and 26 surviving. In 1.1 this run set
mutant 26 aside by rule instead and caught its replacement (29 of 30), where
the last full 1.1 run had it as a survivor. The response checks play no part
in that.

A scratch copy of the slave, not kept, answered a six-beat data burst after
its first beat. The random run then failed on the older check with
``response before the last beat of its burst at 0000001a7fd60010 (6 beats
left)``.

In the 1.1 faults run the clean bench read the patched copy that was already
in ``build/eco/src``. That copy was made before the monitor changed, so it
ran the old monitor. The planted copy makes its own sources again, so the
fault ran against the new one.

Release 1.3 stage guards
------------------------

The scripts and make guards of the metal-only stage were each run once on a
bad input, from the 1.3 development build of r19:

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - result
   * - ``scripts/metal_plan.py``
     - the 1.1 netlist and DEF, which hold no spare cells
     - exit 1, ``metal_plan: no idle nand2 spare is left``
   * - ``scripts/metal_splice.py``
     - the stage's DEF with ``u_axi_wr.outstanding_q[0]`` moved by 54 nm
     - exit 1, ``metal_splice: the stage changed 1 cells, first
       u_axi_wr.outstanding_q\[0\]$_DFF_P_``
   * - ``scripts/spef_without.py``
     - a plan that names a net the 1.2 layout does not have
     - exit 1, ``spef_without: no_such_net_in_layout not in
       build/spares/final/final.spef``
   * - global-route limit guard of ``make metal-layout``
     - an electrical report with one slew violation
     - exit 1, ``metal: slew or load limits broken at global route``
   * - ``make metal-m1`` (``scripts/gds_xor.py --layer 19/0``)
     - the 1.1 and 1.2 GDS, where the spares add M1
     - exit 1, ``layer 19/0: 7055 polygons of XOR, 19.088388 um2``

The splice also stopped in development on the stage's first DEF, which
lists the held nets in NETS as well (r19); it now takes only the planned
nets from there and stops if any other net carries wiring.

The scripts and guards of the 1 GHz grade (release 1.4) were each run once on
a bad input, from the grade's build of r24:

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - result
   * - ``scripts/grade_design.py``
     - a bench period of 1.01 ns against a 1.0 ns target; a clock port
       ``clk_nope``
     - exit 1, ``grade_design: the bench period 1.0100 ns must lie above 0
       and at most the target 1.0000 ns``; exit 1, ``... names 0 clocks on
       port clk_nope, one expected``
   * - ``scripts/budget_table.py``
     - the tree budget's endpoint report with its fifth line replaced by
       ``garbage line here``
     - exit 1, ``budget_table: /tmp/bad/e.rpt:5: unparsed line: garbage line
       here``
   * - ``scripts/leakage_budget.py``
     - 1.3's power log without the quarter row; the same log with the full
       row cut to two figures
     - exit 1, ``leakage_budget: /tmp/bad/p.log lacks the quarter window``;
       exit 1, ``... cannot read the window row: full  0.1 0.2``
   * - floorplan pin table (``flow/floorplan.tcl``)
     - 1.0's pin table without the ``col_ready`` row; the table with a row
       for ``no_such_port`` added (a settings file naming each, the grade's
       floorplan stage in a scratch build)
     - exit 2, ``floorplan: port col_ready is not in
       /tmp/bad/pins_missing.csv``; exit 2, ``floorplan:
       /tmp/bad/pins_extra.csv names no_such_port, which the design does not
       have``

``scripts/memory_clocks.tcl`` is a report with no bar, and was not run on a
bad input.

Release 1.5 checks
------------------

The scripts and guards of release 1.5 were each run once on a bad input
(run r26 and r28, in ``build/access`` and ``build/compare``).

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - result
   * - ``scripts/memory_access.py``
     - a copy of the 1.3 bench without the quarter FIGURE lines; a 256x64
       Liberty without ``cell_leakage_power``; the 1.3 sources against
       ``--max-frozen-reads 0.2``; the 1.3 sources with ``--closed-window
       quarter``
     - exit 1, ``quarter: the run printed no FIGURE quarter_start_ns and
       quarter_end_ns``; exit 1, ``fakeram_256x64: no cell_leakage_power``
       before any simulation; exit 1, ``quarter: 1.127 frozen reads a cycle,
       above 0.2``; exit 1, 14 problems, such as ``quarter: u_transpose.u_bank1
       clocked in 1952 pin cycles``
   * - ``scripts/port_compare.py``
     - a copy of the 1.3 sources with ``c2_valid`` for ``c2_insert`` in the
       advancing term of ``head_ren``; an added output port; a missing
       ``design.json``; mutation text that is not found; a register-file file
       without the module; traces with a missing port, no end record, an
       unreadable line or a value of the wrong width
     - exit 1, 10 of 12 runs differ, the first at 2782.5 ns on
       ``axi_awaddr`` in the quarter run (idle and pages did not catch it);
       each other input stopped the script with its reason
   * - ``tests/netlist/fakeregfile_new_word.v``
     - a broken copy of the model in a directed test of four orderings of
       the read and write clocks, masked bits included
     - the directed test failed on the broken copy and passed on the model

Not run on a bad input: the bound of ``check_power.py --macro-max`` (a run
with a 5.0 mW bound was stopped when the build machine ran short of memory),
the pair report of ``check_clocks.py`` (a report with no bar; its parser
stops on a pair line it cannot read), and the guards of ``flow/place_gates.tcl``
(eight gates expected) and ``flow/shift_hold.tcl`` (an endpoint still within
the margin after eight rounds).

Release 1.6 checks
------------------

The checks and guards added for release 1.6 were each run once on a bad input
(commits 64e273b and 94af0d2).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl`` with the derivative's settings
       (``make area-floorplan-on-1.5``)
     - release 1.5's placement (``build/power/place/place.def``)
     - exit 1, 7 violations: the core and die are not the derivative's
       outline, both transpose banks lie outside the strip, bank 1 in MY does
       not face west, 9 macros are flush with the north edge where 8 are
       expected, and the transpose banks' channel is -16.72 um
   * - the same check on a final DEF
     - the routed 1.6 layout (``build/area/final/final.def``), whose filler
       cells count as area
     - exit 1, ``utilization 93.4% is above 70.0%``; the check is meant for
       the placed layout, where it passes at 65.4% (r30)
   * - the spare-site query's guard
     - the derivative's placement with a 23 um pitch
     - exit 1, ``38 groups on the grid and beside the units, but 1% of 46098
       cells asks for about 44``
   * - ``scripts/schedule_jobs.py`` (``tests/test_schedule_jobs.py`` at
       commit 94af0d2; the test was removed in release 1.7, since the
       requirements put tests of the build scripts out of scope, and the
       runner's evidence is now its recorded run)
     - 17 broken copies of the runner, one change each: the memory limit,
       the thread limit or ``after`` ignored, an oversized job started beside
       others, a stop at the first failure, only a job's first process
       measured, the memory guard ignored, the verdict lines dropped, only
       the process group killed, and each of seven input checks removed
     - each copy failed the test that covers its change, and the runner
       passes all 10 tests

Not run on a bad input: the guards of ``flow/floorplan_area.tcl`` (a pin
table row on the north edge, pins that do not fit on an edge, a band wider
than the core, a strip lower than a transpose bank), and the path-class
report's stop on a class with no path, which was seen only while the classes
were first written (a class from the column unit's registers to the
transpose banks' pins, which no path joins).

Release 1.7 checks
------------------

Release 1.7 adds no check of its own: it runs 1.5's own checks with its own
memory bounds. Its one guard, and the memory bound that 1.5 had not seen
fail, were run on a bad input (r34).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - the margin guard of ``flow/shift_hold_grade.tcl``
     - a copy of ``flow/shift_hold.tcl`` whose margin line reads 12.0, read
       by the grade's stage in ``tclsh``
     - stopped with ``the margin line of ./shift_hold.tcl was not found
       once``; with the real file the guard passed and the stage went on to
       1.5's script

The bound of ``check_power.py --macro-max``, which 1.5 never saw fail, was
run on the 1.7 netlist with a quarter-load bound of 5.0 mW (``make
speed-check-power CHECK_POWER_OPTIONS='--macro-max quarter=5.0 --macro-max
full=26.4'``, r34): ``FAIL power: 1 problems``, quarter memories 9.259 mW
against at most 5.0 mW, exit 1. Not run on a bad input: the guards of ``flow/gate_path.tcl`` (four
chain gate enables expected, each report line found), a report with no bar.
The port comparison's refusal of a description whose files lie outside its
folder was seen in the first whole 1.7 run, where it stopped the own checks
(r34).

Mended sources and release 1.7's ECO stage
------------------------------------------

The checks that came with the mends of release 1.5's sources are bench
checks, each seen failing on the unmended RTL (r36). The build guards below
were run on bad inputs (r36).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - the parameter guard of ``make bench-1.5-cb4`` (its sed and grep)
     - a copy of ``plover_spw.v`` whose default reads 8, so that the sed
       finds no line to change
     - the grep exits 1, which stops the target
   * - the two line guards of ``flow/eco_grade.tcl``
     - copies of ``flow/eco.tcl`` with the line ``set before [cell_states]``
       renamed, and with ``repair_timing -setup`` given another option, read
       by the grade's stage in ``tclsh``
     - stopped with ``the line that records the cells before the repair was
       not found once`` and ``the setup repair line was not found once``;
       with the real file both guards passed and the stage went on to
       ``flow/eco.tcl``

``make run-register-paths`` is a report with no bar. Its guards (one run
register, pins of each kind of load, a path to each) were not run on a bad
input.
