r32: release 1.6, and make signoff as one run
=============================================

Commit f9ebd0c, cloned fresh with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--record`` started as one target at 06:22. A first start from
94af0d2 with lower memory estimates was stopped after two minutes (r31). The
target ran to its end with nothing but light work beside it after 07:00 (an
IR-only sign-off run of r30's layout in the working tree from 06:33 to 06:56,
and CI checks of 1.6's flow from 06:24 to 06:30), and printed every verdict.

Schedule
--------

The runner's report (``build/schedule/report.txt``)::

   job  exit     start       end  minutes  peak GB  estimate GB
   1.0     0  06:22:09  07:12:46     50.6    23.85           21
   1.1     0  07:12:46  07:55:28     42.7    24.08           21
   1.2     0  07:55:28  08:44:07     48.6    25.59           21
   1.3     0  08:44:07  09:44:46     60.7    23.85           21
   1.4     0  06:22:09  07:32:19     70.2    17.46           17
   1.5     0  07:32:19  08:53:25     81.1    16.55           13
   1.6     0  08:53:25  10:20:06     86.7    14.09           13

   Total wall time: 238.0 min
   Peak sum over all jobs: 36.36 GB
   Lowest MemAvailable: 8.7 GB

The target's exit code was 0, after 14,281 s with the source steps. The
peaks exceeded the estimates by up to 4.6 GB, but never met: two targets
together held 36.4 GB at most. ``make signoff`` now takes each release's
estimate from these peaks, rounded up, under a limit of 44 GB (commit
618cd77), which gives the same schedule.

Verdicts
--------

::

   1.0  SIGNOFF PASS plover_spw: 30 passed; not applicable: frozen, antenna, levels, record
   1.1  SIGNOFF PASS plover_spw-eco: 31 passed; not applicable: antenna, levels, record
   1.2  SIGNOFF PASS plover_spw-spares: 31 passed; not applicable: antenna, levels, record
   1.3  SIGNOFF OPEN plover_spw-metal (not signed off): 30 passed; open: frozen;
        not applicable: antenna, levels, record
   1.4  SIGNOFF PASS plover_spw-1ghz: 30 passed; not applicable: frozen, antenna, levels, record
        PASS power: idle/full 6.5%, quarter/full 36.8%, full 10.361 mW
        PASS static: gated 98.3%, SLVT 9.2% (559 idle spares apart), utilization 53.5%,
             18 of 18 SRAM enables low when idle
        PASS clocks: largest insertion 409.7 ps, largest spread 81.5 ps
   1.5  SIGNOFF PASS plover_spw-power: 30 passed; not applicable: frozen, antenna, levels, record
   1.6  SIGNOFF PASS plover_spw-area: 30 passed; not applicable: frozen, antenna, levels, record
        PASS scan: 16 chains, 9299 flip-flops shifted, longest 611
        PASS reset_x: 6 control outputs known from R+3, zero and random inputs
        PASS power: idle/full 4.8%, quarter/full 35.3%, full 9.275 mW
        PASS static: gated 98.3%, SLVT 0.5% (520 idle spares apart), utilization 67.4%,
             18 of 18 SRAM enables low when idle
        PASS clocks: largest insertion 383.9 ps, largest spread 88.2 ps
        PASS memory access: ... quarter head and chain frozen reads 0.003 a cycle (at most 0.15)
        PASS port compare: 12 runs equal on 19 output ports, 392978 core cycles (both models)

Every own check of 1.0 to 1.5 passed as in r29, 1.3's with ``make
metal-m1``; the grade's power, static and clock checks, which r29 did not see
finish, finished here with r25's figures. The layouts of 1.0 to 1.5 equal
r29's byte for byte (DEF and GDS, sha256, first eight digits): 1.0
``f1920bfa`` ``d288f497``, 1.1 ``68cee2ad`` ``c720d18d``, 1.2 ``52307fdf``
``7b5a935e``, 1.3 ``accd8651`` ``663a0776``, grade ``89554c80`` ``abf6aa33``,
1.5 ``a2b11489`` ``256a7162``. 1.6's DEF ``dfd8e798`` and GDS ``e483f680``
equal r30's in the working tree, and its rebuilt views equal
``views/area``. ``runs/signoff.csv`` gained 20 rows of ``plover_spw-area``;
the other rows came out unchanged.

1.5 against 1.6
---------------

Sign-off figures (``report.json`` of ``plover_spw-power`` in r29 and of
``plover_spw-area`` here; setup and hold in ps, the worst endpoint of each mode
and corner):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r29)
     - 1.6 (r32)
   * - die
     - 230.148 x 155.520 um, 35792.6 um2
     - 207.090 x 138.240 um, 28628.1 um2
   * - core
     - 225.828 x 151.200 um
     - 202.770 x 133.920 um
   * - utilization
     - 53.5%
     - 67.4%
   * - cells placed, cell area
     - 46245, 7163.7 um2
     - 46550, 7198.2 um2
   * - wire length, vias
     - 394598 um, 516819
     - 410349 um, 528124
   * - setup / hold, func SS (ps)
     - +11.0 / +41.0
     - +10.7 / +40.1
   * - setup / hold, func TT (ps)
     - +123.6 / +26.4
     - +151.5 / +24.3
   * - setup / hold, func FF (ps)
     - +181.6 / +14.0
     - +202.2 / +12.5
   * - setup / hold, shift SS (ps)
     - +367.4 / +41.0
     - +372.9 / +31.4
   * - setup / hold, shift TT (ps)
     - +621.3 / +26.4
     - +623.5 / +22.5
   * - setup / hold, shift FF (ps)
     - +758.0 / +14.0
     - +757.9 / +12.5
   * - setup / hold, mbist SS (ps)
     - +6.4 / +41.0
     - +10.7 / +40.1
   * - setup / hold, mbist TT (ps)
     - +123.6 / +26.4
     - +151.5 / +24.3
   * - setup / hold, mbist FF (ps)
     - +181.6 / +14.0
     - +202.2 / +12.5
   * - sign-off's peak-window power
     - 61.17 mW
     - 61.37 mW
   * - of it memories, leakage
     - 52.13, 1.94 mW
     - 52.09, 1.95 mW
   * - IR drop VDD
     - 1.644 % (at most 2.4), 10.4 mV at u_lz.u_head0.u_mem (85.66, 136.704)
     - 1.6638 % (at most 2.4), 10.5 mV at _39780_ (81.837, 100.71)
   * - IR drop VSS
     - 1.7897 % (at most 2.4), 11.3 mV at u_transpose.u_bank0.u_mem (10.52, 132.144)
     - 1.6243 % (at most 2.4), 10.2 mV at u_lz.u_copy0.u_mem (17.77, 93.984)
   * - clock latency, skew, slew
     - 372.3 ps, 28.1 ps, 32.1 ps
     - 339.8 ps, 35.5 ps, 31.7 ps
   * - DRC
     - 0
     - 0
   * - global-route overflow (r30)
     - 25 gcell edges by 25 tracks
     - 50 gcell edges by 51 tracks
   * - worst setup path, func SS
     - ``u_lz.u_extend``, inside the compressor
     - head bank 0's read data to chain bank 1's address, inside the band

The own checks on each netlist (SS, sign-off parasitics, bench activity at
1.111 ns):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.5 (r29, r32)
     - 1.6 (r32)
   * - standard cells, peak / quarter / idle
     - 9.039 / 3.231 / 0.489 mW (35.7%, 5.4%)
     - 9.275 / 3.271 / 0.448 mW (35.3%, 4.8%)
   * - memories' Liberty power, peak / quarter / idle (estimates)
     - 21.566 / 8.508 / 1.805 mW
     - 21.566 / 8.508 / 1.805 mW
   * - memory clock-pin cycles a cycle, peak / quarter / idle
     - 8.117 / 2.754 / 0.000
     - 8.117 / 2.754 / 0.000
   * - frozen head and chain reads a cycle, quarter load
     - 0.003
     - 0.003
   * - gated flip-flops, SLVT, SRAM enables low when idle
     - 98.3%, 0.3%, 18 of 18
     - 98.3%, 0.5%, 18 of 18
   * - clock insertion, spread
     - 422.4 ps, 89.5 ps
     - 383.9 ps, 88.2 ps
   * - head banks' clock pair spread, SS / FF
     - 4.2 / 1.9 ps
     - 14.1 / 7.7 ps
   * - scan chains, longest
     - 16, 611
     - 16, 611

The memories' figures are equal, because the netlist and the bench are 1.5's
and the own check prices the memories from activity alone. The standard
cells take 0.24 mW more at peak, from the 4% longer wiring. The head banks'
read and write clocks now stand up to 14.1 ps apart at SS, against 4.2 ps in
1.5: the tree reaches head banks 0 and 1 through the channel beside the
transpose pair. No bar applies to the spread, since the forwarding gives the
same result whichever clock arrives first (plan, section Release 1.5 memory
power), and it is listed.

IR drop
-------

The plan estimated 2.0 to 2.3% on each rail. Sign-off measured 1.66% on VDD
and 1.62% on VSS, both beside the memories in the band, so the grid was kept.
The hand-off's IR report stopped at first: four cells on one rail node share
the worst VDD drop, and the check named another of them than the voltage
file's first. The report now accepts any cell tied at the worst drop
(618cd77); a copy of the check's report that names a cell 0.04 mV better
still fails it.

CI
--

``make ci`` on a fresh clone of 5242291, with an empty HOME, beside the 1.6
``--release`` run (13 GB, four threads), so not on an idle machine:

::

   ci: benches took 1376 s
   ci: flow-1.0 took 644 s
   ci: flow-1.4 took 715 s
   ci: flow-1.5 took 717 s
   ci: flow-1.6 took 673 s
   ci: all parts took 1376 s

It passed in 23.0 minutes, 3.0 over the 20-minute aim. The benches take the
time: the 1.0, 1.1 and 1.3 benches with their mutants one after the other,
while each flow part ends within 12 minutes. A first CI run at 317ba56 failed
in 10 minutes: the patched copies of the sources carry ``tests/``, and with
``tests/`` made a package their unit-test runs found the job runner's test
without its script. 5242291 runs that test by name instead. The CI of the
previous landing (86b77bb) took 1,208 s on an idle machine; this one was not
measured idle, and that is listed.

Hand-off and release bars
-------------------------

::

   signoff run signoff/plover_spw_area.toml --release -j 4   (10:31 to 11:36)
   SIGNOFF PASS plover_spw-area: 31 passed; not applicable: frozen, antenna, levels
   PASS  record 22 of 22   PASS  faults 2 of 2   PASS  goals 4 of 4 (die 28,628.1 um2, power 61.37 mW)
   PASS  mutants 2 of 2: all 28 of 30, control 17 of 20 without the gate-probe bench
   make handoff RELEASE=1.6 (at 60d05b8, after the IR report fix)
   handoff_readme: 21 files listed in build/handoff-1.6/README.txt

The first hand-off at f9ebd0c stopped on the IR report (above). At 60d05b8 it
built the GDS, LEF abstract and pin table, six timing models, both netlists,
SPEF at SS and FF, the SDC of each mode and the power and IR reports, from
the signed-off database without running sign-off again.
