=======
Route-9
=======

Tree 8 with a fanout guard on the gated-branch balance, stopped at the route gate.

What was run
------------

Commit dae4dae (reverted in 1a9b1ba): ``make`` of the base extraction from the placement of
the route-8 rebuild of this session (the same synthesis, floorplan and placement, copied
into a build folder of its own), 8 threads. Two changes in the tree stage:

- the gated-branch balance (``flow/gate_balance.tcl``) passes over a net that already has
  eight loads when it moves a clock gate up its branch;
- the fanout split of ``flow/clock_local.tcl`` runs again after the branch and gate moves.

Eco-7's one fanout miss, ``clk_split_1_0_1_1`` at 10 loads, is a tap of the register
bisection that took two clock gates from the branch balance after the tree stage's fanout
copies.

Results
-------

Tree stage (``4_clock_arrivals.txt`` of each run, slow, placement parasitics)::

   route-8 rebuilt   registers on clk 11563, mean 2.078 ns, skew 0.678 ns; 44 delay cells, 34 gate moves
   route-9           registers on clk 11563, mean 2.079 ns, skew 0.678 ns; 44 delay cells, 32 gate moves;
                     0 more fanout copies after the moves

A count of clock nets over eight loads on each tree-stage database: one on route-8's
(``clk_split_1_0_1_1_net``, 10 loads), none on route-9's. Both stages ended at
-0.32 ns of setup and +0.03 ns of hold after their repair.

Global route then diverged. The route gate (``flow/route_gate.tcl``)::

   route-8 rebuilt   route gate: setup -0.272 ns, hold 0.025 ns, setup floor -0.350 ns
   route-9           route gate: setup -0.745 ns, hold 0.031 ns, setup floor -0.350 ns
                     global route timing is not near closure: detailed routing is not started

Route-9's worst path runs from ``u_builder2.read_word[2]`` to ``u_xbar.bank_address[6]``.
Why two gate moves fewer change the global-route repair's outcome by 0.47 ns was not
looked into; the repair's result is known to swing with small changes of its input
(``runs/route_8.rst``).

Outcome
-------

The guard is reverted, and the fanout is mended in the ECO instead: a copy of the buffer
beside itself on its own input net takes the loads over eight, as the tree stage's split
does (commit 31b59a8). The ECO runs on the route-8 rebuild of this session.
