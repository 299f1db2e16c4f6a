Mutant 7: the window that r12 named
===================================

Mutant 7 holds ``intake_holding | emit_holding`` at 0 in ``u_pack.busy``,
which only feeds STATUS.BUSY (the configuration lock and the MBIST refusal).
r12 named a window of about one cycle after the end of a very small page,
with u_axi_wr idle, in which a locked write might tell the mutant apart. We
worked through it cycle by cycle on the 1.0 RTL, with the page's close in
u_row_asm as cycle c:

.. list-table::
   :header-rows: 1

   * - cycle
     - what holds STATUS.BUSY
   * - c+1
     - pg_closed and pg_final are 1, and ra_busy includes pg_final
   * - c+2
     - open_pages_q in u_axi_wr is 1, ra_busy is still 1
   * - c+3 on
     - ax_busy is 1 (open_pages_q is not 0) until the page's header is
       answered
   * - r (page end taken by the packer, r >= c+2)
     - ra_busy stays 1 through r+1, and pd_full_q is 1 from r+1
   * - p (descriptor taken by u_axi_wr)
     - ax_busy is 1 at p+1 through pd_take and then header_valid_q

The term that r12 left out is ``open_pages_q != 0`` in u_axi_wr's busy. It
counts a page from pg_closed until its header is answered and stays set while
the master is otherwise idle, which is exactly the small-page case. Mid-page
the packer holds data only while u_lz is busy and the assembler's page is
open, and any change of the packer's state keeps its clock open one more
cycle. So the mutant's STATUS.BUSY equals the design's in every cycle, and no
bench case can catch it. No case was added.

A probe in a scratch copy of the bench (not committed) counted, over all
twelve runs, 33 to 11,984 cycles a run in which u_pack.busy differs from the
mutant's, and none in which STATUS.BUSY differs or in which u_pack.busy is
the only busy term.

The proof is not decided. Two attempts outside the repository, neither of
which is a pass:

* u_pack and u_regs with a second copy of u_pack whose busy stands in for the
  other units' (the assumption that they cover it): every induction step was
  proved, but the start state found no relation between the registers, and
  the run ended UNDECIDED after 1,126 s.
* The assumption itself at block scope, with ring, transpose, column input,
  registers, MBIST and memories cut to free outputs, by property-directed
  reachability: no verdict after 25 to 50 minutes, with and without an AXI
  assumption and with 16 auxiliary invariants that hold in every bench run.
  k-induction fails on the master's count of AW, W and B handshakes when
  write responses are free.

Mutant 7 therefore stays open, and the README lists it. A proof needs an AXI
environment assumption (no write response without an outstanding burst),
which the bench's AXI monitor does not check yet, so that check would have to
be added to the bench first.

Since then the bench's AXI monitor flags a write response that arrives with
no burst outstanding, and the sign-off fault
``tests/faults/axi_spurious_response.patch`` shows that it does
(``own_checks_bad_inputs.rst``, The write response check of the AXI
monitor). A proof of mutant 7 can take this check as its assumption, but
none has been run with it.
