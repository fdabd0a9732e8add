Layout 14: the builder's release terms side by side, macro clock gates and scan_en timing
=========================================================================================

Layout 13 (``runs/layout_13.rst``) stopped closest at the global-route gate on A-13b,
-0.563 ns against the floor of -0.350 ns, on builder 0's release arithmetic. This round
changed the builder, then the placement of the macro clock gates and the flow's timing of
``scan_en`` and ``test_mode``, each after reading the draw before it. Every draw is
``make eco`` at 8 threads from an empty build folder in a clone of its commit.

Builder (47401c0)
-----------------

A-13b's worst path ran from ``u_builder0.release_time[3]`` through the release compare
(``timebase_sample - release_time``, sign bit), the release decision and the promote
multiplexer, and then through a second 24-bit subtract (``term_time - lead_copy``) to
``release_time[15]``: about 7.5 ns of logic, 47 cells. 47401c0 forms the release time, room
and oversize test for both slot entries side by side and lets the promote pick one, so no
subtract follows the decision. A first form picked with a multiplexer, and yosys's
``opt_share`` merged each pair back into one subtractor behind a multiplexer of its operands
(two of three pairs, seen in a scratch synthesis of the builder); the pick is now written
as and-or, which it leaves alone.

``runs/layout_14_equiv.sh 4c9315e`` (yosys, the clock gate cell cut out) proves all 2,679
matched signals of the builder equal to 4c9315e's. On a scratch copy with the pick of
``release_time`` swapped it leaves the 24 bits of ``release_time`` unproven. ``make sim``
at 47401c0 passes 14 of 14 runs.

Draws
-----

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - Run
     - Commit
     - Stopped at
     - Reading
   * - 14a (A and B)
     - 47401c0
     - tree stage, in ``flow/post_cts.tcl``
     - ``u_xbar.u_bank4.u_macro/A_CLK is not driven by its clock gate``. Bank 4's gate was
       placed at (1,140, 1,402) um, 1,511 um from its macro's clock pin at (2,599, 1,350)
       um, and the tree stage's long-wire repair (``Found 1 long wires``, ``Inserted 2
       buffers in 1 nets``) put two buffers between them. The other gates lay 21 to
       588 um from their pins. Both clones stopped identically.
   * - A-14b
     - 0cfdf0d, every macro clock gate moved to its clock pin after global placement
     - global-route repair, stopped by hand
     - tree stage ended at -1.297 ns on ``u_builder3.u_clock_gate.u_cell_tap_62/SCE``;
       global-route repair from -2.179 to -0.998 ns on ``u_link_mgr.u_link_ram.u_macro/A_MEN``,
       and the hold repair started from -0.926 ns. Stopped in the hold repair.
   * - B-14b
     - 0cfdf0d's step limited to gates over 700 um from their pins (bank 4 alone), as a
       trial in the clone
     - route gate
     - setup -1.562 ns, hold +0.030 ns (-0.197 ns before the gate's hold round);
       ``repair_design`` 1,545 slew and 253 capacitance violations, 1,109 buffers in 858
       nets; repair from -3.109 to -0.542 ns; clk skew 2.067 ns at the gate (registers
       2.281 to 4.348 ns)

B-14b's tree stage and gate both stop on ``scan_en`` paths into the clock gates. The
gate's path:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_builder3.u_clock_gate.u_cell
             (rising clock gating-check end-point clocked by clk)
                        2.961    2.961   clock network delay (propagated)
                        2.000    4.961 ^ input external delay
               2.572    1.355    8.598 ^ place41408/A (sg13g2_buf_16)
                       10.052   data arrival time
                        0.757    8.895   clock network delay (propagated)
                                -1.562   slack (VIOLATED)

The builder's own gate is clocked at 0.757 ns, while ``scan_en`` counts its 2 ns of outside
delay from the register mean, so its tree across the die has about 3.5 ns. The flow timed
``scan_en`` and ``test_mode`` for setup at the core period. No sign-off mode times them
(both hold them constant), and the integration notes time only the functional and shift
modes. af139b4 gives both a setup multicycle of 4 in the flow's constraints (32.6 ns less
2 ns outside, inside the 40 ns shift period less its 8 ns budget), and the integration
notes now say that both change only while the clocks run at the shift rate or are
stopped. The same commit keeps the macro gate step of B-14b.

In A-14b the link RAM macro's clock came 0.16 ns earlier at the tree stage than in B-14b
(1.411 against 1.572 ns); the A_MEN path itself was not read.

A probe that routed B-14b's stopped database again from scratch, with and without the
multicycle, read -3.18 and -2.05 ns. Its route took 24 minutes with overflow iterations
and differs from the stage's own, so those figures were not used.

Scan enable timed over four periods (af139b4)
---------------------------------------------

A-14c, ``make eco`` on af139b4 from an empty build folder:

- tree stage: repair ended at -0.364 ns on ``u_builder0.u_clock_gate.u_cell/GATE``
  (B-14b: -1.297 ns on a gate copy's ``SCE``); clk registers 1.837 to 2.558 ns, bank 6 and
  bank 7 0.462 and 0.488 ns ahead of the mean, bank 0's gate on ``clk_trunk_3`` and 0.2 ns
  later than its target;
- global route: ``repair_design`` inserted 1,189 buffers in 897 nets; setup repair ended at
  -0.691 ns on ``u_xbar.u_bank0.read_data[1]``, with the ``scan_en`` paths off the worst
  list; the hold repair then stood at -1.410 ns on ``u_regs.axil_rdata[21]`` for over
  400 iterations.

Bank read registers at their pins (4cbcbc3, b244017)
----------------------------------------------------

Bank 0's read path leaves about 1.3 ns for the wire after the macro's 6.8 ns read, and
A-13b's probe had read 0.33 pF of wire on ``read_data[0]``. 4cbcbc3 lays each bank's 64 read
registers in two rows at its output pins and holds them FIRM through global placement,
before the scan stitch (``flow/bank_registers.tcl``). The first draw on it (B-14d) stopped
in detailed placement:

.. code-block:: text

   [INFO DPL-0319] Collected 8 multi-height cells spanning 51 rows.
   write_db build/flow/results/ihp-sg13g2/usmac/base/3_5_place_dp-failed.odb
   Error: detail_place.tcl, 38 bad optional access

The failing step is ``improve_placement`` after legalisation. b244017 turned it off
(``ENABLE_DPO = 0``) as a fault of the tool, and B-14e ran on that to the tree stage
(setup -1.060 ns on ``u_builder2.u_clock_gate.u_cell/GATE``). The CI dry run of b244017 then
failed its placed-check and floorplan-check on all eight banks (``FAIL macro
u_xbar.u_bank0.u_macro: placement status PLACED``): the release step of 4cbcbc3 matched
every instance under ``u_xbar.u_bankN``, so the FIRM bank macros became PLACED, and the
eight "multi-height cells" that the improver stopped on were those macros. B-14e was
stopped. 30da8e5 releases only the read registers and turns the improver back on, and
B-14f ran on it.
B-14f was cut off with its machine, and a CI dry run of 30da8e5 with it, before either
reported. The next draws start again from an empty build folder on a new machine.

30da8e5 from an empty build folder (A-14g)
------------------------------------------

A-14g is ``make eco`` on 30da8e5 at 8 threads from an empty build folder on the new
machine. The CI dry run of 30da8e5 beside it passed 7 of 7 steps.

- Tree stage: 168 gate copies at the clk taps for 3,568 gated registers. The setup repair
  began at -10.024 ns on the enable pins of the new gate copies, which the stage's repair
  mends by sizing and cloning alone, and ended at +0.015 ns; the hold repair took 101
  endpoints from -0.781 ns to +0.031 ns with 106 buffers. This is the first tree stage of
  this round to meet both: the builders' own gates, which stopped A-14c (-0.364 ns) and
  B-14e (-1.060 ns), met. A probe of ``4_cts.odb`` on placement parasitics read the claim
  pick into ``u_flow_mgr.read_op[27]`` at +0.147 ns, with 7.18 ns of data path from
  ``u_flow_mgr.dispatch_seen[2]``, launched at 2.735 ns and captured at 2.458 ns.
- Global route: ``repair_design`` took 35 minutes and put 1,065 buffers on 761 nets. The
  setup repair went from -1.529 to -0.493 ns, on ``u_flow_mgr.read_op[27]`` at both ends,
  against the gate's floor of -0.350 ns. The hold repair then began at -1.246 ns on
  ``u_xbar.u_bank2.read_data[45]`` (its scan input) over 867 endpoints, and with the
  legalisation and incremental route in each round it reached -0.789 ns after 50 rounds
  and 73 buffers, in about 15 minutes. It was stopped by hand: the setup after the repair
  was already below the floor, and the gate does not repair setup.

Clock nets at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe routed the tree stage's database globally, as the stage does but with no repair
(the stage's layer settings, ``-allow_congestion``, 4 threads), and read setup -2.33 ns and
hold -1.09 ns, the worst hold on the same endpoint as the stage's (-1.246 ns there, after
its ``repair_design``). The capture clock of that
endpoint takes 2.614 ns at fast on these parasitics, against 1.993 ns on placement
parasitics, and almost all of the difference is on two clock nets:

.. list-table:: Capture clock of ``u_xbar.u_bank2.read_data[45]``, fast, ns
   :header-rows: 1

   * - Net
     - Capacitance, placement
     - Capacitance, global route
     - Wire delay, placement
     - Wire delay, global route
   * - ``clk_split_0_1_0_0_net`` (3 pins, box 737 um)
     - 0.144
     - 0.321
     - 0.067
     - 0.346
   * - leaf net of ``clkbuf_4_1__f_clk_split_0_1_0_0_0_0_1_net`` (3 pins, box 581 um)
     - 0.097
     - 0.248
     - 0.056
     - 0.299

The global-route guides of the first net run 1,483 um on Metal3 and 465 um on Metal2, 2,196
um in all, three times its box. The leaf buffer lies at (537, 1,283) um, in the channel
between banks 0 and 1, and drives the local buffer ``clock_local_49`` at (608, 780) um, in
the channel below bank 2, where bank 2's read registers now lie; its guides run 1,728 um on
Metal2 and Metal3 round bank 1 and bank 2. Over the whole tree, 401 of the 3,851 clock
nets have guides over twice their box and over 300 um long.

The tree stage builds and balances the tree on clock wires estimated on Metal4 and Metal5
(``flow/clock_tree.tcl``), while global routing lays the clock nets on every signal layer
(8519e41, from before the trunks moved aside of the macros in e4f6976). So the branches that
global routing takes round a macro on Metal2 and Metal3 come out later than the tree stage
balanced them, and short paths into those registers lose hold. Setup loses on the same
detours; the launch and capture of the claim pick were not read at global route.

Clock nets held to Metal4 and Metal5
------------------------------------

The same probe, with ``set_routing_layers -clock Metal4-Metal5`` added before the global
route, on A-14g's ``4_cts.odb``. The probes routed with ``-allow_congestion`` and their
logs do not show the router's overflow; the stage itself, in B-14h below, needed 19 extra
rounds and ended without overflow. A session of its own then read both written databases
on their global-route parasitics:

.. list-table:: A-14g's tree stage, global route before repair (slow setup, fast hold)
   :header-rows: 1

   * - Clock nets
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Setup misses
     - Hold WNS (ns)
     - Hold TNS (ns)
     - Hold misses
   * - every signal layer (the stage of 30da8e5)
     - -2.33
     - -405.49
     - 815
     - -1.27
     - -138.00
     - 700
   * - Metal4 and Metal5
     - -2.85
     - -307.78
     - 700
     - -0.57
     - -26.19
     - 196

The clock nets above the leaf buffers now lie on Metal4 and Metal5 apart from the via stacks
at their pins. The leaf nets do not: the router applies the clock layer range only to clock
nets that drive no register or macro, which layout 15 found (``runs/layout_15.rst``).
``clk_split_0_1_0_0_net`` still runs 2,146 um for its box of 737 um, round the banks, and
491 clock nets run over twice their box and over 300 um (401 before), but on layers of a
quarter of the resistance. Bank 2's ``read_data[45]`` scan input, the worst hold endpoint
before, reads -0.57 ns, and the claim pick into ``u_flow_mgr.read_op[27]`` -1.279 ns
(-1.391 ns before), launched at 3.406 ns from ``u_flow_mgr.wait_valid`` (3.789 ns before).
The worst setup endpoint is now ``u_xbar.bank_address[29]`` (-2.85 ns), a single path that
was not read. The builders' gate enables (-1.28 ns) are nets that the stage's
``repair_design`` buffers.

B-14h: the global-route stage with the clock nets held
------------------------------------------------------

B-14h is ``make grt`` in a clone of 30da8e5 whose ``flow/route_prepare.tcl`` carried the
``set_routing_layers`` line of f665bab (with a shorter comment), on a copy of A-14g's build
folder, so that only the global-route stage ran again. A-14g's tree stage is the head's:
``make eco`` on f665bab from an empty build folder, started as a check, gave the same tree
stage (168 gate copies, setup +0.01 ns and hold +0.03 ns) and was stopped in its
global-route repair once B-14h had read the gate.

- Global route: 19 extra rounds, no overflow, 6 minutes.
- ``repair_design``: 1,063 buffers on 773 nets, 45 minutes.
- Setup repair: -1.968 to -0.246 ns over 928 endpoints, worst at the end the link RAM's
  ``A_MEN`` (A-14g: -1.529 to -0.493 ns).
- Hold repair: 573 endpoints from -0.582 ns (TNS -70.4 ns) to +0.030 ns in 650 rounds with
  185 buffers; the setup and hold repair together took 67 minutes.
- Gate: hold -0.150 ns after the stage's repair (a removal check of builder 1's
  ``desc_cell[7]`` from the core reset synchroniser), +0.030 ns after the gate's own hold
  round. Then::

     route gate: clk registers 11577, mean 2.781 ns, earliest 2.273 ns, latest 4.233 ns, skew 1.960 ns
     route gate: cfg_clk registers 193, mean 2.550 ns, earliest 2.272 ns, latest 2.966 ns, skew 0.693 ns
     route gate: setup -0.418 ns, hold 0.030 ns, setup floor -0.350 ns

The gate stopped the run 0.068 ns short of its floor. The worst path is the claim pick
again, ``u_flow_mgr.wait_valid`` to ``u_flow_mgr.read_op[24]``: 7.14 ns of data path,
launched at 3.431 ns and captured at 2.362 ns, so the tree costs it 1.07 ns. In the gate's
arrival table (slow, from the port) ``wait_valid`` arrives at 3.267 ns and ``read_op[24]``
at 2.667 ns; 864 of the 11,577 clk registers arrive after 3.3 ns, the latest being bank 2's
read registers (4.007 to 4.233 ns), whose leaf nets run round the banks from buffers
between banks 0 and 1.

To read how far the gate's stopped database is from a routed layout, it was copied in the
trial build as the stage's result (with the tree stage's SDC) and ``make eco`` went on from
there, outside the flow's own rule, as a measurement only. Detailed routing took the first
pass from 32,572 violations to none in four rounds (about 50 minutes, 8 threads), with
7,750,153 um of wire (Metal2 1,659,896, Metal3 2,699,258, Metal4 1,320,177 and Metal5
2,070,820 um) and 608,465 vias; a first antenna round routed clean again and left 4 nets
over the antenna rule, and a second round was running when the session ended. There is no
extraction, ECO or picture of it.

Next
----

Read from B-14h, in the order of what they cost at its gate: the claim pick launched on a
late branch (``wait_valid`` 0.6 ns after ``read_op`` in the arrival table), bank 2's read
registers on leaf nets that run round the banks from buffers between banks 0 and 1 (a tap
of their own in their channel would keep them there), and the stage's two hours, most of
it in ``repair_design`` and in a hold repair that legalises and reroutes every round.

Not read yet: whether the clock stage and the ECO, which source ``flow/fastroute.tcl`` and
route incrementally, keep the clock nets on Metal4 and Metal5; B-14h did not reach them.
