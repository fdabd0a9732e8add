RTL 3: a continuation starved by later first claims of its flow
================================================================

A segment whose first claim returns less than its room asks for a continuation, and a
segment that pads polls with one every 32 pad words. The flow manager took a continuation
only when no first claim could go. First claims of one flow start at most every fourth
cycle, because a claim of the same flow in the capture stage and a lock being written
hold them, so three builders that release header-only grants of that flow kept one
eligible at every start. The continuation, of the same flow and held by the same two
holds, never found a start without one.

The case, from reset defaults with every ``burstN_ready`` high and nothing queued for flow
5: a 16-byte grant on channel 0 due at once, then 600 header-only grants of flow 5 on
channels 1 to 3, one a cycle as ``grant_ready`` allows. On aa0f23f's RTL channel 0 sent its
two header words and then held ``burst0_valid`` low for 2,402 cycles while channels 1 to 3
sent all 600 segments. By the dispatch-order rule its continuation belongs before their
first claims, and since a later grant of the flow has been dispatched it returns 0.

Mend (843d6ff, then 74c3be6, ``rtl/usmac_flow_mgr.sv``):

- A continuation whose channel no longer holds its flow's newest dispatch is refused
  outside the pipeline. Each channel keeps a flag that a dispatch of its flow on another
  channel sets (in its own dispatch cycle only from a higher channel, the order of the
  per-flow record that the update stage reads), so it is one cycle late, and the refusal
  goes out in the first cycle without an update result: a claim response of 0 bytes, with
  no table access and no start taken from the first claims. A continuation that the
  pipeline took before the flag rose is refused by the update stage as before. The first
  form of the mend (843d6ff) looked the flag up in that record, four 64-way selects that
  added 608 cells to the flow manager's 3,330 (a synthesis of the module alone); the
  comparators of the second form (74c3be6) add 162.
- The other continuations are taken round robin from the channel after the last one
  taken, in place of lowest channel first.
- A continuation that first claims have passed at three starts at which it could go is
  aged, and the continuations then go ahead of the first claims. At most three other
  builders can have a first claim, so grants due at the same edge are all taken before it,
  and the contention table of the Interface stands.

Bound. With one operation in flight, three first claims and three other continuations
ahead of it, a continuation starts at most 13 cycles after its request reaches the flow
manager, and its response follows 4 cycles after the start, which gives 18 cycles from the
builder's ``claim_valid`` to ``claim_resp_valid``. A fresh continuation is never held by a
lock or a walk of its flow, since the claim before it emptied the queue, and any claim of
its flow from another builder makes it a refused one.

Testbench (843d6ff, 01f1b99, 90f959c, 800bb31, 84dae07):

- run ``continuation_wait``: the case above, then 2,500 grants of 8 to 16 bytes of flow 5
  on all four channels, the same over four flows with one a channel, and polls of every
  flow on every channel, all with nothing queued at the start. It fails when a pause
  between two words of a segment exceeds 22 cycles (the 18-cycle answer and 4 cycles to
  the next pad word). The sign-off run ``collision`` ends with the same case;
- a probe in every ``make sim`` run (it reads RTL hierarchy, so only under
  ``INTERNAL_CHECKS``) that fails a continuation not answered within 18 cycles of its
  request, and prints the worst answer as ``FIGURE continuation_wait_cycles``;
- a probe of the aging rule, which counts the passes apart from the flow manager. No run
  ages a continuation (``runs/bench_mutants.rst``).

The table's first column is 843d6ff's bench on aa0f23f's RTL, and for the pause figure
800bb31's bench with its error limit raised; the second is ``make sim`` at 84dae07.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ``make sim``
     - aa0f23f's RTL, new bench
     - 84dae07
   * - ``continuation_wait``
     - BENCH FAIL: "channel 0: continuation asked in cycle 556 not answered within 18
       cycles", then "flow 5: sequence number 0 never arrived"; with the error limit
       raised, "channel 0's segment paused 2403 cycles between two words"
     - pass; pause 4 cycles, 7 under the one-flow load, 13 under the four-flow load
   * - ``slot_stress``
     - BENCH FAIL on the probe alone: "channel 3: continuation asked in cycle 1520 not
       answered within 18 cycles", a worst answer of 35 cycles
     - pass
   * - the other 12 runs
     - pass
     - pass
   * - worst continuation answer over the 14 runs
     - 35 cycles (``slot_stress``), at most 10 in the others, where channel 0's continuation in ``continuation_wait`` was never answered
     - 11 cycles
   * - dispatch latency run
     - 10 cycles
     - 10 cycles
