=======================
Eco-8, eco-9 and eco-10
=======================

Three ECO rounds on the same routed layout, the route-8 rebuild of this session, each with
electrical margins; eco-9 also mends the port register skew and moves two clock buffers,
and eco-10 is eco-9 with the unchanged cells locked through the ECO's detailed placement.
Eco-10 is the flow of the main line; eco-9 is the last layout with a full sign-off run.

Route-8 rebuilt
---------------

The build folder was empty at the start of the session, so ``make`` rebuilt synthesis to the
base extraction from commit d00a31b's flow inputs (the tree-stage files are the same at
every later commit, after the revert in 1a9b1ba), 8 threads. The base extraction read the
same figures as route-8 and its first rebuild (``runs/eco_7_rebuild.rst``)::

   slow: setup WNS -0.298 ns, TNS -1.69 ns; hold WNS -0.259 ns
   fast: setup WNS 2.530 ns, TNS 0.00 ns; hold WNS -0.108 ns

``runs/port_skew_probe.tcl`` on that database with its slow SPEF (slow views only): clk mean
2.597 ns over 11,563 registers; 668 port registers from -0.545 to +0.446 ns of that mean,
76 of them over 0.5 ns, all early and all in builder 3's gated branch
``u_builder3_u_clock_gate_u_cell_1_0_1`` (``spare_data``, ``burst_data``, ``spare_keep``,
``spare_valid``). Signoff-7 read 2.602 ns, ``u_builder3.spare_data[11]`` at 2.059 ns and 76
of 664 on eco-7, so sign-off takes the mean of every clk register, not of the port registers
(2.561 ns here).

The nine register clock pins over 150 ps at typical hang on two leaf ``sg13g2_buf_16`` of
the tree builder in builder 2's gated branch. The tree stage had given the far group of one
of them a local buffer 350 um to the west and left the leaf buffer 130 to 190 um south of
the registers that stayed on it.

What changed in the ECO
-----------------------

Both rounds (``flow/eco.tcl`` and ``flow/eco_electrical.tcl``):

- a clock buffer over the fanout limit of 8 gets a copy beside itself on its input net, by
  the tree stage's split under new names (eco-7's ``clk_split_1_0_1_1``, 10 loads, split
  five and five);
- the driver of a register clock pin over 0.175 ns of slew at slow is sized up within its
  family (sign-off's 150 ps at typical times about 1.25, less a margin);
- a driver over 87% of its own Liberty capacitance limit at slow is sized up, and one
  already the strongest of its family is listed, never split.

Eco-9 only (48aba46):

- a leaf clock buffer already the strongest of its family, with register clock pins over
  the slew margin, moves half way towards the centre of those pins;
- port registers more than 0.42 ns from the clk mean at slow: the clock buffers of their
  branch, leaf first and up to three levels, step down (early) or up (late) within their
  family while the summed excess over the target falls and the driven clock pins stay under
  the slew margin (``flow/eco_port_skew.tcl``).

Eco-8 ran in a clone at a2bc5c2 (31b59a8 with the two eco-9 commits reverted) on a copy of
the base build; eco-9 ran in the main checkout. Both started from the same database and
SPEF, 8 threads each, side by side.

ECO sessions
------------

Both::

   before the ECO: setup -0.298 ns, TNS -1.69 ns at slow; hold -0.259 ns
   ECO: 1 clock buffer copies for loads over a fanout of 8
   electrical margins: 9 register clock pins over 0.175 ns at slow, 37 of 70458 pins
     over 87% of their capacitance limit; 23 cells sized up, 16 kept on the strongest cell
   after the repair: setup 0.102 ns at slow, hold 0.100 ns, with new nets unextracted

The two drivers of the nine slow clock pins were kept (already ``sg13g2_buf_16``). Eco-9
then moved them::

   moved clkbuf_4_12__f_u_builder2_u_clock_gate_u_cell_1_0_1_net from (1497.1, 1285.2) to (1500.1, 1360.7) um, towards 6 slow pins
   moved clkbuf_4_13__f_u_builder2_u_clock_gate_u_cell_1_0_1_net from (1506.7, 1281.4) to (1507.3, 1369.4) um, towards 3 slow pins

and mended the port skew::

   port skew: 668 port registers, clk mean 2.590 ns; worst offset 0.536 ns and 76 over 0.5 ns before,
     0.454 ns and 0 after; 4 cells sized, 18 kept
     sized clkbuf_0_u_builder3_u_clock_gate_u_cell_1_0_1_net to sg13g2_buf_8
     sized clock_fanout_0 to sg13g2_buf_8
     sized clkbuf_4_6__f_u_builder3.g_stage_entry[7].entry_clk to sg13g2_buf_4
     sized u_builder3_u_clock_gate_u_cell_1_0_1 to sg13g2_buf_4

Eco-8 routed 4,248 nets again and eco-9 4,191; both detailed routes ended with no
violation.

Extraction (the flow's, at sign-off's corners)
----------------------------------------------

::

   eco-8  slow: setup WNS 0.013 ns, TNS 0.00 ns; hold WNS 0.112 ns
          fast: hold WNS 0.056 ns
          pins over the limit: slew 0, capacitance 3
            place41645/X 314 fF, place38181/X 304 fF (limit 300); u_link_mgr.u_link_ram.u_macro/A_DOUT[6] 67 fF (limit 64)
   eco-9  slow: setup WNS 0.012 ns, TNS 0.00 ns; hold WNS 0.117 ns
          fast: hold WNS 0.056 ns
          pins over the limit: slew 0, capacitance 1
            place41645/X 320 fF (limit 300)

Sign-off of the electrical and clock groups
-------------------------------------------

``signoff run signoff/usmac.toml --only electrical,clocks -j 8`` on each (SIGNOFF PARTIAL or
FAIL by design of ``--only``; the pending rows quoted after each miss are left out here)::

   eco-8  OPEN  electrical   17 of 19 items passed, 321 s
               fail capacitance/func and shift/slow_1p08V_125C: 3 pins over; worst place41645/X 314.4 fF, place38181/X 303.9 fF
          (the clocks group was stopped before it ended, once eco-9's results were in)
   eco-9  OPEN  electrical   17 of 19 items passed, 450 s
               fail capacitance/func and shift/slow_1p08V_125C: 1 pins over; worst place41645/X 320 fF (at most 300)
          FAIL  clocks       16 of 17 items passed, 737 s
               fail pending/*: nothing fails under the pending row usmac:clocks: remove the row

So on eco-9 the fanout, register clock slew and port skew items pass, and the clocks group
fails only because its pending row was still listed; the row was taken off in d554d3f.

Why place41645 stays over
-------------------------

``place41645`` is an ``sg13g2_buf_1`` driving four loads, three of them about 460 um to the
south. In the base extraction its net ``net41628`` had 0.163 units of 1.12 pF (182 fF) at
slow; detailed placement in the ECO shifted the cell 12.5 um (1678.1 to 1690.6 um), so the
net lost its wire and was routed again, at 0.276 units (309 fF) in eco-9's flow extraction
and 320 fF at sign-off. The margin pass reads the capacitance before that route, so it did
not list the pin. Eco-9 (48aba46) is kept as the main line; a round that locks the cells
the repair leaves unchanged through detailed placement, so that their nets keep their
routes, is the next attempt.

Signoff-9
---------

``signoff run signoff/usmac.toml -j 8 --record`` on d554d3f, on eco-9 with its hand-off
views (``make handoff-check`` and ``make handoff-copy`` first; the run was started by hand,
not by ``make signoff``, and the own checks below ran beside it)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   OPEN  electrical   17 of 19 items passed, 2701 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place41645/X 320 fF (at most 300)
        (the same pin in shift mode)
   PASS  slack        36 of 36 items passed, 2711 s
   PASS  clocks       16 of 16 items passed, 3027 s
   PASS  ir           2 of 2 items passed, 3514 s
        drop/VSS 1.2952 % (at most 1.6), 15.5 mV at clkbuf_4_4__f_clk_split_1_1_0_0_0_1_net (1578.48, 945.389)
        drop/VDD 0.59 % (at most 1.6), 7.08 mV at place36632 (2072.6, 503.192)
   figures: ... power_mw=135.7 period_ns=8.138 setup_slack_ns=0.012401 hold_slack_ns=0.05606 ...
   SIGNOFF OPEN usmac (not signed off): 29 passed; open: electrical; not applicable: frozen, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, crossings, placement,
bench, antenna, parasitics, corners, exceptions, sdc, coverage, power, grid, rtl, gatesim,
lvs, macros, drc, routing, mutants and goals. Setup and hold equal the flow's extraction.

Own checks on eco-9 (``make -k xcheck clock-check scan-check-final handoff``, beside the
sign-off run): XCHECK PASS; SCAN PASS; ``make clock-check`` CLOCKS FAIL on four own
targets::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          11563    2.478     1.961    3.533    1.573      3.533
   cfg_clk        193    2.327     2.097    2.673    0.576      2.673
   FAIL  clk      skew 1.573 ns, limit 0.600 ns
   FAIL  clk      insertion 3.533 ns, limit 3.000 ns
   FAIL  u_xbar.u_bank2.u_macro/A_CLK                 offset -0.572 ns, early branch window -1.000 to -0.600 ns
   FAIL  cfg_clk against clk at the crossing registers -0.172 ns, limit 0.100 ns

The ``handoff`` target of that command stopped, since it reads sign-off's report, which did
not exist yet; ``make handoff`` after signoff-9 then wrote every view and its manifest (ABSTRACT PASS; MODEL PASS at all three corners, 410 ports within 0.010 ns of the block). The IR maps of ``runs/eco_9_ir_VDD.png`` and ``runs/eco_9_ir_VSS.png`` are that run's ``ir/VDD.png`` and ``ir/VSS.png``, drawn by ``make handoff`` from signoff-9's drop files.

Eco-10
------

``make eco`` with the flow of 866ce0c (48aba46 with the cells that the repair leaves unchanged locked
through the ECO's detailed placement), in a clone with a copy of the same route-8 rebuild,
whose ECO scripts differ from 866ce0c only in comments, 8 threads::

   ECO: 80974 unchanged cells locked through detailed placement
   ECO: 1475 nets to route again          (eco-9: 4191)
   slow: setup WNS 0.010 ns, TNS 0.00 ns; hold WNS 0.112 ns
   fast: hold WNS 0.060 ns
   pins over the limit: slew 0, capacitance 0

The ECO session's own figures (fanout copy, margins, moves, port skew) equal eco-9's.
``make handoff-check`` and ``make handoff-copy`` in the clone gave ABSTRACT PASS and MODEL
PASS at three corners (committed in 6b94acc). ``signoff run --only electrical -j 6`` in the
clone, with those views::

   FAIL  electrical   17 of 19 items passed, 437 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_xbar.u_bank7.u_macro/A_DOUT[54] 64.96 fF (at most 64)
        (the same pin in shift mode; FAIL because the clone's pending list had no electrical row)

So the lock mends ``place41645``, and one SRAM output now lies 0.96 fF over its 64 fF, where
the flow's extraction read it under. The ECO buffers an SRAM output only when it is over the
limit before its route, and the margin pass keeps a macro pin as it is. A full sign-off run
of eco-10 (``signoff run -j 8 --record`` in the clone) was started and had not ended when this
record was committed; no figure of it is used.
