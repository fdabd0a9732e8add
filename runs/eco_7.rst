Eco-7: tree 8 routed and repaired
=================================

Eco-7 is the ECO of route-8, tree 8's routed layout (``runs/route_8.rst``): ``make eco`` on
commit a2fa52c in tree 8's build folder, at 8 threads, with the ECO recipe of eco-5
(``flow/eco.tcl``; the electrical repair's pin grouping now comes from
``flow/pin_groups.tcl``, shared with the tree stage). The checks below are the flow's
extraction, the own clock and scan checks, a sign-off run of the electrical and clock groups,
and then the full sign-off run signoff-7. The hand-off views of eco-7 were not built.

The ECO
-------

``7_eco.log``::

   before the ECO: setup -0.298 ns, TNS -1.69 ns at slow; hold -0.259 ns
   electrical sizing: 11 cells sized up, 6 SRAM outputs buffered, 6 split buffers added, 6 pins still over, new nets unextracted
   [INFO RSZ-0094] Found 43 endpoints with setup violations.
   [INFO RSZ-0051] Resized 46 instances: 46 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 6 instances.
   [INFO RSZ-0046] Found 771 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 683 hold buffers.
   after the repair: setup 0.102 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 4552 nets to route again

Detailed routing converged (9,561, 1,927, 1,745, 19 and 0 violations), and one antenna
round (13 nets) routed clean again (433, 26, 15, 0).

The extraction
--------------

``flow/extract.tcl`` on the routed layout (``6_final_timing.txt`` of the eco variant)::

   slow: setup WNS 0.005 ns, TNS 0.00 ns; hold WNS 0.114 ns
   fast: setup WNS 2.529 ns, TNS 0.00 ns; hold WNS 0.065 ns
   endpoints failing: setup 0, hold 0
   pins over the limit: slew 0, capacitance 1

   place41645/X                            0.300    0.320   -0.020 (VIOLATED)

Setup and hold are met on the flow's extraction, with less setup margin than eco-5
(+0.029 ns). One pin is over its capacitance limit: ``place41645``, an ``sg13g2_buf_1``
driving four loads (``net41628``) at 0.320 pF against 0.300 pF, which the ECO's
electrical sizing had not listed, since it was under the limit before the net was routed
again.

Clock targets
-------------

``make clock-check`` (slow, ``6_final.spef`` of the eco variant): CLOCKS FAIL, 4 targets
missed::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          11563    2.485     1.972    3.511    1.539      3.511
   cfg_clk        193    2.326     2.097    2.669    0.572      2.669
   FAIL  clk      skew 1.539 ns, limit 0.600 ns
   FAIL  clk      insertion 3.511 ns, limit 3.000 ns
   FAIL  u_xbar.u_bank2.u_macro/A_CLK                 offset -0.577 ns, early branch window -1.000 to -0.600 ns
   FAIL  cfg_clk against clk at the crossing registers -0.169 ns, limit 0.100 ns

Against eco-5 (tree 5): skew 1.074 to 1.539 ns and insertion 3.201 to 3.511 ns, both
worse; the flow table's early branch now passes (0.588 to 0.889 ns ahead), bank 2 now
misses it by 0.023 ns, and the ``cfg_clk`` balance improves from -0.223 to -0.169 ns. The
tree stage had estimated tree 7's skew 0.185 ns above tree 5's (``runs/cts_7.rst``); routed,
the difference is 0.465 ns. Which registers are the latest was not read.

Scan
----

``make scan-check-final`` on eco-7's final database: SCAN PASS, all 16 chains shift (chain
15 on ``cfg_clk``, 193 registers).

Sign-off of the electrical and clock groups
-------------------------------------------

``signoff run signoff/usmac.toml --only electrical,clocks -j 8 --out
build/signoff/eco7-partial`` on eco-7 (SIGNOFF PARTIAL; the rows of ``signoff/pending`` as
they stood at a2fa52c, written for eco-5, are quoted after each miss and left out here)::

   OPEN  electrical   11 of 19 items passed, 402 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place41645/X 320.3 fF (at most 300)
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_split_1_0_1_1/X 10 (at most 8)
        (the same fanout pin at every corner and in both modes, the same capacitance pin in shift mode)
   OPEN  clocks       13 of 16 items passed, 686 s
        fail port_skew/func/slow_1p08V_125C/clk: 0.54352 ns (at most 0.5), u_builder3.spare_data[11]$_DFFE_PN0P_/CLK
             at 2.059, mean 2.602; 76 of 664 port registers over
        fail slew/func/typ_1p20V_25C: 164.48 ps (at most 150), u_builder2.free_queue[12][3]$_DFFE_PP_/CLK;
             9 of 11756 pins over (the shift mode gives the same)
   SIGNOFF PARTIAL usmac (not signed off): 0 passed; open: clocks, electrical

Against signoff-6 on eco-5: the fanout misses fall from 75 buffers at 16 to one at 10
(``clk_split_1_0_1_1``), and the register clock slew misses from 164 pins (worst 560 ps) to
9 (worst 164.5 ps). Two misses are new: the capacitance pin above, and the skew of the
``clk`` registers behind the ports, 0.544 ns against 0.5 ns, which signoff-6 passed. The
other checks were not run on eco-7.

Signoff-7
---------

``signoff run signoff/usmac.toml -j 6 --record`` on commit ee9362c, on eco-7 (record in
``runs/signoff.csv``; the electrical and clock misses are those above, word for word)::

   ERROR rebuilt      0 of 1 items passed, 0 s
        error run: rebuilt.built: there is no file build/handoff/usmac.lef
   OPEN  electrical   11 of 19 items passed, 2873 s
   PASS  slack        36 of 36 items passed, 2879 s
   OPEN  clocks       13 of 16 items passed, 3240 s
   PASS  ir           2 of 2 items passed, 3730 s
        drop/VSS 1.2941 % (at most 1.6), 15.5 mV at clkbuf_4_7__f_clk_split_1_1_0_0_0_1_net (1582.8, 944.61)
        drop/VDD 0.59017 % (at most 1.6), 7.08 mV at place36632 (2072.6, 503.192)
   figures: ... power_mw=135.75 period_ns=8.138 setup_slack_ns=0.00531 hold_slack_ns=0.064566 ...
   SIGNOFF FAIL usmac (not signed off): 27 passed; failed: rebuilt; open: clocks, electrical;
        not applicable: frozen, levels, faults, record

Every other check passed: lock, design, size, structure, equiv, antenna, placement, grid,
crossings, bench, lvs, coverage, parasitics, corners, drc, exceptions, constrained, sdc, rtl,
macros, power, routing, gatesim, mutants and goals. Setup (+0.005 ns) and hold (+0.065 ns)
equal the flow's extraction. The rebuilt check failed because no hand-off views of eco-7
were built before the run: the run was started by hand after ``make eco``, not by
``make signoff``, whose ``handoff-check`` builds them first, and the committed views are
eco-5's.

Outcome
-------

Tree 8 brings sign-off's fanout and clock slew misses down to a few pins, keeps setup and
hold met on the flow's extraction, and loses on the project's own skew and insertion
targets and on the port skew. It is the flow of the main line from this commit on, as the
base for closing those few pins. Eco-5 stays the last layout whose hand-off views were
built, and the views in ``handoff/`` stay eco-5's. Not done yet: ``make handoff-check`` and
``make handoff-copy`` on eco-7, and a sign-off run after them.
