Plover-SPW unit interfaces
==========================

These are the signals between the units of ``plover_spw``. Every unit runs on
its own gated copy of clk_core (``clk``) and takes the core domain's
synchronized reset (``rst``, active high, synchronous). Valid and ready
handshakes follow the AXI rule: a raised valid holds its payload until ready.
Units with bank gates also take ``scan_en`` for the gates' test enable, and
units that hold memory wrappers take the free clock ``clk_free`` for them.
Every unit has a registered ``busy`` output that is high whenever it holds
work, and u_clk_ctrl opens the unit's gate on ``busy``, on the valid of its
upstream neighbour, on reset and while MBIST runs.

Clocks and resets (u_clk_ctrl)
------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - rst
     - core reset, third synchronizer stage (core or cold reset pin low)
   * - rst_early
     - second stage, used only to lower col_ready one cycle ahead
   * - cold
     - cold reset, third stage of its own synchronizer
   * - ring_rst
     - ring reset on clk_ring, third stage
   * - clk_tp, clk_ra, clk_lz, clk_pk, clk_ax, clk_rg, clk_mb
     - unit clocks of u_transpose, u_row_asm, u_lz, u_pack, u_axi_wr, u_regs,
       u_mbist, each from one spw_clock_gate near the root

u_col_in and the synchronizers run on the free clock. In scan mode the
synchronizer outputs take the reset pins directly.

Column path
-----------

u_col_in to u_transpose: ``in_valid``, ``in_ready``, ``in_data[127:0]``,
``in_null[15:0]``, ``in_tag[4:0]``, ``in_bytes[4:0]``, ``in_end_value``,
``in_end_column``, ``in_end_batch``. The flush request from u_regs enters
u_col_in, because a batch whose last beat still waits in the skid buffer is
covered by it. ``in_flush`` marks a beat that a flush follows, and
``flush_fwd`` tells u_transpose that a flush follows every beat already passed
on. u_col_in holds col_ready low while
``rst_early``, ``rst`` or ``mbist_running`` is high.

u_transpose to u_row_asm, one 8-byte row word a cycle in row order:
``rw_valid``, ``rw_ready``, ``rw_data[63:0]``, ``rw_first`` (the row's null
bitmap word), ``rw_row_bytes[11:0]`` (valid with ``rw_first``), ``rw_last``,
``rw_flush`` (with ``rw_last`` of the last row of a batch that a flush covers).
``flush_empty`` pulses when a flush arrives with no accepted batch left to read
out. ``tp_idle`` is high when no batch is being received or staged. Error and
count pulses go to u_regs: ``err_batch``, ``err_column``, ``drop``.

Page buffer and page control
----------------------------

u_row_asm to u_lz: ``pb_wr_valid``, ``pb_wr_addr[7:0]``, ``pb_wr_data[127:0]``.
A write is always taken, and u_lz freezes in that cycle. ``pg_commit[12:0]``
is the committed length in bytes (whole words in all four copies),
``pg_final`` rises when the page closes, with ``pg_len[12:0]``,
``pg_rows[15:0]`` and ``pg_flags[2:0]`` (closed by flush, by idle time,
because full) held until u_lz pulses ``pg_release``. u_row_asm starts no new
page before ``pg_release``. It pulses ``pg_closed`` at each close and
``flush_mark`` once a flush is resolved (after the page that it closes, or at
once when no page is open).

u_lz to u_pack, one decision a cycle: ``dec_valid``, ``dec_ready``,
``dec_lit_count[2:0]`` (0 to 4), ``dec_lit_data[31:0]`` (first literal in bits
7:0), ``dec_match``, ``dec_match_len[8:0]``, ``dec_match_off[11:0]``,
``dec_page_end``. The literals of a decision come before its match. u_pack
samples ``pg_rows``, ``pg_len`` and ``pg_flags`` with ``dec_page_end``, and
u_lz pulses ``pg_release`` in the same cycle.

u_pack to u_axi_wr: the sequence bytes in 16-byte beats, ``st_valid``,
``st_ready``, ``st_data[127:0]``, ``st_bytes[4:0]`` (16 but on the last beat),
``st_last``; then the page's descriptor, ``pd_valid``, ``pd_ready``,
``pd_rows[15:0]``, ``pd_ulen[12:0]``, ``pd_clen[12:0]``, ``pd_flags[2:0]``.
u_axi_wr adds the sequence number, the valid and AXI-error flags and the
constant to form the header.

u_axi_wr counts ``pg_closed`` against headers acknowledged and sets
FLUSH_DONE when every page closed up to the latest ``flush_mark`` has its
header acknowledged.

Memories and MBIST
------------------

The wrappers sit inside the units that use them: u_transpose holds
``u_bank0`` and ``u_bank1``; u_lz holds ``u_copy0`` to ``u_copy3``,
``u_head0`` to ``u_head3`` and ``u_chain0`` to ``u_chain3``. Each wrapper
has its functional port, its own clock gate and an MBIST port on a broadcast
bus from u_mbist: ``mb_sel`` (the MBIST run register), ``mb_ce``, ``mb_we``,
``mb_addr[7:0]``, ``mb_wbit`` (written to every bit), ``mb_cmp`` and
``mb_ebit`` (the expected bit of the read issued in the previous cycle). Each
wrapper returns ``mb_fail``, a registered flag for a read that differed. A
128-word memory ignores addresses from 128 up. Fail bits are numbered as the
interface note's MBIST section lists them.

Registers and ring
------------------

u_ring to u_regs, a four-phase handshake across the clocks: ``rq_req`` is
raised with ``rq_we``, ``rq_addr[7:0]`` and ``rq_wdata[31:0]`` held stable;
u_regs answers by raising ``rq_ack`` with ``rq_status[1:0]`` and
``rq_rdata[31:0]`` held stable; ``rq_req`` then falls, then ``rq_ack``. Each
side synchronizes the other's level with spw_sync. u_regs takes no request
until it has seen ``rq_req`` low after its reset, so a request raised across a
core reset is never carried out after it. u_ring sees the core reset through
``core_in_reset`` (synchronized into clk_ring), drops ``rq_req`` and answers
ERROR.

u_regs drives the configuration: ``cfg_enable``, ``cfg_columns[5:0]``
(1 to 32), ``cfg_coltype[127:0]``, ``cfg_base[39:13]``, ``cfg_slots[8:0]``
(1 to 256), ``cfg_consumer[15:0]``, ``cfg_idle_limit[15:0]``, and the pulses
``flush_req`` and ``mbist_start`` (only when allowed). It reads ``producer``,
the status levels, the error and count pulses, and the MBIST results.
