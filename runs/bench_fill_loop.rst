Fill-loop assertion
===================

The fill stage of each builder sends one 32-bit word per cycle: the two header words, then
frame data from the staging FIFO, then pad. The target is that this loop closes in one
cycle, so we added a concurrent assertion beside the builder's interface checks that runs
in every bench run on all four builders. It states that a word is emitted (``fill_emit``)
in every cycle in which all of the following hold:

* the fill stage is in ``FILL_HEADER0``, ``FILL_HEADER1`` or ``FILL_BODY``,
* the spare register is empty, so the word can go to the output register or, while the PHY
  holds ``burstN_ready`` low, to the spare,
* the next bytes are there, which means a header word, or a staged entry while claimed
  data is left, or pad once the claimed data has gone and either the claims are done or
  the queue is dry with no poll due.

The condition is written from the state registers (``fill_state``, ``spare_valid``,
``data_left``, ``stage_count``, ``claims_done``, ``queue_dry``, ``pad_words``,
``grant_left``) and not from ``body_ready`` or ``pad_open``, so a change to either is seen.
It declares no new signal, so synthesis sees no change.

The fill stage does not see frame boundaries, because frames are packed back to back in
the staging FIFO. A frame that ends inside a word in the middle of a claim is an ordinary
data word to the assertion. The cases below were counted in a scratch copy of the RTL with
counters added, over the twelve runs and four builders (294,213 cycles in which the
condition held).

.. list-table::
   :header-rows: 1

   * - Case in which the condition held
     - Cycles
   * - header word 0 and word 1
     - 1,219 each
   * - data word, 4 bytes
     - 165,199
   * - claimed data ends inside the word, the rest is pad (frame end at the end of the queue)
     - 748
   * - last word of the grant still carries data (fragment)
     - 1,013
   * - pad word
     - 125,828
   * - first pad word after data
     - 204
   * - word into the spare register (head_states and collision)
     - 1,248

Bad inputs
----------

Three scratch copies of the RTL outside the repository each hold back one word of the fill
stage for one cycle, by clearing ``fill_emit`` in the first cycle that the word could go.
They were built with ``make sim TB_RTL="..." TB_BUILD=...``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Word held back
     - Runs failed by the assertion
   * - bad1
     - the word in which the claimed data ends inside the word
     - 12 of 12
   * - bad2
     - the first pad word after data
     - 9 of 12 (bonded, latency and walk_release send no pad after data)
   * - bad3
     - the last word of a grant that still carries data
     - 11 of 12 (the workload run has no such word)

Each failing run stopped at the first failure of the assertion. The error lines of the
reset_core run on bad1, the workload run on bad2 and the latency run on bad3 were::

   %Error: usmac_builder.sv:851: Assertion failed in usmac_tb.dut.u_builder1: builder 1: no word from the fill loop with room, 2 data bytes and 915 grant bytes left
   %Error: usmac_builder.sv:851: Assertion failed in usmac_tb.dut.u_builder3: builder 3: no word from the fill loop with room, 0 data bytes and 7116 grant bytes left
   %Error: usmac_builder.sv:851: Assertion failed in usmac_tb.dut.u_builder0: builder 0: no word from the fill loop with room, 4 data bytes and 4 grant bytes left

Line 851 is the assertion in the patched copies. With the bad1 change and the assertion
taken out, all twelve runs passed, so the bench's data checks alone do not see a lost cycle.

Results
-------

On the final RTL, ``make sim`` printed ``12 passed, 0 failed``, and
``signoff run signoff/usmac.toml --only bench,coverage -j 4`` printed::

   PASS  bench        16 of 16 items passed, 429 s
   PASS  coverage     3 of 3 items passed, 431 s
   figures: ... bench_ingress_bytes_per_cycle=8 bench_cycles=29691 bench_dispatch_latency_cycles=11

Coverage is 99.85% of lines and 99.31% of branches.

Not covered
-----------

The assertion takes the builder's own view of which bytes are there, so it says nothing
about cycles in which claimed data is not yet staged. In the same twelve runs the body of
a segment had an empty spare and no word in 14,823 cycles before its first data word (the
fetch after the header), 3,917 cycles later in a segment while the fetch was behind,
524 cycles waiting for a continuation and 23,224 cycles with a poll due or outstanding,
where no pad word is formed by design. The port takes these as gaps in ``burstN_valid``,
which the PHY accepts. Six of the continuation gaps (5 in collision, 1 in workload) ended
in frame data, although the specification expects the staged entries to cover the
continuation's round trip. They have not been looked into yet. The step from the spare
register to the output register is not part of the assertion, and the bench checks only
the words it carries, not when they move.
