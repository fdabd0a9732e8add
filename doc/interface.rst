======================
Dervio-USMAC interface
======================

Dervio-USMAC has two clock domains. The core runs on ``clk`` and holds the
host stream, the grant link, the timebase input and the four burst ports. The
AXI4-Lite register file runs on ``cfg_clk``, which is ``clk`` divided by two
and rises with every other rising edge of ``clk``. Each domain has its own
reset. Every output is driven from a register, and no input reaches an output
through logic alone.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 122.88 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - register clock, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - register reset, active low, asynchronous assertion
   * - ``host_tdata``
     - in
     - 64
     - ``clk``
     - frame bytes, byte j in bits 8j+7 to 8j
   * - ``host_tkeep``
     - in
     - 8
     - ``clk``
     - valid bytes of the beat
   * - ``host_tuser``
     - in
     - 6
     - ``clk``
     - flow ID, sampled on the first beat of a frame
   * - ``host_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a frame
   * - ``host_tvalid``
     - in
     - 1
     - ``clk``
     - beat offered
   * - ``host_tready``
     - out
     - 1
     - ``clk``
     - beat accepted when high with ``host_tvalid``
   * - ``grant_data``
     - in
     - 48
     - ``clk``
     - grant, laid out below
   * - ``grant_valid``
     - in
     - 1
     - ``clk``
     - grant offered
   * - ``grant_ready``
     - out
     - 1
     - ``clk``
     - grant accepted when high with ``grant_valid``
   * - ``timebase``
     - in
     - 32
     - ``clk``
     - DOCSIS timebase, 10.24 MHz ticks
   * - ``burstN_data`` (N = 0 to 3)
     - out
     - 32
     - ``clk``
     - segment bytes, byte j in bits 8j+7 to 8j
   * - ``burstN_keep``
     - out
     - 4
     - ``clk``
     - valid bytes of the word
   * - ``burstN_last``
     - out
     - 1
     - ``clk``
     - last word of the grant
   * - ``burstN_valid``
     - out
     - 1
     - ``clk``
     - word offered
   * - ``burstN_ready``
     - in
     - 1
     - ``clk``
     - word accepted when high with ``burstN_valid``
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
     - ``cfg_clk``
     - byte address, bits 1:0 ignored
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ``cfg_clk``
     - write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``cfg_clk``
     - byte enables, honoured byte by byte
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ``cfg_clk``
     - write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - always OKAY
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ``cfg_clk``
     - write response handshake
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ``cfg_clk``
     - read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``cfg_clk``
     - always OKAY
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ``cfg_clk``
     - read data handshake
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, holds both resets inactive and the SRAMs disabled
   * - ``scan_in``
     - in
     - 16
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - scan chain outputs, low until scan insertion

The AXI4-Lite port has no ``axil_awprot`` or ``axil_arprot``. In functional
mode ``scan_en`` and ``test_mode`` must be 0.

Host stream
===========

A beat moves when ``host_tvalid`` and ``host_tready`` are both high at a rising
edge of ``clk``. A frame is 1 to 2,047 bytes long. On every beat but the last,
``host_tkeep`` is all ones. On the last beat (``host_tlast`` high) it is
contiguous from bit 0 and not zero. The flow ID on ``host_tuser`` is taken from
the first beat of a frame. The block does not check these rules, and a frame
that breaks them gives undefined data on the burst ports.

A frame longer than 2,047 bytes is dropped whole and counted in
``FRAMES_DROPPED``. Every other frame is appended to its flow 4 to 6 ``clk``
cycles after its last beat is accepted, unless that beat is held as described
below, and counted in ``FRAMES_IN``. Only from then on can a claim take it. The
flow manager takes claims before appends, and each claim taken first adds 2
cycles, so grants due at the same edge on all four channels can delay an append
by up to 8 cycles more.

When the buffer has no free cell for the next beat, up to two more beats are
accepted and held, and ``host_tready`` stays low until segments free a cell. A
frame whose last beat is held this way is appended once that cell is free.
``host_tready`` can also drop for a few cycles when a run of one-beat frames
outpaces cell allocation.

Grant link and release
======================

Grant format
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - ``grant_data`` bits
     - Field
     - Meaning
   * - 47:46
     - channel
     - burst port 0 to 3
   * - 45:40
     - flow
     - service flow 0 to 63
   * - 39:16
     - dispatch time
     - timebase value, modulo 2\ :sup:`24`, at which the burst starts
   * - 15:0
     - length
     - exact number of bytes to send, 0 to 65,535

A grant moves when ``grant_valid`` and ``grant_ready`` are both high at a
rising edge of ``clk``. ``grant_ready`` is high once the core is ready and while
every channel has at least two free entries of its 256 in the grant table. It
can also drop for up to two cycles when a table read loses to writes into the
same table. Grants of one channel are kept and released in arrival order.

Besides its table, a channel holds two grants read ahead and two in its
builder's slot. A channel that releases none therefore accepts 260 grants, after
which ``grant_ready`` stays low. When several channels fill at once,
``grant_ready`` falls as soon as the first of them is full, so each takes fewer
(258 to 259 each when all four fill together).

Release rule
------------

The head grant of channel n is released (dispatched) in the first cycle in
which all of these hold:

* the enable bit of ``PROFILE_n`` is set,
* the builder of channel n is idle,
* (``timebase[23:0]`` - (dispatch time - lead)) mod 2\ :sup:`24` < 2\ :sup:`23`,
  where lead is ``DISPATCH_LEAD``.

A difference of 2\ :sup:`23` or more means the release time is still in the
future. A grant whose release time has already passed is therefore released
as soon as its builder is free, and it is counted in ``LATE_n`` when the
difference is not zero at release. This covers a grant held up behind a busy
builder, a grant that arrives late and a lead increased while grants wait. A
disabled channel keeps its grants in its table and releases them in order once
enabled.

The builder becomes idle once the last word of its previous segment has been
formed, the walk of its claim has finished and every cell it read has been
released, or parked for the builder that still holds it. It can therefore take
the next grant while that word still waits for ``burstN_ready``. With
``burstN_ready`` high, the builder is idle at the earliest at the edge at which
the last word is taken and, without contention, at the latest 32 cycles after
it. The wait beyond that edge is for cell releases, which take 2 cycles each,
and a builder has at most 16 outstanding. The ``LATE_n`` count of a grant whose
release time falls within 2 cycles of the edge at which the builder becomes
idle can go either way.

At release the grant is counted in ``DISPATCHED_n``. A length of 0 to 7 is also
counted in ``SHORT_n``, and a length above the channel's maximum burst length
in ``OVERSIZE_n``. An oversize grant is legal and is filled exactly like any
other.

Dispatch latency
----------------

The dispatch latency is counted from the rising ``clk`` edge at which the
``timebase`` port first presents a value that meets the release rule to the
rising edge at which ``burstN_valid`` is first sampled high. With the builder
idle, the flow not locked by an earlier claim and no other grant due at the
same edge, it is at most 12 cycles.

Grants due at the same edge contend, and their first words can come later:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Grants due at the same edge
     - First word at most
   * - grants of different flows on several channels, for the nth first
       claim taken (lowest channel first)
     - 10 + 2(n - 1) cycles, so 10, 12, 14 and 16 for four channels
   * - a grant behind one zero-length grant on its channel
     - 11 cycles
   * - a grant behind two zero-length grants on its channel
     - 18 cycles
   * - a grant behind three zero-length grants on its channel
     - 19 cycles

Burst ports
===========

Every grant of 1 byte or more is sent as exactly ``length`` bytes on the burst
port of its channel, in 32-bit words. Byte 0 of the segment is in
``burstN_data[7:0]`` of the first word. ``burstN_keep`` has one bit per byte
lane and is all ones except on the last word, where it holds 1 to 4 bytes
contiguous from bit 0. ``burstN_last`` is high on the last word of the grant.

A word moves when ``burstN_valid`` and ``burstN_ready`` are both high. While
``burstN_valid`` is high and ``burstN_ready`` is low, data, keep and last hold.
``burstN_valid`` can drop between the words of a grant, which the PHY must
accept. It drops while the next data word is not yet staged, and while a
continuation claim is outstanding, because no pad word is formed then. A
continuation or poll is answered within 18 cycles of its request, whatever
claims arrive, so when it returns nothing the next pad word comes at most 22
cycles after the word before it. Without
contention and with a first claim of at least 8 bytes, ``burstN_valid`` is low
for 12 to 13 cycles between the second header word and the first payload word,
or up to 14 when the claim leaves bytes queued and is walked. When fewer than 8
of the segment's bytes lie in the cell where it starts (in a full cell, when it
starts at byte 57 to 63), it is low for 18 cycles, or up to 19 when the claim is
walked, because the next cell's descriptor is read only then. Each further cell
that the first 8 bytes come from adds 6 cycles. The free-list prefetch can
also take link RAM port A ahead of each of these descriptor reads, mostly while
frames arrive, which delays the read by 1 cycle, or by up to 2 cycles together
with the walk. A segment whose claim needs a walk reads at most
16 cells and part of the 17th before the walk has ended, because a builder
holds at most 16 cell releases and releases wait for the walk. A long claim
therefore pauses the segment. For example, one channel alone with a
16,383-byte claim that leaves bytes queued pauses for 252 cycles, and four
channels with claims of 6,000 to 6,600 bytes at once pause for 196 to 232
cycles each. A grant of length 0 sends nothing.

Segment content
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Length
     - Bytes sent
   * - 0
     - none
   * - 1 to 7
     - that many pad bytes, with no header, no sequence number and no data
   * - 8 or more
     - an 8-byte header, then the flow's frames with pad runs between them,
       then pad bytes until ``length`` bytes have gone

The pad byte is the channel's ``PROFILE_n`` pad field, by default 0xFF (the
DOCSIS stuff byte, which a receiver skips between frames). A segment uses the
pad byte in force at its release throughout. The frame bytes of one flow are
carried in queue order across its segments, taken in sequence-number order. The
last frame of a segment is cut where the grant ends, and the next segment of
that flow, on any channel, carries on from the byte after the cut. Within a
segment, frames that are queued in time are packed back to back with no gap.

When the flow has no whole frame queued, the segment carries a pad run. A pad
run starts where a frame ends, or at the first payload byte (segment byte 8)
when the queue was empty at the claim, and it ends on a 32-bit word boundary
of the segment. The bytes that fill the word in which a frame ends are pad,
and the run continues in whole words. A frame that follows a pad run starts
on a word boundary, with its first byte in ``burstN_data[7:0]``. A segment is
therefore the header, then whole frames (the first may start mid-frame and
the last may be cut at the end of the grant) with pad runs between them, and
pad at the end.

While a segment pads, its builder looks at the flow again after every 32 pad
words. Once a frame of the flow has been appended (Host stream), the segment
forms at most 32 more pad words before that frame starts, provided that at
least 4 bytes of the grant are left and no later grant of the flow has been
dispatched. Up to two words formed earlier may still be waiting at the port.
Once a later grant of the flow has been dispatched, the earlier segment takes
no more frame bytes and pads to its end.

The queue only holds whole frames, so a segment whose data stops before its
room is full always stops at a frame end.

Segment header
--------------

Byte k of the segment (k = 0 to 7) is bits 8k+7 to 8k of the 64-bit header H.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - H bits
     - Field
     - Meaning
   * - 12:0
     - sequence number
     - per flow, 0 after ``rst_n``, incremented for every segment with a
       header, wraps at 8192
   * - 13
     - pointer valid
     - the pointer below points inside this segment
   * - 15:14
     - 0
     -
   * - 31:16
     - pointer
     - offset from the first payload byte (segment byte 8) of the first frame
       start that can fall in the segment, or 0 when pointer valid is 0
   * - 47:32
     - request
     - the flow's queued bytes after the segment's first claim (bit 47 is 0)
   * - 63:48
     - HCS
     - CRC-16 of header bytes 0 to 5, sent most significant byte first, so
       byte 6 (H[55:48]) is HCS[15:8] and byte 7 (H[63:56]) is HCS[7:0]

The payload room of a segment is ``length`` - 8. At the moment of the claim
the offset is 0 when the flow stands at the start of a frame or has nothing
queued, and otherwise it is the number of bytes left in the current frame.
Pointer valid is 1 when that offset is less than the payload room. Otherwise it
is 0 and the pointer field is 0. Note that a queue that is empty at the claim
gives a valid pointer of 0 whenever the grant has room, because a frame that
arrives in time for a continuation will start there. This holds even when the
segment starts with a pad run or turns out to be all pad, for example when its
continuation is refused. A receiver then finds a stuff byte at the pointer and
skips the pad run.

The request is the depth left after the first claim of the segment, which is
how much the flow still has queued behind this segment at that moment.

The HCS is CRC-16/CCITT-FALSE: polynomial 0x1021, initial value 0xFFFF, each
byte fed most significant bit first, no final inversion. The string
"123456789" gives 0x29B1.

Header examples
---------------

A flow holds one 1,500-byte frame and gets three 508-byte grants, so every
segment has a payload room of 500 bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Segment
     - Fields
     - Header bytes 0 to 7
   * - 1
     - sequence 0, pointer 0 valid, request 1,000
     - 00 20 00 00 E8 03 AF DC
   * - 2
     - sequence 1, offset 1,000 not in room, request 500
     - 01 00 00 00 F4 01 84 94
   * - 3
     - sequence 2, offset 500 not in room, request 0
     - 02 00 00 00 00 00 85 50

Segment 3 carries the last 500 bytes of the frame and ends exactly at its end,
but the next frame would start at offset 500, which is outside the room.

In a second example a flow stands 300 bytes before the end of a frame and has a
400-byte frame behind it. A 508-byte grant with sequence 7 claims 500 bytes. Its
header has pointer 300 valid and request 200 (bytes 07 20 2C 01 C8 00 1E 54),
and the segment carries 300 bytes of the first frame and the first 200 bytes of
the second.

A third example shows a pad run. A flow holds one 101-byte frame when a
408-byte grant with sequence 5 is dispatched, and a 60-byte frame of the flow
is appended while the segment pads. The claim takes the whole queue, so the
header has pointer 0 valid and request 0 (bytes 05 20 00 00 00 00 45 A5).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Segment bytes
     - Content
   * - 0 to 7
     - header
   * - 8 to 108
     - the 101-byte frame
   * - 109 to 111
     - pad, to the end of the word
   * - 112 to 239
     - 32 pad words
   * - 240 to 299
     - the 60-byte frame, found by the poll after those 32 words
   * - 300 to 407
     - pad to the end of the grant, 27 words, too few for another poll

Registers
=========

The register file is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. The write address and write data channels are independent and each is
buffered once. A write takes effect at the edge at which its response is
raised, once both parts have arrived and no earlier response is waiting. A read
is answered in the cycle after its address handshake, and ``axil_arready``
stays low until its data has been taken. Reads and writes can be in flight
together. Every response is OKAY. An unmapped address reads 0 and ignores
writes, and bits of a read-write register that are not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 40 18

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - 0x5553_4D43 ("USMC")
     -
   * - 0x004
     - ``VERSION``
     - RO
     - 0x0001_0000
     -
   * - 0x008
     - ``DISPATCH_LEAD``
     - RW
     - [15:0] lead in timebase ticks
     - 0x0000_0010
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] core ready, [25:16] free cells
     -
   * - 0x010
     - ``TIMEBASE``
     - RO
     - [31:0] timebase as last sampled by the core
     -
   * - 0x014
     - ``FRAMES_IN``
     - RO
     - [31:0] frames appended, wraps
     - 0
   * - 0x018
     - ``FRAMES_DROPPED``
     - RO
     - [31:0] frames over 2,047 bytes, wraps
     - 0
   * - 0x100 + 0x20n
     - ``PROFILE_n``
     - RW
     - [13:0] maximum burst length, [23:16] pad byte, [31] enable
     - 0x80FF_3FFF
   * - 0x104 + 0x20n
     - ``DISPATCHED_n``
     - RO
     - [31:0] grants dispatched, wraps
     - 0
   * - 0x108 + 0x20n
     - ``LATE_n``
     - RO
     - [31:0] late grants, wraps
     - 0
   * - 0x10C + 0x20n
     - ``SHORT_n``
     - RO
     - [31:0] grants of length 0 to 7, wraps
     - 0
   * - 0x110 + 0x20n
     - ``OVERSIZE_n``
     - RO
     - [31:0] grants above the maximum burst length, wraps
     - 0

Here n is the channel, 0 to 3. The counters and ``STATUS`` live in the core,
reset with ``rst_n`` and are read directly across the synchronous clock
boundary. ``TIMEBASE`` keeps following the ``timebase`` port while ``rst_n`` is
low. The ingress keeps one cell in hand for the next frame whenever at least two
cells are free, so at rest ``STATUS`` shows 511 less the cells that hold frame
bytes, and at least 1. It shows 512 only while the core is in reset or
initialising and for the first 4 ``clk`` cycles after bit 0 rises.

The core uses working copies of ``DISPATCH_LEAD`` and the four ``PROFILE_n``
registers. A write reaches the copy within 8 ``clk`` cycles after the
``cfg_clk`` edge at which ``axil_bvalid`` rises for it. A release decided
within that window may use the old or the new value, and every later release
uses the new one. A copy never takes a mix of the two.

Resets
======

Each reset acts on its own domain alone, and no port accepts a transfer while
the logic behind it is in reset. Inside, each reset asserts at once and
releases two cycles of its own clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - Core (``clk``)
     - Register file (``cfg_clk``)
   * - ``rst_n`` low alone
     - Queued frames, pending grants and segments in progress are discarded.
       ``burstN_valid``, ``host_tready`` and ``grant_ready`` are low, so a
       segment in progress is cut off without ``burstN_last``. Sequence
       numbers and counters return to 0.
     - Keeps its values and stays open. Counters read 0 and ``STATUS`` reads
       0x0200_0000 (not ready, 512 free cells).
       Writes are accepted and take effect after the core reset.
   * - ``rst_n`` released
     - The core builds its free list, clears the flow table and reloads the
       working copies from the register file, then sets ``STATUS`` bit 0 and
       raises ``host_tready`` and ``grant_ready``. They rise 515 ``clk``
       cycles after ``rst_n`` rises.
     - No change.
   * - ``cfg_rst_n`` low alone
     - Keeps dispatching with its working copies, and the counters keep
       counting. A write that has not yet reached a copy when the reset
       arrives is applied whole or lost whole.
     - Registers return to their reset values. Every AXI4-Lite ready and valid
       output is low, and a transaction in progress is abandoned without a
       response.
   * - ``cfg_rst_n`` released
     - No change. The copies keep the values last written.
     - Ready outputs rise within four ``cfg_clk`` cycles. Registers read their
       reset values, which can differ from the copies the core uses, until
       software writes them again.

A transfer offered in the first cycle after a reset ends is held by its sender,
as the valid/ready rules require, and accepted once the ready rises. When
``test_mode`` is 1 both resets are held inactive.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - grants of one flow on several channels
     - Claims are served in dispatch order, and sequence numbers and frame
       bytes follow that order. A later grant of the flow waits while the
       claim before it is walked, which is contention outside the latency
       limit.
   * - dispatches of one flow on several channels in one cycle
     - Served in channel order, lowest first.
   * - dispatches of different flows in one cycle
     - First claims are taken lowest channel first, one every two cycles, so
       each channel's first word comes 2 cycles after the one before
       (Dispatch latency). This is contention outside the latency limit.
   * - a continuation or poll and a new dispatch of the same flow
     - The continuation is refused once a later grant of that flow has been
       dispatched, a short grant included, and the rest of the earlier
       segment is pad. It is answered before the later grant's first claim,
       however many later grants follow.
   * - a continuation or poll and first claims of other flows
     - First claims go first until three have gone ahead of the continuation,
       which then goes before the next one. A grant whose first claim meets
       such a continuation waits 2 cycles longer for each, which is contention
       outside the latency limit.
   * - claims of different flows while one flow is locked
     - A claim of an unlocked flow can be served before an older claim that
       waits on a lock.
   * - a frame completing and a claim on the same flow
     - Either order. A frame whose last beat is accepted after the claim's
       dispatch may be in the segment, after a pad run if the segment has
       started padding, or in the next segment. Bytes stay in order either
       way.
   * - builders and the ingress on one bank
     - The ingress write goes first, and the builders are served round
       robin. Frames of at most 8 bytes that arrive back to back write bank
       0 in consecutive cycles and can hold a builder's read of that bank
       for up to 3 cycles. A pause on the burst port (``burstN_valid`` low
       inside a segment) can therefore be up to 3 cycles longer than without
       the writes, and a short pause can appear inside a segment.
   * - a read and a write of one link RAM address in one cycle
     - The read is held one cycle and returns the new word. This happens,
       for example, when an append writes the frame link into the cell where
       a walked claim ends while that cell is read. A held descriptor read
       can make a pause 1 cycle longer (for example the pause before the
       first payload word), and the rest of the segment and the builder's
       idle then come 1 cycle later. A held walk read ends the walk 1 cycle
       later.
   * - a builder's descriptor read, the walk and the free-list prefetch on
       link RAM port A
     - The walk takes turns with the other reads when both ask, the prefetch
       goes ahead of every descriptor read, and the builders' descriptor
       reads are served round robin. With one builder reading, a descriptor
       read waits for at most one walk read and one prefetch, and each cycle
       it waits adds a cycle to the pause before the first payload word
       (Burst ports).
   * - append, claim and head write-back on one flow in adjacent cycles
     - All take effect in the order the flow manager accepts them. No update
       is lost.
   * - a register write and a release that uses the register
     - As given under Registers, either value within 8 ``clk`` cycles, the
       new one after.
   * - a write and a read of one register in the same cycle
     - The read returns the old value.
   * - a counter increment and a read of that counter
     - The read returns the count at a ``clk`` edge between the read address
       handshake and the read data.
   * - ``cfg_rst_n`` asserted during a write to a copied register
     - The copy keeps the old value or takes the new one, never a mix.
