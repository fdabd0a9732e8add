==========================
Dervio-USMAC specification
==========================

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip.
It takes frames from the host packet DMA, keeps them per service flow in a
shared linked buffer, and fills the grants that the MAP parser hands it with
segments on four bonded upstream channels. The block is built in IHP SG13G2
with the standard cells and 14 SRAM macros of the PDK, and it is implemented
and signed off as one flat level named ``usmac``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Core clock (``clk``)
     - 122.88 MHz (8.138 ns), twelve times the 10.24 MHz DOCSIS master clock
   * - Register clock (``cfg_clk``)
     - 61.44 MHz (16.276 ns), ``clk`` divided by two
   * - Channels and service flows
     - 4 channels, 64 flows
   * - Frame buffer
     - 512 cells of 64 bytes (32 KB) in eight 512x64 banks
   * - Staging FIFO (``STAGE_DEPTH``)
     - 8 entries of 64 bits per builder
   * - Standard cells
     - 49,454 logic cells after synthesis (planned 32,000, see Units)
   * - Die
     - 3,018.2 um by 1,886.4 um

We keep everything that can be seen at the ports and registers (port
protocols, the segment format, the release rule, the register map and the
reset behaviour of each domain) in the Dervio-USMAC Interface document. This
document describes how the block works inside and how it is built.

Data flow
=========

Ingress
-------

A frame arrives on the host stream with its flow ID on ``host_tuser``.
``usmac_ingress`` cuts it into 64-byte cells and takes a free cell from the
link manager for each one. Word k of a cell (bytes 8k to 8k+7) is written into
bank k at the row given by the cell number, so a cell occupies one row across
all eight banks. A frame always starts in a fresh cell, and its last cell can
be partly filled. For each cell the ingress writes a descriptor into the link
RAM. Once the last cell of the frame is written, the ingress appends the whole
frame to its flow in the flow table. Builders therefore never see a frame that
is still arriving.

As an example, a 150-byte frame takes three cells holding 64, 64 and 22 bytes.
The first descriptor carries the start-of-frame flag and the frame length 150,
and the third carries the end-of-frame flag and a byte count of 22.

A frame longer than 2,047 bytes is dropped whole, its cells go back to the free
list and ``FRAMES_DROPPED`` counts it. The ingress never takes the last free
cell, which is explained under Memories.

Grants and dispatch
-------------------

``usmac_grant_intake`` writes each grant into the grant table of its channel,
a 256-entry circular queue kept in arrival order, and holds the head grant of
each channel in a register, with the next one prefetched from the table. The
tables and ``usmac_grant_sched`` sit at the north edge, while the builders sit
in the south band, 1 mm and more away. We therefore move each grant south
before it is due and release it beside its builder, so the dispatch needs no
wire across the die.

Each builder has a slot of two entries for the next grants of its channel. A
channel has a credit of two with the scheduler, and whenever the credit is not
used up and the channel has a head grant, the scheduler pops the head towards
its builder. The pop and the head are both registers, so the grant crosses the
die as a plain register-to-register transfer into the builder's landing entry,
and it normally does so while the builder is still busy with the grant before.
From there the grant moves on to the release entry as soon as that is free.
The builder samples ``timebase`` itself (its pins are on the south edge) and
releases the grant in the release entry by the release rule of the Interface
document. The release decision is registered as ``dispatch_valid``, and the
cycle in which it is high is the dispatch cycle.

The registers that serve a waiting grant have their own clock gate, which is
open while either entry holds a grant. In every open cycle they take the
timebase and fresh copies of the dispatch lead and of the channel's enable bit, maximum
burst length and pad byte. From these they form the release time (dispatch
time less the dispatch lead) and the terms that the dispatch cycle needs (zero length,
header present, payload room and oversize), so the dispatch cycle only selects
registers. The terms are formed from the grant that will sit in the release
entry after the edge, so a grant that moves up from the landing entry has its
terms at once. They count as settled once the copies have run for one cycle.
A grant that lands in an empty slot can therefore be released from the third
cycle after it lands, and a grant that moves up behind a released one from the
next cycle. The gate also keeps the four builders' timebase samples and lead
copies apart. With a free-running clock they would be identical registers, and
synthesis would merge each set into one.

At release the builder copies the grant's flow, length, header flag, payload
room and zero-length flag into its dispatch registers, which hold them until
the next release. These feed its own dispatch logic and the flow manager, so
the release entry is free to take the next grant at the same edge. A
zero-length grant leaves the builder idle, and the grant behind it can be
released in the cycle after the zero-length grant's dispatch cycle. Any other
grant holds the next release until the builder is idle again, which for a grant
of 1 to 7 bytes is three or four cycles after its dispatch.

Every release is reported back to the scheduler, which counts the grant and
returns its credit. The report is taken from the flow manager, which registers
each ``dispatch_valid`` for its claim (Claim and header), and the scheduler
registers it once more. The three flags come straight from the builder and
wait a cycle in the scheduler to stay in step with the report: late (the
compare was not exactly zero), short (length below 8) and oversize (length
above the channel's maximum burst length).

We take the report from the flow manager because a second register on the
builder's ``dispatch_valid`` in the scheduler would compute exactly the same
function as the flow manager's. Synthesis merged the two into one flop, which
then had to serve the claim pick in the centre strip and the credit at the
north edge. With the report taken from the flow manager's register, each end
of the builder crossing has a register of its own, and the hop from the centre
strip to the scheduler is a plain register-to-register transfer.

As an example, a grant dispatched in cycle t is reported at t + 2, its credit
is back at t + 3, the next head is popped at t + 4 and lands in the builder at
t + 5. The grant that was already waiting behind the dispatched one does not
wait for this round trip. A grant behind two zero-length grants due at the
same time does see it. It is the third grant of the run, so it lands only after
the first one's credit is back and is dispatched eight cycles after the first.

Claim and header
----------------

On dispatch ``usmac_flow_mgr`` makes a claim on the grant's flow for the
builder. The claim is the smaller of the payload room (grant length less the
8-byte header) and the flow's queue depth at that moment. One read-modify-write
of the flow's row returns the head position, the start-of-frame flag, the bytes
left in the current frame, the sequence number and the depth after the claim.
The same operation increments the sequence number and subtracts the claim from
the depth.

The builders sit in the south band and the flow manager in the centre strip,
about 0.9 mm away, so every signal between them goes from a register on one
side to a register on the other with no logic in between:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Use
   * - ``dispatch_valid``, ``dispatch_flow``, ``dispatch_header``,
       ``dispatch_room``
     - the dispatch, registered in the flow manager, which makes the first
       claim from it when the header flag is set
   * - ``slot_flow``
     - flow of the grant in the release entry, so that the flow manager can
       look up its lock before the dispatch arrives
   * - ``claim_valid``, ``claim_room``
     - a one-cycle request for a continuation claim with its room, which the
       flow manager holds until it is served
   * - ``claim_resp_valid`` and the response fields
     - the claim response, registered in the builder before any logic

The flow manager can pick the first claim in the cycle after the dispatch
cycle, from its own registers. It adds that cycle's dispatches to its record
of the dispatch order as the youngest, lowest channel first, so the order is
complete before any of those claims is served. The lock of the new claim's
flow is looked up a cycle ahead from ``slot_flow``, since the dispatch itself
arrives too late for that.

The builder forms header word 0 (sequence number, pointer valid and pointer)
from the registered response in the next cycle. The header leaves before the
builder knows whether a continuation will bring more frames, so the pointer
gives the first frame start that can fall in the segment rather than one that
is known to be there. Word 1 (request and HCS) follows a cycle later, so the CRC-16
stays off the path of the first burst word. Grants shorter than the header
carry no segment and make no claim.

Fetch and fill
--------------

The builder reads the descriptors of its claimed cells through the link
manager, fetches their words through the crossbar into its staging FIFO of
``STAGE_DEPTH`` 64-bit entries, and the fill stage sends 32-bit words on the
burst port. Frames are packed back to back, so one burst word can hold the end
of one frame and the start of the next. The last frame of a segment is cut
where the grant ends, and a later segment carries the rest.

When the claim runs out while the grant still has room, the builder asks for a
continuation claim as soon as it has requested the last claimed word. A frame
that was queued meanwhile follows the previous one with no pad byte between
them. At 8 entries the staged words do not cover the round trip, so without
contention ``burstN_valid`` drops for 7 to 10 cycles at that boundary when the
segment holds at least 64 bytes of the frame before it, and for 8 to 16 cycles
when it holds 8 to 63 bytes. When the first claim of the segment brings fewer
than 8 bytes, the first payload word itself waits for the new frame, and
``burstN_valid`` stays low for 28 to 29 cycles after the second header word.
The continuation is answered 5 to 6 cycles after its request, and the rest of
the drop is the descriptor and bank reads of the new frame. A continuation
that returns 0 means the queue has run dry. The builder then fills the rest of
the current word with pad bytes, sends whole pad words while nothing is
staged, and after every 32 pad words polls the flow with another continuation
for all the bytes the grant still has to send. No pad word is formed between the poll and its response, so
``burstN_valid`` can drop for those cycles and the poll's room is exact. When a
poll returns bytes, the builder fetches them and goes back to ordinary
continuations. Polling stops when fewer than 4 bytes of the grant are left.

Polls count pad words rather than cycles, so a PHY that holds ``burstN_ready``
low does not raise the poll rate. Four builders polling add at most one claim
every 32 cycles each to the flow table. The packer is flushed when the queue
runs dry, so the data of a later poll starts in a fresh staging entry and on a
32-bit word boundary of the segment.

A segment is therefore laid out as the header, whole frames (the first may
start mid-frame and the last may be cut at the grant's end) and pad runs. A
pad run starts where a frame ends, or at the payload start when the queue was
empty, and ends on a word boundary. Pad also fills the segment after its last
frame. The third header example of the Interface document shows such a
segment byte by byte.

The fill loop compares the remaining grant bytes with the bytes left in the
current frame, decides whether to fragment and updates both counts in each
cycle. It closes in one cycle and is not pipelined.

Queue protocol
==============

The flow table, the link RAM and the four builders share the queues through
the operations below. Every operation on a flow row passes through the flow
manager's read-modify-write pipeline, described at the end of this section.

Append
   The ingress adds the frame length to the depth. On a flow of depth 0 it
   writes the head (the frame's first cell, offset 0, start of frame set,
   bytes left equal to the frame length) and the tail. Otherwise the link
   manager writes the old tail cell's next pointer to the frame's first cell
   (the frame link) and the tail moves. The queue only ever holds whole
   frames.

Claim
   A claim that leaves the depth above zero locks the flow. The walk engine
   in ``usmac_link_mgr`` then steps through the descriptors of the claimed
   span at two cycles a cell to find where it ends, writes that position
   back as the new head (cell, offset, start-of-frame flag, bytes left) and
   releases the lock. A claim that empties the queue needs no walk, and the
   head and tail fields it leaves are not used again until the next append
   writes both. A claim of 0 bytes (a grant of length 8, or an empty queue)
   needs no walk and no lock, but as a first claim it still takes a sequence
   number.

Walk
   The walk engine holds one context per builder and steps them round robin,
   cell by cell. A long walk on one flow therefore does not hold up a short
   walk on another.

Continuation
   A builder asks for a continuation claim once it has fetched all its
   claimed bytes while its grant still has room, also after a first claim of
   0 bytes. The continuation takes the smaller of the remaining room and the
   depth, and carries no new sequence number. It starts at a frame start,
   because the claim before it emptied the queue, and for the same reason it
   never meets a locked flow. A continuation that returns 0 does not end the
   data. The builder pads and polls every 32 pad words as described under
   Fetch and fill, and a poll is an ordinary continuation whose room is the
   rest of the grant.

Release
   The builder that reads the last byte of a cell frees it. A cell shared by
   two segments is freed only when both builders have read their parts.

Ordering rules
--------------

The rules below close sequences that would otherwise lose or corrupt queue
data.

Frame link before depth
   The frame link must reach the link RAM no later than the cycle in which a
   claim can see the new depth. A claim that takes the rest of the old frame
   and the new one reads the old tail's next pointer straight away, and a
   stale pointer sends its builder into another frame. The frame link
   therefore goes ahead of every other write on port B, and a read of the
   same cell in that cycle is held and sees the new pointer.

Claims in dispatch order
   The flow manager keeps the dispatch order itself, in an age order set by
   the dispatch pulses, with same-cycle dispatches ordered lowest channel
   first. It serves the oldest first claim whose flow is not locked, whose
   builder has no walk running and which has no older claim of the same flow
   ahead of it. A claim of another flow can pass a claim that waits on a lock,
   which keeps the order within each flow. A continuation belongs to a segment
   that was dispatched before every first claim of its flow still waiting, so
   it is never held behind them (see the next rule). Among claims of different
   flows, first claims go ahead of continuations, but a continuation that first
   claims have passed at three starts goes ahead of the next one, and
   continuations are taken round robin. At most three other builders can have a
   first claim, so grants due at the same edge are all taken before an aged
   continuation, and every continuation or poll is answered within 18 cycles of
   its request.

Continuation refused after a later dispatch
   The flow manager records, per flow, the channel that dispatched its newest
   grant. Every dispatch of the flow moves the record, short grants included.
   A continuation whose channel is not named there when it is served returns
   0 and changes nothing. Polls are refused the same way, so the earlier
   segment pads to its end. Without this rule the earlier segment could take
   bytes that belong after the later segment's sequence number. Since such a
   continuation needs no table row, it is answered outside the pipeline in the
   first cycle without an update result, one cycle after the record has moved,
   and it never waits for the later first claims.

Frees wait for the walk
   A builder frees no cell while ``walk_busy`` is high, because the walk still
   has to read the next pointers that a free overwrites. Frees also pause from
   a claim request until the cycle after its response, which covers the cycle
   that ``walk_busy`` takes to rise. The builder goes idle only once its last
   word is formed, its walk has finished and every free of the segment has
   been taken. The flow manager also serves no claim of a builder whose walk
   is still running, so a builder never owns two walks.

Hold on the cell where a walk ends
   When a walk ends inside a cell, the link manager holds that cell for the
   claiming builder from the head write until the builder goes idle. A free of
   a cell that another builder holds or publishes as its ``end_cell`` is parked
   in one of four slots and issued once no builder names it. ``end_cell`` alone
   is not enough, because it rises only when the earlier builder's fetch
   reaches the cell, and the builder of the next segment may have read and
   freed the cell long before. Each builder names at most one cell, so at most
   one deferred free per channel waits.

Lock held until the head is written
   A claim's lock is cleared one cycle after the update stage of its head
   write-back, not when the walk ends. A claim of the same flow that read the row while
   the write-back still waited for the pipeline would get the old head and
   send bytes twice.

Head write-back is a read-modify-write
   The head write-back passes through the pipeline like any other operation
   and changes only the head, offset, start-of-frame and bytes-left fields.
   A row saved at claim time and written back whole would lose the depth of
   any frame appended during the walk, and that frame's cells would leak.

Claim and append on an empty flow
   The two are ordered by the cycle in which the pipeline starts them. An
   append started first is seen by the claim through the bypass. If the
   claim goes first it returns 0, and the builder's continuation picks the
   frame up while its grant is still the newest of the flow. Either outcome
   is correct, and the frame is sent by the next claim or continuation.

As an example of a shared cell, say the segment on channel 0 ends at byte 20 of
cell 37 and the next segment of that flow, on channel 1, starts there. The
walk of channel 0's claim ends in cell 37, so the link manager holds the cell
for builder 0. Builder 1 reads bytes 20 to 63 and asks to free the cell, but
builder 0 may still be sending earlier cells. The free is parked until builder
0 has read bytes 0 to 19 and gone idle.

Walk results
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Claimed span of n bytes ends
     - New head (cell, offset, start of frame, bytes left)
   * - inside a cell
     - same cell, offset + n, 0, left - n
   * - at a cell end inside a frame
     - next cell, 0, 0, left - n
   * - exactly at a frame end
     - next cell, 0, 1, length of the next frame

At a frame end the walk follows the frame link and reads the next frame's first
descriptor for its length, which costs one descriptor read more than the cells
of the span.

While a flow is locked, a second grant for it on another channel waits. That
wait is contention on the flow and is outside the dispatch latency limit. A
claim of C cells keeps its flow locked for about 2C cycles when its walk runs
alone, and longer when walks of other flows share the engine. For example, one
flow granted on all four channels in one cycle with claims of 2 KB (32 cells)
makes the fourth grant wait about 250 cycles for three walks.

Flow manager pipeline
---------------------

Every operation on a flow row is a read-modify-write of the single-port flow
table in five stages:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Stage
   * - d
     - pick one operation (claims first, then head writes, then appends)
   * - d+1
     - read the row (the macro samples at the end of the cycle)
   * - d+2
     - the wrapper captures the row
   * - d+3
     - update the row, register the claim response, walk start and frame link
   * - d+4
     - write the row back

No operation starts in the cycle after a start, nor in a cycle in which an
update runs. Starts are therefore two or more cycles apart but never exactly
three, and a read never meets a write on the macro port. The only hazard left
is the operation started two cycles earlier, whose result is still on its way
to the macro. A single register holding the last result covers it, and the
update takes that result in place of the captured row when the flows match.

Claims go first because they are on the dispatch latency path. Each builder
has at most one claim waiting and none while its walk is busy, so head writes
and appends cannot be starved. Among claims, the oldest first claim goes
first, and the next continuation in round-robin order goes when no first claim
can go. A continuation that first claims have passed at three starts at which
it could go is aged, and the continuations then go ahead of the first claims.
A continuation refused after a later dispatch takes no start at all. With one
operation in flight, three first claims and three other continuations ahead
of it, a continuation starts at most 13 cycles after it arrives and its
response comes 4 cycles after the start, which gives the 18 cycles from the
builder's request. A claim is held back while:

* its flow is locked,
* the lock of its flow is being written (a lock is decided in the update of a
  claim that starts a walk and written one cycle later),
* a claim of the same flow is in the capture stage, whose lock is not known
  yet,
* its own builder's walk is busy,
* an older first claim of the same flow is still outstanding (first claims
  only).

The pipeline model steps this pipeline one edge at a time with all these
holds, and each hold has a fault run that shows what breaks without it
(Flow-queue protocol models).

The pipeline starts at most one operation every two cycles. Claims come once
per grant and once per continuation or poll, head writes once per walk, and
appends once per frame. At 8 bytes per cycle a frame of 16 bytes arrives every two cycles,
so the flow manager keeps up with the full ingress rate only for frames of 16
bytes or more, and claims take some of those slots. The link RAM gives a
tighter bound for very short frames. A one-cell frame can need three accesses
on each port (see Link RAM accesses), so frames below about 24 bytes at the
full rate make ``host_tready`` drop for some cycles. The throughput figure is
given for the workload's frame lengths of 64 bytes and more.

Memories
========

Every macro sits behind a wrapper (``usmac_sram_grant``, ``usmac_sram_bank``,
``usmac_sram_link``, ``usmac_sram_flow``) that holds a clock gate, ties
off the BIST inputs, ties ``A_DLY`` (and ``B_DLY``) to 1 and captures the read
data in a register at the macro pins. Read data is valid two cycles after the
request edge. Sizes are from the kit LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Instances
     - Macro
     - Size (um)
     - Contents
   * - ``u_grant_table0`` to ``3``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.5 x 118.8
     - pending grants of one channel
   * - ``u_bank0`` to ``7``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - word k of all 512 cells
   * - ``u_link_ram``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - one descriptor per cell
   * - ``u_flow_table``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - one row per flow

Flow table row
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:55
     - head
     - cell holding the next byte to claim
   * - 54:49
     - offset
     - byte offset of that byte in the head cell
   * - 48
     - start of frame
     - the head byte is the first byte of a frame
   * - 47:37
     - left
     - bytes left in the current frame from the head
   * - 36:28
     - tail
     - last cell of the last queued frame
   * - 27:15
     - sequence number
     - number for the next segment with a header
   * - 14:0
     - depth
     - queued bytes not yet claimed

The head fields are valid exactly when the depth is not zero. The start-of-frame
flag is what tells an idle flow whose next frame starts at offset 0 from a flow
that stands mid-frame on a cell boundary. The 11-bit ``left`` field is what
limits frames to 2,047 bytes.

The depth is 15 bits, but 512 cells hold 32,768 bytes. Because the ingress
never takes the last free cell, one flow holds at most 511 cells (32,704 bytes)
and the depth cannot wrap.

Link RAM descriptor
-------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 8:0
     - next cell (in the queue, or in the free list for a free cell)
   * - 14:9
     - bytes in the cell less 1
   * - 15
     - start of frame
   * - 16
     - end of frame
   * - 27:17
     - frame length, valid on the first cell of a frame

The descriptor is 28 bits wide. The macro's four upper data bits are not used.
Their data and bit-mask inputs are tied to 0, so they are never written, and
nothing reads them. A frame link, a free-list push and the list built after
reset write only the next field, with the other bits masked. The ingress and
the link manager hold only the 28 used bits in their queue and write register.

The free list is a linked list through the same next pointers, with its head
and up to two successors prefetched so that allocation costs no wait. A cell
is handed out only while at least two are free, which is how the last free
cell is kept back. After ``rst_n`` the link manager
links all 512 cells into the free list and the flow manager clears the 64 flow
rows, before the core reports ready.

Link RAM accesses
-----------------

The link RAM is the dual-port macro because of its access count. At the full
ingress rate of 8 bytes per cycle a new cell arrives once in 8 cycles, and the
same cell later leaves at the same average rate. The worst case is a stream of
one-cell frames, where each cell also needs a frame link.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Access per cell
     - Port
     - Made by
   * - allocation (read the free-list next pointer)
     - A, read
     - link manager for the ingress
   * - descriptor write
     - B, write
     - ingress
   * - frame link
     - B, write
     - append
   * - fetch
     - A, read
     - builder
   * - walk
     - A, read
     - walk engine
   * - free (push onto the free list)
     - B, write
     - release

Six accesses in 8 cycles would load a single port to 75%, which leaves too
little room for the bursts of a walk. Split across the two ports they load each
to 3/8 (37.5%). Port A only reads and port B only writes. The macro has no
collision logic, so the link manager holds a read for one cycle when its
address equals the write address of that cycle. Each address that port A may
read is compared with the write address side by side, and the arbitration only
picks a result. The wrapper's simulation model flags any same-address access on
both ports.

The link RAM's clock gate does not wait for the port A arbitration, since its
clock comes from the early macro branch. It opens in every cycle in which a walk
step arrives, a walk waits, the prefetch wants a read, a builder asks for a
descriptor or port B writes. Each of these is a register or formed from
registers alone, and together they cover every read and write request; the
wrapper's simulation model flags a request without the enable. The macro's own enables stay the exact requests.

Buffer sizing
=============

A flow's frames are claimed at dispatch and, while the grant lasts, by
continuations and polls. The buffer has to hold what arrives for a flow until
one of these takes it. A grant of L bytes keeps its port busy for about L/4
cycles, so a grant of the maximum burst length (a burst-profile field of at
most 16,383 bytes, which the workload uses) lasts at most T = 4,096 cycles.

Suppose that a builder stopped at the first continuation that found
the queue empty and sent pad for the rest of its grant. The flow then keeps
filling until the next dispatch, up to rT bytes for a flow that receives r
bytes per cycle. Four flows of 2 bytes per cycle each (the full 8 bytes per
cycle of ingress) whose grants find the queues nearly empty would collect
about 8 KB each, 32 KB in all, and the host would stall. Polling removes
that dependence on the grant length.

While a builder pads, it looks at its flow every 32 pad words. With a PHY that
takes a word in every cycle, the poll interval P is 32 cycles plus the claim
round trip, about 40 cycles. A flow that is being polled therefore holds at
most:

* the frame still arriving, which occupies whole cells (up to 2,048 bytes of
  cell space for a 2,047-byte frame),
* the frames completed since the last poll, at most about one frame plus rP
  bytes,
* the span already claimed and not yet read, which the builder drains at
  b = 4 bytes per cycle while the flow refills at r < b.

For r = 2 bytes per cycle that is about two maximum frames and a few cells,
roughly 4.3 KB a flow, or about 17 KB for four flows of the workload's
largest frames. This leaves margin in the 32,704 usable bytes. The need now
follows the frame size, not the grant length, and it no longer depends on how
full the queues happened to be at dispatch. Pad runs between frames cost port
time only when the flow has nothing complete to send.

A flow that receives more than its channels can send (r > b for one channel)
still fills the buffer, and so does any flow whose channel has no grant. Both
are a matter of grant supply rather than buffer size.

These are fluid estimates. The workload run checks the real figure with random
frame lengths.

Staging FIFO
------------

Each builder sends at most 4 bytes per cycle, which is one 64-bit staging entry
every two cycles. The FIFO has to cover the descriptor read, the bank read
latency of 4 cycles and any cycles in which the bank is busy with an ingress
write or another builder, with a margin for the continuation round trip.
``STAGE_DEPTH`` may be 8 to 32 entries, and the requirements give 8 bytes per
cycle at 16 entries and 7 at 8 entries.

The first synthesis at 16 entries gave about 54,800 logic cells (buffers and
ties aside) against the planned 32,000. Each entry costs about 170 cells per
builder, so no depth in the range comes near the plan. ``STAGE_DEPTH`` is
therefore 8 entries (16 cycles of port data), the nearest the allowed range
comes to the plan. At 8 entries the flow's synthesis gave 49,454 logic cells, with 10,423
flops and 50 clock gates. The throughput target follows the depth as the
requirements give it, so it is 7 bytes per cycle at 8 entries. The workload
run measures the figure, and the README gives the result.

Units
=====

The planned 32,000 cells were an estimate made before any RTL existed, and the
block as built is about half as large again. We correct the plan here rather
than cut function. The counts below come from a trial synthesis that keeps the
hierarchy and maps for area, at ``STAGE_DEPTH`` 8. The flow's own synthesis
is flat and maps for the 8.138 ns clock, and it gives about a fifth more
logic (49,454 cells in all), so the table is best read as each unit's share.
Each count includes the SRAM wrappers of its unit.

.. list-table::
   :header-rows: 1
   :widths: 26 44 15 15

   * - Module
     - Function
     - Planned
     - Trial synthesis
   * - ``usmac_builder`` (each of four)
     - grant slot and release, claim and polling, header and HCS, fetch,
       staging FIFO, fill loop, burst port
     - 4,500
     - 4,906 to 4,938
   * - ``usmac_grant_sched``
     - handover of head grants to the builders, working copies of lead and
       profiles, per-channel counters
     - 2,000 with the intake
     - 3,953
   * - ``usmac_link_mgr``
     - link RAM ports, free list, descriptor reads, walk engine, cell release
     - 1,800
     - 3,594
   * - ``usmac_xbar``
     - bank arbiters, address and data multiplexers, read capture and return
     - 4,000
     - 3,315
   * - ``usmac_flow_mgr``
     - flow table pipeline with bypass, locks, claims, continuations, appends
     - 1,600
     - 3,290
   * - ``usmac_ingress``
     - stream to cells, cell allocation, bank writes, descriptors, append,
       drop of long frames
     - 1,800
     - 3,237
   * - ``usmac_grant_intake``
     - grant link, four grant tables
     - (above)
     - 1,964
   * - ``usmac_regs``
     - AXI4-Lite slave, register file, write strobes toward the core
     - 2,000
     - 1,027
   * - ``usmac``
     - top level, wiring and the two reset synchronisers
     - 300 for all wrappers
     - 8
   * - all
     -
     - 32,000
     - 41,021

Three things make up most of the difference. The grant scheduler keeps sixteen
32-bit status counters (dispatched, late, short and oversize per channel) in
the core, with their increment logic. Every interface between units is
registered on both sides, because the units are spread across the die and the
wires are long. The builders are mostly flops (about 1,340 each at 8
entries), of which the staging FIFO takes 512, even though each entry has its
own clock gate in place of 64 load-enable multiplexers.

Each bank has an arbiter that gives an ingress write priority and serves the
builders round robin. Bank requests and write data are registered in the
crossbar, read data is captured at each bank and registered again before the
builders. A builder read therefore returns exactly 4 cycles after it is
accepted (``BANK_READ_LATENCY``).

Clocking and resets
===================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 8.138 ns
     - the core registers
   * - ``cfg_clk``
     - 16.276 ns
     - the register file, derived from ``clk`` by the chip and rising with
       every other ``clk`` rising edge
   * - both, shift mode
     - 40 ns
     - scan shift at 25 MHz

No clock is asynchronous. Paths between ``clk`` and ``cfg_clk`` are timed as
ordinary synchronous paths, and no data crossing has a synchroniser. A
``cfg_clk`` register only captures values that ``clk`` registers launched at
least one ``clk`` cycle earlier and held.

Each reset pin passes through a ``usmac_reset_sync`` in its domain,
which asserts asynchronously and releases after two flops. When
``test_mode`` is 1 the synchroniser output is held inactive.

Working copies
--------------

The scheduler keeps working copies of the dispatch lead and the four burst
profiles in the ``clk`` domain, so that a reset of the register domain alone
never disturbs dispatch. They reset with ``rst_n`` to the register reset
values. The register file sends a one-cycle strobe with each write to
``DISPATCH_LEAD`` or a ``PROFILE_n`` register. The core captures the strobe and
the data in ``clk`` staging registers and loads the copy three ``clk`` cycles
later, but only if ``cfg_rst_n``, passed through a plain two-flop synchroniser
into ``clk``, is still high. An assertion of ``cfg_rst_n`` that races a write
can change the register bits, the strobe and its mask at different times, and
the three-cycle wait lets the synchronised reset arrive before any copy loads.

Each builder registers the copies that it uses (the dispatch lead, and its channel's
enable bit, maximum burst length and pad byte) once more before any logic,
because the scheduler is at the far edge. It refreshes them in every cycle in
which a grant waits in its slot. A write therefore reaches a release decided
six ``clk`` cycles after the ``cfg_clk`` edge at which ``axil_bvalid`` rises,
within the eight that the Interface document allows.

After ``rst_n`` is released, the core reloads every working copy from the
register file before ``host_tready`` and ``grant_ready`` rise, provided that the
synchronised ``cfg_rst_n`` is high. If the register domain is in reset at that
time, the copies keep their reset values, which equal the register reset
values.

Initialisation
--------------

After ``rst_n`` is released the core builds the free list of 512 cells and
clears the 64 flow rows, then reloads the working copies. The host stream and
the grant link stay closed until it is done.

A few cycles after the free list is built, the ingress takes one cell in hand
for the next frame, and it holds one whenever at least two cells are free. The
free count in ``STATUS`` therefore reads 512 only during reset and
initialisation and for those few cycles. With no frame stored it reads 511,
and with the buffer full it reads 1.

Timing plan
===========

SRAM read path
--------------

The SRAMs set the clock. At the slow corner a 512-word macro needs 6.4 to
6.6 ns from clock to read data, so the read data of each macro is captured in
a register at its pins, with no logic in between.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Bank or link RAM read, slow corner
     - Macro on the register tree (ns)
     - Macro clock 0.8 ns early (ns)
   * - period
     - 8.138
     - 8.138
   * - clock to read data, 6.6 ns with 5% late derate
     - -6.93
     - -6.93
   * - setup uncertainty
     - -0.25
     - -0.25
   * - capture register setup (estimate)
     - -0.15
     - -0.15
   * - earlier macro clock
     -
     - +0.80
   * - left for the wire and clock variation
     - 0.81
     - 1.61

About 0.8 ns is too little for the wire from a 784 um wide macro to its
capture register with any clock variation on top. We therefore feed the clock
gates of the eight banks, the link RAM and the flow table from an early branch
of the clock tree, about 0.8 ns ahead of the mean register arrival at the slow
corner (0.6 to 1.0 ns). This is a
planned useful skew, and each macro's clock arrival is budgeted. The
macro input hold time of 0.85 to 1.05 ns at the slow corner shrinks by the
same 0.8 ns, and delay cells cover the rest.

The grant tables read in 5.3 ns, which leaves about 2.2 ns on the register
tree. They sit at the far north, about 2.3 ns of tree from the root, so an
early branch there would push the registers 0.8 ns later and past the 3.0 ns
insertion limit. They stay on the register tree, and their input hold is met
with delay cells. Skew (0.6 ns) and insertion delay (3.0 ns) are met on the
registers.

The ``cfg_clk`` tree is balanced to the ``clk`` tree at the registers that
cross between them, to avoid many hold buffers on those paths.

Clock tree
----------

The ``clk`` tree is built in four layers. A trunk of ``sg13g2_buf_16``
repeaters runs from the port in the south to the core centre. From there the
registers are bisected: each split cuts its registers at the median across
the wider side of their box and puts a buffer at the centroid of each half,
until a tap holds at most 128 registers. The tree builder then builds the
tree below each tap with clusters of at most eight sinks, since the cell
library allows a fanout of 8. ``cfg_clk`` has a trunk and bisection of its
own.

Clock gates come in two kinds. A gate whose registers fit in one tap keeps
them, and the tree builder builds its tree below the gate. The clock gate of
each builder serves about 900 registers that are spread over more than
1 mm, so its registers join the ``clk`` bisection like ungated ones, and every
tap that holds some of them gets its own copy of the gate. The copy has the
gate's enable and test enable, hangs on the tap's parent net beside the tap
buffer, and drives that tap's share. A gated register therefore passes
through the same trunk and splits as its ungated neighbours, with the gate in
place of the tap buffer. The builder's own gate stays beside its stage-entry
gates and clocks only them. The copies load each builder enable with about
40 gate inputs, which the timing repair buffers. Their clock arrives at tap
level, later than the single gate near the trunk did, which gives the enable
path more time.

After the tree builder, a register clock pin more than 200 um from its
driver gets a local buffer, and any clock buffer over a fanout of 8 is
copied. The gated branches are then balanced to the register mean: a late
gate moves up its branch and an early one gets a delay cell at its clock
input. The early branch of the ten slow macros and the ``cfg_clk`` balance
are set last, on this tree.

The tree stage estimates clock wires on Metal4 and Metal5, and the
global-route stage holds the clock nets above the leaf buffers to those two
layers, apart from the via stacks at their pins. The router applies this
layer range only to clock nets that drive no register or macro, so the leaf
nets route on Metal2 to Metal5 like signal nets, mostly on Metal2 and Metal3.
The estimate still takes a straight line where the
route goes round a macro, so per tap the routed arrivals differ from the
estimate, while the registers of one compact tap stay within a few
picoseconds of each other. The ECO on the
routed database therefore balances the taps on extracted arrivals. Early
leaves get a delay cell or a smaller leaf buffer and late branches larger
buffers, within the register clock slew margin and the fanout limit, and
without moving the early macros out of their window or the ``cfg_clk``
balance. It aims at 0.5 ns of register skew, so that a rebuild stays inside
0.6 ns.

Dispatch latency
----------------

The latency from the timebase to the first burst word is defined in the
Interface document, with a limit of 12 cycles for a grant that meets no
contention. Such a grant takes 10 cycles, counted from the edge at which the
builder samples the timebase value that meets the release rule:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Cycles
   * - release compare, registered as ``dispatch_valid``
     - 1
   * - dispatch registered in the flow manager
     - 1
   * - claim pick, flow table read, capture and update, registered response
     - 4
   * - response registered in the builder
     - 1
   * - header word 0 formed
     - 1
   * - burst output register
     - 1
   * - ``burstN_valid`` sampled by the PHY
     - 1
   * - total
     - 10

The two registers at the ends of the builder to flow manager crossing cost a
cycle each.

Grants due at the same edge contend, either for the flow manager or for their
channel, and the limit of the requirements does not hold for them. The flow
manager starts at most one operation every two cycles. When several channels
dispatch grants of different flows in the same cycle, their first claims are
taken lowest channel first, and each claim taken before a channel's own delays
its first word by 2 cycles. Four channels due together therefore see their
first words at 10, 12, 14 and 16 cycles. On one channel, a grant behind a
zero-length grant due at the same time is dispatched one cycle after it and
starts at 11 cycles. Behind two zero-length grants it waits for the first
one's credit (Grants and dispatch) and starts at 18 cycles, and behind three at
19. The Interface document gives these bounds as seen at the ports.

Header word 0 holds the pointer and sequence number, and the HCS is only in
word 1, which is what keeps the CRC out of this path. The grant deadline fixes
both this path and the fill loop, so neither can be pipelined away.

Long wires
----------

Bank requests and write data are registered in the crossbar, read data is
captured at each bank and returned data is registered again before the
builders. The ingress also registers the write strobe decoded to the bank pair
(``write_pair``), so each pair's write data register loads on a register output
that crosses the die with no compare at its far end. Trial placement decides any further stages, and we fix long paths in
the RTL before RTL freeze.

The grant path from the north edge to the builders is one such fix. The
scheduler used to send each release down through two register stages that held
no logic, and in the first routed layout the placer put them wherever it liked
along the way. The last stage of the grant fields ended up beside the
scheduler, so the builder's dispatch logic (the header test and the payload
room subtract) sat behind the whole wire and missed setup by 0.68 ns at the
slow corner. The pad byte's stages went the other way, leaving one
``sg13g2_sdfrbpq_1`` to drive 830 um and over 400 fF. Now every signal
between the scheduler and a builder crosses in one register-to-register hop
with a whole cycle for the wire: the grant into the slot, the working copies
into the builder's own copies, and the release flags back to the scheduler.
The builders' signals to the flow manager in the centre strip, about 0.9 mm
away, and the claim responses back cross the same way (Claim and header), and
the release report goes on from the flow manager's register of the dispatch to
the scheduler in one more such hop. The
header test of the grant length used to be made in the flow manager on the
builder's length field, which in a trial placement put a chain of 15 cells
behind that wire.

Floorplan
=========

Outline
-------

The outline is a 1.6:1 rectangle sized for 50% starting utilisation, counted
as standard-cell plus macro area over the core area. The floorplan step
computes it from the synthesised netlist. Synthesis buffers are left out of
the cell area, because the floorplan step removes them, and every flop is
counted at the area of the scan flop that replaces it. The macro areas are
from the kit LEF.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - 4 grant tables at 70,850 um\ :sup:`2`
     - 0.283 mm\ :sup:`2`
   * - 8 banks at 150,102 um\ :sup:`2`
     - 1.201 mm\ :sup:`2`
   * - link RAM
     - 0.151 mm\ :sup:`2`
   * - flow table
     - 0.050 mm\ :sup:`2`
   * - macros in all
     - 1.685 mm\ :sup:`2`
   * - standard cells as synthesised at ``STAGE_DEPTH`` 8
     - 1.016 mm\ :sup:`2`
   * - core at 50% utilisation, (1.685 + 1.016) / 0.5
     - 5.403 mm\ :sup:`2`
   * - die at 1.6:1 around that core with a 30 um margin,
       (1.6h - 60 um)(h - 60 um) = 5.403 mm\ :sup:`2`
     - 3,018.2 um by 1,886.4 um
   * - core inside the margin
     - 2,958.2 um by 1,826.4 um

The plan assumed about 0.80 mm\ :sup:`2` of cells and a die of about 2.90 mm
by 1.81 mm. The outline above is the one the flow builds now, and it is
fixed at RTL freeze.

Macro placement
---------------

::

   north edge           supply taps at 1/6, 1/2 and 5/6 of the width
   +------------------------------------------------------------------+
   |  grant table 0   grant table 1   grant table 2   grant table 3  |
   |                        grant scheduler                           |
   |  bank 0 (R0)                                        bank 4 (R0)  |  side taps
   |  ==== pin channel ====    flow table     ==== pin channel ====   |  at 3/4
   |  bank 1 (MX)              link RAM                  bank 5 (MX)  |  height
   |                           crossbar                               |
   |  bank 2 (R0)                                        bank 6 (R0)  |
   |  ==== pin channel ====                   ==== pin channel ====   |
   |  bank 3 (MX)                                        bank 7 (MX)  |
   |  ingress    builder 0    builder 1    builder 2    builder 3     |
   +--host-----grant--timebase--clk--burst0--burst1--burst2--burst3---+
   south edge, facing the chip fabric channel

The banks stand in two columns of mirrored pairs (R0 above MX), so the pin
edges of each pair face a shared channel that opens toward the centre strip.
Two bank columns take 2 x 784.5 = 1,569 um of the 2,958 um core width, which
leaves a centre strip of about 1,390 um, or about 1,310 um inside the 20 um
halos. A row of bank, link RAM, flow table and bank would need 3,039 um, so
the link RAM and
flow table are stacked in the strip instead, both with their pins facing south.
The link RAM faces the crossbar, and the flow table sits above it with its own
80 um pin channel. A trial global route with the flow table low in the crossbar
overflowed on 1,132 edges over it, where the crossbar's read-data and return
nets crossed it on Metal2 and Metal4. The crossbar, flow manager and link
manager fill the rest of the strip.

The four grant tables (2,386 um in a row) take the north edge under the taps,
because they are the least active macros. The grant table row and a bank column
use 119 + 765 = 884 um of the 1,826 um core height. The rest holds the pin
channels, the scheduler and the south band, where the builders sit above their
burst pins and the ingress above the host pins. Halos and the width of the pin
channels come from trial global routes, and soft blockages keep the placer out
of the channel mouths.

This places the crossbar, the builders and the pin band in one south-central
region that is also farthest from the supply taps. Straps there must leave the
Metal5 tracks to the crossbar, and the clock buffers that gather around it add
to the hottest spot. The power grid answers this on TopMetal1.

Release registers
-----------------

The registers that hold and release a builder's grants belong beside that
builder: both slot entries, the copies of the dispatch lead, enable bit, maximum burst
length and pad byte, the timebase sample, the release time and release terms,
and the dispatch registers (``dispatch_valid`` and the fields it carries). The
slot entries and the copies are the landing registers of register-to-register
crossings from the north edge, and nothing in their logic ties them to either
end of the wire. In the trial placements the placer put them up near the grant
intake, at y = 915 to 1,705 um, and the release and dispatch registers went
with them, so ``timebase`` crossed the die to the samples and the dispatch
fields drove logic across it.

The placement stage therefore puts each builder's set in rows at half density
directly over its burst pins, just under the 20 um halo of the lowest banks,
and holds them there through global placement. With 246 registers and 3
clock gates a builder over the 347 um span of its burst pins, this takes 26
rows, from y = 378 um to 476 um. They are free again for repair and
legalisation, which in the first placement moved the ones at the ends of a
row up to 19 um sideways. We first tried a fence region per builder, but
global placement diverged at its first iteration with those regions
(GPL-0304). The floorplan check fails when one of these registers lies above
the lowest banks or more than 20 um outside its builder's burst pin span.

Bank read registers
-------------------

A bank reads in over 6 ns at the slow corner, so even on the early macro branch
about 1.3 ns is left for the wire from a data output pin to its read register.
The placement stage therefore lays each bank's 64 read registers in two rows
just past the halo on its pin side, each register at its pin's column, and holds
them there through global placement, so that the scan chains are ordered with
them in place. The long crossing to the crossbar's return registers then starts
from a register and has a whole cycle.

A macro's clock gate takes the same registered request as the macro's memory
enable, so the placer may put it anywhere along that net. A gate placed more
than 700 um from its macro's clock pin is moved next to the pin after global
placement, since a longer gated clock net gets buffered by the tree builder
ahead of the macro's own clock buffer.

Power grid
==========

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5 straps
and vertical TopMetal1 straps, and TopMetal2 is left to the chip. Each rail has
five taps, where the chip's TopMetal2 straps drop to TopMetal1: three on the
north edge at 1/6, 1/2 and 5/6 of the die width, and one on each side at 3/4 of
the die height. VSS sits one strap pitch east of VDD. The block's supply pins
are its TopMetal1 straps at those points, and the grid is fed only there. The
SRAM supply pins on Metal4 are joined by Metal5 straps in a grid over each
macro.

Current from each tap must spread sideways to all straps, and one layer
cannot carry buses of both rails across the straps of the other rail. VDD
therefore takes a TopMetal1 bus along the north edge, with widened straps down
the upper sides to the side taps. VSS is fed as a comb from a TopMetal1 bus
along the south edge, and reaches its north and side taps on widened straps.
Both buses lie in the 30 um core margin, clear of the other rail's strap ends.
The IR estimate at placement feeds the grid from the ten tap points alone, and
counts each via array on the way.

Grid as built
-------------

The flow builds the grid below. The TopMetal1 pitch per rail divides a third
of the die width into whole steps, so that straps fall on the taps at 1/6, 1/2
and 5/6 of the width. With a die 3,018.2 um wide that is 1,006.1 um / 17 =
59.18 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - As built
   * - Metal1 rails
     - 0.44 um, on every cell row
   * - TopMetal1 straps
     - vertical, 10 um wide, 59.18 um pitch per rail, VSS half a pitch east of
       VDD, joined to the rails by two via columns each
   * - middle third of the die
     - a second set of TopMetal1 straps a quarter pitch beside the regular
       ones, for the crossbar, builders and pin band
   * - VDD bus
     - TopMetal1 along the north edge in the core margin, every VDD strap
       extended into it, widened straps down the upper sides
   * - VSS comb
     - TopMetal1 bus along the south edge in the core margin, every VSS strap
       extended into it, widened straps up to the north and side taps
   * - taps
     - VDD on the north bus and on the side straps, VSS on widened straps one
       strap pitch east, with the north VSS taps about 15 to 20 um below the
       VDD taps
   * - Metal5
     - straps over the SRAMs only, 2 um wide at 20 um pitch, joining their
       Metal4 pins to TopMetal1

The rails reach TopMetal1 through two via columns rather than full stacks,
because full stacks close about a dozen Metal2 to Metal4 tracks under every
strap. Metal5 straps over the standard cells are planned but not yet built.
With them, the strap via stacks cut the rail stacks to TopMetal1 and left rail
segments unconnected, so they are still being worked on. Their pitch must
also leave the crossbar its Metal5 tracks. The first IR estimate at placement
is well above the limit, worst in the south-centre, so the grid is not final.
The figures are kept with the run records.

IR budget
---------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - limit per rail at 1.25 times the power-virus power, 2% of 1.2 V
     - 24 mV
   * - limit at the power-virus power, 24 mV / 1.25
     - 19.2 mV (1.6%)
   * - power-virus power (estimate)
     - about 100 mW
   * - current per rail, 100 mW / 1.2 V
     - about 83 mA
   * - effective resistance from the taps to the worst cell, 19.2 mV / 83 mA
     - below about 0.23 ohm

Static drop is linear in current, which is why the 1.25 factor can be moved
onto the limit. Sign-off checks 1.6% at the power of the workload run. The
power figure is an estimate until the workload activity is annotated on the
routed design. It was made for the planned 32,000 cells, and the block as
built has about half as many cells again, so the current and the resistance
budget will move with it.

Test
====

The block has full scan with 16 chains. Each chain stays in one clock domain
and is stitched in placement order, so no lockup latches are needed. Each
builder, bank and table has an ``sg13g2_slgcp_1`` clock gate, whose
scan enable is ``scan_en``. When ``test_mode`` is 1 both resets are held
inactive through the synchroniser bypass and the memory enable of all macros
is held low, so shifting leaves the SRAMs untouched. The scan ports stand in the
RTL with ``scan_out`` tied low until scan insertion rewires them. The shift
mode is timed at 25 MHz on both clock ports.

Verification
============

The self-checking testbench checks each segment against a reference model of
the per-flow byte streams. Two of its runs give the figures that sign-off
holds to the limits of the requirements:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Figure
     - Measures
   * - ``+test=workload``
     - ``ingress_bytes_per_cycle``
     - sustained throughput, which must reach the figure given under Staging
       FIFO for the chosen depth
   * - ``+test=latency``
     - ``dispatch_latency_cycles``
     - worst dispatch latency without contention, as the Interface document
       defines it

The workload run is also the power virus. All four channels fill grants of the
maximum burst length back to back, the host offers a beat every cycle with
random payload and random frame lengths, and the figure is 8 times the accepted
host beats per cycle over a window of at least 16,384 cycles. The window starts
4,096 cycles after traffic starts, once the buffer could have filled.

The queue protocol is model-checked with small Murphi models before its RTL is
written, and each counterexample becomes a testbench case. The document
Flow-queue protocol models describes their sizes and what they leave out.
