r44 to r47: page-buffer fetches, and the peak-window power of 1.5, 1.6 and 1.7
===============================================================================

The extension budget at every compare width (design review, M8) ends the
workload's dense-match window 10% sooner for the same work, and r40 to r43
missed the peak-window power goals of releases 1.5, 1.6 and 1.7 and the own
bounds on the memories' Liberty power at peak. r44 is the memory count that
found the energy spent without need; r45, r46 and r47 are the one new layout
of each release (1.5, 1.6, 1.7) from the sources that spend less, each signed
off with ``make signoff-1.5``, ``signoff-1.6`` and ``signoff-1.7`` and
``SIGNOFF_FLAGS=--record``. All ran in the working build at four threads a
layout, several side by side. The workload, its window, the goals and the
bounds are unchanged.

Count (r44)
-----------

``make power-access`` on the sources of r40 gave the peak window's memory
clock-pin cycles as 9.206 a cycle over 5,137 core cycles, 4,019 of them
advancing. The four page-buffer copies made 10,384 reads in the window, 2.02
a cycle, beside 4,032 write pin cycles. A session probe in the build folder
(not kept) classed each read that the copy priority grants at an advance:

.. list-table::
   :header-rows: 1

   * - page-buffer reads in the peak window
     - count
   * - all, r40's sources
     - 10,384
   * - fetching a candidate with c mod 16 above 12, which compares at most
       three bytes and can never match
     - 1,222 (1,059 head, 163 chain)
   * - reading a word that a lower lane reads in the same cycle, or that a
       copy's output still holds with no page-buffer write since
     - 3,224
   * - all, the new sources
     - 5,938

The head banks made 295 reads whose word no lane used: 238 where every
granted lane of the bank took its head value from an insertion, and 57
frozen reads after such an advance. Other kinds were counted and left alone
as too small for their logic: 121 chain reads for lane 3 of a group before a
window read, 283 chain reads whose every lane the next group's forwarded head
candidate drops, and 12 window reads of a word not yet written; the transpose
banks read no word twice.

The sources now fetch a page-buffer word only where a compare needs it and
read it once, and read a head bank only where a granted lane uses its word
(plan, Compressor, C2 and C4, and Release 1.5 memory power). The count on
them (``make power-access``), a cycle, against r40's sources:

.. list-table::
   :header-rows: 1

   * - figure
     - peak, new
     - peak, r40
     - quarter, new
     - quarter, r40
   * - memory clock-pin cycles, all memories
     - 8.283
     - 9.206
     - 2.496
     - 2.867
   * - head reads, advancing and frozen
     - 1.989, 0.000
     - 2.036, 0.011
     - 0.589, 0.000
     - 0.602, 0.004
   * - memory power derived from the Liberty (mW)
     - 25.100
     - 27.328
     - 8.807
     - 9.702

The bench passes at COMPARE_BYTES 16 and 4 with every page rate unchanged
(workload 1,271 and 1,306 cycles a page), and no port changes.

Layouts
-------

Three forms of the change were laid out before the one that landed; each was
read at the ECO stage or at sign-off and mended at its cause:

1. The lanes' copy flags for the capture were formed from the lanes' sources
   in the same cycle, and lane 3's chain grant was dropped before a window
   read. 1.5's power alone read 62.71 mW, but 1.7's ECO stage ended at
   -9.6 ps: -6.9 ps on chain bank 1's gate, whose cone the lane-3 term
   joined, and -5.7 ps on the copy flags. The flags now come from the
   registered sources a cycle later, and the lane-3 term went, since it
   saved 121 reads.
2. That form passed every check of 1.5's and 1.6's sign-off but the stale
   pending rows (62.41 and 62.88 mW), and 1.7 read 70.08 mW, over its goal:
   its repair added 0.5 mW of buffers and remapped gates over r43. Sign-off's
   mutant prover also gave up, since the lanes' word registers, one array
   loaded on four clock gates, stayed a memory cell that it cannot model;
   survivors were not tried for equivalence.
3. Each lane's word became a register of its own block, and each lane's
   byte offset a register beside its word, so that an idle lane's aligner
   holds still. 1.5's power alone read 62.22 mW, but 1.7's ECO stage
   stopped: its hold repair inserted 1,319 buffers, the worst at a new
   offset register's scan input, and the incremental global route then
   failed to restore 132 of the changed nets from their guides (GRT-0304).
4. The offset registers went; an idle lane's comparator takes zero bytes at
   offset 0 through the same AND-OR that selects its head or chain inputs.
   This is r45 to r48.

The flow's own figures after the ECO stage (``runs.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r45)
     - 1.6 (r46)
     - 1.7 (r47)
     - 1.6 (r48)
   * - setup, TNS, hold (ps)
     - +2.5, 0.0, +16.5
     - +1.8, 0.0, +15.6
     - +6.1, 0.0, +13.6
     - +5.4, 0.0, +15.9
   * - cells, area, SLVT share of area
     - 48,995, 7,512.7 um2, 0.3%
     - not kept, 7,653.0 um2, 0.3%
     - 50,304, 7,591.2 um2, 15.0%
     - 50,506, 7,651.2 um2, 0.3%
   * - placement overflow
     - 0.0999
     - 0.0988
     - 0.0993
     - 0.0988
   * - routing DRC
     - 0
     - 0
     - 0
     - 0

1.6's spare guard asks for about 1% of the placed cells in spares: 48,758
cells ask for 47 groups, and its 20 um grid gave 40, which the guard refused;
the grid is now 19 um, 50 groups (plan, Release 1.6 outline, Spares).

r46's sign-off failed setup alone: -12.2 ps at SS from col_data[15] to
``u_col_in.a_beat[15]`` in func and mbist, six endpoints, where the flow's own
timing had read +1.8 ps. The clock-tree stage's hold repair had put eight
buffers on that path, leaving +72.3 ps of hold at FF. Release 1.6's settings
now give hold repair a 15 ps setup margin, as the grade's do, and r48 is 1.6
laid out again with them, from synthesis, since the settings file is an input
of every stage; its placement came out with the same 48,758 cells and
overflow, and its column input paths read +12.0 ps at sign-off. r46's
sign-off was stopped after that check.

Sign-off
--------

``make signoff-1.5``, ``signoff-1.7`` (r45, r47) and ``signoff-1.6`` (r48),
each with ``SIGNOFF_FLAGS=--record``, after the views were committed and the
six power rows left ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r45)
     - 1.6 (r48)
     - 1.7 (r47)
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - peak-window power (goal)
     - 62.23 mW (63.5)
     - 62.63 mW (63.5)
     - 69.85 mW (70.0)
   * - the same, r40 to r43
     - 64.83 mW
     - 64.90 mW
     - 72.11 mW
   * - window, energy
     - 5,707 ns, 355.2 nJ
     - 5,707 ns, 357.5 nJ
     - 5,132 ns, 358.5 nJ
   * - macros (Liberty and the specification's estimates), standard cells
     - 52.48, 9.75 mW
     - 52.48, 10.16 mW
     - 58.19, 11.66 mW
   * - own check, memories' Liberty power at peak (bound)
     - 21.991 mW (24.0)
     - 21.991 mW (24.0)
     - 24.254 mW (26.4)
   * - own count on the netlist, memory clock-pin cycles a cycle at peak
     - 8.28
     - 8.28
     - 8.28
   * - setup SS: func, mbist, shift (ps)
     - +11.7, +11.7, +316.3
     - +12.0, +12.0, +331.0
     - +13.5, +13.5, +180.6
   * - hold FF (ps)
     - +15.8
     - +15.7
     - +13.2
   * - IR drop VDD, VSS
     - 2.11%, 1.79%
     - 1.87%, 1.76%
     - 1.88%, 2.00%
   * - wire length
     - 407,398 um
     - 446,348 um
     - 412,853 um
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - own checks
     - all pass
     - all pass
     - all pass

Quarter-load and idle figures hold: the own check gives idle and quarter load
as 5.0% and 33.0% of 9.779 mW of standard cells in 1.5, 5.0% and 33.0% of
10.170 mW in 1.6, and 8.9% and 35.1% of 11.663 mW in 1.7, with the memories'
Liberty power 7.89, 7.89 and 8.57 mW at quarter load. SLVT is 0.3%, 0.3% and
15.1% of cells; head clock pairs stand within 9.7, 10.5 and 4.0 ps. The port
comparison with the mended 1.3 sources passed 12 of 12 runs with either
register-file model in each, and head and chain reads in frozen cycles are
0.000 a cycle at quarter load. In all three, sign-off's mutant analysis proved
control mutant 99 equivalent again; all-draw mutants 7 and 26 survive as
before. Coverage is 99.9% of lines and 99.2% of branches.

1.5's worst setup path runs from col_valid to ``u_col_in.u_cg_b``'s enable,
1.6's from col_data[13] to ``u_col_in.b_beat[13]``, and 1.7's from
col_data[89] to ``u_col_in.b_beat[89]``. 1.7's standard cells take 0.34 mW
more than r43's: its repair buffers and remapped gates (1.64 mW against
1.22) and its clock tree (2.33 mW of clock buffers against 2.18) grew with
the new logic on the head-to-copy paths, and its SLVT share rose from 11.8%
to 15.1%.

Release bars
------------

``signoff run CONFIG --release -j 4`` on each of the three layouts, with an
output folder of its own, after the sign-offs above: SIGNOFF PASS for 1.5,
1.6 and 1.7, 31 checks passed each, the recorded figures compared (22 of
22). At a release the mutants count only the design's own bench: 28 of 30
and 18 of 20 caught, against bars of 85% and 70%. Control mutant 95
(``mb_sel`` inverted in a head bank's write-clock enable), which only the
gate-probe bench catches, survives there beside mutant 99, which was proved
equivalent.

1.3's tool row (r49)
--------------------

The row was tried again: ``make metal-gds`` rebuilt 1.0 to 1.3 in the
working build, and ``signoff run signoff/plover_spw_metal.toml --only
frozen`` with sign-off 1.6d, the version r34 used, still reads
``layer/M1: 37 changes``, each a VIA12 of a changed net on an M1 pin, so the
row stays. ``make metal-m1``, the own check that stands in, passed: the two
GDS files are equal on 19/0.

CI
--

``.ci/run`` on a fresh clone of 866a39e with an empty build folder and an
empty HOME passed, in 646 s (benches 643 s, the flows through placement 269
to 332 s side by side), with the machine otherwise idle.

Not run: the hand-offs of the new layouts and ``make signoff`` of 1.0 to 1.7
from a fresh clone.
