=========================================
Layout 15: a setup round at the route gate
=========================================

This round follows layout 14 (``runs/layout_14.rst``). The head's RTL (the continuation
mend, the link RAM gate's enable and the builder's release terms) still had no layout:
B-14h, the head's global-route stage on A-14g's tree stage, stopped at the route gate at
-0.418 ns against the floor of -0.350 ns. All runs here are on this machine, 8 threads for
flow stages and 4 for probes.

The gate's worst endpoints in B-14h
-----------------------------------

Probes on B-14h's stopped database (``5_1_grt_stopped.odb``), read with its global-route
parasitics, slow corner:

- Setup WNS -0.418 ns, TNS -5.17 ns. Eleven endpoints miss by more than 0.3 ns; all are
  ``u_flow_mgr.read_op`` bits but for ``append_held``. Next come the link RAM's ``A_MEN``
  (-0.25 ns) and a few endpoints between -0.20 and 0.
- The worst path, ``u_flow_mgr.wait_valid`` to ``read_op[24]``, carries 0.743 ns of wire
  delay on one net: ``net32175``, driven by ``place32192`` (``sg13g2_buf_16``) at
  (1250, 575) um below the link RAM, with its far loads at (1045 to 1107, 1236 to 1289) um
  beside the flow table. Slew at the far buffer's input is 1.409 ns against the stage's
  repair target of about 1.0 ns (the Liberty limit of 2.507 ns with a margin of 60%).
- The net's guides run 3,622 um for a half perimeter of 882 um: north over the flow
  table, east to x = 1,930 um, and down the east side of the link RAM, instead of the
  channel between the left bank column and the link RAM.
- On the tree-stage database with placement parasitics the same path meets (+0.40 ns
  through another start point; -0.10 ns worst over the design in that probe).

A global route of A-14g's tree-stage database as the stage does it (pin access, the
stage's layer adjustments and clock layers), with no repair, gave the same guides for
``net32175`` (3,622 um), so the detour comes from the first global route, not from a later
incremental route. 534 signal nets have guides more than 300 um longer than their half
perimeter. The same route with ``-critical_nets_percentage 10`` gave an identical result
(same slack, same detours), so that option was not taken.

The stage's setup repair makes no buffering moves (``flow/route_repair.tcl``), so such a
detour stays as wire delay. The stage's repairs had sized the driver up from
``sg13g2_buf_2`` to ``sg13g2_buf_16`` but added no repeater on this net.

Two probes on the stopped database, each followed by legalisation and an incremental
global route:

- ``repair_timing -setup -setup_margin 0`` with every move: 24 violating endpoints, 10
  buffers, 4 resized cells, 5 pin swaps in 12 s; setup +0.011 ns after the repair and
  +0.012 ns after the incremental route; hold unchanged at +0.030 ns; TNS 0.
- ``repair_design`` again with the stage's margins: stopped by hand after about four
  minutes, a third of the way through the nets (50 buffers by then), to free the cores for
  the runs below; not read further.

The change
----------

The route gate now runs a setup round at zero margin with every move before its hold
round (``flow/route_gate.tcl``, 1af2de0). The cells of either round are legalised and their
nets routed globally, and antennas are repaired once after both rounds (6d6447f, after
A-15a below). The gate's floor is unchanged.

Clock nets on the lower layers
------------------------------

Layout 14 held the clock nets to Metal4 and Metal5 in global routing (f665bab) and recorded
that every clock net's guides then lay on those layers. Counting each clock net's guide
runs over three GCells by layer, on the same global route of A-14g's tree stage (before
repair) and on the routed database of B-15m below, shows that this holds only above the
leaf buffers. The router applies the clock layer range to clock nets that drive no register
or macro, and routes the leaf nets like signal nets:

.. list-table::
   :header-rows: 1

   * - Clock nets
     - Nets
     - Metal2 (um)
     - Metal3 (um)
     - Metal4 (um)
     - Metal5 (um)
   * - leaf, global route
     - 2,682
     - 48,686
     - 80,827
     - 5,176
     - 3,369
   * - above the leaves, global route
     - 1,180
     - 0
     - 0
     - 80,193
     - 121,586
   * - leaf, B-15m routed
     - 2,682
     - 48,016
     - 81,000
     - 5,695
     - 3,477
   * - above the leaves, B-15m routed
     - 1,180
     - 144
     - 2,167
     - 80,222
     - 119,354

The longest leaf runs belong to leaves whose registers lie on both sides of a bank. The
leaf ``clknet_3_1__leaf_clk_split_0_0_0_0_0_1_0_net`` has 885 um of Metal2 and Metal3
guides: from its registers under bank 3 it runs west to the die's edge, up Metal2 at
x = 7 to 14 um past the bank, and back east to its registers in the channel above. The
bisection of ``flow/clock_tree.tcl`` cuts at the median whatever macro lies between; how
the tree builder then clusters a tap's registers into leaves was not read. Such leaves are
few: on A-14g's tree stage, 40 of 2,668 leaf nets have a pin box that overlaps an SRAM,
with 163 registers in all. The widest are two leaves of 2 registers each that span 480 um
across bank 1, and most of the 40 lie across the flow table or the link RAM, so the bulk
of the Metal2 and Metal3 leaf wire above is ordinary short routing. The comments in
``flow/clock_tree.tcl`` and ``flow/route_prepare.tcl`` still speak of every clock net. They
stay as they are until those stages change for another reason, because a changed comment
changes the stages' hashes and A-15a was built from them. The specification's Clock tree
section now says it as found here.

Runs
----

A-15a: ``make eco`` on 1af2de0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A-15a ran in a copy of the build folder of f665bab's stopped run, whose tree stage is
A-14g's. The tree stage ran again, because a comment in ``flow/clock_tree.tcl`` had changed
its hash, and wrote a database byte for byte equal to A-14g's (same MD5, 168 gate copies,
setup +0.01 ns and hold +0.03 ns). The global-route stage then followed B-14h exactly:
``repair_design`` 1,063 buffers on 773 nets, setup repair to -0.246 ns over 928 endpoints,
hold repair of 573 endpoints with 185 buffers. The gate's new setup round found 23
endpoints and read::

   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO GRT-0015] Inserted 1 diodes.
   route gate: setup 0.019 ns after the setup round
   route gate: hold -0.150 ns after the stage's repair and the setup round, worst path:
   [ERROR EST-0104] inconsistent parasitics state

The hold round's ``repair_timing`` stopped on the parasitics state after 2 h 9 min, and no
database was written. The setup round's reroute had repaired one antenna with a diode and
estimated the parasitics again, yet the estimator still held invalid nets when the next
repair began. In B-14h the stage's own antenna repair came before the gate's hold repair
without harm, so the cause inside the tool was not found. 6d6447f repairs antennas once,
after the last ``repair_timing``, as the gate did before this round, so that no repair
follows an antenna repair. The changed gate was run on B-14h's stopped database with its
hold round forced on (a hold margin of 0.1 ns): the setup round read +0.012 ns and the hold
repair ran without the error for over 600 rounds before it was stopped by hand. That
database had no antenna to repair, so the probe does not show the error's cause either.

B-15m: B-14h's stopped database taken through the later stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As a measurement outside the flow's rule, B-14h's stopped database (gate at -0.418 ns,
without the setup round) was copied in its trial build folder as the global-route stage's
result, with the tree stage's SDC, and ``make eco`` went on from there in a clone of
748bcf0, 8 threads. It shows what the stages after the gate make of the detour.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - TNS (ns)
     - Setup misses
     - Hold WNS, fast (ns)
     - Pins over slew, capacitance
   * - route gate (global-route parasitics)
     - -0.418
     - -5.17
     - 24
     - +0.030
     - \-
   * - detailed route, extracted
     - -0.540
     - -6.56
     - 26
     - -0.172
     - 15, 7
   * - clock stage (4 copies), extracted
     - -0.607
     - -8.01
     - 28
     - -0.185
     - 15, 7
   * - ECO, extracted
     - -0.445
     - -5.18
     - 32
     - +0.020
     - 0, 0
   * - fix stage, extracted
     - -0.445
     - -5.18
     - 32
     - +0.020
     - 0, 0

Detailed routing came to no violation and the antenna rounds left none. The ECO read
+0.073 ns of setup after its repair, with new nets unextracted, and -0.445 ns once routed and
extracted. Its worst path is still the claim pick through ``net32175``: ``place32192`` and
``place32191``, both ``sg13g2_buf_16``, with 1.063 ns from the first's output to the
second's, and no cell of the data path was changed. The ECO repairs by sizing and pin swaps
only, so it cannot take a detour out. Its clock step moved
``clkbuf_4_4__f_clk_split_1_1_0_1_0_0_0_net``, a leaf buffer of the branch that launches
``wait_valid``, 78 um towards five slow clock pins, and a moved cell's nets are timed
without wire in that session. The gap between the ECO's estimate and its extraction is
read in the next section.

``scripts/check_clocks.tcl`` on the fix stage's database and SPEF: clk skew 1.694 ns and
insertion 3.754 ns (limits 0.6 and 3.0 ns), ``cfg_clk`` skew 0.648 ns (0.6 ns), banks 3, 4
and 6 at -1.009, -1.068 and -1.003 ns against the early-branch window of -1.0 to -0.6 ns;
the other macros and the ``cfg_clk`` balance (-0.088 ns) pass. Six targets missed.

B-15m is not a layout of the flow: it skipped the gate, and no sign-off run was made on it,
since its setup misses by 0.445 ns.

B-15m's ECO gap
~~~~~~~~~~~~~~~

Two probes on B-15m's clock stage (``clock/6_final.odb`` with its own extraction, slow
corner), each in a session of its own at 4 threads:

- The claim pick path, ``u_flow_mgr.wait_valid`` to ``u_flow_mgr.read_op[24]``, reads
  -0.497 ns as loaded (``runs/layout_15_resize_probe.tcl``). The ECO stage's own timing
  report reads the same path at -0.445 ns on its extraction, through the same cells and
  nets.
- Resizing ``place32192`` (the driver of ``net32175``) to ``sg13g2_buf_8`` and back left
  the path at -0.497 ns, with 1.139 ns from its output to ``place32191``'s: a resized cell
  keeps its net's extracted wire in such a session.
- The ECO's setup repair alone (sizing and pin swaps, ``runs/layout_15_swap_probe.tcl``)
  took the worst slack from -0.607 ns to +0.011 ns with 10 resized cells and 18 pin swaps.
  Most of the step came from pin swaps: at iteration 10, -0.160 ns with 1 resized cell and
  8 swaps. The path after the repair reads ``_120619_`` (``sg13g2_nand2_2``, driven by
  ``wait_valid`` over 0.26 pF) at 0.243 ns, against 0.413 ns before. The number of drivers
  without parasitics stayed at 976 (unconnected outputs and the tree's dummy loads).

B-15m's ECO database has the swaps: ``wait_valid`` moved from pin A to pin B of
``_120619_``, and ``_120621_``, ``_121242_``, ``_121356_``, ``_121373_``, ``_121375_`` and
``_130225_`` have their inputs swapped too. Once routed and extracted, ``_120619_`` reads
0.439 ns. So a swap is timed on the extraction made before it, and the gain that it reads
does not come out once routed. That each net's extracted network still ends on the pin that
it left would explain it; the tool's code was not read. The
launch clock of ``wait_valid`` came 0.088 ns later after the ECO moved its leaf buffer.
The ECO's setup repair now resizes only (``-skip_pin_swap`` in ``flow/eco.tcl``, b5f9c5c),
so that its estimate stands on the extracted wires. That cannot mend a detour either; it
stops the ECO from reading a path as met that is not.

A-15b: ``make eco`` on 6d6447f
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A-15b ran in A-15a's build folder, whose tree stage it kept, and its global-route stage
repeated A-15a's to the gate (1,063 buffers in ``repair_design``, 928 setup endpoints
repaired to -0.246 ns, 573 hold endpoints with 185 buffers, 8 buffers in the setup round).
The stage took 1 h 59 min. The gate read::

   route gate: setup 0.019 ns after the setup round
   route gate: hold -0.150 ns after the stage's repair and the setup round, worst path:
   [INFO RSZ-0032] Inserted 19 hold buffers.
   [INFO GRT-0015] Inserted 1 diodes.
   route gate: clk registers 11577, mean 2.781 ns, earliest 2.273 ns, latest 4.233 ns, skew 1.960 ns
   route gate: cfg_clk registers 193, mean 2.550 ns, earliest 2.272 ns, latest 2.966 ns, skew 0.693 ns
   route gate: setup 0.019 ns, hold 0.030 ns, setup floor -0.350 ns

It is the first global-route stage of the head's RTL to pass the gate. Its detailed routing
was stopped at the end of the last round and started again from the stage's database in
this one (``make eco`` in the same build folder at 56b6805, whose stage hashes are
6d6447f's; the ECO ran at 5003026 and the fix stage at 94b02fd). The later stages ran as follows, each figure from the stage's own extraction
(``6_final_timing.txt``, slow setup and fast hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Notes
   * - detailed route, final
     - -0.056 (5 endpoints)
     - -0.174 (83)
     - 1 h 10 min with the antenna rounds; 0 router and 0 antenna violations
   * - clock stage
     - -0.120 (11)
     - -0.205 (63)
     - 4 clock buffer copies, 12 nets routed again
   * - ECO (b5f9c5c's sizing alone)
     - -0.166 (9)
     - -0.025 (1)
     - read -0.004 ns before its route; 6 resized, 541 hold buffers, 1,138 nets routed again
   * - fix stage (94b02fd)
     - -0.188 (8)
     - +0.073
     - no setup move found; 5 hold buffers; no pin over a limit

The worst path after the ECO and after the fix stage is the claim pick,
``u_flow_mgr.wait_valid`` to ``u_flow_mgr.read_op[27]``. The clock stage launched it at
3.428 ns on ``clkbuf_4_3__f_clk_split_1_1_0_1_0_0_0_net``; after the ECO it leaves at
3.530 ns, and the capture stays at 2.415 ns. The ECO's electrical pass had
moved two sibling leaves of that branch (``clkbuf_4_4__f...`` by 78 um and ``clkbuf_4_0__f...``
by 71 um) towards five slow clock pins each::

   electrical margins: 10 register clock pins over 0.175 ns at slow, ...
     moved clkbuf_4_4__f_clk_split_1_1_0_1_0_0_0_net from (1523.0, 1398.6) to (1527.9, 1320.7) um, towards 5 slow pins
     moved clkbuf_4_0__f_clk_split_1_1_0_1_0_0_0_net from (1465.9, 1398.6) to (1459.4, 1327.7) um, towards 5 slow pins

The moved leaves share their parent net with ``wait_valid``'s leaf, which did not move, so
the 0.10 ns most likely comes from the parent's longer wire; the session that moved them
timed them on the old wires. That is most of the 0.16 ns between the ECO's estimate and its
extraction. The leaf of ``wait_valid`` after the ECO was not read. B-15m's ECO moved
``clkbuf_4_4__f...`` the same way.

The fix stage now repairs setup and hold once more on the ECO's own extraction (4b4b6f1).
Sizing alone found no move: the path's slowest stages are cells at their largest size,
``_130229_`` (``sg13g2_nand2_2``, eight loads, 0.67 ns) and ``_120934_``
(``sg13g2_nand4_1``, 0.47 ns). With buffering allowed (165fd5e) the repair stopped::

   [WARNING RSZ-0075] makeBufferedNet failed for driver _130229_/Y
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_121373_/Y' and net '_045987_' at grid (1350000, 471600): found route to 1 pins, expected 2

With cloning and no buffering (94b02fd) it resized one cell and left -0.166 ns. Hold was
repaired with 5 buffers. The fix stage's own route then read -0.188 ns.

A-15b is the first routed, extracted layout of the head's RTL. It misses setup by 0.188 ns
on 8 endpoints on the flow's extraction, so it cannot be signed off. The steps of ``make
signoff`` at 94b02fd were run on it as signoff-12 for the rest of the figures (below).

E-15: the ECO without leaf moves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A copy of A-15b's build folder runs ``make eco`` on 94b02fd with the move of leaf clock
buffers taken out of ``flow/eco_electrical.tcl`` (``runs/layout_15_no_move.patch``). Only
the ECO and the fix stage run again. In the ECO the repair read the same -0.004 ns, and the
electrical pass moved no clock buffer. Once routed and extracted the ECO came out at
-0.047 ns on 4 endpoints (claim pick, ``read_op[27]``, launched at 3.426 ns), against
A-15b's -0.166 ns, with hold +0.073 ns at fast and no pin over a limit.

The fix stage found no move and changed no cell, yet its extraction read +0.128 ns. Its
database has 6 nets without wire (``net32022``, ``net32024``, ``_088560_`` and three more),
where the ECO's has none. Most likely the setup round's trial moves, undone, left those
nets without their wires; the stage routes again only the nets of changed cells, so it
skipped them, and the extraction timed them without wire. That +0.128 ns is false, and E-15's figure is the
ECO's -0.047 ns. A-15b's fix stage has no net without wire. Neither the move change nor a
mend of the fix stage is in the flow yet, and E-15 had no sign-off run.

signoff-12: A-15b
~~~~~~~~~~~~~~~~~

The steps of ``make signoff`` were run on A-15b at 94b02fd in its build folder, side by
side to save time: ``make handoff-check``, then ``signoff run signoff/usmac.toml -j 8
--record`` started while the models were still being built, then ``make -k xcheck
clock-check scan-check-final`` and ``make handoff``::

   SIGNOFF FAIL usmac (not signed off): 26 passed; failed: slack, clocks, electrical, rebuilt; not applicable: frozen, levels, faults, record
   FAIL  slack        35 of 36 items passed
           fail setup/func/slow_1p08V_125C: -0.18841 ns (at least 0), u_flow_mgr.wait_valid$_DFF_PN0_/Q to u_flow_mgr.read_op[27]$_SDFFCE_PP0P_/D; 8 of 24750 endpoints miss, by 1.108 ns in all
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/slow_1p08V_125C/clk: 0.74569 ns (at most 0.5), u_grant_sched.timebase_sample[29]$_DFF_P_/CLK at 3.368, mean 2.622; 3 of 663 port registers over
   FAIL  electrical   13 of 19 items passed
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_builder1.u_clock_gate.u_cell/GCLK 9 (at most 8)
   ERROR rebuilt      1 of 2 items passed
           error run: rebuilt.built: there is no file build/handoff/usmac_*.lib

The rebuilt check ran before the models existed. Built afterwards, the LEF is byte for byte
the committed one and the three models differ from Release 1.0's, as expected of a new
layout; they are not committed, because A-15b is not handed off.

.. list-table::
   :header-rows: 1

   * - Check
     - A-15b (signoff-12)
     - fix-1 (signoff-11)
   * - setup at slow
     - -0.188 ns (8 endpoints)
     - +0.0105 ns
   * - hold at fast
     - +0.073 ns
     - +0.0595 ns
   * - IR drop VDD, VSS
     - 0.63%, 1.28% at 143.9 mW
     - 0.59%, 1.29% at 135.7 mW
   * - register clock slew at typical
     - 127.5 ps
     - met
   * - port register skew
     - 0.746 ns at slow (3 registers over 0.5 ns)
     - met
   * - fanout
     - 1 clock gate output at 9
     - met
   * - DRC, LVS, antennas, equivalence, rtl, gate-level benches
     - pass
     - pass
   * - bench, coverage, mutants
     - 16 of 16; 99.86% lines, 99.178% branches; 27 of 30, 19 of 20 control
     - 16 of 16; 99.856%, 99.323%; 27 of 30, 20 of 20

The own checks: XCHECK PASS, SCAN PASS (16 chains), and ``make clock-check`` CLOCKS FAIL
with 4 targets missed (clk skew 1.661 ns and insertion 3.689 ns, ``cfg_clk`` skew 0.643 ns,
bank 3 at -1.027 ns against the early-branch window; the ``cfg_clk`` balance passes at
-0.042 ns). ``make handoff-check`` gave ABSTRACT PASS and MODEL PASS at all three corners,
and ``make handoff`` wrote both modes' SDC from A-15b's ports tables (register means, slow:
clk 2.5271 ns, ``cfg_clk`` 2.5193 ns). The written ``usmac_func.sdc`` loads without error
in a plain OpenSTA session (``sta``) on the hand-off netlist with ``usmac_corner`` at slow,
which has no sign-off helper.

The clock gate with nine loads and the port register at 0.746 ns are new against fix-1.
The clock stage's fanout copies take only drivers of ``sg13g2_buf_*`` cells
(``usmac_clock_fanout_split`` in ``flow/clock_local.tcl``), so a clock gate's output over the
limit is left as it is; which stage hung the ninth load was not read. The ECO's port-skew
pass on A-15b read::

   port skew: 667 port registers, clk mean 2.617 ns; worst offset 0.637 ns and 4 over 0.5 ns before, 0.637 ns and 4 after; 0 cells sized, 16 kept

so it found no clock cell left to size for those registers.

