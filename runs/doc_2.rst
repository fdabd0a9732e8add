Doc 2: burst port pauses at shared banks, link RAM port A and continuation boundaries
=====================================================================================

Four statements about pauses on the burst ports were checked against the RTL of 1af2de0
(``STAGE_DEPTH`` 8) with a probe testbench, ``runs/doc_2_probe.sv``. It drives the host
stream and the grant link directly, keeps every ``burstN_ready`` high and logs each burst
word, and it reads the crossbar, link manager and builders by hierarchy to tell which
request held a read. To find out what one kind of request adds, every run except
``boundary`` has a twin with the same stimulus in which a ``force`` masks that request. The
bank and burst twins mask the ingress bank write strobe (``write_valid``), and the link twin
masks the link manager's same-address holds. In the bank and burst pairs the host beats were
accepted in the same cycles, so the difference between the two pauses at one word is what
the masked request adds. The masked link run reads the word that port B writes, and the
wrapper reported all 12 of those reads, as expected.

The command, from the repository root, builds with Verilator 5.046 on two cores in
``/var/cache/usmac/docprobe``, runs all scenarios and prints the figures
(``runs/doc_2_report.py``). It took 100 s::

   sh runs/doc_2_probe.sh

Some of its lines::

   segments 1500, with a bank read held by an ingress write 1115, longest run of held cycles on one read 2
   worst added by channels active: {1: 1, 4: 2}
   246 segments, host accepts equal in both runs: True, longest run of held cycles on one read 3
   longest addition to the first payload pause by number of frames: {1: 1, 2: 2, 3: 3, 4: 3, 5: 3, 6: 3}
   294 cases, 12 with a held read; changes (pause, worst gap, walk end, idle): {(1, 0, 0, 1): 9, (0, 0, 1, 0): 2, (0, 0, 0, 0): 1}
   frame A part under 8 bytes: 34 cases, drop 28 to 29, later gaps up to 2
   frame A part 8 to 63 bytes: 309 cases, drop 8 to 16, later gaps up to 2
   frame A part 64 bytes or more: 1250 cases, drop 7 to 10, later gaps up to 2
   continuation answered after (cycles from the request): {5: 1477, 6: 116}

The scenarios are these:

- ``bank``, 200 trials for each of three seeds, with 1 or 4 channels fetching 40 to 700
  bytes while a background flow sends frames at full rate (8 bytes, 1 to 16, 64, 1 to 24 or
  1 to 600). Half of the trials claim less than the queue, so their claims are walked.
- ``burst``, 1 to 6 frames of 8 bytes from an idle ingress, started at each cycle from 10
  before to 30 after the release tick of a 200-byte segment.
- ``link``, six claims that end in the flow's tail cell, with a 40-byte frame of the flow
  started at each cycle within 24 of the release tick.
- ``boundary``, a first claim that takes the rest of frame A (1 to 300 bytes, whole or after
  a cut) and a frame B of 8 or 200 bytes appended before the continuation request. Only
  cases with no wait on link RAM port A or on a bank count as without contention.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Statement
     - Run
     - Figure
   * - Dervio-USMAC interface, Requests that meet, builders and the ingress on one bank
     - ``bank``, 1,500 segments
     - longest hold of one read 2 cycles, pause longer by at most 1 cycle with one channel
       and 2 cycles with four (380 pauses changed, none shorter)
   * -
     - ``burst``, 246 segments
     - hold of 3 cycles, pause before the first payload word 12 to 15 cycles with three or
       more frames (1 and 2 cycles longer with one and two frames)
   * - the same table, a read and a write of one link RAM address
     - ``link``, 294 cases, 12 held
     - a held descriptor read moved the first payload word, the last word and idle 1 cycle
       later in 9 cases and changed nothing in 1. A held walk read ended the walk 1 cycle
       later with no change at the port (2 cases)
   * - the same table, descriptor read, walk and prefetch on port A
     - ``bank`` masked, one channel, 300 segments
     - first descriptor read waiting 0, 1 or 2 cycles gives a pause of 12 (13 in 3 cases),
       13 (14 in 2) or 14 cycles. Longest wait of one read 2 cycles, one walk read and one
       prefetch
   * - Dervio-USMAC specification, Fetch and fill, drop at a continuation boundary
     - ``boundary``, 8,602 cases, 1,593 without contention
     - 7 to 10 cycles after 64 bytes or more of frame A (1,250 cases), 8 to 16 after 8 to
       63 bytes (309), 28 to 29 from the second header word after fewer than 8 (34).
       Continuation answered 5 to 6 cycles after its request

Outcome. The bank row said that only throughput shows the ingress priority, but a read held by
the ingress lengthens a pause one for one. The random loads gave at most 2 cycles. The
directed ``burst`` run shows where the earlier estimate of about 3 cycles comes from. An idle
ingress holds one cell and two prefetched ones, so three frames of 8 bytes write bank 0 in
three consecutive cycles, and no run held a read longer. The row now gives 3 cycles. The link RAM row said the
hold is not visible, but a held descriptor read moves the rest of its segment by 1 cycle when
it is on the path of the next word, so the row now says so. The table had no row for port A,
although its order decides the pause before the first payload word. We added one that gives
the order and points to the figures under Burst ports, which these runs confirm (1 cycle for
the prefetch, 2 together with the walk). In the specification the 7 to 10 cycles hold, but
the 22 cycles do not. That figure matches the Interface's bound for a continuation that
returns nothing (an 18-cycle answer and 4 cycles to the next pad word), while a continuation
with data still needs the descriptor and bank reads of the new frame after its answer. The
text now gives 8 to 16 and 28 to 29 cycles. With the answer at 5 to 6 cycles the runs agree
with the Interface's 18 cycles, so no contradiction was found.

Not checked: gate-level simulation, ``STAGE_DEPTH`` other than 8, and a PHY that holds
``burstN_ready`` low. The port A figures are for one builder reading. With four, the
descriptor reads of the other builders take turns as well, and that wait was not measured.
No run produced a hold of a prefetch read against a free-list push, which needs a nearly
full buffer. After a continuation boundary a further gap of up to 2 cycles was seen within
24 words without contention, and no document gives it. In every boundary case frame A was
the only frame of the segment before the boundary, so the first claim was frame A's part.
The Interface gives no figure for the pause before the first payload word when the first
claim is under 8 bytes and a continuation brings the data (28 to 29 cycles here). The
3-cycle bank figure is the worst seen, not a proof. The testbench runs of ``make sim`` were
not repeated, since no RTL or testbench file changed.
