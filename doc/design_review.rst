Plover-SPW design review
========================

The plan was reviewed against the requirements alone, by readers who had no
part in it, each working concrete cases through it. Every finding below was
shown with a failing case, and the plan was fixed before the RTL. Findings
R1 to R13 come from the first review. S1 to S6 come from a second reading of
the plan, and A1 to A3 are changes made to the architecture while
writing the specification, reviewed the same way.

Bench runs are named by their ``+test=`` argument. A run that still fails is
listed in tb/pending and in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A core reset alone lands with six of 16 beats sent, or with write
       responses outstanding. The fabric waits for ten beats forever, and
       after the reset old responses are counted against new bursts, so a
       header can overtake its data.
     - serious
     - The AXI master drains before its own reset: a raised AWVALID stays
       until accepted, an offered beat is held, later beats carry zero
       strobes, BREADY stays high until nothing is outstanding. The dropped
       page gets no header. The drain bound is stated.
     - core_reset (address pending under back-pressure, mid-burst, responses
       outstanding)
   * - R2
     - A core reset while a unit's gate is closed gives its synchronous-reset
       flip-flops no edge, so the page pointer and configuration survive and
       the next page carries dropped rows.
     - serious
     - The synchronized reset is ORed into every unit and bank gate enable,
       the reset lasts at least 16 cycles, and every gate's test enable is
       scan_en.
     - core_reset (reset while idle with a part page, register read-back);
       the four-state netlist run at the first full pass
   * - R3
     - MBIST on an idle block sees no memory clock edge, since memory clocks
       follow work-pending enables. MBIST during traffic overwrites the page
       buffer and the page goes out with a valid header.
     - serious
     - MBIST starts only with ENABLE and BUSY low, else ERROR.MBIST_REFUSED.
       While it runs col_ready is low, the AXI master is idle and every
       memory gate is open. Each macro has its own gate in its wrapper.
     - mbist (idle block, refused start during traffic, planted stuck bit)
   * - R4
     - 200 rows of int64, int32 and int16 need 350 words of a 256-word bank,
       so row 0 waits for a column that has no room and col_ready stays low
       forever.
     - serious
     - The batch limit is stated in bank words (data, null and length words).
       A larger batch is discarded to its end with col_ready high, an error
       bit and a dropped count. A batch that fits a bank always fits a page.
     - limits (batch at the limit, one word over, a 2,100-byte value)
   * - R5
     - A burst ends with five rows in an open page and nothing follows, so
       the page never closes. An exactly full page waits for a 17th row.
     - serious
     - A page closes before a row that does not fit, after a row that leaves
       less than the fixed row size, on flush, and after IDLE_LIMIT idle
       cycles.
     - pages (partial page at a burst's end, exactly full page); idle
   * - R6
     - The compressor overlaps assembly of the same page. After a gap, the
       extension compares the previous page's stale bytes and emits a
       4,095-byte match.
     - serious
     - The row assembler publishes the committed and final lengths. A group
       enters only with its window committed, compares stop at the final
       length, and the extension waits for committed bytes.
     - pages (input gap mid-page, last row over matching stale bytes)
   * - R7
     - The chain candidate needed three reads in series and always reached
       select after its group was decided, so a chain-only page found
       nothing.
     - serious
     - The head output drives the copy and chain addresses directly. The
       chain candidate takes its lane's copy slot one cycle later when the
       next group's lane has no head candidate. Select is in C7.
     - pages (chain-only page, exact compressed length)
   * - R8
     - The kit's fakeram models OR each write into the array, so reads stay X
       from an unknown start and March C- fails on a good netlist.
     - serious
     - The project writes models of all three macros with the LEF pin names and a plain
       overwrite.
     - mbist (March C- writes 0 over 1 in every word of every wrapper)
   * - R9
     - A 16-byte copy word holds only 16 - (c mod 16) bytes of a candidate c,
       so with eight bytes compared, offsets 9 to 15 never extend.
     - serious
     - C5 compares up to the word end. The extension reads two consecutive
       words from two copies for each side. S3 then narrowed when the
       extension starts.
     - pages (long matches at every word offset); workload (page_cycles)
   * - R10
     - Four lanes write the head banks in one cycle, but each bank has one
       write port, and 90.6% of random groups put two lanes in one bank.
     - serious
     - In each bank the lowest lane is granted, with every lane on the same
       row. The others get no candidate, are not inserted and leave a null
       chain link. The model follows the same rule.
     - pages (forced bank conflicts, exact compressed length)
   * - R11
     - After an extension the front end restarts unaligned, rereads its own
       heads and rewrites chain words of positions already linked.
     - minor
     - Restart at group e / 4 with lower lanes masked. A register holds the
       highest group inserted, and no write goes at or below it.
     - pages (back-to-back long matches)
   * - R12
     - col_ready from a synchronously reset flip-flop lets a beat be accepted
       at the first edge after rst_core_n falls.
     - minor
     - col_ready falls at A+2 from the second synchronizer stage, one cycle
       before the logic enters reset at A+3 (S2).
     - core_reset (col_valid high across the reset edge)
   * - R13
     - Soft blockages sat on the channels that hold the compare lanes, and
       the head banks faced south, which their M4 pin edge cannot do.
     - minor
     - Lane channels of 12 to 15 um stay open. The head banks are a facing
       pair in R0 and MY.
     - CI floorplan check; layout picture in runs/
   * - S1
     - At power-up the AXI master's flip-flops may hold three responses
       outstanding and AWVALID high. The fabric owes nothing, so a drain
       never ends and the writer is dead. The same holds after a card reset.
     - serious
     - A cold reset input, rst_cold_n, clears the AXI master at once. The
       drain is kept for rst_core_n alone.
     - cold_reset
   * - S2
     - Only the release of reset was synchronized. An assertion 300 ps before
       an edge reaches col_ready, gate enables and the drain control too late
       or half-way.
     - serious
     - Both edges of every reset are synchronized. Logic uses only the
       synchronized level, and col_ready falls one cycle ahead.
     - core_reset (A+2 and A+3 rule, R+3 access); crossings at sign-off
   * - S3
     - A 4-byte match that ends at a word boundary started an extension that
       found nothing, and about one slot in four restarted, so a random page
       took about 1,500 cycles.
     - serious
     - The extension starts only when all COMPARE_BYTES bytes were fetched
       and matched. A shorter fetched length is taken if it is at least 4.
     - workload (page_cycles at most 1,400)
   * - S4
     - Zeroing strobes during the drain changes a W beat that is already
       offered, which AXI forbids.
     - serious
     - An offered beat is held until accepted. Strobes are zeroed from the
       next beat. An offered header beat is written and its page is valid.
     - core_reset (header beat offered under back-pressure)
   * - S5
     - A flush while the last batches are still staged closes nothing, and
       the host ends the query without those rows.
     - serious
     - A flush covers every batch accepted before it. A mark follows the last
       such batch, and FLUSH_DONE is set when that page's header is
       acknowledged.
     - pages (flush with staged batches)
   * - S6
     - After a core reset the writer starts again at slot 0 with sequence 0,
       and the old header in slot 0 passes as a new page.
     - serious
     - The host must clear every slot header before it sets ENABLE after a
       core or cold reset. The interface note states it.
     - core_reset (headers polled in memory across the reset)
   * - A1
     - A page-buffer write takes all four copies, so the candidates lost in
       that cycle depend on the assembler's timing, and no model can predict
       the compressed size.
     - serious
     - The whole compressor pipeline freezes in a write cycle (256 cycles a
       page). The planned page time becomes about 1,300 cycles against 1,400.
     - workload (page_cycles); pages (exact compressed lengths)
   * - A2
     - The window bytes that the hash and compares need also come from the
       page buffer, and the plan gave them no read slot.
     - serious
     - Copy 3 reads the next window word in the C4 cycle of every group with
       g mod 4 = 3, and that group's lane 3 loses its head candidate. The
       model follows it.
     - pages and random (exact compressed lengths)
   * - A3
     - With col_ready held low by ENABLE, the column port could accept
       nothing after a core reset until the host wrote the registers, so the
       first-cycle access could not be made.
     - minor
     - col_ready does not depend on ENABLE. ENABLE holds the AXI writes.
     - core_reset (beat accepted at R+3)

Release 1.1 change review
-------------------------

Release 1.1 adds the AXI_ATTR register (see the interface note, section
Registers) as a functional ECO on the routed 1.0 database. The RTL and bench
changes are patches on a copy of the 1.0 sources, which stay as signed off.
The change was reviewed the same way, and E1 to E3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The AWCACHE and AWPROT port buffers move from tie cells to new
       flip-flops, and the read mux, address decode and ERROR.LOCKED take new
       logic. Cells of 1.0 are removed and 14 sinks join the clock tree, so a
       frozen comparison that keeps placement and clock tree without
       exceptions fails. Logic and netlist cannot be kept once registers are
       added.
     - medium
     - The ECO's sign-off keeps ports, pins, pin order, outline, placement and
       clock tree. The swept gates and the new flip-flops are listed as
       exceptions, with the reason. The port buffers leave tie nets that other
       constant outputs share, so no tie cell is left unloaded or removed.
       Logic and netlist are not kept.
     - frozen check of the ECO's sign-off (runs r14 and r15)
   * - E2
     - The bench already has twelve runs, the specification's limit, so a new
       run fails the bench check, and a new plusarg renames a run that the
       planted fault and the power windows refer to. Left as it is, the bench
       expects 0x12 to be unlisted and fails every AWCACHE but 0011.
     - medium
     - New cases go into the existing runs through their case files, and
       every plusarg stays. The unlisted probe moves to 0x13. The AXI monitor
       compares each burst with the value last written to AXI_ATTR.
     - all twelve runs of the ECO bench on the RTL and both netlists (bench
       and gatesim of the ECO's sign-off, r14 and r15, and CI); errors
       (probe at 0x13)
   * - E3
     - With the writer disabled the host writes AXI_ATTR = 0x4, and every
       later burst carries AWCACHE 0100, a code that AXI4 reserves.
     - low
     - AXI_ATTR reads back as written, and AWCACHE bits 3:2 are sent as 0
       while bit 1 is 0.
     - random and random +seed=2 (reserved codes written, read back and
       checked on every burst)

Release 1.2 change review
-------------------------

Release 1.2 adds spare-cell groups to the routed 1.1 layout (plan, section
Release 1.2 spare cells). The change was reviewed the same way, and S1 to S3
below are its findings. Ids restart with each section, so these are not the
S rows of the second reading above.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - A group dropped into fill sites of the routed 1.1 layout can land
       under 1.1 wires. Signals route on M2 to M7, so M2 wiring over the
       footprint can block every access of a new pin, and the flip-flop's own
       M2 pins and obstructions can short to it. Rerouting the 1.1 net breaks
       the no-reroute target, and holding it leaves an open or a spacing
       marker.
     - high
     - Sites are chosen by query: fill only, the cell's M2 clear of 1.1's M2
       by the end-of-line keep-out, and a free access for every pin. The 1.1
       nets are held as fixed metal while the tie nets route, a group with a
       marker or an unreachable pin moves to its next candidate, and the
       splice copies every 1.1 net from the 1.1 DEF.
     - routing, frozen and goals checks of the 1.2 sign-off (nets_rerouted
       at most 0); the stage's own rounds (runs r16 and r17)
   * - S2
     - The stage removes and refills fill under each group. If the frozen
       check counts fill under placement, netlist or the cell counts, the
       targets fail although no functional cell moved.
     - medium
     - Fill is excepted by its name pattern (FILLER*) with the spares
       (spare_*), and the reason is written in the configuration. The goals
       read cells added equal to the group table's 559, none moved, resized
       or removed. The supplies of new cells are connected before the grid
       check.
     - frozen and goals checks of the 1.2 sign-off (runs r16 and r17)
   * - S3
     - The plan said utilization rises to about 54%. About 40 groups of a
       dozen small cells add about 60 um2 to the 34,145 um2 core, so it ends
       near 53.6%.
     - low
     - The plan gives the figure from the groups' cell area: 43 groups of
       1.74 um2 are 74.6 um2, 0.22% of the core.
     - static check on the 1.2 layout (runs r16 and r17)

Release 1.3 change review
-------------------------

Release 1.3 fixes a stray write response in metal alone, with the spares of
1.2 (plan, section Release 1.3 metal-only fix). The change was reviewed from
the requirements, the plan, the released interface note, the group table, the
AXI write master and register RTL, the 1.2 sign-off configuration and the
sign-off command's page on the frozen check, with cases worked through by
hand. The 1.2 DEF and netlist were not read in that review, so the reused nets
and the flip-flop places were confirmed afterwards by the change's own plan
script. M1 to M4 below are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - The writer is idle and a stray B with BRESP OKAY arrives. The ERROR
       bits run on u_regs' unit clock, whose gate enable holds err_axi but not
       b_fire, so at the edge that should set bit 5 the gate is closed, and
       b_fire has fallen by the next open edge. Bit 5 is never set, in
       mid-page too.
     - high
     - The new flip-flop is clocked from the ungated core-clock leaf of the
       ring request synchronizer, not from the ERROR bits' leaf. Adding the
       term to the gate enable was set aside, since it puts a new path on a
       clock-gate enable near the root.
     - bench run idle (stray at MARK 9: bit 5 set, the next page written, the
       count at 0), with the gate-probe bench showing the register gate
       closed on the stray's edges; the same run on the 1.2 function hangs
       (run r18); gatesim of the 1.3 netlist; own static check (gated share)
   * - M2
     - A stray B arrives with two bursts outstanding. It is taken as the
       first burst's response, the header goes out before the second burst
       is answered, that burst's response is counted as the header's, and the
       surplus moves from page to page until the writer drains. The plan said
       the last true response is then the stray one, which holds only at the
       next idle point.
     - medium
     - The plan and the interface note state that ordering, PRODUCER and the
       page flag are not guaranteed until nothing is outstanding, and that
       bit 5 rises only then. A distinct header ID would be needed to do
       better, which is beyond a metal change.
     - bench run ring_reset (a stray in mid-page with back-to-back pages
       after it, and strays just before and just after a header): bit 5 at 0
       while out of step and set once the writer drains, PRODUCER within one
       response, pages in order
   * - M3
     - The stray pulse is formed near u_axi_wr and the new flip-flop stands
       near u_regs, about 150 um apart. An x1 spare driving about 24 fF at SS
       exceeds the library's 320 ps transition limit. The plan called these
       short paths and read only setup and hold.
     - medium
     - The pulse is repeated through three BUFx2 spares, at most 50 um
       apart. Slew and load of every changed net are read with setup and hold
       at global route, and the layout stops on a broken limit there. Spares
       alone may fix slew and load.
     - global-route reports of the stage; slew, load and timing checks of the
       1.3 sign-off
   * - M4
     - A stray B arrives in the cycle of a page's first address load with the
       count at zero. "The count stays at zero" drops the new burst, so on a
       one-burst page the header goes out before the data burst is answered.
       A stray handshake at the same edge as a load is also seen one cycle
       later against a count of one.
     - low
     - The count rule is count + aw_load - (b_fire and count not zero). The
       interface note names the one-cycle window, in which a stray is taken
       as that burst's response.
     - bench run ring_reset (a stray on a page's first address load: taken
       as that burst's response, bit 5 only at the drain)

The review found these to hold, and the change's plan script confirmed the
nets: enough spares of the needed kinds in g39 and its neighbours, the frozen
keys as the command defines them, the W1C rule from the existing ERROR update,
a one-bit ID change, MBIST (its forced-open gate passes a stray), the cold
reset (it blocks b_fire) and the ring reset (it does not reach this logic).

Release 1.4 change review
-------------------------

Release 1.4 implements the 1.3 function again at a 1 GHz core clock in the
1.0 outline (plan, section Release 1.4 speed grade). The change was reviewed
from the requirements, the plan's Release 1.4 section, the grade's limits
beside the 900 MHz ones, the sign-off command's manual pages and the kit's
Liberty at SS, with cases worked through by hand and no flow run. IR drop,
utilization after repair, the AXI ready fan-out at 1 GHz, the chain-read to
page-buffer path under a later chain clock, clock-gate enable timing and
synchronizer failure rates were left out of that review. F1 to F5 are its
findings; the last column gives what was run for each and its result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - A column budget of 35% of the 1.0 ns period (650 ps) would pass a
       300 ps column input path at sign-off with +20 ps and fail it by 50 ps
       against a filter that still launches at 720 ps, as the requirements
       state the column stream in time.
     - high
     - The grade's limits keep 720 ps in and out for the column stream and
       500 ps for AXI. col_ready then has 250 ps after uncertainty, so its
       flip-flop stands at the pin. The constraints give both budgets in ps,
       not as a share of the period.
     - timing port budgets of the grade's sign-off, func and mbist at SS and
       FF: passed (slack, 54 of 54; constrained, 26 of 26; runs r24 and r25).
       The worst setup path of the grade is the column stream's
       ``col_valid`` to a column gate enable, +13.4 ps. col_ready runs from
       ``u_col_in.ready_q`` through an INV and the output buffer, 178 ps
       from the flip-flop's clock pin to the port (r24).
   * - F2
     - The worst path's terms as first listed (240 + 715 + 23 + 43 ps) did
       not give +21 ps against the early capture clock, uncertainty and
       setup, so the gap at 1.0 ns was misstated.
     - medium
     - The path is restated line by line from the timing report (setup,
       uncertainty, derates and common-path credit) before the gap is sized.
     - grade budget at placement and with the tree (``make grade-budget``,
       r24): 71 and 58 failing endpoints by unit and group; the worst
       clk_core path, head bank 1's read to chain bank 1's gate enable,
       -72.7 ps, restated term by term in the plan's section Release 1.4
       speed grade
   * - F3
     - The added leakage was bounded by the quarter-load ratio alone. With
       an idle estimate of 10% the idle ratio would bind first.
     - low
     - Both bounds are derived from the Liberty and 1.3's measured power,
       and the smaller is taken.
     - ``make leakage-budget`` (r24): quarter load 0.705 mW, idle 1.178 mW,
       quarter binds; own power check on the grade's netlist at its bench
       clock: idle 6.5%, quarter 36.8% of 10.361 mW (r24; release figures in
       r25)
   * - F4
     - The 74 mW peak at 1 GHz did not follow from 10.2 mW of standard-cell
       full load without saying that sign-off's peak holds the memories'
       Liberty power and the memory estimates on top.
     - low
     - The plan gives the composition: 10.2 + 30.1 + 33.4 = 73.7 mW from
       1.0's 9.2 + 27.1 + 30.0 = 66.3 mW.
     - sign-off power and ir of the grade (r24): 73.90 mW of peak-window
       power, of which 63.49 mW in the memories (Liberty and estimates) and
       10.41 mW in standard cells; IR drop 2.20% against 2.4%
   * - F5
     - The bench's ring clock is fixed at 8.0 ns, so at exactly 1.0 ns every
       ring edge falls at one place in the core cycle and the ring-to-core
       handshake is seen at one latency. The bench is locked.
     - low
     - The grade's design description clocks the bench at 0.999 ns, within
       the bench's 1%, while timing is held at 1.0 ns. The grade's netlist is
       also proved equal to its synthesis and its synthesis to the 1.3 RTL.
     - sign-off design (14 of 14, the 0.999 ns clock accepted), bench (16 of
       16) and gatesim (24 of 24) at 0.999 ns; equiv (6 of 6) and rtl (6 of
       6) (r24, r25)

The review found these to hold: the clocks, the uncertainty, AXI at 500 ps,
ring and scan at half their period, IR 2.4% (3% over 1.25), 1,400 cycles a
page and the die-area goal in the grade's limits; the memory estimates scaled
by 10/9 and rounded up; the 240 ps read and the 50 ps address hold; the
leakage figures per cell; 11,000 SLVT cells under the 28% cap; the macro
area; and no other target relaxed.

Release 1.5 change review
-------------------------

Release 1.5 lays out the 1.3 function again at 900 MHz with one RTL patch
that cuts the memories' clock activity (plan, section Release 1.5 memory
power). The change was reviewed from the requirements, the plan's Release 1.5
section and the kit's register-file and 256x128 Liberty files, with cases
worked through by hand. No RTL was read and no flow or simulation was run in
that review, so the access counts themselves were left to the count script.
P1 to P4 are its findings; the last column gives what was run for each and
its result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - A group in C3 writes head bank 2, row 17, slot 1 while the next group
       in C2 reads that row. With two gates a part whose write clock leads
       returns the new word where 1.3 returned the old one. If the forwarding
       missed such a case, the pages would differ, yet the bench would not
       see it (a miss costs compression only), equivalence treats the macro
       as a black box, timing has no arc between the clocks, and in RTL both
       gated clocks rise in one time step.
     - medium
     - The forwarding is shown complete from the RTL (plan, section Release
       1.5 memory power, Read during write): it replaces every written slot
       that a granted lane reads, and an ungranted lane's value is never used.
       The port comparison of 1.3 and 1.5 runs a second time with a
       register-file model that returns the new word, on the 1.5 side only.
     - port comparison on every bench run, 12 of 12 equal with the bench's
       model and 12 of 12 with the new-word model, 44,152 same-edge reads of
       a written row taken by the new-word model; seen to fail (10 of 12
       runs) on a copy with one enable changed (r26; the own check
       ``check-ports`` of each 1.5 sign-off repeats both comparisons)
   * - P2
     - The kit's Liberty charges 1.345 pJ on every clock edge of every macro,
       whatever it does, so the split saves power only under that
       placeholder model. Under the specification's full-access figures it
       saves nothing and the dropped repeats about 1.3 mW.
     - medium
     - The counts of gate-open cycles, reads and writes by memory and window
       are the primary result, with a target on frozen-cycle reads. Every
       memory power figure is marked as an estimate, and the saving is also
       quoted under the specification's figures.
     - access count on the 1.3 and 1.5 sources (``make power-access``, r26):
       frozen head and chain reads 1.127 to 0.003 a cycle at quarter load
       (at most 0.15); full-access figures 6.55 to 5.16 mW at quarter load,
       15.04 to 14.55 mW at peak, the split itself saving nothing there. Own
       checks on the 1.5 netlist with the sign-off parasitics (r28): frozen
       reads 0.003 a cycle at quarter load, no memory clocked idle, the
       memories' Liberty power 8.51 mW at quarter load (at most 10.0) and
       21.57 mW at peak (at most 24.0), estimates on the kit's model
   * - P3
     - The plan first bounded a bank's two gates within 10 ps. If the
       forwarding is complete the result does not depend on which edge
       leads, and if it were not, both orders would still occur within
       10 ps. The Liberty has no arc between the two clocks, so timing would
       never report the figure.
     - low
     - The bound is dropped. The own clock check reports each pair's spread
       at SS and FF, and the forwarding argument is recorded.
     - own clock check on the 1.5 layout with the sign-off parasitics (r28):
       each head bank's write clock against its read clock within -1.5 to
       +2.6 ps of late arrival at SS and -0.3 to +1.1 ps at FF; the largest
       pair spread 4.2 ps at SS and 1.9 ps at FF
   * - P4
     - The baseline was quoted as 26.6 mW (1.0's own power check, run r12)
       in one place and 27.1 mW (sign-off's own window) in another, and the
       26.6 mW was labelled 1.3's.
     - low
     - The own power check runs again on the 1.3 database for every window
       and gives the one baseline, with its run. Sign-off's figure is named
       as sign-off's.
     - own power check on the 1.3 database with sign-off's parasitics
       (``make power-baseline``, r26): memories 26.604 mW at peak, 13.842 mW
       at quarter load, 1.805 mW idle; standard cells 9.151, 3.289 and
       0.486 mW. Sign-off's own peak window of the 1.3 database reads 27.1 mW
       of memory Liberty power (its 66.28 mW with the 30.0 mW of estimates).

The review found these to hold: the Liberty arithmetic (2.69 pJ a cycle,
2.42 mW a pin, 1.80 mW of leakage), the head counts and the estimates, and the
repeat rule worked through an advance with a same-row collision, a long
freeze, a row-assembler write, an extension and restart, core and ring reset
during a freeze, MBIST entry and exit, scan and a page start, since only an
advance writes the head and chain banks.

Release 1.6 change review
-------------------------

Release 1.6 lays out 1.5's netlist again in an outline a fifth smaller (plan,
section Release 1.6 outline). The change was reviewed from the requirements,
the plan's release 1.6 section, the derivative's limits beside 1.5's, and the
released floorplan, grid, pin, spare-site and floorplan-check scripts with
1.0's pin table, with cases worked through by hand. No flow was run in that
review, so IR drop, global-route overflow, the placed slack of the moved paths,
hold after re-placement and the clock tree were left to the first layout. A1
to A4 are its findings; the last column gives what was run for each and its
result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - A1
     - 80% of the 1.0 die is 28,634.1 um2, but a die of 207.144 x 138.240 um
       is 28,635.6 um2, and a goal maximum of 28,640 would pass a block
       5.6 um2 over the slot.
     - medium
     - The core is 202.770 um wide (3,755 sites), so the die is
       207.090 x 138.240 um (28,628.1 um2, 1.498 to 1), and the goal's
       maximum is 28,634. The band still fits, with 7.25 um to spare.
     - sign-off's ``die_area_um2`` goal of ``plover_spw-area`` (28,628.1 in
       r32), and the derivative's floorplan check on its placement, pass
       (r30)
   * - A2
     - The specification's 54% utilization is the 1.0 outline's. Run on a
       1.6 placement, the project's floorplan check fails on the fixed 1.0
       core, its 65% cap, the transpose banks below its band floor and 8
       rather than 9 macros flush with the north edge.
     - medium
     - The plan states that 1.0 to 1.5 keep the 54% outline and that the
       derivative's utilization follows from its slot. The floorplan check
       takes a derivative's outline, band and strip, orientations, facing
       pairs and utilization bound (70%) from its settings, and the 1.0 to
       1.5 checks run as before.
     - ``make area-check-floorplan`` passes on the 1.6 placement (65.4%,
       r30, and in CI), ``make power-check-floorplan`` still passes on 1.5's,
       and ``make area-floorplan-on-1.5`` sees the derivative's check fail
       on 1.5's placement with 7 violations
       (``runs/own_checks_bad_inputs.rst``)
   * - A3
     - The spare-site query puts points on 1.2's 25 um grid from the lowest
       macro. On the new core that gives 32 points at best, and with the
       transpose banks in the strip the band floor falls below 7 um, which
       leaves 19.
     - medium
     - The band is taken from the macros flush with the north edge alone.
       The derivative's pitch is the largest that meets both 1.2's density
       (at least 34 groups) and the query's guard of about 1% of the
       layout's cells within 10%: 19 um, 50 groups for 47 asked (plan,
       Release 1.6 outline, Spares).
     - the derivative's spare stage placed 50 groups, 650 cells (r48); the
       query on the 1.2, 1.4 and 1.5 layouts gives their site lists byte for
       byte (1.4's apart from the input path in its header line)
   * - A4
     - Stacked, the transpose banks need 84.1 um against the strip's 48 um
       inside the halos. Side by side as a facing pair, one bank's pins turn
       west, and 1.0's orientation table fails.
     - low
     - A facing pair, bank 0 in MY under page buffer 0 and bank 1 in R0 under
       page buffer 1, around a 15 um pin channel under the lane channel of
       pair 0/1, with the reason in the plan. The derivative's orientation
       table holds bank 1 facing west.
     - first placement and global route (r30): 3 gcell edges over by one or
       two tracks in the rows above the pair and 1 in its channel, and every
       moved path class with more routed slack than 1.5

Release 1.7 change review
-------------------------

Release 1.7 lays out release 1.5's sources again at 1 GHz in the 1.0 outline
(plan, section Release 1.7 grade). The change was reviewed from the
requirements, the plan's release 1.7 section, the grade's limits beside 1.4's
and 1.5's, and the records of 1.4, 1.5 and 1.6 with the grade's settings, the
1.5 patch, the sign-off configurations and the Makefile, with the budgets
worked through by hand. No flow, timing or simulation was run in that review.
G1 to G4 are its findings; the last column gives what was run for each and
its result.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The plan said that 1.4 did not meet the clock-gate enable class and
       moved the chain banks' gates to their clock pins. 1.4 closed 1.3's
       path of that class (head bank 0's read to chain bank 2's gate enable,
       +14.3 ps at 1.111 ns) with LVT gates, so 1.5's path, 7.9 ps worse,
       should land near +6 ps with 1.4's settings. Moving the gates means
       editing the gate placement stage that 1.5 and 1.6 run, which would
       change their DEFs.
     - medium
     - The plan states 1.4's result, with the gate's threshold voltage as the
       lever, and restates the path from the timing report line by line
       (``make gate-path``). The 1.5 and 1.6 stages are not edited; 1.7's
       only stage of its own is the shift-mode hold stage at its margin, and
       no gate was moved.
     - the restated path (plan, The gate-enable path) and the first
       placement of 1.7 with its path classes (r33); 1.5's and 1.6's layout
       stamps unchanged by the 1.7 commits (r34), and their DEF and GDS byte
       for byte are left to the release run from a fresh clone
   * - G2
     - Any RTL change would be guarded by the port comparison against 1.5,
       but the comparison refuses two sides at different clock periods
       (1.111 and 0.999 ns). The memory and port checks are also switched on
       by release name, so a new name would skip them without a message.
     - medium
     - No RTL change was made. Both sides of the port comparison and the
       memory counts run at the grade's bench clock (the grade's description
       of the 1.3 sources is their reference), and the Makefile switches the
       memory checks on for the layouts of 1.5's sources (1.5, 1.6, 1.7) by
       name, with 1.7's own bounds.
     - own checks on the 1.7 netlist (r34)
   * - G3
     - The own memory-power bounds were scaled by 10/9 whole, leakage
       included, which loosens 1.5's targets by about 0.2 mW.
     - low
     - Only the dynamic part scales: at most 10.9 mW at quarter load and
       26.4 mW at peak, with 1.8 mW of leakage kept.
     - own memory-power check on the 1.7 netlist (r34)
   * - G4
     - CI ran 1,376 s beside other work (1,208 s idle at the 1.5 landing) with
       five parts asking 30 threads of 15 cores. A sixth part for 1.7 would
       push it further over its 20-minute aim.
     - medium
     - CI stays at five parts: 1.4's bench and flow through placement leave
       CI, since its sources, settings and layout are frozen and 1.7 runs the
       same grade settings at the same bench clock; ``make signoff`` still
       builds and signs off 1.4. CI is measured on an idle machine.
     - CI measured idle, with its time by part (r35)

Faults of release 1.5's sources
-------------------------------

The cases below were worked through the released sources of 1.5, 1.6 and 1.7
and each was shown failing in simulation. They are mended in eco/fixes/,
applied to 1.3's sources before 1.5's own patch, so the three releases share
one new layout each (runs r36 and r40). M1 to M8 are these faults; the last
column gives the bench run that failed on the unmended sources and passes now.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - After SLOTS is rewritten from 2 to 4, page 3 goes to slot 1, not 3,
       and after 8 to 2 pages go outside the ring, since the slot index only
       steps at each page close and wraps when it equals SLOTS.
     - serious
     - A change of SLOTS restarts the index, which is folded from the 32-bit
       sequence number one bit a cycle (s mod SLOTS), and no page starts
       before the fold ends, at most 32 cycles.
     - pages (SLOTS 16 to 5 at sequence 13, then 7 at 16)
   * - M2
     - A second flush, written while the first flush's page waits for its
       header response, sees FLUSH_DONE set by that response although its
       own batch is not yet written.
     - serious
     - The column input, the transpose and the row assembler report a flush
       mark that they still hold. FLUSH_DONE is set only when no later mark
       is on its way, so it follows the latest write.
     - pages (a flush behind a held page, two flushes back to back, a flush
       that covers nothing) and every flush of random
   * - M3
     - At COMPARE_BYTES 4, 4-byte columns in 15-row batches take 3,380 cycles
       a page and 8-byte columns 1,414, because each full-length match starts
       an extension that restarts the front end. S3's fix holds only at 16.
     - serious
     - The lane checks the byte after its compare and a match known to end
       there is not extended. A page's extension balance bounds the restarts
       that do not pay for themselves to under 52 cycles a page (plan,
       Throughput). The model follows both rules.
     - workload (rate cases of 4- and 8-byte columns at most 1,400), also
       with the compressor at COMPARE_BYTES 4 (``make bench-1.5-cb4``)
   * - M4
     - Beats that the port takes at the edges just before and at the START
       write's action are overwritten by March C-, and their page goes out
       with a valid header over wrong data. R3's fix judges START against
       BUSY, which sees a taken beat two edges late.
     - serious
     - The START write lowers col_ready at once, and START is judged one
       edge later against BUSY and a beat waiting in the column input. A
       refused START holds col_ready low for two cycles.
     - mbist (a two-beat batch offered at 12 delays around the START)
   * - M5
     - A ring write answered ERROR across a 20-cycle core or cold reset is
       still carried out, since the node raises its request after the reset
       and the registers serve a request level that rose after it.
     - serious
     - The node raises a request only if it saw the core out of reset from
       the take to the last flit, and then reports the registers' answer.
       The registers refuse every request until the node has seen the reset
       end and the request level has been low.
     - core_reset (core and cold resets from 6 cycles before to 10 after the
       first flit)
   * - M6
     - A ring reset released while a foreign slot passes lets the node send
       that slot's later flits without its start flit. Seen in cold_reset
       with the compressor at COMPARE_BYTES 4.
     - serious
     - The node forwards the rest of such a slot with its flits marked
       empty.
     - cold_reset with the compressor at COMPARE_BYTES 4
   * - M7
     - The func and mbist modes held the MBIST run register the wrong way
       round, since its flip-flop has only an inverted output, and no mode
       timed the register's own paths at speed on the final layout.
     - serious
     - mbist holds run_q high by its QN pin, and func leaves the register
       free (plan, Clocks, resets and modes).
     - the func and mbist timing models' AXI ready and BVALID setup arcs,
       larger in func, and sign-off's func slack (r36)
   * - M8
     - At COMPARE_BYTES 16, rows of two random 1-byte columns in 200-row
       batches take 1,448 cycles a page. A value that recurs brings the 15
       zero bytes behind it, so 15 to 19 extensions a page end at 16 bytes
       and add nothing, and M3's balance was built below 16 only.
     - serious
     - The balance is built at every COMPARE_BYTES, in the RTL and the model.
       At 16 the dense-match window ends 10% sooner for the same work, which
       raised its power above the goals of 1.5, 1.6 and 1.7; the compressor
       now fetches a page-buffer word only where a compare needs it and reads
       it once (plan, Release 1.5 memory power), which meets them.
     - workload (rate case of 1-byte columns, rate_byte, at most 1,400 at
       16 and at 4)
