Eco-5 and signoff-6: the ECO with the port budgets read after the parasitics
============================================================================

Eco-5 is ``make signoff`` on commit e27a066 in the build folder of eco-4
(``runs/eco_4.rst``). Its stages up to route-7's extraction were those of eco-3's rebuild
(``runs/eco_3.rst``), so the extraction of the base layout, the ECO, its extraction, the
hand-off views, the full sign-off run (signoff-6) and the own checks ran, at 8 threads. The
one change from eco-4's flow: the ECO and the extraction read the SDC again after the
parasitics (``usmac_read_sdc_after_parasitics`` in ``flow/corners.tcl``), so the port budgets
count from the register that sign-off also picks.

The ECO
-------

``7_eco.log``::

   before the ECO: setup -0.298 ns, TNS -1.18 ns at slow; hold -0.124 ns
   electrical sizing: 11 cells sized up, 3 SRAM outputs buffered, 8 split buffers added, 3 pins still over, new nets unextracted
   [INFO RSZ-0094] Found 50 endpoints with setup violations.
   [INFO RSZ-0051] Resized 13 instances: 13 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 4 instances.
   [INFO RSZ-0046] Found 729 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 346 hold buffers.
   after the repair: setup 0.088 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 3758 nets to route again

The ECO now sees the input port hold misses (-0.124 ns before the repair; eco-4 read
-0.128 ns elsewhere and none on the ports). Detailed routing converged (7,053, 1,564, 1,428,
9, 1, 1 and 0 violations), and two antenna rounds (30 diodes, then 1) were routed clean again.

The extraction
--------------

``flow/extract.tcl`` on the routed layout (``6_final_timing.txt`` of the eco variant)::

   slow: setup WNS 0.029 ns, TNS 0.00 ns; hold WNS 0.074 ns
   fast: setup WNS 2.482 ns, TNS 0.00 ns; hold WNS 0.054 ns
   endpoints failing: setup 0, hold 0
   pins over the limit: slew 0, capacitance 0

Signoff-6
---------

``signoff run signoff/usmac.toml -j 8 --record`` inside ``make signoff`` (layout eco, the
configuration's default; record in ``runs/signoff.csv``)::

   FAIL  rebuilt      1 of 4 items passed
        fail handoff/usmac_fast.lib: 744 entries differ from build/handoff/usmac_fast.lib
        (and the slow and typical models: the committed ones were route-7's before its ECO)
   OPEN  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 75 pins over; worst clkbuf_0_cfg_clk_split_0_net/X 16 (at most 8)
        (the same 75 at every corner in both modes)
   FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row usmac:slack: remove the row
   OPEN  clocks       14 of 16 items passed
        fail slew/func/typ_1p20V_25C: 560.48 ps (at most 150), u_builder3.cell_queue[3][14]$_DFFE_PP_/CLK;
        164 of 11756 pins over (the shift mode gives the same)
   figures: ... power_mw=131.68 period_ns=8.138 setup_slack_ns=0.029368 hold_slack_ns=0.053882 ...
   SIGNOFF FAIL usmac (not signed off): 26 passed; failed: slack, rebuilt; open: clocks, electrical

Every other check passed: lock, design, size, structure, equiv, crossings, bench, placement,
antenna, grid, parasitics, corners, coverage, exceptions, constrained, sdc, routing, power,
macros, gatesim, rtl, ir, lvs, mutants, drc and goals. Every setup and hold item is met:
+0.029 ns of setup at slow and +0.054 ns of hold at fast, the flow's figures to the
picosecond, so the flow and sign-off now agree on this layout. The slack check fails only
because its pending row had nothing left to excuse; the row is removed. The capacitance
miss of eco-4 (``place40662``) is gone. The rebuilt check failed because the committed
models were still route-7's; ``make handoff-copy`` then copied the models that the same run
built and checked.

The own checks of the same ``make signoff``:

- ``make xcheck``: XCHECK PASS.
- ``make clock-check`` (slow, ``6_final.spef``): CLOCKS FAIL, 4 targets missed::

     clock    registers     mean  earliest   latest     skew  insertion
     clk          11563    2.559     2.127    3.201    1.074      3.201
     cfg_clk        193    2.303     2.159    2.488    0.329      2.488
     FAIL  u_flow_mgr.u_flow_table.u_macro/A_CLK  offset -0.588 ns, early branch window -1.000 to -0.600 ns
     FAIL  cfg_clk against clk at the crossing registers -0.223 ns, limit 0.100 ns

  The banks and the link RAM land 0.695 to 0.921 ns ahead of the mean, the grant tables
  within -0.099 to +0.174 ns of it.
- ``make scan-check-final``: SCAN PASS, all 16 chains.
- ``make handoff``: ABSTRACT PASS (10 taps, each under a TopMetal2 strap, TopMetal2 free) and
  MODEL PASS for the three corners (410 ports within 0.010 ns of the block, worst
  0.0055 ns).

IR at the virus load, from the same run (``build/handoff/ir/report.txt``): 131.7 mW at
typical over the workload run's sustained window (37,707 to 171,040 ns, 30,515 cycles,
seed 1); VSS 1.25% (15.0 mV) at ``clkbuf_4_4__f_clk_split_1_1_0_0_0_1_net`` (1580.9,
945.4 um), VDD 0.59% (7.07 mV) at ``clkbuf_0_u_builder0.u_wait_gate.gated_clk`` (1733.5,
419.1 um), against 1.6%. The maps are ``runs/eco_5_ir_VDD.png`` and
``runs/eco_5_ir_VSS.png``, copies of ``build/handoff/ir/VDD.png`` and ``VSS.png`` that
``make handoff`` drew.

What stays open on eco-5: the 75 tree-builder roots at a fanout of 16, the 164 register
clock pins over 150 ps of slew at typical, and the project's clock targets (skew, insertion,
the flow table's early branch, the ``cfg_clk`` balance). All four come from the tree stage;
tree 6 (``runs/cts_6.rst``) tried to mend them there and stopped at the global-route gate.
