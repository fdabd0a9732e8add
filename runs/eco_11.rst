=================
Eco-11 and fix-1
=================

Eco-11 is the ECO of eco-10 with SRAM outputs buffered within the electrical margin, and
fix-1 is a new stage after it that sizes up the last driver over a limit in the ECO's
extraction. Both ran in the main checkout on the route-8 rebuild of ``runs/eco_8.rst``
(build folder of the previous session, whose base stages' stamps matched), 8 threads.

Eco-11
------

Eco-10's one miss at sign-off was bank 7's ``A_DOUT[54]`` at 64.96 fF against 64 fF. The
ECO's margin pass read every pin against 87% of its own Liberty limit, but it parsed only
``pin`` groups, and the SRAM views give ``max_capacitance`` on the ``bus`` group
(``bus(A_DOUT)``), so all 787 SRAM output bits had no limit and were skipped. Its sizing also
kept a macro pin as it was. Commit 48d7fda parses ``bus`` groups too, lets each bit take the
limit of its bus, and sends an SRAM output over the margin to the buffer beside the macro's
pin edge that an output over the limit already got.

A dry run of the electrical pass alone on the route-8 rebuild (an OpenROAD session of the
ECO's first steps, outside the flow) read 0 pins without a limit (787 before) and 76 pins
over the margin (37 before), and buffered 39 SRAM outputs (6 before), ``A_DOUT[54]`` of bank
7 among them.

``make eco`` on 48d7fda (``7_eco.log``)::

   before the ECO: setup -0.298 ns, TNS -1.69 ns at slow; hold -0.259 ns
   electrical margins: 9 register clock pins over 0.175 ns at slow, 76 of 70458 pins (0 without a Liberty limit) over 87% of their capacitance limit; 23 cells sized up, 16 kept on the strongest cell
   electrical sizing: 11 cells sized up, 39 SRAM outputs buffered, 6 split buffers added, 6 pins still over, new nets unextracted
   port skew: 668 port registers, clk mean 2.590 ns; worst offset 0.536 ns and 76 over 0.5 ns before, 0.454 ns and 0 after; 4 cells sized, 18 kept
   after the repair: setup 0.102 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 80973 unchanged cells locked through detailed placement
   ECO: 1543 nets to route again          (eco-10: 1475)

The detailed route ended with no violation; antenna repair inserted 15 and then 2 diodes.
The flow's extraction (``6_final_timing.txt`` of the variant ``eco``)::

   slow: setup WNS 0.010 ns, TNS 0.00 ns; hold WNS 0.113 ns
   fast: setup WNS 2.567 ns, TNS 0.00 ns; hold WNS 0.059 ns
   pins over the limit: slew 0, capacitance 1
   u_xbar.u_bank0.read_data[32]$_DFF_P_/Q    0.300    0.317   -0.017 (VIOLATED)

``u_xbar.u_bank0.read_data[32]`` is an ``sg13g2_sdfrbpq_1`` whose net runs to an
``sg13g2_buf_16`` beside it and to one load about 490 um away. Cell, place and pins were the
same in eco-10 and eco-11 (read from both databases), and the ECO did not take its wire out;
its route changed in the detailed route around the new cells near bank 0, and eco-10 had
read it under the limit. A margin before the route cannot see such a change.

Fix-1
-----

``flow/eco_fix.tcl`` (commit cba8046, flow variant ``fix``, the layout that sign-off reads
from then on) reads the ECO's extraction at slow and fast, lists each pin over a
capacitance or slew limit, sizes its driver up within its own family, locks every other
cell through detailed placement and routes again only the nets of the resized cells
(``7_fix.log``)::

   before the fix: setup 0.010 ns at slow; hold 0.059 ns
   fix: u_xbar.u_bank0.read_data[32]$_DFF_P_/Q capacitance at slow: 0.30 0.32 -0.02
   fix: sized up u_xbar.u_bank0.read_data\[32\]$_DFF_P_ to sg13g2_sdfrbpq_2 for u_xbar.u_bank0.read_data[32]$_DFF_P_/Q
   fix: 1 pins over a limit, 1 cells sized up, 0 left
   fix: u_xbar.u_bank0.read_data\[32\]$_DFF_P_ moved by 41.58 um in legalisation
   fix: 6 nets to route again

The wider cell found no free site nearer than 41.6 um with every other cell locked. The
detailed route ended with no violation and no antenna violation. The extraction of the
variant ``fix``::

   slow: setup WNS 0.010 ns, TNS 0.00 ns; hold WNS 0.113 ns
   fast: setup WNS 2.567 ns, TNS 0.00 ns; hold WNS 0.059 ns
   endpoints failing: setup 0, hold 0
   pins over the limit: slew 0, capacitance 0

``make handoff-check`` and ``make handoff-copy`` on fix-1: ABSTRACT PASS (the abstract equal
to eco-10's), MODEL PASS at slow, typical and fast (410 ports within 0.010 ns of the block,
worst 0.0051 to 0.0054 ns); the three Liberty models are committed in 9d427a8.

The fix stage repeats the ECO's session set-up, its violator report and its lock and
reroute steps (``duplicates`` D1 and D2). Moving them into one file that both stages source
changes the ECO's stage hash and so reruns the ECO (about 70 minutes with its report and
extraction); it is left for the ECO's next change.

Signoff-10
----------

``make signoff`` on 9d427a8 (the stages up to date in this build folder, so the command
reran only the hand-off checks, sign-off and the own checks)::

   FAIL  electrical   19 of 20 items passed, 1835 s
        fail pending/*: nothing fails under the pending row usmac:electrical: remove the row
   SIGNOFF FAIL usmac (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

Every other check passed. The row was removed in 0258bd0.

Signoff-11
----------

``make signoff`` on 0258bd0 in the same build folder, 8 threads (``signoff run
signoff/usmac.toml -j 8 --record``, then ``make -k xcheck clock-check scan-check-final
handoff``)::

   PASS  electrical   19 of 19 items passed, 2278 s
   PASS  slack        36 of 36 items passed, 2286 s
   PASS  clocks       16 of 16 items passed, 2630 s
   PASS  ir           2 of 2 items passed, 3138 s
   PASS  drc          3 of 3 items passed, 3271 s
        note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   figures: ... power_mw=135.7 period_ns=8.138 setup_slack_ns=0.010534 hold_slack_ns=0.059491 timed_endpoints=52354 ...
   SIGNOFF PASS usmac: 30 passed; not applicable: frozen, levels, faults, record

Every check passed: lock, rebuilt, design, size, structure, equiv, crossings, antenna,
coverage (99.856% of lines, 99.323% of branches), placement, bench, grid, routing,
electrical, parasitics, slack, corners, lvs, exceptions, constrained, clocks, sdc, power,
rtl, gatesim, macros, mutants (27 of 30, 20 of 20 control), ir, drc and goals. Setup and hold
equal the flow's extraction within 1 ps. IR (``build/handoff/ir/report.txt``)::

   total      135.7 mW on the run test=workload, mode func, corner typ_1p20V_25C
   VSS  pass  1.2919 % (at most 1.6), 15.5 mV at clkbuf_4_7__f_clk_split_1_1_0_0_0_1_net (1582.8, 944.61)
   VDD  pass  0.58967 % (at most 1.6), 7.08 mV at place36632 (2072.6, 503.192)

The own checks in the same command: XCHECK PASS, SCAN PASS, the hand-off views with ABSTRACT
PASS and MODEL PASS; ``make clock-check`` fails on the specification's clock targets, so
``make signoff`` exits with an error::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          11563    2.478     1.961    3.544    1.584      3.544
   cfg_clk        193    2.323     2.095    2.665    0.570      2.665
   FAIL  clk      skew 1.584 ns, limit 0.600 ns
   FAIL  clk      insertion 3.544 ns, limit 3.000 ns
   FAIL  u_xbar.u_bank1.u_macro/A_CLK                 offset -0.555 ns, early branch window -1.000 to -0.600 ns
   FAIL  u_xbar.u_bank2.u_macro/A_CLK                 offset -0.575 ns, early branch window -1.000 to -0.600 ns
   FAIL  cfg_clk against clk at the crossing registers -0.175 ns, limit 0.100 ns

Bank 1 was inside its window on eco-9 (0.609 ns or more); on fix-1 it lands 0.555 ns ahead.
Which change of eco-11 moved it was not read.

The build folder was not empty: the base stages were those of the route-8 rebuild made
from an empty folder in the previous session from the same committed stage inputs, and the
ECO, the fix stage, the hand-off views and both sign-off runs were made in this one. A
``make signoff`` from an empty build folder at 0258bd0 was not run.

Release-1
---------

``signoff run signoff/usmac.toml --release -j 6 --out build/signoff/release`` on 0258bd0,
started while signoff-11 ran, on the same layout::

   PASS  drc          3 of 3 items passed, 3081 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS usmac: 31 passed; not applicable: frozen, levels, faults

Its record check compared against ``runs/signoff.csv`` as signoff-10 had written it, whose
figures equal signoff-11's.

Pictures
--------

``doc/usmac_layout.png`` is ``make doc-image`` on fix-1 at 0258bd0. ``fix_1_ir_VDD.png`` and
``fix_1_ir_VSS.png`` are ``ir/VDD.png`` and ``ir/VSS.png`` that ``make handoff`` drew in
signoff-11's ``make signoff`` from that run's drop files.

Worst setup path
----------------

Signoff-11, ``timing/func/slow_1p08V_125C/setup.rpt`` (clock tree and most of the 57 logic
cells left out)::

   Startpoint: u_builder0.timebase_sample[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_builder0.release_time[19]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
        2   36.9129    0.2426    0.3258    2.4406 ^ u_builder0.u_wait_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0408    0.0027    2.8635 ^ u_builder0.timebase_sample[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        2   28.6366    0.1320    0.4294    3.2930 ^ u_builder0.timebase_sample[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        2   17.7035    0.0392    0.0655    3.3585 v _103484_/Y (sg13g2_inv_8)
        1   14.9784    0.0740    0.2597   10.3597 ^ place35237/X (sg13g2_buf_2)
                       0.0740    0.0012   10.3609 ^ u_builder0.release_time[19]$_DFF_P_/D (sg13g2_sdfrbpq_1)
        2   36.9129    0.2426    0.2948   10.3461 ^ u_builder0.u_wait_gate.u_cell/GCLK (sg13g2_slgcp_1)
                       0.0400    0.0018   10.7218 ^ u_builder0.release_time[19]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2500   10.4718   clock uncertainty
                                 0.2324   10.7042   clock reconvergence pessimism
                                -0.3328   10.3714   library setup time
                                           0.0105   slack (MET)

The path runs inside builder 0, from a timebase sample register to a release-time register
through 57 cells, mostly two-input NANDs; it is not the die crossing of signoff-2. Which
arithmetic of the builder these cells make was not read.

The guard of the Liberty parse
------------------------------

The ECO stops when the slow Liberty files give no limit for ``sg13g2_buf_1/X`` or for the
512x64 SRAM's ``A_DOUT`` bus. ``runs/eco_11_guard_probe.tcl`` runs the parse and the guard
from the script's text in ``tclsh``, on the kit's SRAM view and on a copy with
``bus(A_DOUT)`` renamed to ``group(A_DOUT)``::

   RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib: A_DOUT limit 0.064
     guard: passed
   bad.lib: A_DOUT limit none
     guard: no capacitance limit of RM_IHPSG13_1P_512x64_c2_bm_bist/A_DOUT read from the slow Liberty files
