Clock 2: a clock stage on the routed database before the timing ECO
===================================================================

Clock 1 ended with tree A routed (skew 1.241 ns, insertion 3.191 ns, setup
-0.211 ns, hold -0.320 ns at slow) and an ECO trial whose clock skew pass read
the clock 0.3 to 0.6 ns early, because the ECO's fanout copies split seven of
tree A's clock nets and a net whose pins change loses its extracted wire in the
session (runs/clock_1.rst). This round moves the clock edits out of the timing
ECO into a stage of their own, ``flow/eco_clock.tcl`` (flow variant
``clock``), which routes the nets that it touched and is extracted again, so
that the timing ECO starts from routed clock arrivals.

Both trials below start from tree A's route: the base stages of a build whose
stage hashes equal the head's (the tree stage and the global-route stage at
888e378 with the route-repair SDC read of 7d75a62), copied into a build folder
of their own.

Trial 1: the clock skew pass first, then the fanout copies (225eecb)
--------------------------------------------------------------------

``make eco`` at 225eecb ran the clock stage: the clock skew pass of
``flow/eco_clock_skew.tcl`` on the extracted arrivals of every ``clk``
register, then the copies for clock buffers over a fanout of 8, then the route
of the touched nets and the extraction. The stage's log (session measure: both
corners loaded, the flow SDC)::

   clock skew: before mean 2.497 ns, earliest 2.026 ns, latest 3.351 ns, skew 1.325 ns;
     after mean 2.470 ns, earliest 2.026 ns, latest 2.995 ns, skew 0.969 ns, with new nets unrouted;
     245 changes, 6 delay cells
   clock stage: 7 clock buffer copies for loads over a fanout of 8

The 245 changes are 239 leaf buffers moved to an earlier clock net of the same
gating within 200 um, and six ``sg13g2_buf_2`` delay cells.

Routed and extracted, ``scripts/check_clocks.tcl`` on the stage's
``6_final.odb`` and ``6_final.spef`` (the ``make clock-check`` measure, slow,
from the port)::

   clk          11563    2.323     1.816    3.051    1.235      3.051
   cfg_clk        193    2.401     2.166    2.738    0.572      2.738
   FAIL  cfg_clk against clk at the crossing registers +0.202 ns, limit 0.100 ns
   12 targets missed

and the stage's extraction log::

   slow: setup WNS -0.315 ns, TNS -2.23 ns; hold WNS -0.496 ns
   fast: setup WNS 2.579 ns, TNS 0.00 ns; hold WNS -0.429 ns
   pins over the limit: slew 20, capacitance 14

.. list-table:: Tree A's route before and after trial 1's clock stage (slow)
   :header-rows: 1

   * - Figure
     - Tree A routed
     - Trial 1 routed
   * - clk skew (make clock-check measure)
     - 1.241 ns
     - 1.235 ns
   * - clk insertion
     - 3.191 ns
     - 3.051 ns
   * - clk earliest
     - 1.950 ns
     - 1.816 ns
   * - cfg_clk against clk at the crossing registers
     - +0.055 ns
     - +0.202 ns (fails)
   * - setup, hold
     - -0.211, -0.320 ns
     - -0.315, -0.496 ns

``runs/clock_2_arrivals_probe.tcl`` wrote every clock pin's arrival with its
clock path, in the session's own measure, on tree A's route and on trial 1's
route: clk mean 2.497 to 2.410 ns, earliest 2.026 to 1.878 ns, latest 3.351 to
3.197 ns, skew 1.325 to 1.319 ns. The pass had predicted a latest of 2.995 ns
and an unchanged earliest. Register by register (a comparison of the two
probe files):

- The 1,006 registers with a moved cell in their clock path came 0.245 ns
  earlier on average (-0.663 to +0.256 ns), as the pass meant.
- The other 10,557 registers came 0.072 ns earlier on average (-0.177 to
  +0.254 ns). The earliest of them hang behind the fanout copies made after
  the pass (``eco_clock_fanout_0`` on ``clk_split_0_0_1_1_1``: the
  ``u_grant_sched`` registers -0.177 ns), and every register below a split
  trunk net moved with it. The pass never saw these moves.
- The latest registers after the stage are builder 3's behind the gate copy
  ``u_builder3.u_clock_gate.u_cell_tap_162``, 0.214 ns later than before:
  the gate hangs on ``clk_split_1_1_0_1_0_1_net``, to which the pass moved two
  leaf buffers. The pass judges a move by the candidate net's driver arrival
  and does not count the load and wire that the move adds to that net's other
  loads.
- The late gated groups could not be moved: a leaf below a gate copy may only
  take a net of its own gating, and a gate copy's own tree offers no earlier
  net. Only macro gates are moved above their gate.

Three causes, then, each outside the pass's model: the copies after it, the
load a move adds to its new net, and gated groups that it cannot move. The
clock stage therefore makes only the fanout copies (71e3691), and the pass is
no longer sourced; it stays in ``flow/eco_clock_skew.tcl`` as tried. Trial 1's
ECO was stopped during its hold repair (898 hold buffers inserted on the
-0.496 ns start) once the routed figures above were read.

Trial 2: the fanout copies alone (71e3691)
------------------------------------------

``make eco`` at 71e3691 in the same kind of build folder ran the clock stage
with the copies only: seven copies, 81,663 unchanged cells locked, the touched
nets routed again and extracted. ``scripts/check_clocks.tcl`` on the stage's
layout::

   clk          11563    2.331     1.816    3.234    1.418      3.234
   cfg_clk        193    2.401     2.166    2.738    0.572      2.738
   FAIL  cfg_clk against clk at the crossing registers +0.174 ns, limit 0.100 ns
   10 targets missed

and its extraction log::

   slow: setup WNS -0.162 ns, TNS -0.96 ns; hold WNS -0.351 ns
   fast: setup WNS 2.565 ns, TNS 0.00 ns; hold WNS -0.161 ns

The copies alone take the skew from 1.241 to 1.418 ns: the subtrees below the
seven split nets come earlier (earliest 1.950 to 1.816 ns), as in trial 1, and
the clk registers that meet cfg_clk come earlier with them, so the cfg_clk
balance, which tree A passed at +0.055 ns, fails at +0.174 ns. The same copies
made inside the ECO, as the flow did before this round, give the same routed
nets, so Release 1.0's structure on tree A routes to this clock as well; the
clock stage changes only what the ECO's repairs read.

Trial 2's ECO (71e3691)
-----------------------

The timing ECO that followed trial 2's clock stage read the routed clock
(setup -0.162 ns, TNS -0.96 ns, hold -0.351 ns before it), inserted 738 hold
buffers and sized for setup to -0.124 ns in its own estimate; the port skew
pass left three port registers over 0.5 ns from the mean (worst 0.790 ns) and
sized none. Routed and extracted::

   slow: setup WNS -0.032 ns, TNS -0.04 ns; hold WNS 0.118 ns
   fast: setup WNS 2.376 ns, TNS 0.00 ns; hold WNS 0.081 ns
   pins over the limit: slew 1, capacitance 1

Hold, which the ECO trial of clock 1 left at -0.301 ns on its early reading,
is met at both corners; setup misses by 0.032 ns.

Trial 3: a clock skew pass on the clock stage's route
-----------------------------------------------------

``runs/clock_2_skew_trial.tcl`` ran as the flow variant ``skew`` on trial 2's
routed and extracted clock stage, where no clock net is over a fanout of 8.
It changes the pass's model in the three places that trial 1 showed:

- a move is judged by the mean arrival of the new net's own load pins, not by
  its driver's output;
- a net takes at most one moved cell, and only if its own latest register,
  0.04 ns later with the added load, stays no later than the moved group's new
  latest or the upper end of the target window;
- a late group moves at the highest clock cell whose whole group is late,
  clock gate copies included, by no more than keeps its earliest register above
  the lower end of the window.

The early leaves get delay cells as in ``flow/eco_clock_skew.tcl``. Its log
(session measure)::

   trial: 587 late cells, 3525 candidate nets
   trial: before mean 2.416 ns, earliest 1.879 ns, latest 3.382 ns, skew 1.504 ns;
     after mean 2.403 ns, earliest 1.879 ns, latest 3.247 ns, skew 1.369 ns,
     new nets unrouted; 30 moves, 10 delay cells

Routed and extracted, ``scripts/check_clocks.tcl`` on the variant::

   clk          11563    2.322     1.816    3.109    1.293      3.109
   cfg_clk        193    2.401     2.166    2.738    0.572      2.738
   FAIL  cfg_clk against clk at the crossing registers +0.176 ns, limit 0.100 ns
   10 targets missed

and its extraction log::

   slow: setup WNS -0.184 ns, TNS -1.08 ns; hold WNS -0.351 ns
   fast: setup WNS 2.579 ns, TNS 0.00 ns; hold WNS -0.170 ns

The latest register came 0.125 ns earlier once routed (3.234 to 3.109 ns),
where the session predicted 0.135 ns: with the three changes the pass's
reading holds on the routed layout, unlike trial 1's. It moved only 30 of the
587 late cells, since most late groups find no net that is earlier, in their
own gating, within 200 um and free of late registers of its own. The early
end did not move (earliest 1.816 ns before and after); which cells drive the
earliest registers on this route was not read.

Trial 3's ECO
-------------

``flow/eco.tcl`` (71e3691) as the flow variant ``eco3`` on trial 3's layout:
678 hold buffers (738 on trial 2's), the port skew pass again left three port
registers over 0.5 ns (worst 0.803 ns), setup -0.124 ns in its own estimate.
Routed and extracted::

   slow: setup WNS -0.075 ns, TNS -0.15 ns; hold WNS 0.104 ns
   fast: setup WNS 2.396 ns, TNS 0.00 ns; hold WNS 0.088 ns
   pins over the limit: slew 1, capacitance 1
   clk          11563    2.321     1.811    3.108    1.297      3.108
   FAIL  cfg_clk against clk at the crossing registers +0.186 ns, limit 0.100 ns

Trial 4: early groups delayed as a whole
----------------------------------------

Trial 3 ran ``runs/clock_2_skew_trial.tcl`` before this step was added to it;
with the variable unset the step is skipped and the rest is unchanged. The
same script with ``TRIAL_EARLY_GROUPS=1`` (flow variant ``skew4``, on
trial 2's clock stage again) adds one step between the moves and the leaf
delays: a clock cell whose whole group is early gets a delay cell at its
input, by as much as keeps the group's latest register inside the window,
largest groups first and none below one already delayed. Its log::

   trial: 38 early groups, 3 delayed
   trial: before mean 2.416 ns, earliest 1.879 ns, latest 3.382 ns, skew 1.504 ns;
     after mean 2.490 ns, earliest 2.021 ns, latest 3.247 ns, skew 1.226 ns,
     new nets unrouted; 30 moves, 20 delay cells
   group delay sg13g2_dlygate4sd1_1 at clk_split_0_0, gap 0.270 ns (3204 registers, 1.879 to 2.383 ns)
   group delay sg13g2_buf_2 at clk_split_0_1_0, gap 0.106 ns (1090 registers, 1.894 to 2.547 ns)
   group delay sg13g2_buf_2 at u_builder2.u_clock_gate.u_cell_tap_85, gap 0.145 ns (1 registers, 2.008 to 2.008 ns)

Routed and extracted::

   clk          11563    2.434     2.004    3.109    1.105      3.109
   cfg_clk        193    2.400     2.166    2.738    0.572      2.738
   PASS  cfg_clk against clk at the crossing registers +0.047 ns, limit 0.100 ns
   6 targets missed
   slow: setup WNS -0.136 ns, TNS -0.63 ns; hold WNS -0.234 ns
   fast: setup WNS 2.627 ns, TNS 0.00 ns; hold WNS -0.137 ns

The six misses are clk skew and insertion and banks 3 to 6 short of the early
branch (0.562, 0.597, 0.576 and 0.223 ns ahead); banks 1 and 2, the flow table
and the cfg_clk balance come into their windows because the register mean
moved 0.11 ns later. Skew 1.105 ns is the lowest routed figure of tree A, and
setup and hold before the ECO are better than trial 2's (-0.136 and -0.234
against -0.162 and -0.351 ns).

Trial 4's ECO
-------------

``flow/eco.tcl`` (71e3691) as the flow variant ``eco4`` on trial 4's layout:
477 hold buffers (738 on trial 2's, 678 on trial 3's), setup +0.035 ns in its
own estimate; the port skew pass left two port registers over 0.5 ns from the
mean (worst 0.689 ns) and sized none. Routed and extracted::

   slow: setup WNS 0.028 ns, TNS 0.00 ns; hold WNS 0.104 ns
   fast: setup WNS 2.631 ns, TNS 0.00 ns; hold WNS 0.086 ns
   endpoints failing: setup 0, hold 0
   pins over the limit: slew 1, capacitance 0
   u_flow_mgr.u_flow_table.u_macro/A_ADDR[3]    0.380    0.419   -0.039 (VIOLATED)
   clk          11563    2.429     2.001    3.102    1.101      3.102
   PASS  cfg_clk against clk at the crossing registers +0.053 ns, limit 0.100 ns
   7 targets missed

The seven misses are clk skew and insertion and banks 2 to 6 short of the early
branch (0.599, 0.557, 0.575, 0.564 and 0.220 ns ahead). Setup and hold are met
on the flow's extraction; the flow table's address pin over slew and the two
port registers are what sign-off would still judge. No fix stage and no
sign-off run were made on it.

Before and after, against fix-1
-------------------------------

``make clock-check`` measure (slow, from the port) and the flow's extraction.

.. list-table:: clk registers, routed layouts (ns)
   :header-rows: 1

   * - Layout
     - Skew
     - Insertion
     - Earliest
     - cfg_clk balance
     - Setup, hold at slow
   * - fix-1 (Release 1.0, tree 8)
     - 1.584
     - 3.544
     - 1.961
     - -0.175
     - +0.010, signed off
   * - tree A, routed
     - 1.241
     - 3.191
     - 1.950
     - +0.055
     - -0.211, -0.320
   * - trial 2: clock stage (copies only)
     - 1.418
     - 3.234
     - 1.816
     - +0.174
     - -0.162, -0.351
   * - trial 2 after ECO and fix stage (the head's flow)
     - 1.446
     - 3.257
     - 1.812
     - +0.176
     - -0.032 (2 endpoints), +0.118
   * - trial 3: skew pass on trial 2's stage
     - 1.293
     - 3.109
     - 1.816
     - +0.176
     - -0.184, -0.351
   * - trial 3 after ECO
     - 1.297
     - 3.108
     - 1.811
     - +0.186
     - -0.075 (3 endpoints), +0.104
   * - trial 4: skew pass with group delays
     - 1.105
     - 3.109
     - 2.004
     - +0.047
     - -0.136, -0.234
   * - trial 4 after ECO
     - 1.101
     - 3.102
     - 2.001
     - +0.053
     - +0.028, +0.104 (1 pin over slew)

The head's flow (trial 2 with its ECO and fix stage) ends at setup -0.032 ns on
``u_ingress.write_bank[1]`` to ``u_builder2.request_tag[1]`` (a data path of
8.148 ns, captured 0.349 ns after its launch), with hold met at both corners
and one pin over slew at fast (the flow table's ``A_ADDR[3]`` at 0.39 ns
against 0.38 ns, driven by an ``sg13g2_buf_16``). It is not signed off.

What limits the pass: 30 of the 587 late cells moved in trials 3 and 4; the
others lay below a moved cell, had a shift under 0.05 ns once limited by their
earliest register, or found no earlier net within 200 um in their gating free
of late registers of its own (the log does not count which), and the latest register stays at 3.108 to 3.109 ns in
both trials. Which groups hold the latest registers on these routes was not
read. The early end moves only as whole groups (trial 4). A next step is a move of
the late gate copies to trunk nets beyond 200 um with a buffer at the gate, and
trial 4's pass in the flow as a stage of its own after the clock stage, since
its ECO closed setup and hold on the flow's extraction.
