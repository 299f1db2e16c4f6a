r40 to r43: the extension budget at every width, and release 1.7's closure
==========================================================================

Releases 1.5, 1.6 and 1.7 share release 1.5's mended sources. At
COMPARE_BYTES 16 the page rate missed 1,400 cycles on rows of random 1-byte
values, and release 1.7's layout of the mended sources (r38) missed setup.
The budget mend (design review, M8) went into the sources, and each release
was laid out once more from synthesis: r40 is 1.5, r41 is 1.6, and r42 and
r43 are 1.7, whose final stage was run again after its first sign-off. All
ran in the working build at four threads a layout, several side by side.

Page rate at 16 compared bytes
------------------------------

An extension started whenever the winner reached 16 bytes. In rows of two
1-byte columns (24-byte rows, 170 to a page) the second value and the 15 zero
bytes behind it repeat at 16-byte boundaries whenever the value recurs, so
each page made 15 to 19 extensions that all ended at 16 and restarted the
front end for nothing. The next-byte check cannot apply at 16, and the
budget was built only below 16. It is now built at every width, in
``spw_lz.v`` and in the model, and the cases are made again.

The new case ``rate_byte`` (200-row batches back to back, pages 2 to 9
measured) runs in the workload test. With the bench of this change on the
sources before it (``build/h39/before``: the old ``spw_lz.v`` and model, the
new bench and cases)::

   BENCH FAIL rate_byte page_cycles 1448 above 1,400 (t=81346.309 ns)

.. list-table::
   :header-rows: 1

   * - case, cycles a page
     - 16, before
     - 16, after
     - 4, after
   * - workload
     - 1,271
     - 1,271
     - 1,306
   * - rate_narrow (4-byte columns)
     - 1,286
     - 1,286
     - 1,321
   * - rate_wide (8-byte columns)
     - 1,249
     - 1,249
     - 1,285
   * - rate_byte (1-byte columns)
     - 1,448
     - 1,327
     - 1,321

At 16 the other eleven cases grow from 286,384 to 288,605 compressed bytes.
The workload's dense-match window also carries unpaid extensions at 16, and
it now ends at 16,028 ns against 16,689 (5,707 ns against 6,368), as the
first form of M3 did in r36.

Power
-----

The window does the same work in 10% less time, so every power figure taken
over it rises while its energy falls:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r40)
     - 1.6 (r41)
     - 1.7 (r43)
   * - sign-off's peak-window power (goal)
     - 64.83 mW (63.5)
     - 64.90 mW (63.5)
     - 72.11 mW (70.0)
   * - the same, r36 to r38
     - 61.29 mW
     - 61.57 mW
     - 68.26 mW
   * - window, energy
     - 5,707 ns, 370.0 nJ
     - 5,707 ns, 370.4 nJ
     - 5,132 ns, 370.1 nJ
   * - own check, memories' Liberty power at peak (bound)
     - 24.218 mW (24.0)
     - 24.218 mW (24.0)
     - 26.730 mW (26.4)
   * - own count, memory clock-pin cycles a cycle at peak
     - 9.21 (r36: 8.12)
     - 9.21
     - 9.21

r36's window took 390.3 nJ in 1.5. The page rate is the specification's and
the power goals are release goals, so the goals and the memory bounds are
listed as missed in ``signoff/pending`` with these figures; quarter-load and
idle figures hold.

Release 1.7's closure
---------------------

In r38 the column unit's b_beat registers sat 48 ps before the mean arrival
at SS and 37 ps after it at FF, with the derates, so their inputs needed
hold delay at FF that setup at SS paid for about twice over, and 12 col_data
paths missed setup by up to 7.2 ps. Read on r38's final database in the
flow's own timing (a session script in the build folder, not kept), taking
the 1,058 cells of the column input paths to SLVT and padding hold back to
3 ps gave b_beat +46.5 ps against -2.1 ps (+30.1 ps in LVT). The ECO stage
(``flow/eco_grade.tcl``) now takes those cells to SLVT before its
repair, and splits an enable from an input port while it is within its 10 ps
setup margin: in r38 u_col_in.u_cg_a's enable read +4.3 ps in the flow and
-1.1 ps at sign-off.

On the new netlist the route stage read -16.9 ps setup and -5.4 ps hold.
The ECO stage took 959 cells to SLVT, swapped three DC gates, split
u_cg_b's enable and reached +8.7 ps setup and +15.8 ps hold. Its first
sign-off (r42) met setup in every mode (+17.4 ps) and failed two items::

   fail hold/shift/FF: -0.003824 ns (at least 0), scan_en to u_axi_wr.aw_addr_q[27]$_DFF_P_/SE
   fail slew/func/SS: 7 pins over; worst rebuffer539/A 0.3355 ns (at most 0.32)

The shift-mode stage had padded that SE pin once at its 1.5 ps margin. The
slew is the scan-enable tree's: every stage but the shift-mode one holds
scan_en at 0 and so sees no slew there, and in the shift mode the flow's own
timing read 342 ps at rebuffer539/A. The 1.5 ps margin had kept buffers off
the b_beat inputs, whose hold is now above 10 ps, so the stage pads within
5 ps and first repairs slew with a 10% margin (``flow/shift_hold_grade.tcl``):
one slew buffer, two hold buffers ahead of that pin, worst shift-mode slew
246 ps. r43 is that final stage on r42's ECO database.

Layouts
-------

The flow's own figures after the ECO stage (``runs.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r40)
     - 1.6 (r41)
     - 1.7 (r42, r43)
   * - cells at synthesis
     - 38,128
     - 38,128
     - 38,328
   * - setup, TNS, hold (ps)
     - +3.0, 0.0, +14.7
     - +11.3, 0.0, +16.3
     - +8.7, 0.0, +15.8
   * - cells, area, SLVT share
     - 47,330, 7,300.1 um2, 0.5%
     - 46,790, 7,235.6 um2, 0.5%
     - 47,063, 7,206.6 um2, 11.6%
   * - placement overflow
     - 0.0998
     - 0.1000
     - 0.0990
   * - routing DRC
     - 0
     - 0
     - 0

Sign-off
--------

``make signoff-1.5``, ``signoff-1.6`` and ``signoff-1.7`` with
``SIGNOFF_FLAGS=--record``. The first runs of 1.5 and 1.6 were stopped when
``rebuilt`` showed that the committed timing models were the old layouts',
and ran again after the views were committed:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r40)
     - 1.6 (r41)
     - 1.7 (r43)
   * - verdict
     - SIGNOFF OPEN (goals), 29 passed
     - SIGNOFF OPEN (goals), 29 passed
     - SIGNOFF OPEN (goals), 29 passed
   * - setup SS: func, mbist, shift (ps)
     - +15.2, +16.5, +374.7
     - +23.4, +23.9, +380.3
     - +17.5, +21.2, +262.3
   * - hold FF (ps)
     - +13.5
     - +15.9
     - +8.1
   * - IR drop VDD, VSS
     - 1.75%, 1.85%
     - 1.96%, 1.78%
     - 1.97%, 2.06%
   * - wire length
     - 397,133 um
     - 418,731 um
     - 393,459 um
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - own checks
     - all but the memory bound
     - all but the memory bound
     - all but the memory bound

1.5's worst setup path runs from ``u_lz.c3_hash[2][3]`` to chain bank 0's
clock gate, and its worst hold path from col_data[34] to b_beat[34]. 1.7's
worst setup path runs from head bank 3 to chain bank 1 (+17.5 ps); its column
input paths read +21.3 ps (col_valid to ready_q) and +25.0 ps (b_beat) of
setup, and its worst hold path runs from col_null[1] to b_beat[129]. In all
three, sign-off's mutant analysis proved control mutant 99 (``run_q`` stuck
at 1 in ``run_q & issue_q``) equivalent, which r36 to r38 left a survivor;
all-draw mutants 7 and 26 survive as before. Coverage is 99.9% of lines and
99.2% of branches. The own checks' other figures: 1.5 idle/full 5.2%,
quarter/full 32.9% of 10.032 mW, 1.6 4.6% and 32.4% of 10.074 mW, 1.7 6.6%
and 33.6% of 11.302 mW; SLVT 0.5%, 0.5% and 11.8% of cells; head clock pairs
within 6.1, 6.1 and 10.7 ps.

``.ci/run`` on a fresh clone of b90c4b6 with an empty build folder and an
empty HOME passed, in 687 s (benches 683 s, the flows through placement 266
to 344 s side by side), with the new rate case in 1.5's benches at 16 and 4.

Not run: the release bars (``--release``), which fail on any open item, the
hand-offs of the new layouts, and ``make signoff`` of 1.0 to 1.7 from a
fresh clone.
