Bench, coverage and mutants
===========================

``signoff run signoff/usmac.toml --only lock,design,bench,coverage,mutants`` on commit
97ca3d3 (RTL) with the bench of 39e27e1::

   PASS  bench        16 of 16 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 488 s
   figures: bench_ingress_bytes_per_cycle=8 bench_cycles=29691 bench_dispatch_latency_cycles=11

The twelve runs take under two seconds together. Coverage is 99.85% of lines and 99.32%
of branches. Mutants: 27 of 30 over all modules and 20 of 20 in control logic, against
bars of 26 and 14.

Before the bench followed the pad-run rule, five runs failed on segments that carry frame
data after a pad run, which the rule now allows, and four_flows failed because
``host_tready`` stayed low for 214 cycles from cycle 4732. The first mutant run on the new
bench caught 25 of 30, one short of the bar. New cases in existing runs killed the
survivors: AXI4-Lite writes with address and data on separate channels and ``bready``
held low (reset_cfg), three future grants queued per channel (latency), 300 grants per
channel so that every grant table wraps (short_grants), and continuations taken and
refused after a later dispatch (collision).

After the descriptor's reserved bits were dropped from the ingress link queue, the link
manager's write register and the link RAM data, and the bank write data was split into one
register per bank pair, the same command with ``-j 4`` gave::

   PASS  bench        16 of 16 items passed, 728 s
   PASS  coverage     3 of 3 items passed, 730 s
   PASS  mutants      2 of 2 items passed, 1449 s
   figures: bench_ingress_bytes_per_cycle=8 bench_cycles=29691 bench_dispatch_latency_cycles=11

Coverage stayed at 99.85% of lines and 99.31% of branches, and the mutants at 27 of 30
and 20 of 20. The survivors are the same three, the link manager's now at line 261. We
found no port-level test for any of them, for the reasons in the table.

Grant intake after the grant slot change
----------------------------------------

With the grants handed to a slot in each builder, the same command left a new survivor::

   survivor 7 (all): rtl/usmac_grant_intake.sv:179: bit 17 of 'second_grant[n]' stuck at 1,
   in the logic of u_grant_intake.head (Yosys's $memrd_v2, pin DATA, bit 17 of 46)

The mutant sits on channel 3, where the second prefetch entry is copied into the head when
the head is popped. Bit 17 of the 46-bit entry is bit 1 of the dispatch time, so a grant
whose time has that bit clear is released two ticks (24 cycles) late. Only a grant that
waits behind two others of its channel (one in the builder's slot, one in the head) passes
through that entry. In latency, that was the third of three grants per channel, and on
channel 3 its dispatch time was 0x000266, with bit 1 already set. Four_flows queues five
grants per channel, but they are 344 ticks apart, so they share their low time bits, and the
run has no latency check. The other runs that queue grants deeply give them times that have
already passed, so a release two ticks later changes nothing at the ports.

The latency run now offers six grants per channel, 41 ticks apart, so the four that pass the
second entry take every value of the two low bits of the dispatch time. Each must start
within 12 cycles of its release edge, and the run now requires 40 latency figures instead of
28. We checked the case on a copy of the RTL in the build folder with the mutant written in
by hand (the head load ORs bit 17 into channel 3's second entry), built with ``make sim``
and ``TB_RTL`` pointing at the copy:

.. list-table:: The mutant against the old and new latency run
   :header-rows: 1

   * - RTL
     - Bench
     - Result
   * - mutated copy
     - before
     - 12 of 12 runs pass
   * - mutated copy
     - after
     - latency fails, 11 of 12 pass
   * - rtl/
     - after
     - 12 of 12 runs pass, latency figure 9 cycles, 40 grants timed

The failing run reports::

   ERROR cycle 8193: channel 3 grant 35: first word 33 cycles after release, limit 12
   ERROR cycle 8685: channel 3 grant 39: first word 33 cycles after release, limit 12

``signoff run signoff/usmac.toml --only lock,design,bench,coverage,mutants -j 4`` on this
bench gave no mutant figures, because the bench list now holds release_gap, which fails on
the present RTL (16 cycles from the release edge to the first word) and makes 13 runs
against a cap of 12::

   FAIL  design       13 of 14 items passed, 3 s
           fail bench/runs: 13 runs (at most 12)
   FAIL  bench        16 of 17 items passed, 911 s
           fail run/test=release_gap: BENCH FAIL, after: ERROR cycle 1110: channel 0: grant
           behind a zero-length grant started 16 cycles after its release edge, limit 12
   ERROR coverage     1 of 2 items passed, 911 s
   ERROR mutants      0 of 1 items passed, 913 s
   figures: bench_ingress_bytes_per_cycle=8 bench_cycles=29645 bench_dispatch_latency_cycles=9

The other twelve runs passed. For the mutant figures we ran ``--only design,mutants`` on a
copy of the configuration in the build folder whose bench list leaves out release_gap::

   PASS  design       14 of 14 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 566 s

That is 27 of 30 over all modules and 20 of 20 in control logic, against bars of 26 and 14.
Mutant 7 is caught by test=latency, and the survivors are the three in the table.

We also rechecked the builder survivor, now at line 862. The claim register logic is as
before, so ``claim_valid`` still implies ``claim_waiting``. A copy with the mutant in
builder 3 and an assertion of that implication in every builder passed the twelve runs,
and the assertion never fired. Release_gap failed on that copy exactly as on the RTL.

.. list-table:: Surviving mutants
   :header-rows: 1

   * - Mutant
     - Why no port-level test catches it
   * - ``usmac_reset_sync.sv:26``, ``test_mode`` inverted in the scheduler's copy of the
       register reset
     - It only turns a register write that a register-domain reset overtakes from lost
       into applied, and the interface allows either outcome. In zero-delay simulation
       the asynchronous hazard itself cannot be shown.
   * - ``usmac_builder.sv:862``, builder 3's ``free_load`` ignores ``claim_valid``
     - The term never decides the free. ``claim_valid`` rises only together with
       ``claim_waiting`` (at dispatch and at a continuation) and falls at
       ``claim_ready``, while ``claim_waiting`` falls at the claim response, which the
       flow manager sends four cycles after ``claim_ready`` at the earliest. So
       ``claim_valid`` implies ``claim_waiting`` in every reachable state, and
       ``!claim_waiting`` already holds the free back. A scratch copy with the mutant
       passed all twelve runs, and a counter in another copy found no cycle with
       ``claim_valid`` high and ``claim_waiting`` low in any run.
   * - ``usmac_link_mgr.sv:261``, bit 3 of the deferred-free slot choice
     - ``deferred_load[3]`` only enters the clear of slot 3, so the mutant shows only
       while slot 3 holds a cell. Slot 3 is taken only when slots 0 to 2 are full at a
       shared free, so four deferred cells must wait at once. A cell stays protected only while the builder whose segment ends in it is
       busy, a builder protects one cell at a time, and the free came from a segment
       dispatched after that builder's. Four protected cells would need a circular
       dispatch order, so at most three are protected at once (bonded reaches three). The
       fourth would have to be a cell whose builder has just gone idle while its slot has
       not yet drained. A slot drains two cycles after its protection ends plus the wait
       for the release register, and port B never held that register for more than 3
       cycles, in the twelve runs or under a flood of 1- to 8-byte frames. The builder
       that went idle is the only one that can make the fourth shared free, and it needs
       about 25 cycles for dispatch, claim, walk, fetch and free. A scratch case with
       three stalled holders, the fourth grant queued behind the first holder and that
       flood reached three deferred cells and no more.

Not covered: the ``test_mode`` arm of the link RAM wrapper's assertion (the bench never
drives scan), the upper halves of the frame counters (65,536 frames), and one new bypass
condition of the flow manager.

Two-entry slot
--------------

On 2f8dc3b, ``signoff run signoff/usmac.toml --only lock,design,bench,coverage,mutants -j 4``
passed the bench, coverage (99.856% of lines, 99.323% of branches) and mutants (27 of 30
over all modules, 100% of control), each failing only on its stale pending row, which was
then removed. The survivors are the same three, the builder's now at line 936.

The builder no longer makes the first claim of a dispatch, since the flow manager makes it
from the registered dispatch. ``claim_valid`` is now set only for a continuation, for one
cycle, in the same assignment that sets ``claim_waiting``, and a continuation needs
``claim_waiting`` low, while a claim response comes only with it high (the builder's
assertion on ``response_valid``). So ``claim_valid`` still implies ``claim_waiting``, and
the reason in the table stands. This was read from the RTL. No scratch copy with the
mutant was simulated on this commit.

Continuations ahead of later first claims
-----------------------------------------

``signoff run signoff/usmac.toml --only lock,design,bench,coverage,mutants -j 4`` with the first
form of the continuation mend (843d6ff) caught 26 of 30 and 19 of 20 in control logic. Its
new survivor 1 forced bit 89 of ``newest_next`` to 0 (flow 44, bit 1 of the channel), so a
continuation of flow 44 on channel 2 or 3 read as superseded while its grant was still the
newest. No sign-off run polled flow 44 on those channels. The continuation case now also
grants every flow on every channel with nothing queued and queues each segment's frame once
its header has gone, and on a copy of the RTL with the mutant written in by hand it fails
("channel 2 grant 3151 flow 44 seq 0 (400 bytes): 75 pad words from payload byte 0 after
the flow's next frame was complete in cycle 15131, limit 48"). The case runs inside the
sign-off run collision, since the limits allow twelve runs.

The same command on d24a1d4 (the second form of the mend, with that case in collision)::

   PASS  bench        16 of 16 items passed, 934 s
   PASS  coverage     3 of 3 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 1123 s

Coverage is 99.859% of lines and 99.338% of branches, and the mutants 27 of 30 and 19 of 20.
The three earlier survivors remain (now numbered 1, 12 and 29). The new one is control
survivor 95, which inverts the condition that counts a first claim passing a waiting
continuation (``u_flow_mgr.continue_passes``). No run reaches three passes: a probe build
counted no cycle with an aged continuation over all fourteen ``make sim`` runs, because a
builder needs about 9 cycles between two first claims, so at most three first claims can pass
a continuation before a start is left for it. The aging is a guard that makes the 18-cycle
bound hold whatever the builders do, and at the ports it never acts. The ``make sim`` probe of
the aging rule, which fails on a copy of the RTL that puts continuations always first, passes
all fourteen runs with this mutant as well, so we found no test for it.
