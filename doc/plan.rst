Plover-SPW specification
========================

Plover-SPW is the spill page writer of the query-offload card. It takes the
filter's column batches, builds rows, packs them into 4 KiB pages, compresses
each page with an LZ4-style coder and writes it to card DRAM over AXI4. The
card carries eight of them. The block is hardened as one flat level,
``plover_spw``, in ASAP7 at 900 MHz, with 14 SRAM macros. With COMPARE_BYTES
at 16, the top of its range, the design has 37,668 cells after synthesis and
45,646 on the final layout (see Sizing). What is seen at the ports and
registers is specified in the interface note (Plover-SPW interface), and this
note covers how the block is built.

Units
-----

Data moves west to east, and every unit runs on clk_core except the ring node.

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - job
   * - u_col_in
     - spw_col_in
     - two-entry skid buffer on the column stream, col_ready from a flip-flop
   * - u_transpose
     - spw_transpose
     - stages a batch column by column in one 256x64 bank while the other bank
       is read out row by row, checks the batch limit
   * - u_row_asm
     - spw_row_asm
     - builds rows, closes pages, writes the four page-buffer copies and
       publishes the committed and final lengths
   * - u_lz
     - spw_lz
     - hash front end, head and chain tables, four compare lanes, match select
       and extension
   * - u_pack
     - spw_pack
     - turns literal and match decisions into sequences and builds the header
   * - u_axi_wr
     - spw_axi_wr
     - AXI4 write master, bursts, response tracking, header-last ordering,
       drain
   * - u_regs
     - spw_regs
     - configuration and status registers
   * - u_ring
     - spw_ring_node
     - ring node on clk_ring, with the request crossing to u_regs
   * - u_mbist
     - spw_mbist
     - March C- on all 14 memories
   * - u_clk_ctrl
     - spw_clk_ctrl
     - unit clock-gate enables, reset synchronizers and idle detection

Wrappers keep kit cells out of the units: spw_sram_256x64, spw_sram_256x128
and spw_rf_128x64 (each with its own clock gate and the MBIST multiplexer),
spw_clock_gate, spw_sync and spw_reset_sync.

Memories
--------

.. list-table::
   :header-rows: 1

   * - role
     - count
     - macro
     - size (um)
     - use
   * - transpose banks
     - 2
     - fakeram_256x64
     - 16.72 x 42.00
     - one read or write a cycle
   * - chain banks
     - 4
     - fakeram_256x64
     - 16.72 x 42.00
     - one read or write a cycle
   * - page-buffer copies
     - 4
     - fakeram_256x128
     - 16.72 x 84.00
     - one read or write a cycle
   * - head banks
     - 4
     - fakeregfile_128x64
     - 8.36 x 33.60
     - one read and one masked write a cycle

The 14 macros cover 10,955 um2. The kit ships a typical view only, and sign-off
derates it by 10%, so a read is taken as about 240 ps from the clock. Read data
of the transpose and page buffer is registered before more than one level of
logic. The head and chain outputs drive the next memory's address through the
grant and forwarding logic in the same cycle.

The project's simulation models keep the LEF pin names and write plainly: a write
replaces the word (the regfile's under its bit mask), a read returns the word
before a write in the same cycle to the same address, and read data holds
until the next read. Every memory enable is low in a cycle in which the memory
is neither read nor written.

Compressor
----------

The compressor works on one page at a time. Positions are byte addresses
0 to n - 1 in the page image of length n. It scans groups of four positions,
group g holding positions 4g to 4g + 3 on lanes 0 to 3. The pipeline is rigid:
every stage advances together, and a cycle in which it cannot advance freezes
all of it. It freezes

* in a cycle in which the row assembler writes the page buffer (the write takes
  all four copies);
* while the window of the next group is not yet committed and the page is not
  final;
* while the extension step runs;
* while the packer cannot take the next decision.

The result therefore depends on the page's bytes alone, and the reference
model computes the exact sequence stream group by group. The stages are these.

C1, hash. For each lane with p + 3 < n, the 32-bit word w of bytes p to p + 3
gives h = w[10:0] xor w[21:11] xor {0, w[31:22]} (11 bits). Bank is h[1:0],
slot h[3:2] and row h[10:4]. A lane with p + 3 >= n has no hash. Group g
enters the pipeline only when the committed length reaches
min(n, 4g + 3 + COMPARE_BYTES) or the page is final.

C2, head grant and read. In each bank the lowest lane with a hash in that bank
is granted, and every lane with a hash in the same bank and row is granted
with it. The other lanes are not granted. The granted row of each bank is read,
unless every granted lane of the bank takes its head value from an insertion
(C3), since then no lane uses the bank's word.

C3, candidates and insertion. A head slot is 16 bits, a page tag in 15:12 and
a position in 11:0. Tag 15 is never valid, and the page tag counts 0 to 14
and wraps, one step a page. For a granted lane at position p, the head value
is the slot's value as seen after every earlier insertion: the bank output,
replaced by the previous group's write to the same slot, replaced by an earlier
lane of this group with the same hash. The candidate is valid when its tag
equals the page tag and its position is below p. When group g is above the
highest group inserted so far, every granted lane writes (page tag, p) into its
slot (the last lane wins a slot), and the group's chain word is written with
the head value of each granted lane, or 0xFFFF for a lane that is not granted
or has no hash. A group at or below the highest inserted group writes nothing.

Chain read. In the same cycle each lane with a valid head candidate c that is
not dropped (below) asks for the chain word of group c / 4, in chain bank
(c / 4) mod 4, row c / 16. When the group inserts, its own chain write takes
its bank. Among the remaining requests the lowest lane that asks for a bank is
granted, sharing with lanes that ask for the same row. The chain value for c is
slot c mod 4 of that word. It is a valid chain candidate when its tag equals
the page tag and its position is below c.

C4, page-buffer reads. In each cycle copy i serves one read, by this priority:

1. the next window word, on copy 3 only, when the group in C3 has
   g mod 4 = 3;
2. the head candidate of lane i of the group in C3, at word c / 16;
3. the chain candidate of lane i of the group before it.

So lane 3 of a group with g mod 4 = 3 has its head candidate dropped after
insertion (no chain read, no compare), and lane 3 of a group with g mod 4 = 2
never gets its chain candidate. Lane i's chain candidate of group G is dropped
when lane i of group G + 1 has a valid head candidate that is not dropped. The
page's last group has no successor, so its chain candidates are kept. After a
restart the window is refilled before the first group enters C1.

The priority decides which candidates are compared. The reads that serve them
change no result, and a word is fetched only where a compare needs it:

* A candidate with c mod 16 above 12 is compared on at most three bytes (C5
  and C6) and can never match. It keeps its place in the priority, so it still
  drops the chain candidate behind it, but its word is not fetched and it is
  compared as no candidate.
* A word is read once. The lowest lane that fetches a word reads it on its own
  copy, unless its own copy, or another copy that serves no other word in
  that cycle, still holds that word from its last read. A higher lane that
  fetches the same word takes it from wherever the lowest one does. A copy
  holds the word of its last read until any page-buffer write, MBIST or a
  reset.
* The window word, a refill and an extension step are read as before, each on
  its own copies.

C5 and C6, compare. For a candidate c at position p the fetched bytes are
F = min(COMPARE_BYTES, 16 - c mod 16, n - p). The length is the count of
leading bytes k < F with byte p + k equal to byte c + k. A length below 4 is no
match. Head candidates are compared in C5 and chain candidates in C6.

C7, select. Let e be the end of the last match of the page (0 at the start).
Lanes with p < e are masked. Among the other lanes the candidates are taken in
the order lane 0 head, lane 0 chain, lane 1 head and so on, and the first of
the longest lengths of at least 4 wins. A winner at p with length L and candidate c is a
match of offset p - c. It ends the literal run at p, and e becomes p + L unless
the extension runs.

Extension. It runs when the winner's length equals COMPARE_BYTES, that is when
all COMPARE_BYTES bytes were fetched and matched, unless the byte after them is
known to differ or the page's extension budget is spent. The lane compares that
next byte where the candidate's word and the group both hold it
(c mod 16 + COMPARE_BYTES < 16 and p + COMPARE_BYTES < n). The budget is a
balance in cycles, cleared when a page starts. An extension may start only
while the balance is above -40. When it ends with length L, the balance gains
the groups that the match jumps, (p + L) / 4 - g, less the extension's cost of
12 cycles and one a step (L / COMPARE_BYTES steps), and it is held at most 63.
A winner that may not extend is a match of its compared length. Each step compares
min(COMPARE_BYTES, n - a, 273 - L) bytes from a = p + L and c + L, reading two
consecutive words from two copies for each side, and the extension stops at
the first step whose matching bytes fall short of COMPARE_BYTES. A step waits
while the bytes it needs are not committed and the page is not final. When the
extension starts, the groups up to min(g + 4, last group) have been inserted,
and the highest inserted group is raised to that. The groups in flight are
dropped, the match goes to the packer, and the front end restarts at group
e / 4, with lanes below e masked. Groups up to the highest inserted group are
scanned again without writing, and a group that does not insert neither
forwards its own lanes' heads nor writes a chain word.

Literals and sequences. Bytes that no match covers are literals. The packer
emits a literal-only sequence whenever 64 literals are pending, a sequence of
the pending literals and the match at each match, and a literal-only sequence
of the pending literals, if any, at the page end.

Page end. After the last group the page is final, the packer flushes, the
compressed length is known and the page buffer is handed back to the row
assembler.

Head-table clear. After a core reset and after MBIST every head slot is
written with 0xFFFF and the page tag set to 0.

Throughput
----------

.. list-table::
   :header-rows: 1

   * - item
     - cycles for a 4 KiB page
   * - scan of 4,096 positions, four a cycle
     - 1,024
   * - page-buffer writes, one frozen cycle each
     - 256
   * - pipeline fill and drain
     - 12
   * - last sequence, header and page-buffer hand-over
     - 8
   * - planned total, incompressible data
     - 1,300
   * - specification
     - 1,400

Both totals hold on incompressible data, which here means rows whose column
values are random bytes. The row format's own zero bytes still repeat in every
row, so no page of several rows is free of repeats.

The plan first counted page-buffer writes as lost candidates rather than
cycles. A write steals all four copies, and a lost candidate depends on when
the assembler writes, so the compressed size would depend on timing and the
model could not predict it. The whole pipeline freezes instead, which keeps
the output a function of the data and costs 256 cycles a page.

An extension restarts the front end, which costs 12 cycles and one a step,
against the groups that the match jumps. Rows of random values still hold
repeats as long as the compare, made of the row format's zero bytes. Below 16
compared bytes the zero runs themselves give repeats of 5 to 12 bytes, and at 4
no extension saves time, since a step covers four bytes as the scan does. At
16 a narrow value recurs often within a page, and with the zero bytes behind
it (a 1-byte value, its 7 bytes of padding and the next row's 8-byte bitmap)
it gives repeats of exactly 16 bytes, whose extensions add nothing. The budget
bounds their cost at every width: a page starts at balance 0, an extension
starts only above -40 and costs at most 12 cycles more than it jumps, so
extensions add fewer than 52 cycles to a page, and long matches that save time
earn their own. With 1,300 cycles planned, a page of such rows takes at most
1,352 cycles. The budget also binds on short repeats in compressible pages. At
16 the bench's eleven other cases grow from 286,384 to 288,605 compressed bytes,
and the workload's dense-match window ends 10% sooner for the same work, which
raises the peak-window power (Release 1.5 memory power). The transpose takes
one 64-bit word a cycle and the row assembler makes up to 8 bytes a cycle, so
neither limits the page rate.
The bench prints ``FIGURE page_cycles N``, the mean cycles per page over at
least four back-to-back pages of such rows after the first.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - clk_core
     - clk_core
     - 1.111 ns
     - func, mbist
   * - clk_ring
     - clk_ring
     - 8.0 ns, asynchronous to clk_core
     - func, mbist
   * - both
     - the same ports
     - 10.0 ns
     - shift

Setup uncertainty is 30 ps and hold 8 ps in every mode, with 5% derates early
and late, and 10% on the macros, which have a typical view only. In shift both
clock ports run at 100 MHz with scan_en and scan_mode held at 1, and each
domain has its own chains. In mbist the core clock runs at speed and the memory
multiplexers are held on the MBIST side by case analysis on the MBIST run
register. Its flip-flop has only an inverted output (QN), so that pin is held
low. func leaves the register free, because it changes in functional use: a
register write starts the test and the test ends by itself. Its paths to
col_ready, to every unit gate enable and to the memory wrappers are then timed
at speed beside those of the functional configuration, and synthesis and
layout read the same case analysis.

Resets are synchronized on both edges (interface note, Resets). The third
stage of each synchronizer is the domain's reset, and the second stage lowers
col_ready one cycle early. All other flip-flops reset synchronously or not at
all, since no ASAP7 scan flip-flop has an asynchronous reset. In scan mode the
reset pins go straight past the synchronizers.

Clocks are gated in two levels. Each unit has a gate near the root, enabled
from registered work-pending state, and register banks with a load enable sit
behind gates of their own. Every memory has its own gate in its wrapper,
enabled by any requester's access, by MBIST and by reset. The synchronized
reset is ORed into every gate enable, and every gate's test enable is scan_en.
Only the enable logic, synchronizers and skid-buffer control run ungated. At
least 92% of flip-flops sit behind a gate.

The ring request crosses to clk_core as a level held until acknowledged,
through two-stage synchronizers, with its address and data held stable
meanwhile. The response crosses back the same way.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - budget
     - what is left at SS
   * - column stream
     - west
     - 720 ps in and out
     - 1,111 - 720 - 30 = 361 ps, less 5% derate, for a flip-flop and one gate
   * - AXI4 write
     - east
     - 500 ps in and out
     - 581 ps for a flip-flop output, or a ready input's buffer tree
   * - ring
     - south
     - half of 8 ns
     - 3,970 ps
   * - scan (shift)
     - south
     - half of 10 ns
     - 4,970 ps

Every port is driven by BUFx4_ASAP7_75t_R and outputs carry 10 fF. Budgets
count from the mean clock arrival at the registers.

Floorplan
---------

Sizes. The macros cover 10,955 um2. At about 7,800 um2 of cells after scan,
clock tree and repair, 54% utilization needs a core of
(10,955 + 7,800) / 0.54 = 34,730 um2, so a 1.5 : 1 core of about 228 x 152 um.
The outline is fixed at RTL freeze from the frozen design's area.

Fixed outline. At the RTL freeze the routed layout of run r10 held
18,352.3 um2 of cells, taps and macros. At 54% utilization and 1.5 : 1 that
needs a core of 33,986 um2, 225.78 x 150.52 um. The width is rounded up to the
0.054 um site and the height up to a multiple of 2.16 um (8 rows, 45 M4
tracks), so that the north-flush macros sit on the M4 track grid. The fixed
outline is therefore:

* core 225.828 x 151.200 um (34,145 um2, 1.494 : 1), 53.7% covered at r10's
  area;
* die 230.148 x 155.520 um (35,793 um2), with 2.16 um between core and die on
  every side.

The floorplan check holds every layout to this outline, which is a limit of
the specification from the freeze on. The macro band needs a core at least
224.24 um wide (r01).

The macros stand in a band along the north edge in data-flow order, flush
with the edge, pins facing the logic that uses them.

* The transpose banks stand one above the other near the west edge, mirrored
  so that their pins face east towards the row assembler.
* The four page-buffer copies form two facing pairs, each pair with its two
  compare lanes in an open channel of 12 to 15 um between the pin edges.
* The head banks stand two above two between the page-buffer pairs, in R0 and
  MY, facing a channel that holds the forwarding logic.
* The chain banks stand as a facing pair east of the second page-buffer pair.
* The hash front end, match select, packer, registers, ring node and MBIST
  fill the area south of the band. The packer and AXI master sit against the
  east edge.

Pins: the column stream on the west edge, AXI on the east edge, ring, scan,
clocks and resets on the south edge. Signals route on M1 to M7. The grid has
M1 and M2 rails, M5 and M6 straps across the cells and over the macros' M4
pins, M7 straps to carry the via stacks, and M8 and M9 for power only. Bumps
sit on M9 at a 50 um pitch, VDD and VSS alternating: columns at 25 + 50 i um
from the die origin, VDD in even columns. M9 is at most 2 um wide, so each
16 um pad lands on three straps of 1.9 um at its centre and 6 um either side.

RTL freeze
----------

The RTL is frozen as of the commit that gates the unit clocks on waiting
states (627abd1). A later RTL change needs a reason from a report, a review or
a failing test, named in its commit message and in the run record that
follows it. The outline above is fixed from the same freeze.

Test
----

Scan uses 16 chains, chain 15 for the ring domain, stitched by placement after
the first global placement. Chains avoid the synchronizers' first stages and
the reset synchronizers. MBIST is described in the interface note.

Sizing
------

COMPARE_BYTES is a parameter of the top, planned at 8 and allowed from 4 to
16. It sets the width of the aligners and comparators of the four lanes and
the extension step. It was to be set after the first synthesis to come nearest
the first estimate of about 50,000 cells, which rested on no RTL. At 16, the
top of the range, synthesis gives 37,668 cells (run r11), and the clock tree,
scan, hold and repair buffers and the tap cells bring the final layout to
45,646 (r11). This is the planned size. The function is unchanged and no logic
is added to reach a count.

Release 1.1 ECO
---------------

Release 1.1 makes AWCACHE and AWPROT programmable through AXI_ATTR (interface
note, Registers). It is made as a functional ECO on the routed 1.0 database,
so rtl/, tb/ and the 1.0 flow stay as they are and still build release 1.0.
The RTL and bench changes are patches in ``eco/``, which ``make eco-sources``
applies to a copy of the sources in ``build/eco/src``.

* Seven flip-flops join the configuration bank of u_regs (u_cg_cfg) and seven
  join the address slice of u_axi_wr (u_cg_aw), which loads CACHE and PROT
  with every burst's address and drives the two outputs from flip-flops.
* The read multiplexer, the address decode (the list of answered addresses
  now ends at 0x12) and the LOCKED error bit get new logic. No other register
  changes its next state.

The ECO stage (``flow/functional_eco.tcl``) reads the 1.0 database and
sign-off's SS and FF parasitics of it. ``scripts/eco_patch.py`` finds the
changed registers by simulating the 1.0 and patched synthesis netlists on the
same random values at every register, port and macro output (65,536 vectors)
and comparing each register input and output port. It copies the patched
netlist's fan-in cone of each changed input, cut wherever a net has the same
gates and leaves behind it as a net that the 1.0 database still drives from
the same gate. Equal simulated values are not enough for a cut: a write to
AXI_ATTR is about one vector in 260,000, so a net that differs only then
looks equal (run r14). The gates that the old cones leave unloaded are swept.
Each new register is placed at the centre of the cells it connects to, joins
the clock net of the nearest register behind the same gate and enters that
register's scan chain just ahead of it, so that chain grows by one. The
legalizer then places the new cells in free sites with every 1.0 cell locked,
and timing and hold are repaired with every 1.0 cell and unchanged net held.
The nets on the pins of new and removed cells are routed again. The choice of
changed registers rests on simulation, so the equivalence check of the ECO's
sign-off (the ECO netlist against the patched synthesis) is what proves the
patch.

The ECO's own targets are limits of its sign-off configuration. The patch is
139 gates and 14 flip-flops, and repair adds about 30 buffers, so at most 200
cells may be added. No 1.0 cell may move or change size. The patch's nets and
the nets on the pins of swept and new cells come to about 500, so at most 600
nets may be routed again.

Release 1.2 spare cells
-----------------------

Releases 1.0 and 1.1 hold no spare cells, so any later fix would need new base
layers. Release 1.2 adds groups of spare cells to the routed 1.1 layout, so
that a later revision can be made in metal alone. Function, ports, pins, pin
order and outline stay as in 1.1, and the sources, synthesis and bench are
1.1's.

A group holds twelve spare cells and the tie-low cell that holds them. All
are RVT, at the smallest sizes that the flow allows (``xp`` sizes are barred
from the layout):

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
   * - dff
     - SDFHx1_ASAP7_75t_R, the scan flip-flop of every register
     - 2
   * - aoi22, oai22
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R (a pair makes a 2:1 select)
     - 1 each
   * - xor2
     - XOR2x2_ASAP7_75t_R, the layout's own XOR
     - 1
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 2 each
   * - buf
     - BUFx2_ASAP7_75t_R
     - 1
   * - inv
     - INVx1_ASAP7_75t_R
     - 2
   * - tielo
     - TIELOx1_ASAP7_75t_R
     - 1

Every input of the group, the flip-flops' CLK, D, SE and SI included, is on
the group's tie net, and the outputs are open. The spare flip-flops are in no
scan chain and are no clock-tree sink. A group is 6.43 um of cell width, or
1.74 um2.

* Count. The 1.1 layout has 51,202 cells without fill (taps and macros
  included). One percent is 512 spares, so 43 groups of twelve, and 559 cells
  with the tie cells. The site script derives the count from the layout and
  stops if the grid and the unit groups come to more than 10% off it.
* Grid. The pitch is the floorplan's tap distance, 25 um, and points stand
  half a pitch inside the core. Below the macro band (under 68.28 um, the
  band's halo) the grid gives 9 columns of 3 rows, 27 points. In the band only
  the four 15 um lane channels between macro columns take points, on their
  centre lines (x = 55.10, 97.34, 139.58 and 190.18 um) at the grid's next
  three rows (89.66, 114.66 and 139.66 um), 12 points. The transpose channel
  lies under the placement blockage that keeps it for the banks' pins, and the
  east room is no channel and holds no logic, so neither takes a point.
* Unit groups. One more group stands at the mean place of the registers of
  each of u_regs, u_axi_wr, u_pack and u_lz's control (state, page tag, group
  and clear counters, skip and the pipeline's valid bits), where fixes are
  likeliest. That makes 43.
* Sites. A cell may take only sites that hold fill in 1.1, never within the
  1.08 um macro halo, under the pin-channel blockage or over a tap column. Its
  own M2 (the flip-flop's pins and obstructions) must keep the M2 end-of-line
  keep-out of 31 nm from every 1.1 wire and via along the track, and the
  spacing of 18 nm across it. Every M1 pin needs a V1 landing on an M2 track
  of its row with 100 nm of free track either way, and an M2 pin a free M3
  track above it. A pin that 1.1 wiring covers could only be reached by
  rerouting a 1.1 net.
* Candidates. Each cell takes the nearest qualifying run of sites to its
  anchor, tie cell first. The first anchor is the grid point, the next ones
  lie on rings 3 um apart, turning by 90 degrees, and each group keeps four
  candidate places.
* Names. Cells are spare_gNN_KIND_M (NN the group, KIND as in the table, M
  from 0) and the tie net spare_gNN_tie, so a change finds them by name
  pattern. ``doc/spare_groups.csv`` lists every group with its anchor, the
  place of its tie cell and its cells. It is generated from the layout by
  ``make spares-table``.

Spare-cell stage
~~~~~~~~~~~~~~~~

``scripts/spare_sites.py`` reads the 1.1 DEF and writes the candidates.
``flow/spares.tcl`` reads the 1.1 DEF, removes the fill under each group,
places the group's cells fixed and connects its tie net. Every 1.1 net then
becomes a special net whose wires and vias are special shapes, so that the
router takes them as fixed metal and routes the 43 tie nets alone, on M2 to
M7. A group with a marker over it or a pin without access moves to its next
candidate, and its tie net is routed again. The gaps are refilled.
``scripts/spare_splice.py`` then writes the 1.1 DEF again with the new
components and the routed tie nets added, and with every 1.1 net copied
verbatim from the 1.1 DEF, so no 1.1 wire can change. It stops if a 1.1 cell
other than fill moved, changed or went, if a new cell is neither a spare nor
fill, or if a tie net reaches a cell that is no spare. The last two sessions
read the spliced layout in, connect the supplies, check placement, supplies
and routing, and extract it for timing. The GDS and the views are written as
for 1.1.

Using a spare
~~~~~~~~~~~~~

A metal-only change moves the spare's inputs from spare_gNN_tie to their new
nets and connects its output. The cells, their M1 and the 1.1 supply grid stay,
and only V1 to V7 and M2 to M7, the signal layers, change. A tie cell whose
loads are all taken stays in place with its output open.

* A spare flip-flop that joins a clock takes its CLK from the leaf net of the
  nearest register behind the same clock gate, as the release 1.1 registers
  did. The tree is not rebuilt. One more sink adds 0.45 fF (CLK, SS) and its wire
  to that leaf, which moves its sinks by a few picoseconds, so hold and skew
  are checked again at the change's sign-off.
* Its SE and SI leave the tie net to join the chain of that register just
  ahead of it, so the chain grows by one. A flip-flop left out of every chain
  would not be shifted, and the scan check would fail it.
* The own checks count a spare whose inputs are all on a tie-low net apart
  from the functional cells. Once a spare is in use it counts as logic.

Release 1.3 metal-only fix
--------------------------

The write master counts its outstanding bursts in ``outstanding_q``, and every
B handshake (``b_fire_q``) took one off. A B response with nothing outstanding,
a protocol fault of the fabric, wrapped the count from 0 to 7, its bit 2 held
off every later data burst, and the writer stopped until a cold reset, with no
error bit set for an OKAY response (run r18). Release 1.3 fixes this on the
routed 1.2 layout in metal alone, with the spares of 1.2. The interface note,
section Write responses, gives the behaviour. The RTL, model and bench changes
are patches in ``eco/metal/``, applied after 1.1's, so 1.0 to 1.2 rebuild
unchanged.

The change as logic
~~~~~~~~~~~~~~~~~~~

* The stray term is ``b_fire_q & count_zero & ~cold``. ``count_zero`` is the
  netlist's own AND3 of the count's QN outputs (``_14628_``), and ``~cold`` the
  net that loads ``bready_q`` (``_14649_``). Two spares build it: a NAND2 of the
  two terms and a NOR2 of that with ``b_fire_q``'s QN.
* The count's next value is ``count + aw_load - (b_fire and count not zero)``.
  A stray leaves the count at ``aw_load``, where 1.2 computed ``aw_load - 1``,
  so bit 0 of the old next value is flipped (XOR2) and bits 1 and 2 are
  cleared (INV and NOR2 for bit 1, AOI22 and INV for bit 2, whose second term
  is ``~stray`` as ``b_fire_qn | ~(count_zero & ~cold)``). Each count register's
  D moves from the old next value to the new one.
* ERROR.AXI_STRAY is a spare scan flip-flop whose next value is
  ``~rst & (stray | bit & ~(error_write & wdata[5]))``, so a set wins over a
  clear. The ERROR write strobe, the core reset and ``rq_wdata[5]`` are nets
  that the other ERROR bits already load. A NAND2, an INV (the bit from QN),
  an AOI22 and a NOR2 build it.
* Read data: ``rq_rdata[b]`` loads ``access & read & term | hold`` through an
  AO32. Bit 5's term gains ``ERROR address & bit`` through an INV and an OAI22,
  with the netlist's inverted ERROR decode (``eco_net_35446``). Bit 1's term
  gains the ID address, for the revision 0x03, through one NAND2 of the
  netlist's inverted term and inverted ID decode (``_35365_``). The inverter
  that drove bit 1's old term loses its only load, and its output is left open.

``scripts/metal_plan.py`` finds each of these nets by its function over the
registers and ports that it depends on, evaluated from the cells' Liberty
functions, and stops if one is missing. It writes the moves and the generated
table ``doc/metal_changes.csv`` (``make metal-table``) lists each spare used,
each pin moved and each net rerouted.

Spares used
~~~~~~~~~~~

Each cell takes the idle spare of its kind nearest the cells that it joins,
by Manhattan distance. The count registers stand at (202 to 205, 32) um,
between g16 at (190, 39), g17 at (215, 39) and g40 at (205, 50). The count
logic takes five cells of g17 and two of g16, each 17 to 21 um from the
registers that it feeds, and g40, about 18 um above them, gives none, since
for each kind a cell of g16 or g17 stood nearer. The register
bit and the read terms take eight cells of g39, beside u_regs.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - function
   * - g17
     - nand2, nor2, aoi22, 2 inv
     - stray term, bit 2 of the count, bit 1's inverter
   * - g16
     - xor2, nor2
     - bits 0 and 1 of the count
   * - g15, g05, g04
     - buf each
     - repeaters of the stray pulse
   * - g39
     - dff, 2 nand2, 2 inv, aoi22, oai22, nor2
     - ERROR.AXI_STRAY, its clear and reset, read bits 5 and 1

Clock and scan of the new flip-flop (M1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ERROR bits run on u_regs' unit clock, whose gate enable holds
``err_axi`` but not ``b_fire``. A stray OKAY response with the writer idle
arrives while that gate is closed, so a bit on that leaf would never be set.
The new flip-flop takes its CLK from the ungated core-clock leaf of the ring
request synchronizer (``clknet_leaf_27_clk_core``), found as the clock net of
``u_regs.u_req_sync.sync_q`` and checked to pass no clock gate. Adding the
term to the gate enable was set aside, since it puts a new path on a gate
enable near the root. The gated share falls by one flip-flop. Its SE is the
synchronizer's, and it joins the scan chain just ahead of the synchronizer,
on the same leaf, so that chain grows by one.

Repeaters (M3)
~~~~~~~~~~~~~~

The stray term is formed in g17 at (213, 39) um and the new flip-flop's logic
stands in g39 at (74, 27) um, about 150 um apart. An x1 spare cannot drive
that within the library's transition limit at SS, so the pulse is repeated
through BUFx2 spares no more than 50 um apart: g15 (165, 40), g05 (140, 15)
and g04 (115, 15), the nearest idle buffers towards u_regs.

Layers and nets
~~~~~~~~~~~~~~~

No cell is added, removed, moved or resized, fill included. Every unchanged
net is held as fixed metal while the changed nets route on M2 to M7, so M1,
the M8 and M9 grid and V7 and V8 do not change. The nets rerouted follow from
the change before any run:

.. list-table::
   :header-rows: 1

   * - nets
     - count
   * - new nets, driven by the spares used
     - 18
   * - 1.2 nets that gain or lose a pin (the count's three old next values,
       ``b_fire_q``'s QN, ``count_zero``, ``~cold``, the ERROR strobe, the
       core reset, ``rq_wdata[5]``, the two decodes, both read terms, the clock
       leaf, the scan enable and the scan net into the synchronizer)
     - 16
   * - tie nets of the groups that give up spares (g04, g05, g15, g16, g17,
       g39)
     - 6
   * - bit 1's old read term, left without a load and removed
     - 1
   * - in all
     - 41

The stage
~~~~~~~~~

``flow/metal.tcl`` reads the 1.2 DEF, moves the pins of the plan, holds every
other net as special metal and routes the changed nets globally. It reads
their slew, load, setup and hold there, with the held nets' parasitics from
the 1.2 extraction, and the layout stops if a slew or load limit is broken.
``flow/metal_route.tcl`` makes the same global route and routes the changed
nets in detail. ``scripts/metal_splice.py`` writes the 1.2 DEF back with only
those nets replaced, and stops if any cell differs. The 1.2 sessions then read
the spliced layout, check it and extract it. A slew, load or hold fix may use
spares only.

Release 1.4 speed grade
-----------------------

Release 1.4 implements the 1.3 function again at a 1 GHz core clock, from
synthesis to GDS, in the 1.0 outline with 1.0's pins and pin order, so that it
takes the same place on the card. It is a new layout, not a change to the 1.3
database, and 1.0 to 1.3 rebuild byte for byte beside it (run r25). Its limits
are the specification's with clk_core at 1.0 ns in func and mbist; the column
stream keeps 720 ps in and out and AXI 500 ps, as the requirements state both
in time (design review, Release 1.4 change review, F1).

Sources, constraints and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sources: the frozen RTL with the 1.1 and 1.3 patches (``make
  metal-sources``), judged by the 1.3 bench and cases. No RTL change was
  made, and ID stays 0x53505703.
* Design description: ``scripts/grade_design.py`` writes 1.3's with clk_core
  at 0.999 ns in the bench and 1.0 ns as the timing target, into
  ``build/grade/design.json``. The sign-off command accepted the bench clock
  within its 1% of the limits (design, 14 of 14, run r24), so the bench's
  fixed 8.0 ns ring clock walks 8 ps a ring period across the core cycle
  (F5). The bench, the gate-level runs and the own power and reset checks
  clock the core at 0.999 ns.
* Constraints: each SDC file that uses the core period reads it from
  ``CORE_PERIOD_PS`` (1111 ps by default): the clocks of func and mbist, the
  ring-to-core and reset bounds and the shift clocks' half period. The
  grade's sign-off modes and its layout set 1000. The port budgets are in
  ps and do not move.
* Flow: the 1.0 flow in ``build/grade`` (``make grade-<target>``), with the
  settings file ``flow/grade_1ghz.tcl``: flip-flops RVT, clock gates RVT or
  LVT, hold repair with 15 ps of setup margin, and 1.0's pin table. The
  floorplan puts every port where ``views/plover_spw_pins.csv`` has it and
  stops on a port missing from the table or a row that names no port.
* Spares: 1.2's kinds on 1.2's grid, found by the same site query
  (``scripts/spare_sites.py``) on the placed grade, placed and fixed before
  clock-tree synthesis, so that the tree, repair and routing work round them
  and their tie nets route with the design. The query's count guard takes
  1.145% of the placed cells, 1.0's growth from placement to route (40,846 to
  46,773 cells, runs r06 and r09). 43 groups and 559 cells, as in 1.2
  (``doc/grade_spare_groups.csv``, ``make grade-table``).

Timing budget at placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 1.0 ns gives 37,995 cells with 9,311 registers, and its layout
estimate misses the clock by 18 ps (latest path ``u_axi_wr.bready_q`` to
``axi_bready``). ``make grade-budget`` reads the placed grade with scan
flip-flops, clock gates, the OCV derates and the clock uncertainty in, and
counts the endpoints below zero by unit and path group (run r24)::

   at global placement, ideal clocks, before repair: 71 failing endpoints
     u_lz          clk_core     69   worst  -85.5 ps   total -2335.0 ps
     ports         clk_core      2   worst  -74.8 ps   total  -122.8 ps
     by kind: memory pins 43, register inputs 24, ports 2, clock-gate enables 2
   with the clock tree built, before its repair: 58 failing endpoints
     u_clk_ctrl    path delay    4   worst  -77.3 ps   total  -191.1 ps
     u_lz          clk_core     47   worst  -72.7 ps   total -1029.6 ps
     u_col_in      clk_core      2   worst  -56.6 ps   total  -112.5 ps
     u_transpose   clk_core      5   worst  -10.1 ps   total   -34.1 ps
     by kind: memory pins 27, register inputs 20, clock-gate enables 11

The budget was drawn on the placement of the final flow (r24), after the
first trial layouts r21 to r23, and not before them.

With ideal clocks the worst path runs from ``u_mbist.run_q`` through its
buffered fan-out (215 to 241 ps transitions on an INVx1 and two BUFx2) to the
address of chain bank 2, -85.5 ps: an ideal-clock figure that placement
repair removes by sizing the fan-out. With the tree built, the worst clk_core
path is the head-to-chain path that the plan names, now ending at the chain
bank's clock-gate enable. From the report (SS, func, ps):

.. list-table::
   :header-rows: 1

   * - term
     - ps
     - time
   * - launch: clk_core edge, clock network to ``u_lz.u_head1.u_mem/rclk``
     - 424.1
     - 424.1
   * - register-file read to ``rdata_out[17]``
     - 239.8
     - 663.9
   * - 18 cells (AO32, AO221, OR4, MAJ, OA21, two OA332, AO221, AO21, OA33,
       AO222, XNOR2, AND4, AND2, BUFx6f, NAND2, AO32, NAND2; 8 LVT and 10
       SLVT after placement repair), wire included
     - 625.9
     - 1289.8
   * - data arrival at ``u_lz.u_chain1.u_cg.u_icg/ENA``
     -
     - 1289.8
   * - capture: next edge, clock network to the ICG's CLK
     - 1000.0 + 295.1
     - 1295.1
   * - clock uncertainty
     - -30.0
     - 1265.1
   * - common-path pessimism credit
     - +9.9
     - 1275.0
   * - ICG setup (clock-gating check)
     - -57.9
     - 1217.1
   * - slack
     - -72.7
     -

The OCV derates are inside the cell and clock-network delays. The capture
gate's clock arrives 129 ps before the launching head bank's, since the gate
stands above the chain bank's clock, and its 57.9 ps setup is that of the
gating check. The 1.111 ns path that the plan quotes (977 ps from the launch
clock pin to chain bank 1's address, +21 ps) is not the worst at 1.0 ns once
the tree is built: the path to the gate enable of the same chain bank is. By
the report's own terms a 1.0 ns clock costs every path 111 ps, so every path
within 111 ps of critical at 900 MHz fails before repair (F2).

Leakage budget
~~~~~~~~~~~~~~

Faster switching raises the switching and internal power of each window by
the clock ratio and leaves leakage as it is; added leakage L raises all three
windows alike. Quarter load then bounds L by (0.40 F - Q) / 0.60 and idle by
(0.15 F - I) / 0.85. ``make leakage-budget`` runs 1.3's own power check on
its sign-off parasitics (full 9.151 mW with 0.143 mW of leakage, quarter
3.289 with 0.148, idle 0.486 with 0.168), scales it by 1.111 and reads the
default leakage of every cell in the SS Liberty (run r24)::

   scaled by 1.1110: full 10.151 mW, quarter 3.637 mW (35.8%), idle 0.521 mW (5.1%)
   quarter load allows 0.705 mW more leakage, idle 1.178 mW; the quarter-load bound holds: 0.705 mW
   NAND2x1 leaks 1.02, 7.24 and 46.29 nW in RVT, LVT and SLVT
   NAND2x1 cells allowed: 113313 to LVT or 15573 to SLVT
   mean RVT logic cell of 1.3 (31942 cells): 10.64 nW more in LVT, 77.61 nW more in SLVT
   mean cells allowed: 66252 to LVT or 9083 to SLVT

Quarter load binds, at 0.705 mW: about 9,000 mean logic cells in SLVT, or
66,000 in LVT, more than the layout holds (F3). The Liberty's figures lie
below the plan's (1.4, 9.7 and 61 nW for a NAND2x1 at SS), so the counts are
higher than its 11,000. The bounds were derived after the first trial
layouts, not before them. The grade uses 3,435 LVT and 4,269 SLVT cells, and
its measured leakage rose by 0.14 to 0.16 mW over 1.3's in the three windows
(run r24), a fifth of the bound.

Closure
~~~~~~~

The plan's order was kept. Each step was judged on the layout's own timing
after repair, and the grade was routed in each run, since a whole run takes
minutes here.

1. Threshold voltage. Placement and tree repair run twice, RVT and LVT first
   and SLVT only in the second pass, as in 1.0 (run r03). In the first layout
   (r21) repair also made flip-flops and clock gates LVT, so the settings file
   now holds flip-flops to RVT (r22). That left the column stream's
   ``col_valid`` 31.5 ps short at the enables of the column input gates,
   which stand near the root of the tree within 250 ps after uncertainty, so
   clock gates may take LVT, never SLVT (r23). Clock buffers are RVT
   throughout. The final layout has 297 LVT clock gates, all flip-flops RVT.
2. Clock skew. No step was taken: timing closed without it. The plan's aim
   that no chain bank's clock arrive before the head banks' is not met. In
   the final layout (``make grade-memory-clocks``, SS, sign-off parasitics)
   the chain banks' clocks arrive at 403.0 to 406.3 ps and the head banks'
   at 407.0 to 410.1 ps, so a chain bank leads a head bank by up to 7.1 ps
   (1.3: chain 406.7 to 412.5 ps, head 408.1 to 416.3 ps). The largest
   insertion fell from 424.9 ps (1.3) to 409.7 ps and the spread from 88.9
   to 81.5 ps (own clock check, r24), from the tree's own build.
3. Hold repair keeps 15 ps of setup margin (``-setup_margin 15``), so that it
   pads no path into a setup miss. In r21 it padded column inputs with three
   buffers each and left ``col_bytes[0]`` 4.3 ps short at sign-off.
4. Placement and sizing: the macro band is 1.0's, unchanged, since no path
   report showed a gain from moving it. The pins stand where 1.0's pin table
   has them (r24); the pin placer, left to itself, placed them by the 1.3
   netlist's connections, and the LEF abstract and pin table differed from
   1.0's.

Sign-off of r24: setup +13.4 ps in func and mbist and +268.2 ps in shift at
SS, hold +6.5 ps at FF; the worst setup path is ``col_valid`` to the enable of
``u_col_in.u_cg_b`` (720 ps outside, three cells, an LVT clock gate). IR drop
2.20% at 73.9 mW of peak-window power, the grid unchanged (F4). The figures
of the release are those of run r25 (README, Targets and results).

Release 1.5 memory power
------------------------

Release 1.5 lays out the 1.3 function again at 900 MHz with one RTL patch that
cuts the memories' clock activity, in the 1.0 outline with 1.0's pins, pin
order and LEF abstract, so that it takes 1.3's place on the card. Nothing seen
at a port changes in any cycle. 1.0 to 1.4 keep their sources, scripts and
layouts. The limits are the 900 MHz limits of the block with a goal on
sign-off's peak-window power of at most 63.5 mW.

Access count
~~~~~~~~~~~~

``scripts/memory_access.py`` runs the bench's workload, quarter and idle tests
and counts, over each FIGURE window, every memory's clock-pin cycles, reads
and writes. For the head and chain banks it splits the reads into those of
advancing cycles and those of frozen cycles, and counts the frozen reads that
fall in the first frozen cycle after an advance. Its probes are bound to the
macro models and to the clock-gate cell, so it runs on RTL and on a netlist
alike; "advancing" is the compressor's pipe gate enable at the edge. Power is
derived from the memories' Liberty: 1.345 pJ on each clock edge (2.69 pJ a
cycle, 2.421 mW at 1.111 ns if a pin runs every cycle), 0.013 pJ a toggle on
an input pin and 0.129 mW of leakage a macro. The specification's full-access
figures (3, 2 and 1.5 mW, a head bank's full access taken as one read and one
write a cycle) are quoted beside them.

On the 1.3 sources (``make power-access``, run r26), a cycle at a time:

.. list-table::
   :header-rows: 1

   * - window, cycles, advancing
     - memory clock-pin cycles
     - head: open, pin cycles
     - head reads: advancing, frozen, first frozen
     - head writes
     - chain reads: advancing, frozen, first frozen
     - chain writes
   * - quarter, 17,176, 23.0%
     - 4.958
     - 1.423, 2.846
     - 0.558, 0.684, 0.121
     - 0.524
     - 0.231, 0.444, 0.041
     - 0.205
   * - peak, 5,732, 69.7%
     - 10.201
     - 2.727, 5.453
     - 1.765, 0.389, 0.389
     - 1.700
     - 0.657, 0.106, 0.106
     - 0.647
   * - idle, 4,000, none
     - 0
     - 0, 0
     - 0, 0, 0
     - 0
     - 0, 0, 0
     - 0

Head and chain reads in frozen cycles come to 1.127 a cycle at quarter load
and 0.495 at peak. The idle window opens no memory.

The count is 1.7 to 1.9% above the plan's figures at quarter load (4.958
against 4.87 clock-pin cycles, 1.127 against 1.11 frozen reads) and 0.4 to
0.6% above them at peak (10.201 against 10.14). The offset is the same for
every kind of access, and the counts are identical on the 1.0 and the 1.3
RTL, on the 1.0 routed and final netlists and at a 1.0 ns clock. A common
factor points at the cycle count that the figures were divided by: the plan's
figures fit about 17,480 quarter-load cycles, against the window's 19,082.9 ns
at 1.111 ns, which is 17,176. The change is set from this count.

The same count gives the memories' Liberty power. The own power check on the
1.3 database with sign-off's parasitics (``make power-baseline``, run r26) is
the one baseline of this release:

.. list-table::
   :header-rows: 1

   * - window
     - own power check, memories (mW)
     - derived: clock pins, input pins, leakage (mW)
     - derived, bus pins left out (mW)
     - full-access figures (mW)
     - own power check, standard cells (mW)
   * - peak
     - 26.604
     - 24.698, 2.883, 1.805
     - 26.607
     - 15.042
     - 9.151
   * - quarter
     - 13.842
     - 12.004, 0.939, 1.805
     - 13.842
     - 6.552
     - 3.289
   * - idle
     - 1.805
     - 0, 0, 1.805
     - 1.805
     - 0
     - 0.486

The own power check agrees with the derivation once the bus pins (address,
data and mask) are left out: its timer counts the internal energy of the
clock pins, the single-bit inputs and the leakage, but not that of the macros'
bus pins, 2.78 mW at peak and 0.91 mW at quarter load. Every memory power
figure in this section rests on the kit's placeholder Liberty, which charges
a full clock edge on a port that does nothing, and is an estimate. Sign-off's
own peak window reads 66.28 mW for 1.3, with 30.0 mW of the specification's
memory estimates added.

The change
~~~~~~~~~~

Three causes stand out in the count, the third in the count of the sources
with the extension budget at every compare width (Extension), whose
dense-match window ends 10% sooner for the same work.

1. Each head register file has a read and a write clock, and its wrapper
   drove both from one gate, so a cycle with a read or a write clocked both
   pins: 2.846 pin cycles a cycle at quarter load for 1.082 reads and 0.524
   writes.
2. A frozen compressor cycle read the held group's head and chain rows again:
   0.684 head and 0.444 chain reads a cycle at quarter load, of which only
   0.121 and 0.041 fall in the first frozen cycle after an advance.
3. Page-buffer reads that no compare needs. In the workload's peak window
   (run r44: ``make power-access`` on the sources with the budget, and a
   probe that classed each read) the copies make 10,384 reads, 2.02 a cycle. 1,222 fetch a candidate that cannot match
   (c mod 16 above 12), and 3,224 read a word that another lane reads in the
   same cycle or that a copy's output still holds. The head banks make a
   further 295 reads whose word no lane uses: 238 where every granted lane
   takes its head value from an insertion, and 57 frozen reads after such
   an advance.

The patch (``eco/power/rtl.patch``, applied after 1.1's and 1.3's by ``make
power-sources``) changes two files.

* ``spw_rf_128x64``: one clock gate for the read clock (a read, MBIST or
  reset) and one for the write clock (a write, MBIST or reset). The MBIST
  compare flip-flops move to the read clock.
* ``spw_lz``: a frozen cycle reads a head bank only where the advance before
  it wrote the row that the held group read (four flip-flops, ``head_stale``,
  set at such an advance and cleared at the next edge), and never reads a
  chain bank. A group never reads the chain bank that its own insertion
  writes, and no write reaches a head or chain bank while the pipeline is
  frozen, so the macro's output holds the held group's word for the rest of
  the freeze.
* ``spw_lz``, fetches (Compressor, C2 and C4): a head bank is read only where
  a granted lane uses its word, and the page-buffer fetches follow C4's
  rules. A record of the word on each copy's output (eight bits and a valid
  bit a copy, on the free-running clock behind a gate of its own) finds the
  copies that hold a word; each lane's word register takes one of the four
  copies' outputs by a two-bit source kept from the fetch, and is loaded only
  when the lane fetched. The capture of a copy's output in the first frozen
  cycle after an advance covers the copies that a lane takes from, read or
  held, and the reads of a refill or an extension step as before.

No register of the register map, no state and no port changes, and ID stays
0x53505703. ``active`` counts the fetches that the priority grants, read or
not, so the unit's clock gate opens in the same cycles as before. The count
shows no other unused access: every remaining copy read fetches a word that no
copy holds for a candidate that can match, or a window word, a refill or an
extension step; and the transpose banks are untouched.

Read during write
~~~~~~~~~~~~~~~~~

With two gates, the read and the write clock of a head bank can arrive in
either order, and the Liberty has no arc between them. A read and a write of
the same row at one edge then return the old or the new word, where the single
gate always gave the old one. Only one case reads and writes a head bank at the
same edge: the advance at which the group in C3 (G1) writes its insertions and
the group in C2 (G2) reads its rows. CLEAR writes with no group valid, and
MBIST never reads and writes in one cycle.

* G1 writes slot ``hash[3:2]`` of row ``hash[10:4]`` of bank ``hash[1:0]``
  for each of its granted lanes, under a mask of that slot alone, so the old
  and the new word differ only in those slots.
* A lane of G2 reads one slot, the one its own hash names. Its value is used
  only if the lane is granted, and a granted lane reads its own row.
* C2 compares each lane's whole 11-bit hash with every granted lane of G1
  (``prev_hit``) when G1 inserts, and C3 then replaces the read slot with G1's
  entry, the last such lane winning as in the write. A granted lane of G2 that
  reads a written slot therefore never uses the macro's word.
* An ungranted lane's value reaches only its offset in C6 and C7 (its length
  is 0 there), and the select ignores an offset whose length is below 4. The
  chain write takes ``16'hffff`` for an ungranted lane.

The forwarding therefore covers every written slot, masked bits included, and
the result does not depend on the order of the two clock edges. The bench
cannot see a miss, since a miss costs compression only, so the port comparison
runs a second time with a register-file model that returns the new word
(``tests/netlist/fakeregfile_new_word.v``, 1.5 side only). Each bank keeps its
two gates.

Cases worked through
~~~~~~~~~~~~~~~~~~~~

* Core or cold reset alone in a freeze: both head gates open while ``rst`` is
  high, as the single gate did. ``abort`` clears the valid bits and
  ``head_stale``, so the reads that 1.3 repeated in the reset cycle feed no
  group, and CLEAR writes all 128 rows of each head bank through the write
  clock alone before a group reads a row again.
* Ring reset alone: it resets the ring node only. The compressor and its
  memories do not see it.
* MBIST entry and exit: ``mb_sel`` opens both head gates in every MBIST cycle,
  so the macros are clocked as with one gate. The compare flip-flops on the
  read clock are written at the first MBIST edge, two cycles before the first
  compare, so what they held from functional reads is lost. At exit, MBIST's
  head clear aborts the compressor, and the compare flip-flops are cleared at
  their next read edge, after collection has ended.
* Scan shift and capture: ``scan_en`` is the test enable of both new gates,
  so every head clock runs in shift as before. In capture the gates follow
  their enables as in functional mode, and ``head_stale`` is a scan flip-flop
  like the rest.
* Head clear and page start: CLEAR writes with the read clock closed. A page
  starts after non-advancing cycles (GAP, IDLE, FILL), so ``head_stale`` is
  low, and the first group of the page reads its rows at an advance.
* Page-buffer write in a freeze: the write clears every copy's record, so no
  lane takes a held word across a write, and a word that a candidate needs is
  written before its bytes are committed, so it is read again afterwards. The
  capture in the first frozen cycle has already taken every copy that a lane
  takes from, so the write can take the copies as before.
* Refill and extension: their reads are made as before, their words enter
  the record, and the extension takes its data from the capture of its own
  reads. An extension drops the groups in flight, so no lane waits on a
  capture across it.
* Reset, MBIST and scan: ``rst`` and ``mb_sel`` clear the record and open its
  gate, ``abort`` clears the lanes' fetch flags, and the record's gate and the
  lanes' word gates take ``scan_en`` as test enable. After scan a reset comes
  before any page, and clears the record.

Release 1.6 outline
-------------------

Release 1.6 lays out release 1.5's netlist again at 900 MHz in the card's
smaller slot, at most 80% of the 1.0 die (28,634.1 um2) at 1.5 to 1. The
sources, synthesis settings, bench and cases are 1.5's, so the function,
registers, ID 0x53505703 and throughput are 1.5's, and synthesis in the
derivative's own folder gives 1.5's netlist byte for byte. Releases 1.0 to 1.5
keep their outline and the specification's 54% utilization. The derivative's
outline is set by the slot, and its utilization follows from it. The figures
below come from the floorplan stage's own queries (``make area-floorplan``) and
are fixed before the first placement.

Outline
~~~~~~~

The site is 0.054 um wide and a row 0.270 um tall, and the core height is kept
to whole units of eight rows (2.16 um, 45 M4 tracks), so that macros flush
with the north edge stay on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - item
     - 1.5
     - 1.6
   * - core
     - 225.828 x 151.200 um (4,182 sites, 70 units)
     - 202.770 x 133.920 um (3,755 sites, 62 units)
   * - die, with 2.16 um margins
     - 230.148 x 155.520 um, 35,792.6 um2
     - 207.090 x 138.240 um, 28,628.1 um2, 1.498 to 1
   * - cells, taps and macros over the core at the floorplan
     - 48.7%
     - 61.2% (16,626.1 um2)
   * - the same on 1.5's routed layout (18,268 um2)
     - 53.5%
     - 67.3%

One site more gives a die of 207.144 um and 28,635.6 um2, over the slot, so
the core stays at 3,755 sites (A1). The floorplan check of the derivative
bounds utilization at 70% on its placement, against 65% for the 1.0 outline.

Macro band and strip
~~~~~~~~~~~~~~~~~~~~

1.0's band needs 212.24 um of macros and channels and 12 um of east room, so
it does not fit. Without the transpose banks it is 183.52 um: page-buffer pair
0/1, the head banks, pair 2/3 and the chain banks, in 1.0's order,
orientations, 15 um lane channels and 2.16 um back gaps. With 1.0's 12 um of
east room that leaves 7.25 um, which goes to the west edge, so the band starts
at 9.41 um. The band is 84.0 um tall, and the strip below it 49.92 um (47.76 um
inside the band's halo and the south edge).

The transpose banks read their data into registers before more than one level
of logic, so they leave the band. Stacked they need 84.1 um, so they stand
side by side, flush with the south edge (2.16 to 44.16 um), which leaves 21
rows above them below the band's halo. We take the facing pair: bank 0 in MY
at 9.41 um, directly under page buffer 0, and bank 1 in R0 at 41.13 um, under
page buffer 1, with the 15 um pin channel between them under the lane channel
of pair 0/1 (A4). The reason:

* Both banks' pins face one channel, so neither bank's wires cross the other.
  With both banks in MY, bank 0's 140 signal wires would cross bank 1 on M6,
  the only free horizontal layer over a macro, among the M6 straps.
* The channel continues the lane channel above it, so the transpose reads,
  the row assembler and its writes to page buffers 0 and 1 run in one column
  of logic 15 um wide.
* The 7.25 um west of bank 0 keeps the banks clear of the west pin column and
  holds the column stream's port buffers and input registers.

Bank 1 in R0 faces west, so the derivative's orientation table differs from
1.0's in that one row. The floorplan check holds it.

Pins
~~~~

Every port keeps its 1.0 edge, layer and order from 1.0's pin table. Pins
stand on the M4 tracks (0.048 um pitch from 0.012 um) on the west and east
edges and on the M5 tracks (the same pitch) on the south edge, at least two
tracks apart (0.096 um, as 1.0's pin placer put them, 0.024 um wide).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - 1.0
     - 1.6
   * - west, column stream (M4)
     - 159
     - 39.756 to 64.428 um
     - 29.676 to 48.396 um
   * - east, AXI (M4)
     - 222
     - 2.028 to 68.268 um
     - 1.980 to 50.508 um
   * - south, ring, clocks, resets, scan (M5)
     - 81
     - 2.028 to 227.724 um
     - 2.028 to 204.684 um

On the west and east edges each 1.0 place is scaled by the ratio of the strip
heights below the band's halo (51.00 over 68.28 um), then moved to the nearest
track and spaced to two tracks forwards and below the band backwards. 222 AXI
pins at two tracks take 21.3 um of the strip's 51 um, so none needs to stand
beside the chain banks and the east room stays 12 um. South pins keep their
place, except ``scan_in[6]`` to ``scan_in[9]``, which lay beyond the new width
and move west by the die's change in width in whole tracks (480 tracks,
23.04 um), so that they keep their distance to the south-east corner.

Power grid
~~~~~~~~~~

1.0's strap plan (``flow/pdn.tcl``) derives every strap from the core and the
bump columns from the die, so it serves the derivative unchanged. Bumps stand
at 25 + 50 i um from the die origin, VDD in even columns: columns at 25, 75,
125 and 175 um and rows at 25, 75 and 125 um, so 6 VDD and 6 VSS bumps (1.0 has
9 and 6), with 12 M9 straps under the four columns. ``scripts/power_sources.py``
writes sign-off's 108 source points from the DEF.

The estimate per rail takes 1.5's figures (VDD 1.64%, VSS 1.79% at 61.17 mW)
and the same peak-window power. The farthest core point from a VSS column is
still the west edge (72.8 um), and the same six bumps carry the same current
over a die 11% lower, so the VSS drop across M8 rises by about 1.12 and the
rail drop under the cells by the power density, 1.25 times 1.5's. VDD loses
its east column: the east edge lies 79.9 um from the column at 125 um, which
then serves a region 130 um wide, as 1.5's VSS column at 75 um served 123 um.
Both rails are therefore expected at 2.0 to 2.3%, against 2.4%, a thin margin
that the first full pass measures.

Sign-off measured 1.66% on VDD and 1.62% on VSS on the first layout (run
r32), with the worst points at the memories in the band (a cell in the head
banks' channel beside head bank 3 on VDD, page buffer 0 on VSS), not at the
die's edges. The drop is set by the memories' own current near their supply
pins more than by the distance to a bump column, which the estimate above
overrated, so the grid was kept as it is.

Spares
~~~~~~

1.2 has 43 groups in 34,145 um2 of core, so at least 34 in the derivative's
27,155 um2 (A3). The site query now takes the band from the macros flush with
the north edge alone, which gives 1.0 to 1.5 the same points as before (their
site lists come out byte for byte), and keeps the transpose banks in the
strip from lowering the band floor. On the new core, 1.2's 25 um grid gives
16 grid points in the strip, 12 in the four lane channels and 4 beside the
units, 32 in all. The query's own guard also asks for about 1% of the layout's
cells in spares, which the smaller core does not change: 47 groups, within
10%, for the 48,758 cells of the placed derivative with the page-buffer fetch
rules (Release 1.5 memory power). A 19 um pitch gives 30 grid points, 16
channel points and 4 unit groups, 50 in all, the largest pitch that meets both
bounds (20 um gives 40, which the guard refuses). That is 1.84 groups per
1,000 um2 of core, against 1.2's 1.26.

Paths that change
~~~~~~~~~~~~~~~~~

The band's logic keeps its wire lengths, so the compressor's loops (1.5's
worst paths, inside ``u_lz.u_extend`` and from head bank 3 to chain bank 2)
should hold. The paths that move are:

* the column stream from the west pins to the input registers and across
  bank 0's back, or over the 21 rows above it, into the pin channel
  (720 ps outside the block);
* the transpose reads to the row assembler, in the pin channel;
* the row assembler's writes to all four page buffers, 15 to 85 um east of
  the channel for pair 2/3;
* the packer and the AXI master, in a strip 49.92 um tall against 67.2 um,
  which carries the same east-west traffic (500 ps outside the block).

The first placement is judged on these paths and on global-route overflow in
the strip and in the rows above the transpose banks, against 1.5's. On the
first layout (run r30) every moved class routed with more slack than in 1.5,
and 3 gcell edges above the pair and 1 in its channel overflowed by one or two
tracks with free tracks beside them, so the outline and arrangement were
kept.

Release 1.7 grade
-----------------

Release 1.7 lays out release 1.5's sources again at a 1 GHz core clock, from
synthesis to GDS, in the 1.0 outline with 1.0's pins, pin order and LEF
abstract, so that it takes the grade's (1.4's) place on the card with 1.5's
memory power. It is a new layout, not a change to the 1.4 or 1.5 database,
and no stage or script that 1.0 to 1.6 run was changed for it. Its limits are
the grade's with a goal on sign-off's peak-window power of at most 70.0 mW.

Sources, constraints and build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sources: 1.5's (``make power-sources``: the frozen RTL with the 1.1, 1.3
  and 1.5 patches), judged by the locked bench and cases. No RTL change was
  made, so ID 0x53505703, the registers, the pages and 1,271 cycles a page are
  1.5's.
* Design description: ``scripts/grade_design.py`` writes 1.5's with clk_core
  at 0.999 ns in the bench and 1.0 ns as the timing target, into
  ``build/speed/design.json``, as the grade does for 1.3's. The own checks run
  at the bench clock, and the memory counts and the port comparison read the
  grade's description of the 1.3 sources as their reference, so both sides of
  each comparison run at 0.999 ns.
* Constraints: ``CORE_PERIOD_PS=1000``, as in the grade.
* Flow: the 1.5 flow in ``build/speed`` (``make speed-<target>``) with the
  settings file ``flow/speed_1ghz.tcl``: the grade's flip-flops and clock
  buffers in RVT, clock gates in RVT or LVT, hold repair with 15 ps of setup
  margin, and 1.0's pin table; 1.2's spare groups on 1.2's grid by the same
  query, fixed before the tree; the head banks' clock gates at their pins;
  1.5's ECO stage with the grade's steps (``flow/eco_grade.tcl``) and 1.5's
  shift-mode hold stage, run with a 5 ps margin and a slew repair
  (``flow/shift_hold_grade.tcl``); synthesis reads col_valid 130 ps late
  (``flow/speed_synthesis.sdc``). See Closure.

The gate-enable path
~~~~~~~~~~~~~~~~~~~~

The class that the design review names first (G1) runs from a head bank's
read data through the chain grant and ``chain_ce`` to the enable of a chain
bank's clock gate. ``make gate-path`` reports the worst path to each chain
gate's enable on a final layout with sign-off's SS parasitics at a chosen
core period, with both clock paths expanded, and again with each gate swapped
to its RVT and its LVT twin in the session (``flow/gate_path.tcl``). On 1.5's
database at 1.111 ns it reads +6.8 ps to chain bank 2's gate, against
sign-off's +6.4 ps for the same path (mbist, SS, run r32). The same database
at 1.0 ns and 1.4's at 1.0 ns (both r32 databases), ps:

.. list-table::
   :header-rows: 1

   * - term
     - 1.5 at 1.0 ns: head bank 3 to chain bank 2's gate
     - 1.4 at 1.0 ns: head bank 1 to chain bank 0's gate
   * - launch: clock arrival at the head bank's ``rclk``, through its read
       gate (1.5) or its single gate (1.4)
     - 420.7
     - 409.6
   * - register-file read to ``rdata_out``
     - 239.8 (``rdata_out[30]``)
     - 239.8 (``rdata_out[48]``)
   * - chain grant and ``chain_ce`` to the gate's ``ENA``
     - 582.3 in 20 cells (5 SLVT, 15 LVT)
     - 511.7 in 18 cells (all SLVT)
   * - data arrival at ``ENA``
     - 1242.8
     - 1161.1
   * - capture: next edge and clock arrival at the gate's ``CLK``
     - 1000.0 + 268.2
     - 1000.0 + 289.0
   * - clock uncertainty
     - -30.0
     - -30.0
   * - common-path pessimism credit
     - +16.7
     - +9.5
   * - gating-check setup, as laid out
     - -116.3 (ICGx4DC, RVT)
     - -85.4 (ICGx8DC, LVT)
   * - slack, as laid out
     - -104.2
     - +21.9
   * - the same gate in RVT: setup, slack
     - -116.3, -104.2
     - -115.4, -8.4
   * - the same gate in LVT: setup, slack
     - -87.9, -75.5
     - -85.4, +21.9

The OCV derates (cells and nets 0.95 early and 1.05 late, the memories
0.90 and 1.10) are inside every delay of the table. The gate stands above its
chain bank's clock pin, so its clock arrives 152.5 ps before the launching
head bank's in 1.5 and 120.6 ps before it in 1.4; moving the gate nearer its
macro's pin would not move its own clock, which is the capture side. The
other three chain gates of 1.5 read -75.8 to -101.7 ps at 1.0 ns as laid out,
and -75.8 to -81.8 ps in LVT. So the gate's threshold voltage is worth 28 ps
on the worst path, and the rest, about 76 ps, must come from the 20 cells of
the grant cone, which are 71 ps slower than 1.4's 18 SLVT cells: the grade's
settings, which spend SLVT on the failing cones, are the lever, as for 1.4.
The plan's budget near +6 ps for 1.4's settings alone assumed the 7.9 ps
difference at 1.111 ns; the report shows that 1.5's gate is an RVT ICGx4DC
with 30 ps more setup than 1.4's LVT gate, and its cone 15 of 20 cells LVT,
so the figure of 1.4's layout is reached only if repair converts both. No
gate move was made: see Closure for what the layout reached.

The restatement was run beside the first layout (r33), while its clock tree
was built, not before it.

Timing budget at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at 1.0 ns gives 37,960 cells with 9,311 registers (1.4: 37,995),
and its estimate misses the clock by 415.4 ps (1.4: 400.6). ``make
speed-budget`` counts the endpoints below zero by unit and path group on the
placed layout (run r33), against 1.4's of run r24:

.. list-table::
   :header-rows: 1

   * - unit, group
     - at global placement, ideal clocks: 1.7
     - 1.4
     - with the tree built, before its repair: 1.7
     - 1.4
   * - ``u_lz``, clk_core
     - 98, worst -128.6 ps
     - 69, -85.5
     - 20, -192.8
     - 47, -72.7
   * - ports, clk_core
     - 3, -84.9
     - 2, -74.8
     - none
     - none
   * - ``u_clk_ctrl``, path delay
     - none
     - none
     - 4, -73.5
     - 4, -77.3
   * - ``u_col_in``, clk_core
     - none
     - none
     - 3, -56.5
     - 2, -56.6
   * - ``u_clk_ctrl``, clk_core
     - none
     - none
     - 1, -9.4
     - none
   * - ``u_transpose``, clk_core
     - 1, -1.8
     - none
     - 1, -0.4
     - 5, -10.1
   * - all
     - 102 (memory pins 61, register inputs 35, ports 3, gate enables 3)
     - 71
     - 29 (memory pins 12, gate enables 10, register inputs 7)
     - 58

With the tree built the worst path runs from head bank 3's read data to the
enable of page buffer 1's clock gate (``u_lz.u_copy1.u_cg``), -192.8 ps before
repair: the same grant cone, ending at another gate that stands high in the
tree.

Leakage budget
~~~~~~~~~~~~~~

As for 1.4, faster switching raises each window's switching and internal
power by the clock ratio, and added leakage L raises all three windows alike,
so quarter load bounds L by (0.40 F - Q) / 0.60 and idle by
(0.15 F - I) / 0.85. ``make speed-leakage-budget`` runs 1.5's own power check
on its sign-off parasitics (full 9.039 mW of standard cells with 0.135 mW of
leakage, quarter 3.231 with 0.139, idle 0.489 with 0.157), scales it by 1.111
and reads the default leakage of every cell in the SS Liberty (run r33)::

   scaled by 1.1110: full 10.027 mW, quarter 3.574 mW (35.6%), idle 0.525 mW (5.2%)
   quarter load allows 0.728 mW more leakage, idle 1.151 mW; the quarter-load bound holds: 0.728 mW
   NAND2x1 leaks 1.02, 7.24 and 46.29 nW in RVT, LVT and SLVT
   mean RVT logic cell of 1.5 (32512 cells): 10.62 nW more in LVT, 77.43 nW more in SLVT
   mean cells allowed: 68535 to LVT or 9396 to SLVT

Quarter load binds, at 0.728 mW: about 9,400 mean logic cells in SLVT, or
68,500 in LVT. 1.4 used 4,269 SLVT and 3,435 LVT cells, well inside it.

Power
~~~~~

The memories' clock-pin cycles are 1.5's (2.50 a cycle at quarter load and
8.28 at peak, run r44), and each costs a ninth more power at 1 GHz. Sign-off's
peak window holds 11.67 mW of standard cells, 24.77 mW of memories' Liberty
power and 33.42 mW of the specification's memory estimates times 10/9, as in
1.4: 69.85 mW against the goal of 70.0 mW (run r47; 1.4: 73.90 mW).

The own memory bounds scale the dynamic part of 1.5's by 10/9 and keep the
1.8 mW of macro leakage as it is (G3): at most 10.9 mW of memories' Liberty
power at quarter load and 26.4 mW at peak ((10.0 - 1.8) x 10/9 + 1.8 and
(24.0 - 1.8) x 10/9 + 1.8, rounded down), with head and chain reads in frozen
cycles at most 0.15 a cycle at quarter load and no memory open while idle.
The Makefile switches these checks and the port comparison on for the layouts
of 1.5's sources by name (1.5, 1.6 and 1.7), with 1.7's bounds. Memory power
rests on the kit's placeholder Liberty and is an estimate. The standard-cell
ratios keep the specification's 15% and 40%, and the SLVT share its 28%.

Floorplan, grid and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~

1.0's outline, pins, pin order and grid, so the LEF abstract and pin table
equal 1.0's. IR read 2.20% and 2.02% at 73.90 mW in 1.4, so near 2.0% is
expected at about 68 mW with the grid unchanged. Spares: 43 groups, 559 cells,
as in 1.2, 1.4 and 1.5.

Closure
~~~~~~~

The grade's order was kept, and each step was judged on the layout's own
timing after repair; a whole layout takes minutes here.

1. Threshold voltage. The grade's settings as they stand, with no change:
   the first layout (r33) came out of the ECO stage at +12.5 ps setup and
   +6.9 ps hold, with 9.8% SLVT cells. In the final layout all four chain
   gates are LVT (ICGx6p67DC, ICGx2, ICGx4, ICGx3), and the worst path to a
   chain gate's enable, head bank 3's ``rdata_out[51]`` to chain bank 0's
   gate, runs through 22 SLVT cells in 495.3 ps (1.5: 20 cells, 582.3 ps).
   ``make gate-path`` on the final layout with sign-off's parasitics reads
   +27.4 to +54.2 ps at 1.0 ns for the four gates (r34), against the plan's
   near +6 ps: repair converted the whole cone, as in 1.4.
2. Clock arrival. No step was taken; the chain gates stay where 1.5's flow
   puts them, and no stage of 1.5 or 1.6 was edited.
3. Hold. Hold repair keeps 15 ps of setup margin, as in the grade. 1.5's
   shift-mode hold stage pads within 15 ps of shift-mode hold, and in r33 it
   padded 39 column-input registers and took their functional setup to
   -24.5 ps, since it times the shift mode alone. 1.7 runs it with a smaller
   margin (``flow/shift_hold_grade.tcl``), 5 ps since its column inputs are
   SLVT (step 5).
4. Placement and sizing: 1.0's band and pins, unchanged.
5. The mended sources. The column gates' enables arrive late from
   col_valid, repair sizes gates into the DC kinds (74 to 94 ps of enable
   setup), and the ECO stage swaps those within its 10 ps setup margin to
   ICGx5 and splits an enable within that margin from an input port on that
   input. The column unit's registers sit early in the tree at SS and late at
   FF against the mean arrival that the port budgets count from, so hold
   buffers on the column inputs cost about twice their FF delay in setup at
   SS (12 paths 7.2 ps short in r38). The ECO stage therefore takes every
   cell from a column input to its first register to SLVT before its repair,
   which is the flavour with the least SS delay per ps of FF delay. The
   shift-mode hold stage pads within 5 ps and repairs the scan-enable tree's
   slew, which no other stage sees (r43: setup +17.5 ps, column inputs
   +21.3 ps, hold +8.1 ps).

Sign-off of the unmended sources (r34): setup +12.1 ps in func and mbist and
+208.0 ps in shift at SS, from ``col_valid`` to the column input gate ``u_col_in.u_cg_b``, 1.4's
worst path class (+13.4 ps); hold +9.8 ps at FF; 68.21 mW of peak-window
power against the 70.0 mW goal (the estimate was 68.2 mW); IR 1.83% on VDD
and 1.99% on VSS. The own memory checks read 9.26 mW at quarter load and
23.78 mW at peak against 10.9 and 26.4 mW.
