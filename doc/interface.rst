Plover-SPW interface
====================

Plover-SPW turns filtered column batches into rows, packs the rows into 4 KiB
pages, compresses each page into LZ4-style sequences and writes it into a ring
of 8 KiB slots in card DRAM over an AXI4 write master. Configuration and status
are reached over the chip's register ring. This note gives everything that is
seen at the ports and registers. All multi-byte fields are little-endian.

Release 1.1 differs from release 1.0 in one register, AXI_ATTR, which sets the
AXI cache and protection attributes. Release 1.2 changes the layout only and
behaves as 1.1 at every port and register. Release 1.3 ignores a write
response that arrives with no burst outstanding, reports it in ERROR bit 5 and
reads a new ID. Where releases differ, the text below says so, and the rest
holds for all of them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - clk_core
     - in
     - 1
     -
     - core clock, 900 MHz
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low (see Resets)
   * - rst_cold_n
     - in
     - 1
     - async
     - cold reset, active low, asserted at power-up and whenever the AXI fabric is reset
   * - clk_ring
     - in
     - 1
     -
     - register ring clock, 125 MHz, asynchronous to clk_core
   * - rst_ring_n
     - in
     - 1
     - async
     - ring node reset, active low
   * - col_valid
     - in
     - 1
     - clk_core
     - column beat valid
   * - col_ready
     - out
     - 1
     - clk_core
     - column beat ready, straight from a flip-flop
   * - col_data
     - in
     - 128
     - clk_core
     - beat data, byte 0 in bits 7:0
   * - col_null
     - in
     - 16
     - clk_core
     - null flags, bit j for the j-th value of the beat
   * - col_tag
     - in
     - 5
     - clk_core
     - column index of the beat
   * - col_bytes
     - in
     - 5
     - clk_core
     - valid bytes in the beat, 0 to 16, from byte 0 up
   * - col_end_value
     - in
     - 1
     - clk_core
     - last beat of a variable-length value
   * - col_end_column
     - in
     - 1
     - clk_core
     - last beat of the column in this batch
   * - col_end_batch
     - in
     - 1
     - clk_core
     - last beat of the batch (always with col_end_column)
   * - axi_aw*
     - out/in
     -
     - clk_core
     - awid[3:0], awaddr[39:0], awlen[7:0], awsize[2:0], awburst[1:0], awlock, awcache[3:0], awprot[2:0], awvalid, awready (in)
   * - axi_w*
     - out/in
     -
     - clk_core
     - wdata[127:0], wstrb[15:0], wlast, wvalid, wready (in)
   * - axi_b*
     - in/out
     -
     - clk_core
     - bid[3:0], bresp[1:0], bvalid (in), bready (out)
   * - ring_id
     - in
     - 6
     - static
     - this node's ring address, strapped
   * - ring_in_valid, ring_in_sop, ring_in_data
     - in
     - 1, 1, 16
     - clk_ring
     - ring flit from the previous node
   * - ring_out_valid, ring_out_sop, ring_out_data
     - out
     - 1, 1, 16
     - clk_ring
     - ring flit to the next node
   * - scan_en
     - in
     - 1
     - static in function
     - scan shift enable, also the test enable of every clock gate
   * - scan_mode
     - in
     - 1
     - static
     - scan mode: reset pins bypass the synchronizers
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - shift clock
     - scan chains 0 to 15, chain 15 in the ring domain

Every AXI output and col_ready comes straight from a flip-flop. Every column
input goes into a flip-flop through at most one gate. In functional use
scan_en and scan_mode are held at 0.

Resets
------

The three resets are asynchronous at the pins. Each is synchronized on both
edges by a three-stage synchronizer on its own clock, and the logic uses only
the synchronized level. A reset must be held low for at least 16 cycles of its
clock with that clock running. Every clock gate of the domain is open while its
reset is asserted, so every flip-flop with a reset sees an edge in reset.

Let A be the first rising edge of the domain's clock at which the reset pin is
sampled low, and R the first at which it is sampled high again.

* The synchronized reset is asserted from the edge A+3 on. The input logic
  drops col_ready at the edge A+2, so a beat is accepted at the edges up to A+2
  and never from A+3 on, and both sides agree on every beat that was taken.
* The logic leaves reset at the edge R+3. col_ready may rise at the edge R+2,
  so the first beat can be accepted at the edge R+3. The bench offers one in
  exactly that cycle.
* The ring node behaves alike on clk_ring. ring_out_valid falls at the edge
  A+3 and is sampled low from A+4 on, and a packet whose first flit is sampled
  at the edge R+3 or later is handled. The rest of a slot whose first flit
  came earlier is forwarded with valid low.

What each reset does:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_core_n alone
     - clears the writer, the registers (they return to their reset values,
       AXI_ATTR to 0x3), the transpose, assembler, compressor and packer. The
       page in progress is dropped and never gets a header. The AXI master
       first drains (below) and resets after it. An address that the drain
       holds keeps the attributes it was loaded with. The ring node keeps
       forwarding and answers requests for the registers with status ERROR
       while the core is in reset.
   * - rst_cold_n
     - everything that rst_core_n clears (AXI_ATTR returns to 0x3), and the
       AXI master at once without a drain. AWVALID and WVALID fall at the
       edge A+3 and are sampled low from A+4 on. Use it at power-up and
       whenever the AXI fabric is reset, since the fabric then owes no
       response.
   * - rst_ring_n alone
     - clears the ring node only. Writer traffic and registers are unaffected,
       and AXI_ATTR keeps its value. A request that the node had handed to the
       registers completes in the registers, and its response is lost.
   * - MBIST (not a reset)
     - leaves every register as it was, AXI_ATTR included (see MBIST).

After a core or cold reset the head table is cleared (128 cycles), so the first
page is compressed from an empty history. The input side accepts beats during
the clear. STATUS.INIT is set while it runs.

AXI drain on a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~

The AXI master drains before its own reset takes effect, since AXI cannot
abandon a transfer:

* an AWVALID that is high stays high until it is accepted, with the same
  address and the same AWCACHE and AWPROT;
* a W beat that is already offered (WVALID high) is held unchanged until it is
  accepted, data and strobes included;
* every later beat of a burst whose address was offered is sent with
  WSTRB = 0, with WLAST on the burst's last beat;
* BREADY stays high until no response is outstanding;
* no new burst is started.

A header beat that was already offered is therefore written, and that page is
valid. No other header is written for the page in progress.

Drain bound. At most four bursts are outstanding, so a drain needs at most one
address handshake, 64 data handshakes and four responses. If the fabric
completes each offered handshake within T cycles, the drain ends within
69 x (T + 1) + 8 cycles of the edge A+3. STATUS.DRAIN is high while it runs.
If the core reset is released before the drain ends, the writer stays idle
(the registers are at their reset values, so ENABLE is 0) and the drain goes
on. AXI_ATTR then already reads 0x3, while an address still held by the drain
carries the attributes it was loaded with before the reset. STATUS.BUSY is set
while the drain runs, so a write to a locked register, AXI_ATTR included, is
refused until the drain has ended.

Column stream
-------------

A transfer takes place at a rising clk_core edge with col_valid and col_ready
both high. col_ready is low while MBIST runs and while both transpose banks hold
batches that are not yet read out. col_ready can also be low for a few cycles
at a time while the transpose writes the words of beats already taken, one
64-bit word a cycle. It does not depend on CTRL.ENABLE, so the port accepts
beats from the first cycle after a reset, under the schema's reset value (one
column of 1-byte values) until the host programs another. A batch is sent
column by column, in column order 0, 1, 2 and so on up to the schema's column
count minus one. col_tag carries the column index,
col_end_column marks the last beat of each column and col_end_batch the last
beat of the batch.

Fixed-width columns (1, 2, 4 or 8 bytes) send their values packed from byte 0,
16 / width values a beat. Only the last beat of a column may be partial.
col_bytes gives the valid bytes (width times the values in the beat). col_null
bit j flags the j-th value of the beat as null. A null value is still sent
(its bytes are ignored).

Variable-length columns send each value as one or more beats. col_bytes gives
the bytes in each beat (0 to 16) and col_end_value marks the value's last beat.
A null value is a single beat with col_null[0] = 1, col_bytes = 0 and
col_end_value = 1. An empty value is the same beat with col_null[0] = 0.

The row count of a batch is the number of values in column 0. A batch has 1 to
1,024 rows.

Batch limit
~~~~~~~~~~~

A batch must fit one transpose bank of 256 words of 8 bytes. For R rows the
bank words are the sum over the columns of:

* ceil(R / 64) null words,
* for a fixed column of width w: ceil(R x w / 8) data words,
* for a variable column: ceil(R / 4) length words and, for each value of
  length L, ceil(L / 8) data words.

A batch that needs more than 256 words, has more than 1,024 rows, has a column
whose value count differs from column 0's, or whose tags are out of order, is
discarded. col_ready stays high up to the beat with col_end_batch, nothing of
the batch reaches a page, ERROR.BATCH (words or rows) or ERROR.COLUMN (value
count or tags) is set and DROPPED counts one. A batch with faults of both
kinds sets either bit or both. A batch that fits a bank always fits a page,
since a bank holds 2,048 bytes, so no separate row limit applies. A variable
value of 2,100 bytes therefore drops its batch.

Rows
----

Each row is laid out in 8-byte words:

1. the null bitmap, one word, bit c set when column c is null (bits at and
   above the column count are 0);
2. one 8-byte slot for each column in column order. A fixed value is
   zero-extended. A variable value's slot holds its offset from the row's
   first byte in bytes 0 and 1 and its length in bytes 2 and 3, and is zero
   above. A null slot is all zero, and a null variable value has no bytes.
   An empty value has length 0 and the offset at which its bytes would start;
3. the variable values' bytes in column order, each padded with zeros to a
   multiple of 8 bytes.

The fixed row size is 8 + 8 x columns bytes. A row is never split across
pages.

Pages
-----

A page holds up to 4,096 bytes of whole rows. The rows of a page are the
uncompressed page image, and its length (a multiple of 8) is the uncompressed
length. A page closes:

* before a row that does not fit the space left (the row starts the next page);
* after a row that leaves less space than the fixed row size (an exactly full
  page closes at once);
* on a flush (below);
* after IDLE_LIMIT cycles with a page open, no batch being received or staged
  and no row being assembled. IDLE_LIMIT = 0 disables this.

A page with no row is never written.

Flush. Writing CTRL.FLUSH = 1 covers every batch whose last beat was accepted
before the write reached the registers. A dropped batch counts as not covered.
A flush mark follows the last such batch. The page that holds that batch's
last row closes after it, and STATUS.FLUSH_DONE is set once that page's header
write has its response. If no such batch is outstanding and a page is open, it
closes at once. If nothing is
open or outstanding, FLUSH_DONE is set when every earlier header has its
response. Writing CTRL.FLUSH clears FLUSH_DONE. A flush can be written before an
earlier one is done. FLUSH_DONE then follows the latest write alone and stays 0
until that flush is done, even when an earlier one completes first.

Slot ring and header
~~~~~~~~~~~~~~~~~~~~

Pages go into a ring of SLOTS slots of 8 KiB at BASE. The page with sequence
number s goes to slot (s mod SLOTS), in order, at BASE + 8,192 x (s mod SLOTS).
After SLOTS is written the next page goes to slot (s mod SLOTS) of the new
count, and the writer takes up to 32 cycles to find that slot before it starts
the page.
PRODUCER counts headers written (mod 65,536) and CONSUMER is written by the
host when it frees slots. The writer starts no write into a slot while
PRODUCER - CONSUMER (mod 65,536) equals SLOTS, and STATUS.RING_FULL is set
while it waits.

The slot holds a 16-byte header at offset 0 and the sequences from offset 16.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0-1
     - row count
   * - 2-3
     - bitmap offset: bytes from a row's start to its first slot (8)
   * - 4-5
     - uncompressed length in bytes
   * - 6-7
     - compressed length in bytes (the sequences, without the header)
   * - 8-11
     - page sequence number, 0 for the first page after a core reset
   * - 12-13
     - flags: bit 0 valid (always 1), bit 1 AXI error on a data burst of this
       page, bit 2 closed by flush, bit 3 closed by idle time, bit 4 closed
       because full
   * - 14-15
     - 0x5057

Each reason that applies sets its bit. Bit 4 is set for both kinds of full
close: a row that does not fit, and less space left than the fixed row size.

The header is written last, as one beat at the slot base, after every data
burst of the page has had its response. A host that sees flags bit 0 set in a
slot's header may read the page. This order relies on the fabric sending no
stray write response (see Write responses).

After a core or cold reset the sequence numbers start again at 0 and the slot
index at 0. The host must clear the header (at least bytes 12 and 13) of every
slot before it sets ENABLE after such a reset, because a header left from
before the reset is indistinguishable from a new one.

Sequence format
~~~~~~~~~~~~~~~

The sequences follow LZ4's block format with one change: an offset of zero
marks a literal-only sequence. Each sequence is:

1. a token byte, literal count in bits 7:4 and match code in bits 3:0;
2. if the literal count is 15, one more byte that adds 0 to 254;
3. the literal bytes;
4. a two-byte offset (1 to 4,095 for a match, 0 for a literal-only sequence);
5. for a match, if the match code is 15, one more byte that adds 0 to 254.

The match length is the match code plus 4, plus the extra byte. A literal-only
sequence has match code 0 and no extra match byte. The writer emits at most 64
literals in a sequence and matches of 4 to 273 bytes, so each count needs at
most one extra byte, and a page's compressed length is at most
64 x 68 = 4,352 bytes. A match copies from the bytes already decoded in the
same page. Any sequence stream that decodes to the page image is a valid
output. The exact encoding that the compressor produces is given in the
specification's section on the compressor.

AXI4 write master
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - awid
     - 0
   * - awsize
     - 4 (16 bytes)
   * - awburst
     - INCR
   * - awlen
     - 0 to 7
   * - awlock
     - 0
   * - awcache
     - AXI_ATTR.CACHE, reserved codes masked as given under Registers
       (release 1.0: always 0011, bufferable and modifiable)
   * - awprot
     - AXI_ATTR.PROT (release 1.0: always 000)

The address register loads AWCACHE and AWPROT together with the address of
every burst, data and header bursts alike, so each burst carries the
attributes that AXI_ATTR held when its address was loaded. AXI_ATTR is locked
while ENABLE or BUSY is set, so all bursts of a page carry the same attributes.

A page's sequences are written from offset 16 in bursts of up to eight beats
that never cross a 128-byte boundary, so no burst crosses 4 KiB. A burst's
beats are offered after its address handshake. The last beat of a page's data
has strobes for its valid bytes only. At most four bursts are outstanding.
WVALID is never raised for a burst before its AWVALID. A raised VALID stays
high with its payload unchanged until READY. BREADY is high except in a cold
reset. A BRESP other than OKAY on a data burst sets the page's header flag
bit 1 and ERROR.AXI. An error on the header burst sets ERROR.AXI only. The
header is still written last.

Write responses
~~~~~~~~~~~~~~~

The master counts its outstanding bursts. Every burst uses one ID and the
fabric returns responses in order, so each response is taken as the response
of the oldest burst outstanding. The count rises when a burst's address is
loaded and falls when a response is counted, one cycle after its handshake.
It holds the master at four bursts, and a page's header address is loaded only
when the count is zero.

A response that arrives with no burst outstanding is a stray, a protocol fault
of the fabric. From release 1.3 on, the next value of the count is::

   count + load - (response and count not zero)

where load is 1 in a cycle that loads an address and response is 1 in the
cycle after a handshake. A stray is therefore not counted, while a burst whose
address loads in the same cycle still is. The stray sets ERROR.AXI_STRAY. If
its BRESP is not OKAY, it also sets ERROR.AXI and flag bit 1 of the page whose
writes have started and whose header is not yet issued, if there is one, as in
earlier releases. A stray during the drain of a core reset is not counted
either, so the drain still ends, but the registers record nothing while the
core reset is asserted. A response taken while the cold
reset is asserted is dropped and sets nothing, since the count is cleared
then.

In releases 1.0 to 1.2 a stray wraps the count from 0 to 7. The master then
starts no further burst, STATUS.BUSY stays set, and no error bit is set unless
BRESP was not OKAY. A core reset does not recover the master, because its
drain waits for the count to reach zero and STATUS.DRAIN stays high. Only a
cold reset clears it.

The master cannot tell a stray that arrives while bursts are outstanding from
a real response, in any release. It takes the stray as the oldest burst's
response, and from then on each response is matched to the burst after its
own. Until this ends:

* a header can go out before the last data burst of its page is answered;
* the header's response can be counted for the first burst of the next page;
* PRODUCER can advance, and STATUS.FLUSH_DONE be set, one response early;
* an error response can set flag bit 1 of the wrong page.

Header ordering, PRODUCER, FLUSH_DONE and the page flags are therefore not
guaranteed after such a stray. The mismatch ends when the surplus response
meets a count of zero, at the latest once the writer has nothing left to
write, and only then does ERROR.AXI_STRAY rise. A stray handshake in the
same cycle as an address load is seen a cycle later against a count of one
and is taken as that burst's response, with the same effects. A stray could
only be told apart while bursts are outstanding if the header used an ID of
its own and BID were checked, which is beyond a metal-only change.

Register ring
-------------

The ring is slotted. A slot is four flits, and ring_in_sop is high on the
first flit of every slot, valid or empty. A slot with ring_in_valid high on its
first flit carries a packet, and valid stays high for its four flits.

.. list-table::
   :header-rows: 1

   * - flit
     - bits
     - field
   * - 0
     - 15:10, 9:8, 7:0
     - destination node, type (0 read, 1 write, 2 response), register address
   * - 1
     - 15:10, 9:8, 7:0
     - source node, status (responses: 0 OK, 1 BUSY, 2 ERROR, 3 BAD_ADDRESS; 0 in requests), tag
   * - 2
     - 15:0
     - data bits 31:16 (write data or read data, else 0)
   * - 3
     - 15:0
     - data bits 15:0

The node repeats every flit with a latency of exactly two clk_ring cycles,
sop included, except where it takes a packet or fills a slot. A request whose
destination equals ring_id is taken off the ring:

* if no request is outstanding and the core is out of reset, it is passed to
  the registers and its slot goes on empty;
* if one is already outstanding, the slot is reused at once for a response with
  status BUSY;
* if the core is in reset, the slot is reused at once for a response with
  status ERROR.

A BUSY or ERROR answer has the fields of any response (destination the
requester, source ring_id, the request's address and tag) with data 0. The
response of a passed request carries the read data, or 0 for a write, and goes
into the first empty slot that reaches the node after the registers answer. A
request that is passed when the core reset falls, and not answered, ends with
status ERROR, in a later slot, and is never carried out after the reset. For
a few core cycles after the node has seen a core or cold reset end, a request
that it passes can still be answered ERROR. A read or write of an
address that the map below does not list gets status BAD_ADDRESS. The first
such address is 0x13 (0x12 in release 1.0). Packets of type response, and
requests for other nodes, are forwarded.

Registers
---------

32-bit registers at word addresses. Bits not listed read 0 and ignore writes.
Schema, base, slot and AXI_ATTR registers ignore writes while CTRL.ENABLE or
STATUS.BUSY is set, and such a write sets ERROR.LOCKED. A refused write, to a
locked register or a refused START, is answered OK.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - RO
     - 0x53505703 (0x53505701 in releases 1.0 to 1.2)
     - [7:0] revision, 0x03 from release 1.3 on and 0x01 before. Software
       reads it to learn whether ERROR.AXI_STRAY exists.
   * - 0x01
     - CTRL
     - RW
     - 0
     - [0] ENABLE (while it is 0 no page starts; a page already started is
       written in full, and its first address can come after the clear),
       [1] FLUSH (write 1 to flush, reads 0)
   * - 0x02
     - STATUS
     - RO
     - 0
     - [0] BUSY (a batch being received or staged, a page open or in
       flight), [1] DRAIN, [2] RING_FULL, [3] FLUSH_DONE, [4] INIT,
       [5] MBIST_RUNNING
   * - 0x03
     - ERROR
     - W1C
     - 0
     - [0] BATCH, [1] COLUMN, [2] AXI, [3] MBIST_REFUSED, [4] LOCKED
       (a locked register was written), [5] AXI_STRAY (new in release 1.3,
       reads 0 in earlier releases)
   * - 0x04
     - SCHEMA
     - RW
     - 1
     - [5:0] column count, 1 to 32 (0 and values above 32 read back as
       written and are treated as 1 and 32)
   * - 0x05 to 0x08
     - COLTYPE0 to COLTYPE3
     - RW
     - 0
     - 8 columns each, 4 bits a column (column 8k + i in bits 4i+3:4i):
       0 = 1 byte, 1 = 2 bytes, 2 = 4 bytes, 3 = 8 bytes, 4 = variable,
       other codes = 8 bytes
   * - 0x09
     - BASE_LO
     - RW
     - 0
     - [31:13] base address bits 31:13
   * - 0x0A
     - BASE_HI
     - RW
     - 0
     - [7:0] base address bits 39:32
   * - 0x0B
     - SLOTS
     - RW
     - 1
     - [8:0] slot count, 1 to 256 (0 is treated as 1)
   * - 0x0C
     - CONSUMER
     - RW
     - 0
     - [15:0]
   * - 0x0D
     - PRODUCER
     - RO
     - 0
     - [15:0] headers written
   * - 0x0E
     - IDLE_LIMIT
     - RW
     - 1024
     - [15:0] idle cycles before an open page closes, 0 = never
   * - 0x0F
     - DROPPED
     - RO
     - 0
     - [15:0] dropped batches, saturating
   * - 0x10
     - MBIST_CTRL
     - RW
     - 0
     - [0] START (write 1 to start, reads 0)
   * - 0x11
     - MBIST_STATUS
     - RO
     - 0
     - [0] RUNNING, [1] DONE, [2] PASS, [29:16] fail mask
   * - 0x12
     - AXI_ATTR (new in release 1.1, unlisted in 1.0)
     - RW
     - 0x3
     - [3:0] CACHE, [6:4] PROT, sent with every burst (see AXI4 write
       master). Locked like SCHEMA. Reads back as written, but while CACHE
       bit 1 is 0, AWCACHE bits 3:2 are sent as 0, because AXI4 reserves
       those codes (0x4 reads back 0x4 and the bursts carry AWCACHE 0000).

Where a ring write and the hardware meet on one register, the outcome is this:
a write to ERROR clears only the bits written as 1, and a bit set by the
hardware in the same cycle stays set; a flush written in the same cycle as a
batch's last beat is accepted covers that batch; a write to CONSUMER in the
cycle in which a page starts is seen from the next cycle, which only delays the
start by one cycle.

MBIST
-----

Writing MBIST_CTRL.START = 1 starts a March C- test of all 14 memories at once
at the core clock, if CTRL.ENABLE is 0 and STATUS.BUSY is 0. Otherwise nothing
starts and ERROR.MBIST_REFUSED is set. START is judged one cycle after the
write, so a beat taken up to the write's edge counts as BUSY. col_ready is low
from the edge after the write until the decision, so a refused START holds it
low for two cycles. A START written while the test runs is ignored. While it runs, col_ready is low, the AXI master is idle, every
memory's clock gate is open and STATUS.MBIST_RUNNING is set. The test is:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with all-zero
and all-one words. A memory fails on any read that differs. When it ends,
DONE is set, PASS is set if no memory failed, and fail mask bit k is set for
each failing memory:

.. list-table::
   :header-rows: 1

   * - bits
     - memories
   * - 0, 1
     - transpose banks 0 and 1
   * - 2 to 5
     - page-buffer copies 0 to 3
   * - 6 to 9
     - head banks 0 to 3
   * - 10 to 13
     - chain banks 0 to 3

DONE and PASS stay until the next START or reset. After the test the head
table is cleared again (STATUS.INIT) and the writer starts a fresh page. The
test takes 2,600 cycles or less. It changes no register but STATUS and
MBIST_STATUS, so the configuration and AXI_ATTR keep their values.

Errors
------

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - BATCH
     - a batch is dropped for its bank words or row count (see Batch limit)
   * - 1
     - COLUMN
     - a batch is dropped for a column's value count or tag order (see Batch
       limit)
   * - 2
     - AXI
     - any B response is not OKAY
   * - 3
     - MBIST_REFUSED
     - START was written with ENABLE or BUSY set
   * - 4
     - LOCKED
     - a schema, base, slot or AXI_ATTR register was written while ENABLE or
       BUSY was set
   * - 5
     - AXI_STRAY
     - a write response arrived with no burst outstanding (new in release
       1.3, see Write responses)

Every bit stays set until it is written 1 or a core or cold reset clears it.
A bit that is set in the same cycle as a write of 1 clears it stays set, so
no event is lost between a read of ERROR and the write that clears it.
