Plover-SPW integration notes
============================

Plover-SPW is one flat hard block, ``plover_spw``, placed eight times on the
query-offload card's ASIC, once per query pipeline. These notes cover what the
chip team must provide around it and what it must do with it. Ports, registers
and formats are in the interface note (Plover-SPW interface).

Release 1.7
-----------

Release 1.7 is release 1.5's design laid out again at a 1 GHz core clock, in
the 1.0 outline with 1.0's pins, pin order and LEF abstract (plan, section
Release 1.7 grade). Its layout of the mended sources with the page-buffer
fetch rules (run r47) is signed off by ``make signoff-1.7``, and the figures
below are those of that layout. It replaces the 1 GHz grade (release 1.4) on
the card:
the same slot, pins and clock, with 1.5's memory clock power. The sources,
bench and cases are 1.5's, so function, registers, throughput (1,271 cycles a
page) and ID 0x53505703 are 1.5's, and software cannot tell 1.7 from 1.5, 1.4
or 1.3 by ID; the card's own records must. What differs for the chip team:

* Clock and port budgets are the grade's: clk_core 1.0 ns in func and mbist,
  clk_ring 8 ns, the shift clocks 10 ns, the column stream 720 ps outside in
  and out, AXI 500 ps, the same uncertainty. Setup at SS is +13.5 ps in func
  and mbist (``col_data[89]`` to ``u_col_in.b_beat[89]``) and +180.6 ps in
  shift. Hold at FF is +13.2 ps (``col_data[35]`` to
  ``u_col_in.b_beat[35]``). The cells from each column input to its first
  register are SLVT.
* Views. The LEF abstract and pin table are 1.0's (``views/plover_spw.lef``,
  ``views/plover_spw_pins.csv``), which sign-off compares with the rebuilt
  ones. The timing models are 1.7's own, ``views/speed/plover_spw_MODE_CORNER.lib``
  for func, shift and mbist at SS and FF, from its layout at 1.0 ns: they
  replace ``views/grade/``. ``make handoff RELEASE=1.7`` packages the release
  into ``build/handoff-1.7/``.
* Power. Sign-off's peak-window power is 69.85 mW against 73.90 mW for 1.4
  (goal: at most 70.0 mW). The own power check (SS, sign-off parasitics,
  bench activity at 0.999 ns) gives 11.66 mW of standard cells at peak, and
  35.1% and 8.9% of it at quarter load and idle, and the memories' Liberty
  power as 24.25 mW at peak (bound 26.4 mW) and 8.57 mW at quarter load,
  against 29.38 and 15.19 mW in 1.4. These memory figures rest on the kit's
  placeholder Liberty and are estimates.
* IR drop. The grid is 1.0's. Static drop at peak-window power is 1.88% on
  VDD and 2.00% on VSS (1.4: 2.20% and 2.02%).
* Clock tree. Insertion 414.6 ps and spread 83.5 ps at SS (1.4: 409.7 and
  81.5 ps). The head banks' read and write clocks stand within 4.0 ps of
  each other.
* Scan and spares. 16 chains, the longest 617 stages, stitched on the 1.7
  placement, so 1.4 and 1.5 patterns do not apply. 43 spare groups (559 cells)
  of 1.2's kinds on 1.2's grid, placed before the clock tree, all idle.
* Cells. 50,306 cells on the layout, 15.1% of the functional cells SLVT
  (1.4: 9.2%).
* What stays 1.5's: the register map, the memory activity (2.50 clock-pin
  cycles a cycle at quarter load, 8.28 at peak, no memory clocked idle), the
  head banks' gate pairs and the shift-mode hold stage (here at a 5 ps
  margin, with a slew repair). What stays 1.4's: the slot, the clock and port budgets, the SDC by
  mode at 1.0 ns and the flow settings of the grade. Release 1.4 stays
  signed off and built by ``make signoff``, for cards that carry it.
* The figures are those of run r47; the layouts of the mended sources before
  the page-buffer fetch rules are in r40's record (r43) and r36's (r38), the
  unmended layout's in r34.

Release 1.6
-----------

Release 1.6 is release 1.5's design laid out again at 900 MHz for the card's
next revision, in a slot a fifth smaller than 1.0's (plan, section Release 1.6
outline). The sources, netlist, bench and cases are 1.5's, so function,
registers, throughput (1,271 cycles a page) and ID 0x53505703 are 1.5's, and
software cannot tell them apart. What differs for the chip team:

* Outline. The die is 207.090 x 138.240 um (28,628.1 um2, 1.498 to 1), the
  core 202.770 x 133.920 um with 2.16 um margins, and utilization 69.1%. The
  twelve page-buffer, head and chain memories stand along the north edge in
  1.0's order and spacing from x = 9.41 um, and the two transpose banks stand
  side by side in the strip below, flush with the south edge (bank 0 in MY at
  9.41 um, bank 1 in R0 at 41.13 um).
* Pins. Every port keeps its 1.0 edge, order and layer: column stream west
  on M4 (29.676 to 48.396 um), AXI east on M4 (1.980 to 50.508 um), ring,
  clocks, resets and scan south on M5 (2.028 to 204.684 um), at least 0.096 um
  apart on the tracks. ``scan_in[6]`` to ``scan_in[9]`` moved 23.04 um west
  with the die's east edge. The pin table is ``views/area/plover_spw_pins.csv``.
* LEF abstract. ``views/area/plover_spw.lef``, 464 pins with 9 obstruction
  layers, signals on M2 to M7 and the grid on M8 and M9, as 1.0's.
* Bump sites. Bumps stay at 25 + 50 i um from the die origin, VDD in even
  columns: 6 VDD at x = 25 and 125 um and 6 VSS at x = 75 and 175 um, rows at
  25, 75 and 125 um (1.0 has 9 and 6). Static drop at 62.63 mW of peak-window
  power is 1.87% on VDD and 1.76% on VSS.
* Timing models. ``views/area/plover_spw_MODE_CORNER.lib`` for func, shift and
  mbist at SS and FF, from the 1.6 layout, with 1.5's arcs at other pin
  places. Setup at SS is +12.0 ps in func and mbist (``col_data[13]`` to
  ``u_col_in.b_beat[13]``), hold at FF +15.7 ps. Hold repair keeps 15 ps of
  setup in hand, as the grade's does.
* Power. Sign-off's peak-window power is 62.63 mW (1.5: 62.23; goal: at most
  63.5 mW). The own power check gives 10.17 mW of standard cells at peak,
  and 33.0% and 5.0% of it at quarter load and idle, and the memories'
  Liberty power 1.5's.
* Clock tree. Insertion 455.5 ps and spread 100.1 ps at SS (1.5: 409.4 and
  90.8 ps). The head banks' two clocks stand up to 10.5 ps apart.
* Scan and spares. 16 chains, the longest 617 stages, stitched on the 1.6
  placement, so 1.5 patterns do not apply. 50 spare groups (650 cells) of
  1.2's kinds on a 19 um grid, all idle.
* What stays 1.5's: the register map, the memory activity and its figures,
  the constraints by mode, the shift-mode hold stage and the reset and test
  behaviour. ``make handoff RELEASE=1.6`` packages the release into
  ``build/handoff-1.6/``.
* The figures are those of run r48, the layout of the mended sources with the
  page-buffer fetch rules.

Release 1.5
-----------

Release 1.5 is the 1.3 function laid out again at 900 MHz with one RTL patch
that cuts the memories' clock activity, in the 1.0 outline with
1.0's pins, pin order and LEF abstract, so that it takes 1.3's place on the
card (plan, section Release 1.5 memory power). What differs for the chip
team:

* Function and ports are 1.3's with the mends of ``eco/fixes/`` (design
  review, Faults of release 1.5's sources): the slot of each page after a
  SLOTS write, FLUSH_DONE under several flushes, MBIST START beside a batch,
  a register access across a short core or cold reset, a slot begun during a
  ring reset, and the compressor's extension budget at every compare width.
  The compressed pages therefore differ from 1.3's, at 16 compared bytes too.
  Every output port of the mended 1.3 RTL and
  the 1.5 RTL was compared cycle by cycle in every bench run. The ID stays
  0x53505703, so software cannot tell 1.5 to 1.7 from 1.3, or the mended
  layouts from the first ones, by ID; the card's own records must.
* Memory activity. Each head register file has a gate for its read clock and
  one for its write clock, a frozen compressor no longer reads its rows
  again, and the compressor fetches a page-buffer word only where a compare
  needs it and reads it once. At quarter load the memories' clock pins run
  2.50 cycles a cycle against 4.96 in 1.3, at peak 8.28 against 10.20; idle
  opens no memory. The
  extension budget at 16 compared bytes ends the workload's dense-match
  window 10% sooner for the same work, so the peak figures are taken over a
  shorter window than 1.3's.
* Power. The own power check (SS, sign-off parasitics, bench activity at
  1.111 ns) gives the memories' Liberty power as 21.99 mW at peak (bound
  24.0 mW) and 7.89 mW at quarter load, against 26.60 and 13.84 mW on the 1.3
  database. Standard cells take 9.78 mW at peak (1.3: 9.15), and 33.0% and
  5.0% of it at quarter load and idle. These memory figures rest on the kit's
  placeholder Liberty and are estimates; under the specification's
  full-access figures the saving against the mended 1.3 sources is about
  3.1 mW at quarter load and 3.2 mW at peak (``make power-access``). The own
  check leaves out
  the macros' bus-pin energy (about 0.9 mW at quarter load and 2.9 mW at
  peak).
* Sign-off's peak-window power is 62.23 mW against 66.28 mW for 1.3, with the
  specification's 30.0 mW of memory estimates (goal: at most 63.5 mW).
* IR drop. The grid is 1.0's. Static drop at peak-window power is 2.11% on
  VDD and 1.79% on VSS (1.3: 2.00% and 1.81%).
* Timing models. ``views/power/plover_spw_MODE_CORNER.lib`` for func, shift
  and mbist at SS and FF, from the 1.5 layout. The LEF abstract and pin table
  are 1.0's committed ones, which sign-off compares with the rebuilt ones.
  ``make handoff RELEASE=1.5`` packages the release into
  ``build/handoff-1.5/``.
* Timing. Setup at SS is +11.7 ps in func, which leaves the MBIST run
  register free, and +11.7 ps in mbist (``col_valid`` to
  ``u_col_in.u_cg_b``'s enable in both), hold at FF +15.8 ps. The hand-off SDC
  and timing models of func time both configurations, and mbist's hold run_q
  high, so the AXI ready and BVALID setup arcs are larger in func (r36:
  axi_awready +70.8 ps against -126.7 ps at SS). The two clocks of a head bank are not
  checked against each other by any timer; the forwarding makes the result
  the same whichever arrives first, and the own clock check reports each
  pair's spread.
* Scan. 16 chains, the longest 617 stages, stitched on the 1.5 placement, so
  1.3 patterns do not apply. The 1.5 layout has a stage that repairs hold in
  the shift mode on scan_en's paths to the SE pins, which the functional
  stages never time.
* Spares. 43 groups and 559 cells of 1.2's kinds on 1.2's grid, placed before
  the clock tree, all idle.
* The figures are those of run r45, the layout of the mended sources with the
  page-buffer fetch rules; r40 and r36 hold the mended layouts' before that
  change and before the extension budget at every width, and r28 and r29 the
  first layout's.

Release 1.4
-----------

Release 1.4 is the 1 GHz speed grade of the 1.3 function: a new layout of
the 1.3 sources, in the 1.0 outline with 1.0's pins and pin order, so that it
takes 1.0's place on the card (plan, section Release 1.4 speed grade). The
900 MHz releases stay as they are. What differs for the chip team:

* Clock. clk_core is 1.0 ns in func and mbist. clk_ring stays 8 ns and the
  shift clocks 10 ns, with the same uncertainty (30 ps setup, 8 ps hold).
  The ring-to-core bound and the reset inputs' bounds follow the core period
  (1.0 ns, with 500 ps outside for the resets). Running the grade at
  900 MHz is within its timing, but its power figures are given at 1 GHz.
* Port budgets. The column stream keeps 720 ps outside in and out, and AXI
  500 ps, as at 900 MHz, so the filter and the fabric get no less time. The
  block's own share of the column stream shrinks to 250 ps after
  uncertainty: ``col_ready`` comes from ``u_col_in.ready_q`` through an
  inverter and the output buffer, and ``col_valid`` reaches the column
  clock-gate enables, the grade's worst setup path (+13.4 ps at SS).
* Function, registers and ID are 1.3's. ID reads 0x53505703 in both, so
  software cannot tell the grade from 1.3 by ID; the card's own records
  must.
* Views. The LEF abstract and pin table are 1.0's (``views/plover_spw.lef``,
  ``views/plover_spw_pins.csv``); sign-off compares the grade's rebuilt ones
  with them. The timing models are the grade's own,
  ``views/grade/plover_spw_MODE_CORNER.lib`` for func, shift and mbist at SS
  and FF, from its layout and constraints at 1.0 ns. ``make handoff
  RELEASE=1.4`` packages the grade into ``build/handoff-1.4/``: GDS, LEF,
  these models, netlists, SPEF at SS and FF, SDC per mode with the 1.0 ns
  period, the pin table, and the power and IR reports.
* Power. Sign-off's peak-window power is 73.9 mW, against 66.3 mW at
  900 MHz: 63.5 mW in the memories (their Liberty power and the
  specification's estimates of 3.34, 2.23 and 1.67 mW per macro kind) and
  10.4 mW in standard cells. Standard-cell power from bench activity at the
  grade's clock is 10.36 mW at full load, 36.8% of it at quarter load and
  6.5% idle (SS). Leakage rose by 0.14 to 0.16 mW, from 3,435 LVT and 4,269
  SLVT cells (9.2% of cells).
* IR drop. The power grid is 1.0's; static drop at peak-window power is
  2.20% against the 2.4% limit (2.00% at 900 MHz).
* Scan. 16 chains, the longest 611 stages (1.3: 624), so a 1.4 pattern needs
  611 shift cycles. The chains are stitched on the grade's placement, so 1.3
  patterns do not apply; ATPG runs on the grade's netlist.
* Spares. 43 groups and 559 cells of 1.2's kinds on 1.2's grid, placed
  before the clock tree, listed in ``doc/grade_spare_groups.csv``; all idle.
* The figures are those of run r24 and of the release run r25.

Open items of release 1.4 (moved from the README when release 1.7 took its
place on the card):

* 1.4 misses the plan's memory clock skew aim by up to 7.1 ps
  (``runs/r24_pin_table.rst``).
* The logs of r21 to r23 were lost, and their copied figures remain
  (``runs/r21_grade_first.rst``).
* Hand mutant 1301 is proved only with hints and after the reset rounds, and
  its demo was not seen to fail at the block (``runs/r24_pin_table.rst``).
* CI no longer runs 1.4's bench and flow through placement; ``make signoff``
  still builds and signs it off.

Release 1.3
-----------

Release 1.3 is release 1.2 with a fix made in metal alone: a write response
that arrives with no burst outstanding no longer stops the writer. Ports,
pins, pin order, outline, every cell and its place, fill included, and the
LEF abstract are 1.2's, and 41 nets were routed again on M2 to M7 (run r19).
What the chip team sees change:

* ID reads 0x53505703. Its low byte is the revision, 0x03 from 1.3 on and
  0x01 in 1.0 to 1.2, so software reads it to learn whether the new bit
  exists.
* ERROR bit 5, AXI_STRAY, is set by a stray write response and cleared by
  writing 1, like the other ERROR bits, and a set wins over a clear in the
  same cycle. It rises only once the writer has drained. A stray with BRESP
  not OKAY also sets ERROR.AXI, as before (interface note, Write responses).
* A stray is a protocol fault of the fabric. In 1.0 to 1.2 it stopped the
  writer until a cold reset, with STATUS.BUSY and, after a core reset,
  STATUS.DRAIN held high. In 1.3 the writer goes on. A stray while bursts
  are outstanding is still taken as the oldest burst's response, so header
  order, PRODUCER and the page flags are not guaranteed until the writer
  drains. A host that sees bit 5 should treat the pages written since the
  last idle point as suspect.
* Scan chain 1 holds the new flip-flop and grows from 610 to 611 stages.
  Chain 2 stays the longest at 624, so pattern length is unchanged. The scan
  ports and their order are unchanged.
* The LEF abstract and pin table are 1.0's (``views/plover_spw.lef``,
  ``views/plover_spw_pins.csv``). The timing models of 1.3 are
  ``views/metal/plover_spw_MODE_CORNER.lib``: 1.2's arcs and area, with
  table templates renumbered by a largest transition 0.001 ps apart.
* ``make handoff`` now packages 1.3 into ``build/handoff/``. 1.2 moves to
  ``build/handoff-1.2/`` with ``make handoff RELEASE=1.2``, and 1.1 and 1.0
  stay where they were.
* ``doc/metal_changes.csv`` lists the 18 spares used, the 62 pins moved and
  the 41 nets rerouted. Of the 559 spare cells of 1.2, 541 stay idle for a
  later change.
* Timing, power and drop of 1.3 are given in the README's targets table,
  from run r20, and in full in the targets table of that run's record.

Open items of release 1.3 (moved from the README when release 1.5 took its
place):

* 1.3's one open row in ``signoff/pending`` is a tool row. The frozen check
  counts 37 new VIA12 on M1 pins as M1 changes, and the project's stand-in,
  ``make metal-m1``, holds drawn M1 equal to 1.2's (``runs/r19_metal.rst``).
  The row was tried again with sign-off 1.6d in run r34 and stays open with
  the same 37 changes.
* The 1.3 change was timed at global route on estimates, so only sign-off
  checks it (``runs/r19_metal.rst``).

Release 1.2
-----------

Release 1.2 is release 1.1 with 43 groups of spare cells added to the routed
layout, so that a later fix can be made in metal alone. Its function, ports,
pins, pin order, outline and LEF abstract are 1.1's.

* Every group holds two scan flip-flops (SDFHx1), an AOI22, an OAI22, an XOR2,
  two NAND2, two NOR2, a BUFx2, two inverters and a tie-low cell, all RVT.
  Their inputs, the flip-flops' clocks included, are on the group's tie net
  spare_gNN_tie, and their outputs are open. Cells are named
  spare_gNN_KIND_M.
* Each group's tie-low cell holds 28 inputs. Neither Liberty nor the
  constraints limit its load. The spare flip-flops are never clocked, so a
  netlist simulation shows them unknown, with their outputs open.
* ``doc/spare_groups.csv`` lists each group with its anchor (grid point, lane
  channel or the unit it stands beside), the place of its tie-low cell and its
  cells. 27 groups stand on a 25 um grid below the macro band, 12 in the four
  lane channels between macro columns, and one beside each of u_regs,
  u_axi_wr, u_pack and u_lz's control.
* A metal-only fix moves a spare's inputs from its tie net to the new nets and
  connects its output, on V1 to V7 and M2 to M7. A spare flip-flop that is
  used takes its clock from the leaf net of the nearest register behind the
  same clock gate and joins that register's scan chain (plan, section Using a
  spare). Such a fix is a new release with its own sign-off.
* The timing models of 1.2 are ``views/spares/plover_spw_MODE_CORNER.lib``.
  They have 1.1's arcs, and their area is 74.6 um2 larger, the spares' cell
  area.
* ``make handoff RELEASE=1.2`` packages 1.2 into ``build/handoff-1.2/``
  (``build/handoff/`` before release 1.3), ``make handoff RELEASE=1.1``
  packages 1.1 into ``build/handoff-1.1/`` and ``make handoff RELEASE=1.0``
  packages 1.0 into ``build/handoff-1.0/``.
* The 1.0 layout, netlists and parasitics are the same from every commit
  since the 1.0 release. The 1.0 timing models are not. Those of the 1.0
  release commit 4aea4b0 have clock-to-output and clock-tree arcs without the
  constraints' derates. Those committed in ``views/`` since cf6389b, which
  ``make handoff RELEASE=1.0`` packages at any later commit, are derated as
  the constraints (see Timing models). A chip team that took the 1.0 views
  from 4aea4b0 should take the models again.

Open items of release 1.2:

* The spare sites rest on a model of the router's rules, and the 43 tie nets
  bound the rerouted goal (``runs/r16_spares.rst``).

Release 1.1
-----------

Release 1.1 adds AXI_ATTR (interface note, Registers), so AWCACHE and AWPROT
come from flip-flops loaded with every burst's address instead of constants.
Its reset value gives the bursts of release 1.0. It was made as a functional
ECO on the routed 1.0 database, which changes this for the chip team:

* The outline, the pins, the pin order and the LEF abstract are those of 1.0,
  byte for byte (``views/plover_spw.lef`` and ``views/plover_spw_pins.csv``
  serve both releases), and the M9 straps have not moved.
* The timing models of 1.1 are ``views/eco/plover_spw_MODE_CORNER.lib``.
  axi_awcache and axi_awprot have clock-to-output arcs from clk_core there,
  and are held to the AXI budget of 500 ps like the other AXI outputs. In 1.0
  they were constant.
* GDS, netlists, parasitics, SDC and power reports come from ``make
  handoff RELEASE=1.1``, which packages 1.1 into ``build/handoff-1.1/``.
* 14 flip-flops are added, seven in the configuration bank of u_regs and
  seven in the address slice of u_axi_wr, on clock nets of the existing tree
  behind those banks' gates. Each joined the scan chain of its nearest
  neighbour behind the same gate, and all 14 fell into chain 2, which grows
  from 610 to 624 stages (see Scan and test). The scan ports and their order
  are unchanged.
* Timing, power and drop of 1.1 are given in the targets table of the
  record of run r15.

Open items of release 1.1:

* The 1.1 ECO's cut points came from random simulation, and only the
  equivalence check proves the patch (``runs/r14_eco.rst``).
* Scan chain 2 has 624 stages since 1.1, against 610 in 1.0 (Scan and test).

Release 1.0
-----------

Release 1.0 is the first release, described by the sections below. Its open
items:

* Mutant 7 survives every bench, and its proofs ended undecided
  (``runs/mutant7_window.rst``, ``runs/r12_signoff.rst``).
* Mutants 26 and 97 are proved equivalent, and 96 and 110 fall only to the
  gate-probe bench, which a release does not count (``runs/r12_signoff.rst``,
  ``runs/r16_spares.rst``, ``runs/r17_release.rst``).
* Setup margins at 900 MHz are small, from head bank 0's read data
  (``runs/r12_signoff.rst``, Worst paths).
* The func and mbist modes of releases 1.0 to 1.4 hold the MBIST run
  register the wrong way round. Their case analysis sits on the register's
  output pin, which is QN, so their func mode, its hand-off SDC and its timing
  models describe the MBIST configuration and their mbist mode the
  functional one. Sign-off timed both configurations, under swapped names,
  but a chip timed against one of these func models can let AWREADY, WREADY
  or BVALID arrive later than the AXI unit's gate enable needs. These
  releases keep the mode files that they were signed off with
  (``constraints/superseded/``); releases 1.5 to 1.7 do not have the fault.

Clocks and resets
-----------------

* clk_core runs at 900 MHz and clk_ring at 125 MHz. The two are asynchronous
  to each other, and the block synchronizes everything that crosses.
* Every reset must be held low for at least 16 cycles of its own clock with
  that clock running, because both edges are synchronized and every clock
  gate must see the reset.
* rst_cold_n must be asserted at power-up and whenever the AXI fabric that the
  block writes into is reset. rst_core_n alone resets the writer but lets the
  AXI master finish what the fabric has accepted (the drain), so it must not
  be used while the fabric is itself in reset.
* rst_ring_n resets the ring node only. Writer traffic goes on.

Host procedure
--------------

1. After a core or cold reset, wait for STATUS.INIT to clear (the head table
   clear takes 128 cycles; the column port accepts beats meanwhile).
2. Program SCHEMA, COLTYPE0 to COLTYPE3, BASE_LO, BASE_HI, SLOTS and
   IDLE_LIMIT, and in release 1.1 AXI_ATTR if the fabric needs other cache or
   protection attributes than 0011 and 000.
3. Clear the header (at least bytes 12 and 13) of every slot in DRAM, because
   sequence numbers start again at 0 after a reset and an old header cannot be
   told from a new one.
4. Set CTRL.ENABLE.
5. Poll the headers, read each page whose flags bit 0 is set, clear that
   header and advance CONSUMER.
6. At the end of a query, write CTRL.FLUSH and wait for STATUS.FLUSH_DONE.

AXI fabric
----------

The master uses one ID, INCR bursts of up to eight 16-byte beats that never
cross a 128-byte boundary, and at most four bursts outstanding. It holds BREADY high.
A fabric that completes every offered handshake within T cycles bounds the
drain after a core reset to 69 x (T + 1) + 8 cycles.

Scan and test
-------------

scan_en and scan_mode must be tied to 0 in functional use. There are 16
chains (scan_in[k] to scan_out[k]), chain 15 in the clk_ring domain, shifted at
up to 100 MHz with scan_en and scan_mode at 1. scan_en is timed in the shift
mode as a scan input against both shift clocks, with half the shift period
outside the block, so the tester must change it at least that long before the
next clock edge. Its tree to every scan-enable and clock-gate test-enable pin
has +3.65 ns of setup at SS and +14.2 ps of hold at FF (run r12). Chains 0 to
13 have 610 stages in 1.0 (608 for chain 14 and 136 for chain 15), and in
1.1 chain 2 has 624, so a 1.1 pattern needs 624 shift cycles. In 1.3 chain 1
has 611 stages, and the longest is still 624.

MBIST
-----

MBIST tests all 14 memories at once with March C- and takes at most 2,600
core cycles. The host:

1. clears CTRL.ENABLE and waits until STATUS.BUSY reads 0;
2. writes MBIST_CTRL.START = 1 (a start with ENABLE or BUSY set is refused and
   sets ERROR.MBIST_REFUSED);
3. polls MBIST_STATUS until DONE is set, and reads PASS and the fail mask
   (bits 16 to 29, one per memory, in the order of the interface note);
4. waits for STATUS.INIT to clear, because the head table is cleared again
   after the test, and sets CTRL.ENABLE again. The writer starts a fresh
   page.

col_ready stays low while the test runs, and the AXI master is idle. The
testbench runs this procedure on RTL and on both netlists, once on clean
memories, where it must pass, and once with a stuck bit planted in transpose
bank 0's model, where the fail mask must name exactly that memory.

Timing budgets at the pins
--------------------------

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - budget outside the block
   * - column stream
     - west edge
     - 720 ps for inputs and for col_ready
   * - AXI4 write
     - east edge
     - 500 ps
   * - ring
     - south edge
     - half the ring period
   * - scan
     - south edge
     - half the shift period

Budgets count from the mean clock arrival at the block's registers. Inputs are
expected to be driven by a cell as strong as BUFx4_ASAP7_75t_R, and outputs
see at most 10 fF.

Power
-----

Supply comes from M9 bumps at a 50 um pitch, VDD and VSS alternating. The
block's grid has M8 and M9 straps for power only, and signals stay on M1 to
M7.

The bumps stand at 25 + 50 i um from the die origin in both directions: VDD in
the columns at x = 25, 125 and 225 um, VSS at x = 75 and 175 um, and rows at
y = 25, 75 and 125 um. Under each bump column the block has M9 straps of
1.9 um, running the full height of the core, centred on the column and 6 um
either side of it. These are the supply pins of the LEF abstract:

.. list-table::
   :header-rows: 1

   * - net
     - M9 strap centres (x, um)
   * - VDD
     - 19, 25, 31, 119, 125, 131, 219, 225
   * - VSS
     - 69, 75, 81, 169, 175, 181

The strap at x = 231 um would pass the core edge and is left out.

Static IR drop is computed from the bump sites inward: each bump feeds its
straps at three points within its 16 um pad, so the package, the bumps and the
chip's own grid above M9 are outside the figure. The specification allows 3%
per rail at 1.25 times peak-workload power, which is held as 2.4% at the
power of the peak window. Run r12 gives 2.00% on VDD (worst at head bank 0)
and 1.81% on VSS (worst at transpose bank 0). ``make handoff`` writes the
worst instances of each rail.

Power in each window, at SS with the sign-off parasitics (run r12), is:

.. list-table::
   :header-rows: 1

   * - window
     - standard cells (mW)
     - of which clock (mW)
     - memories, kit Liberty (mW, estimate)
     - cells against peak
   * - peak (workload run)
     - 9.145
     - 2.124
     - 26.60
     - 100%
   * - quarter load
     - 3.284
     - 0.866
     - 13.84
     - 35.9%
   * - idle
     - 0.483
     - 0.286
     - 1.80
     - 5.3%

Sign-off's power for the peak window of its own bench run (10.03 to
16.40 us of the workload test) is 66.28 mW on the 1.0 database. It is the
Liberty power of every instance, 36.28 mW, of which 27.12 mW is in the 14
memories, plus the specification's full-access estimates for the memories
(3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per 128x64, 30.0 mW in all),
which sign-off adds to each memory's Liberty power. The memories therefore
count 57.12 mW, exactly 27.12 + 30.0 mW, so their power is counted once from
the kit's Liberty and once as the estimate. The IR drop above is computed
from that power and is conservative. The hand-off reports take their
activity from the project's own power check rather than from sign-off's
bench window, and give 26.60 mW of Liberty power for the memories at peak.

The hand-off power reports split the standard cells by unit. The lz unit
(the compressor and its history memories) takes 46% of the standard-cell
power at peak, and the clock tree 21%.

Placement on the bump grid
--------------------------

The straps and sign-off's bump sources sit at fixed offsets from the block's
origin, so every instance must be placed where the chip's bumps fall on them.
Because VDD and VSS alternate by column, a VDD column repeats every 100 um.
The rule is that the block's point (25, 25) um, in the orientation of the
instance, must lie on a VDD bump column and on a bump row. Every bump then
meets the block where the bump sites above place it, and the IR figure holds
for the instance.

The origin is the lower-left corner of the placed outline, as DEF places
it. For a grid whose VDD columns lie at chip x = 100k um and whose rows lie
at chip y = 50m um (k, m whole numbers) the origins are:

.. list-table::
   :header-rows: 1

   * - orientation
     - origin x (um)
     - origin y (um)
   * - R0
     - 75 + 100k
     - 25 + 50m
   * - MX
     - 75 + 100k
     - 19.48 + 50m
   * - MY
     - 94.852 + 100k
     - 25 + 50m
   * - R180
     - 94.852 + 100k
     - 19.48 + 50m

The mirrored offsets follow from the die size (230.148 x 155.520 um). A
mirror keeps the straps upright and the VDD and VSS columns 50 um apart, so
all four orientations align. R90, R270, MXR90 and MYR90 turn the straps
across the bump columns, where they would meet VDD and VSS bumps alike, and
must not be used. On a grid with another origin, its column and row offsets
are added to the table.

An example for the eight instances, in two rows whose south edges (ring,
clocks, resets and scan) face a 50 um channel, with 69.852 um between
neighbours in a row:

.. list-table::
   :header-rows: 1

   * - instance
     - origin x (um)
     - origin y (um)
     - orientation
   * - u_spw0
     - 75
     - 19.48
     - MX
   * - u_spw1
     - 375
     - 19.48
     - MX
   * - u_spw2
     - 675
     - 19.48
     - MX
   * - u_spw3
     - 975
     - 19.48
     - MX
   * - u_spw4
     - 75
     - 225
     - R0
   * - u_spw5
     - 375
     - 225
     - R0
   * - u_spw6
     - 675
     - 225
     - R0
   * - u_spw7
     - 975
     - 225
     - R0

Metal fill
----------

The block is delivered without metal fill. The kit's M5 rule asks for 15 to
90% density in 20 um windows stepped by 10 um. On the final GDS of run r12,
M5 covers 3.3 to 29.6% of each window, and 152 of the 308 windows lie below
15% (``make density``). Sign-off runs the kit's density rules only when
asked to, and this project does not ask. Chip-level fill must cover the
block, M5 above all.

Views
-----

``make views`` builds the abstracts from the final layout into
``build/views/``, and the committed copies in ``views/`` must equal them (the
sign-off run compares the two). ``make handoff`` builds everything for the
chip team into ``build/handoff/``, and reruns sign-off first when its inputs
have changed since the last run.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``plover_spw.gds``
     - merged with the kit's cells; the memories have no layout in the kit
   * - LEF abstract
     - ``views/plover_spw.lef``
     - size, signal pins, VDD and VSS on the M9 straps, obstructions on M1 to
       M9 with the pins cut out
   * - timing models
     - ``views/plover_spw_MODE_CORNER.lib``
     - func, shift and mbist at SS and FF, each written with one corner
       loaded, derated as the constraints, and with a driving cell on the
       data inputs only
   * - pin order
     - ``views/plover_spw_pins.csv``
     - every port with direction, edge, layer and position
   * - netlists
     - ``plover_spw.v``, ``plover_spw.pg.v``
     - without and with supply pins
   * - parasitics
     - ``plover_spw_SS.spef``, ``plover_spw_FF.spef``
     - the kit has one set of RC rules, so the two hold the same parasitics
   * - constraints
     - ``sdc/plover_spw_MODE.sdc``
     - each mode as sign-off reads it, with the port budgets fixed to a
       reference register
   * - power and drop
     - ``power/``, ``ir/``
     - peak, quarter and idle windows by group and by unit, and the worst
       instances of each rail

Make targets by release
-----------------------

``make signoff`` builds and signs off releases 1.0 to 1.7 in one run. A job
runner (``scripts/schedule_jobs.py``) starts 1.1, 1.2 and 1.3 each after the
one before and the grade, 1.5, 1.6 and 1.7 beside that chain, as far as their
memory estimates fit under ``SIGNOFF_MEMORY_GB`` (44) and their threads under
``SIGNOFF_CORES`` (15). The logs and a report of each release's wall time and
peak memory are in ``build/schedule/``. ``make signoff-1.0`` to ``make
signoff-1.7`` sign off one release each. The stages of each release can also
be run alone. Every result stays under ``build/``.

.. list-table::
   :header-rows: 1

   * - release
     - stages
     - tables, pictures and views
   * - 1.0
     - ``make place`` runs synthesis, floorplan, power grid and placement,
       ``make eco`` goes on through the clock tree, routing and the ECO
       stage, and ``make gds`` merges the GDS
     - ``make picture`` and ``make route-picture`` redraw ``runs/place.png``
       and ``runs/route.png``; ``make views`` and ``make views-commit``
       (``views/``)
   * - 1.1
     - ``make eco-sources`` applies the patches in ``eco/`` to a copy of the
       sources in ``build/eco/src``, and ``make eco-synth``, ``make
       eco-layout`` and ``make eco-gds`` synthesize it and make the ECO on
       the 1.0 database
     - ``make eco-picture`` (``runs/eco.png``); ``make eco-views`` and
       ``make eco-views-commit`` (``views/eco/``)
   * - 1.2
     - ``make spares-sites``, ``make spares-layout`` and ``make spares-gds``
       choose the spare groups' sites on the 1.1 layout, run the spare-cell
       stage and merge its GDS
     - ``make spares-table`` (``doc/spare_groups.csv``), ``make
       spares-picture`` (``runs/spares.png``), ``make spares-views``
       (``views/spares/``)
   * - 1.3
     - ``make metal-sources`` applies 1.1's and 1.3's patches to a copy of
       the sources in ``build/metal/src``, and ``make metal-synth``, ``make
       metal-plan``, ``make metal-layout`` and ``make metal-gds`` synthesize
       it, find the change's spares and nets, make the change on the 1.2
       layout and merge its GDS; ``make metal-m1`` compares drawn M1 with
       1.2's
     - ``make metal-table`` (``doc/metal_changes.csv``), ``make
       metal-picture`` (``runs/metal.png``), ``make metal-views``
       (``views/metal/``)
   * - 1.4
     - ``make grade-TARGET`` runs any 1.0 layout target on the grade in
       ``build/grade`` (``grade-place``, ``grade-eco``, ``grade-gds``,
       ``grade-views``, ``grade-checks``, ``grade-check-floorplan``,
       ``grade-budget``, ``grade-memory-clocks``), and ``make
       leakage-budget`` derives the grade's leakage bounds from 1.3's power
     - ``make grade-views-commit`` (``views/grade/``), ``make grade-table``
       (``doc/grade_spare_groups.csv``), ``make grade-picture``
       (``runs/grade.png``)
   * - 1.5
     - ``make power-sources`` applies the mends of ``eco/fixes/`` and the
       power patch after 1.1's and 1.3's in ``build/power/src`` (``make
       fixes-sources`` stops before the power patch, in ``build/fixes/src``),
       and ``make power-TARGET`` runs any 1.0 layout target on it in
       ``build/power``; ``make bench-1.5-cb4`` runs its bench with the
       compressor at COMPARE_BYTES 4, ``make power-run-register-paths`` names
       the MBIST run register's worst paths, and ``make power-access`` and
       ``make power-baseline`` count the memories' accesses
     - ``make power-views-commit`` (``views/power/``), ``make power-picture``
       (``runs/power.png``)
   * - 1.6
     - ``make area-TARGET`` runs any 1.0 layout target on 1.5's sources in
       ``build/area`` with the derivative's floorplan (``area-place``,
       ``area-eco``, ``area-gds``, ``area-views``, ``area-checks``,
       ``area-check-floorplan``, ``area-path-classes``)
     - ``make area-views-commit`` (``views/area/``), ``make area-picture``
       (``runs/area.png``)
   * - 1.7
     - ``make speed-TARGET`` runs any 1.0 layout target on 1.5's sources at
       1.0 ns in ``build/speed`` with the grade's settings (``speed-place``,
       ``speed-eco``, ``speed-gds``, ``speed-views``, ``speed-checks``,
       ``speed-check-floorplan``, ``speed-budget``, ``speed-path-classes``);
       ``make speed-leakage-budget`` derives its leakage bound from 1.5's
       power, and ``make gate-path`` reports the chain banks' gate-enable
       paths of a final layout
     - ``make speed-views-commit`` (``views/speed/``), ``make speed-picture``
       (``runs/speed.png``)

``make handoff`` packages release 1.3 into ``build/handoff/``, and ``make
handoff RELEASE=1.7`` (or 1.6, 1.5, 1.4, 1.2, 1.1, 1.0) packages that release
into ``build/handoff-1.7/`` (``build/handoff-1.6/`` and so on). ``make density``
reports the M5 density of the final GDS, and ``scripts/power_sources.py``
writes the sign-off power sources from a DEF.

Timing models
-------------

Each model is written with the constraints of its mode and their derates
(the memories' doubled cell derate included), with the driving cell on the
data inputs and the load on the outputs that Timing budgets at the pins
gives. The memories have their one typical view at both corners. The clock ports have no driving cell
while the model is written, because the model writer can count it into every
arc (about 25 ps), which would make hold at the top look better than it is.
The chip's own clock driver is timed at the top. The model writer derates
the port checks itself, and the clock-to-output and clock tree arcs are then
scaled by the constraints' design-wide derate.

We placed each model alone in a wrapper with the port constraints of its
mode: the same driving cell on every input, the clock ports included, the
same loads, and every port budget counted from the clock arrival at
sign-off's reference register. Worst slack at a few ports in the functional
mode, from the 1.0 database, in ps. That mode holds the MBIST configuration
(section Release 1.0):

.. list-table::
   :header-rows: 1

   * - port
     - corner
     - setup, sign-off
     - setup, model
     - hold, sign-off
     - hold, model
   * - col_valid
     - SS
     - 27.4
     - 26.4
     - 54.7
     - 55.0
   * - col_ready
     - SS
     - 160.7
     - 157.6
     - 164.1
     - 165.4
   * - axi_awready
     - SS
     - 158.6
     - 155.2
     - 82.3
     - 82.7
   * - axi_wready
     - SS
     - 98.3
     - 95.6
     - 82.9
     - 80.6
   * - axi_awvalid
     - SS
     - 322.6
     - 313.7
     - 205.4
     - 212.7
   * - ring_in_valid
     - SS
     - 3825.4
     - 3825.0
     - 64.1
     - 64.4
   * - col_valid
     - FF
     - 186.7
     - 187.2
     - 26.9
     - 26.1
   * - col_ready
     - FF
     - 272.8
     - 270.7
     - 73.0
     - 74.7
   * - axi_awready
     - FF
     - 383.8
     - 383.1
     - 35.6
     - 34.3
   * - axi_wready
     - FF
     - 339.4
     - 339.4
     - 37.6
     - 35.0
   * - axi_awvalid
     - FF
     - 464.1
     - 459.1
     - 93.8
     - 98.2
   * - ring_in_valid
     - FF
     - 3897.2
     - 3897.1
     - 25.2
     - 25.1

The inputs agree within 4 ps. At the outputs the model reads up to 9 ps less
setup and up to 7 ps more hold than sign-off. In the wrapper the clock driver
sees only the model's pin capacitance and is 6 to 7 ps faster than in
sign-off, where it also drives the port's wire, while the model's
clock-to-output arcs grow with the clock slew at the port faster than the
block's tree does (8 ps at FF and 16 ps at SS at the slew of that driver).
The shift and MBIST models differ from sign-off within the same bounds. A
chip-level hold check on paths that start at the block's outputs must
therefore keep 8 ps in hand.

Pin order
---------

Pins sit on three edges, none on the north edge. The pin table lists each
edge in order, west and east from bottom to top and south from left to right.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - span (um)
     - interface
   * - west
     - M4
     - 159
     - y = 39.8 to 64.4
     - column stream
   * - east
     - M4
     - 222
     - y = 2.0 to 68.3
     - AXI4 write
   * - south
     - M5
     - 81
     - x = 2.0 to 227.7
     - ring at x = 72.3 to 77.5, clocks, resets, scan_en and scan_mode at
       x = 74.7 to 117.1, scan_out at x = 175.9 to 178.2, scan_in along the
       edge

Clock insertion
---------------

The port budgets count from the mean clock arrival at the block's
registers, so the top must balance its tree to that mean. The insertion delay
from each clock port to the register clock pins, on the final layout with
extracted parasitics (own clock check, run r12), is:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest (ps)
     - mean (ps)
     - latest (ps)
   * - clk_core
     - SS
     - 335.9
     - 375.9
     - 416.2
   * - clk_core
     - FF
     - 175.3
     - 199.4
     - 223.7
   * - clk_ring
     - SS
     - 104.8
     - 113.4
     - 122.5
   * - clk_ring
     - FF
     - 55.0
     - 59.7
     - 64.6

Estimates
---------

* The memories have a typical timing view only, used at SS and FF with twice
  the cell derate, so every path through them is an estimate. This includes
  the worst functional path (head bank 0 to chain bank 1) and hold at FF.
* Memory power is an estimate: the kit's Liberty alone in the hand-off power
  reports, and the kit's Liberty plus the specification's full-access figures
  in sign-off (see Power). The IR drop rests on the sign-off figure and is
  conservative.
* The kit has no antenna rules and no LVS deck. Sign-off traced the GDS's
  metal and vias to the cells' pins and extracted no device.
