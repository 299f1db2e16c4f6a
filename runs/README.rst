Runs
====

``runs.csv`` has one row for each run that decided something, and each run has
a short record beside it. Timing is at the SS corner in the functional mode
with the OCV derates and the clock uncertainty of the constraints, after
detailed placement and repair, with ideal clocks. Hold is the worst hold
slack at the same point. Overflow is the density overflow at the end of
global placement, and the DRC count stays empty until a run is routed. Cells
and area leave out macros and tap cells. The commit is that of the RTL that
was built, and an asterisk marks RTL with uncommitted edits. From r04 on,
timing is behind the clock tree with propagated clocks, and r05 gives it at
global route. r06 is back at placement. From r07 on, hold is the worse of the
SS and FF corners, and the stage column tells where the figures were taken
(``route`` and ``final`` on extracted parasitics). Cells and area then also
leave out filler cells.

.. list-table::
   :header-rows: 1

   * - run
     - record
   * - r01
     - `first outline <r01_first_outline.rst>`_
   * - r02
     - `the flow's checks on bad inputs <r02_flow_checks.rst>`_
   * - r03
     - `threshold mix in repair <r03_threshold_mix.rst>`_
   * - r04
     - `clock tree <r04_clock_tree.rst>`_
   * - r05
     - `first routing <r05_first_route.rst>`_
   * - r06
     - `COMPARE_BYTES at 16, M9 under the bumps <r06_bump_straps.rst>`_
   * - r07
     - `clock tree at two corners <r07_two_corners.rst>`_
   * - r08
     - `router markers at the memory pin edges <r08_pin_edges.rst>`_
   * - r09
     - `merged timing mode, narrow M9 straps and the whole sign-off <r09_signoff.rst>`_
   * - r10
     - `centred M9 straps and the area for the fixed outline <r10_outline.rst>`_
   * - r11
     - `fixed outline, make signoff from a clean build, recorded <r11_signoff.rst>`_
   * - r12
     - `closure under the fixed outline, scan-enable tree timed, recorded <r12_signoff.rst>`_
   * - r13
     - `release 1.0 <r13_release.rst>`_
   * - r14
     - `the release 1.1 ECO on the 1.0 database <r14_eco.rst>`_
   * - r15
     - `release 1.1 <r15_release.rst>`_
   * - r16
     - `the release 1.2 spare-cell stage on the 1.1 layout <r16_spares.rst>`_
   * - r17
     - `release 1.2 <r17_release.rst>`_
   * - r18
     - `a stray write response stops the 1.2 writer <r18_stray_reason.rst>`_
   * - r19
     - `the release 1.3 metal-only stage on the 1.2 layout <r19_metal.rst>`_
   * - r20
     - `release 1.3 <r20_release.rst>`_
   * - r21
     - `the 1 GHz grade's first layout <r21_grade_first.rst>`_
   * - r22
     - `flip-flops and clock gates in RVT, hold repair with setup margin <r22_sequential_vt.rst>`_
   * - r23
     - `clock gates in RVT or LVT <r23_gate_vt.rst>`_
   * - r24
     - `1.0's pin table, the timing and leakage budgets, the first whole sign-off of the grade <r24_pin_table.rst>`_
   * - r25
     - `release 1.4 <r25_release.rst>`_
   * - r26
     - `memory access count, 1.3 baseline and port comparison for release 1.5 <r26_access_count.rst>`_
   * - r27
     - `first release 1.5 layout, a shift-mode hold miss <r27_power_first.rst>`_
   * - r28
     - `release 1.5 with the shift-mode hold stage, whole sign-off <r28_power_signoff.rst>`_
   * - r29
     - `release 1.5 <r29_release.rst>`_
   * - r30
     - `first release 1.6 layout in the smaller outline <r30_area_first.rst>`_
   * - r31
     - `memory of one sign-off run <r31_signoff_memory.rst>`_
   * - r32
     - `release 1.6, and make signoff as one run <r32_release.rst>`_
   * - r33
     - `first release 1.7 layout at 1.0 ns; the shift-mode hold stage's margin <r33_speed_first.rst>`_
   * - r34
     - `release 1.7's sign-off, own checks, release bars and hand-off in the working build <r34_speed_signoff.rst>`_
   * - r35
     - `CI on an idle machine <r35_ci_idle.rst>`_
   * - r36
     - `release 1.5 from the mended sources, with the mends' tests and the modes <r36_mends.rst>`_
   * - r37
     - `release 1.6 from the mended sources <r36_mends.rst>`_
   * - r38
     - `release 1.7 from the mended sources, not signed off <r36_mends.rst>`_
   * - r39
     - `CI on an idle machine after the mends <r39_ci_idle.rst>`_
   * - r40
     - `release 1.5 with the extension budget at every width; peak-window power missed <r40_rate16.rst>`_
   * - r41
     - `release 1.6 with the extension budget at every width <r40_rate16.rst>`_
   * - r42
     - `release 1.7's new layout: column input paths in SLVT; shift-mode hold and slew missed <r40_rate16.rst>`_
   * - r43
     - `release 1.7's final stage with slew repair and a 5 ps margin; timing closed <r40_rate16.rst>`_
   * - r44
     - `memory count: page-buffer reads that no compare needs <r44_fetches.rst>`_
   * - r45
     - `release 1.5 with the page-buffer fetch rules; signed off <r44_fetches.rst>`_
   * - r46
     - `release 1.6 with the page-buffer fetch rules; column input setup missed at sign-off <r44_fetches.rst>`_
   * - r47
     - `release 1.7 with the page-buffer fetch rules; signed off <r44_fetches.rst>`_
   * - r48
     - `release 1.6 with hold repair keeping 15 ps of setup; signed off <r44_fetches.rst>`_
   * - r49
     - `release 1.3's frozen tool row tried again with sign-off 1.6d; still open <r44_fetches.rst>`_
   * - mutant 7
     - `the window that r12 named does not exist; proof undecided <mutant7_window.rst>`_
   * - checks
     - `the own checks on bad inputs <own_checks_bad_inputs.rst>`_

``place.png`` shows the placement of r11 (``make picture``), and ``route.png``
the signal routing of r11 (``make route-picture``). r12's and r13's layouts are the same.
``eco.png`` marks the cells that the release 1.1 ECO added and removed on the
1.0 layout (``make eco-picture``), and ``spares.png`` the 43 spare groups of
release 1.2 on the 1.1 layout (``make spares-picture``, r16). ``metal.png``
marks the 18 spares that release 1.3 uses and the wires of its 41 changed
nets (``make metal-picture``, r19). r14's commit names the frozen RTL with the
patches in ``eco/``, and its overflow is empty because the ECO routes
incrementally without a global placement. r16's figures are the spare-cell
stage's own on the extracted 1.2 layout, and its cells, area and SLVT share
count the 559 spare-group cells.
r08 gives no cell figures, since its record kept none. For r09 to r13 the timing figures are the flow's
own on the final layout (ECO stage, extracted); the sign-off figures are in
their records and in ``signoff.csv``.
r21 to r24 are the 1 GHz grade's layouts (release 1.4), each built through
routing; their timing figures are the flow's own after the last repair on the
extracted layout, at 1.0 ns. r21 to r23 ran on a build machine that was
replaced, and only the figures copied from their logs remain, so their
tns and overflow are empty. ``grade.png`` is the routed grade (``make
grade-picture``, r24).
r26 ran on RTL and on the 1.3 database and has no layout row. r27 to r29 are
release 1.5's layout at 900 MHz; their timing is the flow's own after the ECO
stage on the extracted layout, before the shift-mode hold stage, which r28
added (three cells).
r30 and r32 are release 1.6's layout in the smaller outline, with the same
kind of timing figures as r27 to r29; r32 rebuilt r30's layout byte for byte
from a fresh clone. r31 measured memory and has no layout row.
r33 and r34 are release 1.7's layout at 1.0 ns in the 1.0 outline, with the
same kind of timing figures as r27 to r29 (the flow's own after the ECO stage
on the extracted layout). r33's shift-mode hold stage then padded 39 column
input paths, which the row does not show (its record does); r34's layout is
r33's up to the ECO stage byte for byte, with nothing added after it.
r36 to r38 are the layouts of 1.5, 1.6 and 1.7 from the mended sources, with
the same kind of timing figures (the ECO stage's, before the shift-mode hold
stage); r38's timing figures are those of release 1.7's ECO stage with its
own steps. r40 to r42 are the layouts of 1.5, 1.6 and 1.7 with the
extension budget at every width, with the same kind of timing figures; r43
is r42's layout with its shift-mode hold stage run again, so its row repeats
r42's ECO-stage figures. r45 to r48 are the layouts of 1.5, 1.6, 1.7 and 1.6
again with the page-buffer fetch rules, with the same kind of timing figures;
r46's cell count was not kept, since r48 rebuilt its folder. r44 counted
memory accesses and has no layout row. ``power.png``, ``area.png`` and
``speed.png`` are these routed layouts (``make power-picture``,
``area-picture``, ``speed-picture``; r45, r48, r47).
