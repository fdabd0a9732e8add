====
Runs
====

One row for each run that decided something. The flow's own WNS and sign-off's WNS of
the same layout stand side by side where both exist. Figures are at slow_1p08V_125C with the
project's derates and uncertainty unless a column says otherwise. Hold is at
fast_1p32V_m40C. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Flow WNS (ns)
     - Sign-off WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - GRT overflow
     - DRC
     - Area
     - Record
   * - synth-d16
     - working tree before 9453bce
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 54,766 logic cells, 3.19 mm2 with macros
     - synth_d16.rst
   * - place-1
     - 39e48e4
     - global and detailed placement
     - -0.619
     - \-
     - -21.8
     - -0.27
     - 639 (earlier placement)
     - \-
     - 49,454 logic cells, die 3018.2 x 1886.4 um, 53.1% utilisation
     - place_1.rst
   * - bench-1
     - 97ca3d3 (RTL), 39e27e1 (bench)
     - bench, coverage, mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bench_mutants.rst
   * - place-2
     - b856618
     - global and detailed placement
     - +0.028
     - \-
     - 0.00
     - -0.61 (at slow, grant table inputs, before delay cells)
     - 451 (run C)
     - \-
     - 50,669 logic cells, die 3026.4 x 1891.5 um, 53% utilisation
     - place_2.rst
   * - cts-1
     - d632684
     - clock tree and repair
     - -0.383
     - \-
     - -1.3 (14 endpoints)
     - +0.03
     - \-
     - \-
     - 975 hold buffers; insertion 3.82 ns, skew 0.636 ns
     - cts_1.rst
   * - scan-1
     - d632684
     - scan shift simulation of the placed netlist
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - 16 chains, 10,582 scan flops
     - scan_1.rst
   * - cts-2
     - db0c569
     - clock tree and repair
     - -0.01 (flow); -0.40 in a separate session, not explained
     - \-
     - \-
     - +0.03
     - \-
     - \-
     - 598 hold buffers; insertion 4.03 ns, skew 0.951 ns
     - cts_2.rst
   * - place-3
     - db0c569
     - global and detailed placement
     - -2.348 (scan_en and test_mode fanout)
     - \-
     - -676.9
     - -0.64
     - \-
     - \-
     - taken back in the next commit
     - cts_2.rst
   * - cts-3
     - placement of 7c13f52, flow of c078715 without the tie and flow-table changes
     - clock tree and repair
     - -0.115
     - \-
     - -0.1 (1 endpoint)
     - +0.03
     - 2,500 on the global placement (30 iterations)
     - \-
     - 722 hold buffers; insertion 4.01 ns, skew 0.886 ns (0.628 ns with the gate balance)
     - cts_3.rst
   * - grt-4
     - placement of 7c13f52 with the tie cells moved
     - global route, 5 iterations
     - \-
     - \-
     - \-
     - \-
     - 1,374 (1,132 over the flow table)
     - \-
     - \-
     - cts_3.rst
   * - route-1
     - c078715 (RTL of af55f54)
     - GDS
     - -0.794 (final report extraction)
     - -1.323 (signoff-1)
     - -14.5
     - -0.163 (slow)
     - 0
     - 0 router violations
     - 56% utilisation, 5.72 m of wire
     - route_1.rst
   * - signoff-1
     - b3bdf04 (layout of route-1)
     - full sign-off run
     - -1.323
     - \-
     - -85.0
     - -0.160
     - \-
     - seven of nine decks clean, two still running after 140 minutes
     - 120.7 mW at the workload; IR 0.60% VDD, 1.34% VSS
     - signoff_1.rst
   * - eco-1
     - 0b09717
     - GDS of the ECO
     - -0.318 (final report extraction)
     - -0.677 (signoff-2)
     - -3.56
     - +0.021
     - \-
     - 0 router violations; antenna violations 9, then 1, then none
     - 13 macro clock buffers, 36 repair buffers, 252 hold buffers
     - eco_1.rst
   * - signoff-2
     - 0b09717 (layout of eco-1, bench of f378ff3)
     - sign-off run without DRC, and DRC apart
     - -0.677
     - \-
     - -45.6
     - +0.019
     - \-
     - not finished in the session
     - 120.7 mW at the workload; IR 0.596% VDD, 1.337% VSS
     - signoff_2.rst
   * - eco-2 trial
     - scratch copy of the ECO script of 0b09717, margins 0.4 ns and 20%
     - routed database, no GDS
     - -0.094 (final report extraction)
     - \-
     - -0.30
     - +0.039
     - \-
     - 0 router violations; antenna violations 31, then 1, then none
     - 112 repair buffers, 645 cells upsized, 13 hold buffers
     - eco_2_trial.rst
   * - drc-1
     - 0247404 (configuration), layout of eco-1
     - DRC of the eco-1 GDS, main rules
     - \-
     - \-
     - \-
     - \-
     - \-
     - no marker in the front-end, back-end and well decks (49 minutes)
     - \-
     - drc_1.rst
   * - rtl-2
     - f246cd4 (rtl check), dcdfbb4 (placement)
     - synthesis, trial placement, function checks
     - +0.097 (placement)
     - \-
     - 0.00
     - \-
     - \-
     - \-
     - 51,641 logic cells, 10,770 registers; rtl check of the synthesised netlist proves every register and macro input
     - rtl_2.rst
   * - pdn-1
     - working tree of 2315536 on route-1's tree database
     - grid rebuilt, global route, IR estimate
     - \-
     - \-
     - \-
     - \-
     - 0 on both grids
     - \-
     - IR estimate 31.6 mV VDD, 39.6 mV VSS at 262 mW (35.3 and 49.1 before)
     - pdn_1.rst
   * - cts-4
     - working tree of dc966e9 on route-1's placement
     - clock tree and global route
     - +0.003 at global route after repair
     - \-
     - \-
     - \-
     - 0
     - \-
     - insertion 2.493 ns, register skew 1.195 ns at global route
     - cts_4.rst
   * - route-2
     - 559c364 to 8519e41
     - global route, stopped
     - \-
     - \-
     - \-
     - \-
     - not cleared after 59 rounds (cfg_clk trunk over the link RAM)
     - \-
     - die grew to 3044.62 x 1902.89 um, off the frozen outline
     - route_2.rst
   * - route-3
     - e4f6976 (RTL of 559c364)
     - global route failed
     - \-
     - \-
     - \-
     - \-
     - 458 (GRT-0116)
     - \-
     - clock tree: insertion 2.729 ns, skew 0.864 ns (flow estimate)
     - route_3.rst
   * - route-3b
     - 4439cde
     - global route, stopped
     - \-
     - \-
     - \-
     - \-
     - 138 GCells at round 20, 405 at round 30
     - \-
     - wide rule off the clock trunks
     - route_3.rst
   * - route-4
     - 97fd029
     - global route failed
     - \-
     - \-
     - \-
     - \-
     - 209 in 61 GCells at the link RAM's top corners after 50 rounds (GRT-0116)
     - \-
     - Metal2 and Metal3 adjustments 0.5 and 0.4
     - route_3.rst
   * - route-5
     - 8ef0f89 (fp-2 on a working tree of the same content)
     - global route, stopped by the route gate
     - +0.052 at global route
     - \-
     - \-
     - -0.235 at global route
     - 0 after 8 extra rounds
     - \-
     - clock tree: insertion 2.501 ns, skew 0.658 ns (flow estimate)
     - route_5.rst
   * - eco-2
     - fc5c737 on a working tree, on the route-1 layout (old RTL)
     - ECO to GDS, sign-off of slack, electrical and clocks
     - -0.155 (sign-off's extraction, scan held at 0)
     - -0.155
     - -0.80 (15 endpoints)
     - -0.146 (slow, bank 6 address)
     - \-
     - not run
     - 24 pins over slew, 31 over capacitance; 158 minutes at 4 threads
     - eco_2.rst
   * - cts-5
     - tree stage on route-6's placement, scripts in runs/cts_5_flow.patch
     - clock tree and repair
     - +0.003 at the tree stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - 157 hold buffers; skew 0.568 ns, insertion 2.485 ns (flow estimate); 0.739 and 2.975 ns with the platform's clock RC
     - cts_5.rst
   * - route-6
     - cc89536 (RTL of 559c364), 8 threads
     - GDS
     - -1.655 (sign-off's extraction method, scan held at 0)
     - -1.655 (signoff-base)
     - -36.3 (88 endpoints)
     - -0.275 (slow)
     - 0 after 8 extra rounds
     - no marker (main rules)
     - 5.96 m of wire; detailed route 32 minutes and two antenna rounds of 10
     - route_6.rst
   * - route-6 eco
     - e789f62, on route-6
     - first ECO round to GDS
     - -1.333 (scan held at 0)
     - \-
     - -30.1 (68 endpoints)
     - +0.008 (slow)
     - \-
     - \-
     - 35 pins over slew, 20 over capacitance
     - route_6.rst
   * - route-6 eco2
     - e789f62, on route-6 eco
     - sizing-only second ECO round to GDS
     - -1.520 (scan held at 0)
     - -1.520 (signoff-3)
     - -27.6 (47 endpoints, sign-off)
     - -0.031 (slow, 3 endpoints)
     - \-
     - no marker (main rules)
     - 0 pins over slew, 14 over capacitance; IR 1.16% VSS at 127.3 mW
     - route_6.rst
   * - route-6 eco3
     - eb1180c, on route-6 eco2
     - sizing-only third ECO round without repair_design, to GDS
     - +0.024 (scan held at 0)
     - +0.024 (signoff-4)
     - 0.00
     - -0.054 (slow, 1 endpoint)
     - \-
     - no marker (main rules)
     - 0 pins over slew, 14 over capacitance; IR 1.16% VSS at 127.3 mW
     - route_6.rst
   * - rc-1
     - f2c6e76, on route-6's databases
     - global route of route-6 again outside the flow, per-net comparison with the extraction
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - long nets 1.3 to 1.5 times their global-route capacitance; Metal5 fitted at 0.218 fF/um against the platform's 0.086
     - rc_1.rst
   * - route-7
     - 7563a75 (flow), RTL of 2f8dc3b
     - detailed route and extraction (layout base); the gate passed at the fourth try
     - -0.298 (gate -0.294)
     - -0.298 (signoff-5)
     - -1.18 (22 endpoints, flow)
     - -0.120 (84 endpoints)
     - 0, after 15 extra rounds
     - no marker (main rules)
     - 13 pins over slew, 8 over capacitance; 75 clock buffers at fanout 16; IR 1.25% VSS at 131.5 mW
     - route_7.rst
   * - route-7 eco
     - 7563a75, on route-7
     - ECO repair read +0.088 setup and +0.100 hold before routing; detailed route had not converged (114 violations in round 34)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - route_7.rst
   * - eco-3
     - 1bef7ba, ``make signoff`` from an empty folder
     - route-7 rebuilt to the same figures; ECO with clock splits, 239 local clock buffers and chain removal; stopped in sign-off
     - -0.804 (ECO's own estimate +0.098)
     - \-
     - -8.04 (56 endpoints)
     - -0.679 at fast, -0.641 at slow (655 endpoints)
     - \-
     - \-
     - 34 pins over slew, 14 over capacitance; clk skew 2.033 ns, insertion 4.223 ns
     - eco_3.rst
   * - eco-4
     - e841d91, on route-7 (eco-3's build folder)
     - ECO by sizing, electrical repair and hold buffers; routed clean and extracted; ``signoff run --only slack,electrical,clocks``
     - +0.020 (+0.029 in func; ECO's own estimate +0.088)
     - +0.029 (slack, electrical and clocks only)
     - 0.00
     - +0.054 at fast, +0.074 at slow
     - \-
     - \-
     - no pin over slew, 1 over capacitance (flow); clk skew 1.078 ns, insertion 3.204 ns
     - eco_4.rst
   * - eco-5 (signoff-6)
     - e27a066, ``make signoff`` on route-7 (eco-4's build folder)
     - ECO with the SDC read after the parasitics, extraction, full sign-off run, own checks and hand-off
     - +0.029 (ECO's own estimate +0.088)
     - +0.029 (signoff-6, SIGNOFF FAIL: 26 passed)
     - 0.00
     - +0.054 at fast (sign-off +0.054)
     - \-
     - no marker (main rules)
     - no pin over slew or capacitance; 75 clock buffers at fanout 16; 164 register clock pins over 150 ps at typical; clk skew 1.074 ns, insertion 3.201 ns; IR 1.25% VSS at 131.7 mW
     - eco_5.rst
   * - cts-6
     - e27a066 with runs/cts_6_flow.patch, route-7's placement
     - tree stage and global route; stopped at the route gate
     - -0.569 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - 171 local clock buffers, 8 fanout copies, 173 tap balance cells; skew 1.116 ns, insertion 3.712 ns (flow estimate, Metal2 and Metal3 clock wires)
     - cts_6.rst
   * - eco-6
     - e27a066 with runs/eco_6_flow.patch, on route-7
     - ECO with copies of the tree builder's roots, to GDS and extraction; stopped before sign-off
     - -0.033 (11 endpoints; ECO's own estimate +0.052)
     - \-
     - -0.18
     - +0.023 at fast
     - \-
     - \-
     - fanout copies of 75 roots; 1 pin over slew (flow table A_ADDR[2]), 1 over capacitance (place40662)
     - eco_6.rst
   * - cts-7
     - bb2c9e9 with runs/cts_7_flow.patch, route-7's placement
     - tree stage and global route; stopped at the route gate
     - -0.460 at the route gate
     - \-
     - \-
     - +0.027 at the route gate
     - 0
     - \-
     - tree 5 with 217 local clock buffers and 75 fanout copies; skew 0.678 ns, insertion 2.498 ns (flow estimate)
     - cts_7.rst
   * - route-8 probe and tries
     - 1fd6445 flow, tree 7's ``4_cts.odb``, with runs/route_8_probe.tcl or a variant of the stage's repair
     - global route with reports inside the repair; try A stopped by hand, A on tree 5 crashed, try B reached the gate
     - tree 7 as it was: -0.012 after the repair, -0.460 at the gate; A: -0.433 after its sizing; B: -0.272 at the gate
     - \-
     - \-
     - B: +0.025 at the route gate
     - 0
     - \-
     - chains of up to 21 rebuffer cells from the repair's buffering moves (67 chained cells with the tree stage's chain of 23); B adds none
     - route_8.rst
   * - cts-9
     - a2fa52c with the tree stage's repair given -skip_buffering, tree 7's placement
     - tree stage and global route, gate floor lowered
     - -0.316 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - no rebuffer cell after the tree stage; not taken
     - route_8.rst
   * - route-8 (tree 8)
     - a2fa52c, ``make eco`` from try B's stage database (the same netlist, places and guides as a2fa52c's own stage)
     - detailed route and extraction
     - -0.298 (17 endpoints; route gate -0.272)
     - \-
     - -1.69
     - -0.108 at fast
     - 0
     - \-
     - 17 pins over slew, 17 over capacitance before the ECO
     - route_8.rst
   * - eco-7
     - a2fa52c, ``make eco`` on route-8
     - ECO and extraction; own clock and scan checks; full sign-off run signoff-7 (ee9362c), no hand-off views
     - +0.005 (ECO's own estimate +0.102)
     - +0.005 (signoff-7, SIGNOFF FAIL: 27 passed; rebuilt failed, electrical and clocks open)
     - 0.00
     - +0.065 at fast
     - \-
     - \-
     - 1 fanout pin at 10, 1 capacitance pin at 320 fF, 9 register clock pins over 150 ps at typical (worst 164.5 ps), port skew 0.544 ns; clk skew 1.539 ns, insertion 3.511 ns; IR 1.29% VSS at 135.8 mW
     - eco_7.rst
   * - eco-7 rebuilt
     - f5985b5 (a2fa52c's flow inputs), ``make eco`` from an empty build folder on a new machine
     - every stage from synthesis to the ECO's extraction; hand-off views built and the timing models committed (c8071cf)
     - base -0.298, eco +0.005 (the same as route-8 and eco-7)
     - +0.005 (signoff-8, make signoff on c8071cf: SIGNOFF OPEN, 28 passed; clocks and electrical open; make exited 1 on clock-check)
     - 0.00
     - +0.065 at fast
     - \-
     - \-
     - the same 1 capacitance pin; the 9 register clock pins over at typical read 0.193 to 0.207 ns at slow (runs/clock_slew_probe.tcl)
     - eco_7_rebuild.rst
   * - route-9 (tree 8 with a fanout guard on the branch balance)
     - dae4dae (reverted in 1a9b1ba), ``make`` of the base extraction from the placement of this session's route-8 rebuild
     - global route; stopped at the route gate
     - -0.745 at the route gate (route-8 rebuilt: -0.272)
     - \-
     - \-
     - +0.031 at the route gate
     - 0
     - \-
     - no clock net over 8 loads at the tree stage; not taken
     - route_9.rst
   * - eco-8
     - a2bc5c2 (31b59a8 without the eco-9 commits), ``make eco`` on route-8 rebuilt from an empty build folder (d00a31b's flow to the base extraction: -0.298)
     - ECO and extraction; sign-off of electrical (clocks stopped)
     - +0.013
     - \-
     - 0.00
     - +0.056 at fast
     - \-
     - \-
     - fanout met; 3 capacitance pins (place41645 314 fF, place38181 304 fF, a link RAM output 67 fF against 64)
     - eco_8.rst
   * - eco-9
     - 48aba46, ``make eco`` on the same route-8 rebuild
     - ECO and extraction; sign-off of electrical and clocks; full sign-off run signoff-9 (d554d3f)
     - +0.012
     - +0.012 (signoff-9 on d554d3f: SIGNOFF OPEN, 29 passed; electrical open on place41645 at 320 fF; clocks pass)
     - 0.00
     - +0.056 at fast
     - \-
     - \-
     - fanout, register clock slew and port skew met; 1 capacitance pin (place41645, 320 fF); clk skew 1.573 ns, insertion 3.533 ns
     - eco_8.rst
   * - eco-10
     - 866ce0c (48aba46 with the lock of unchanged cells), ``make eco`` in a clone on the same route-8 rebuild
     - ECO and extraction; hand-off checks; sign-off of electrical (full sign-off run not ended)
     - +0.010
     - \-
     - 0.00
     - +0.060 at fast
     - \-
     - \-
     - 1 SRAM output over capacitance at sign-off (bank 7 A_DOUT[54], 64.96 fF against 64); the flow's extraction read none
     - eco_8.rst
   * - eco-11
     - 48d7fda (SRAM outputs buffered within the margin), ``make eco`` on the route-8 rebuild
     - ECO and extraction
     - +0.010
     - \-
     - 0.00
     - +0.059 at fast
     - \-
     - \-
     - 1 pin over capacitance in the flow's extraction (``u_xbar.u_bank0.read_data[32]``, 317 fF against 300)
     - eco_11.rst
   * - fix-1
     - cba8046 (fix stage after the ECO), ``make eco``; views 9d427a8
     - fix stage and extraction; hand-off checks
     - +0.010
     - +0.0105 (signoff-10, signoff-11)
     - 0.00
     - +0.0595 at fast (sign-off)
     - \-
     - clean
     - no pin over a limit; SIGNOFF FAIL on 9d427a8 (signoff-10) only because the ``usmac:electrical`` row had nothing under it; SIGNOFF PASS on 0258bd0 (signoff-11)
     - eco_11.rst
   * - release-1
     - 0258bd0, ``signoff run signoff/usmac.toml --release -j 6`` on fix-1
     - release bars
     - \-
     - +0.0105
     - 0.00
     - +0.0595 at fast
     - \-
     - clean (main rules; the kit's extra rules left out at a release of over 10,000 cells)
     - SIGNOFF PASS, 31 passed; record 21 of 21 items passed against runs/signoff.csv as signoff-10 wrote it
     - eco_11.rst
   * - tree A (clock 1)
     - 888e378 flow, route-8 placement, its own build folder
     - tree stage, global route, detailed route and extraction; ECO tried (runs/clock_1.rst)
     - -0.211 (route gate -0.200)
     - \-
     - -0.74
     - -0.065 at fast, -0.320 at slow
     - 0
     - \-
     - 174 gate copies; clk skew 1.241 ns, insertion 3.191 ns routed (route-8: 1.573, 3.539); cfg_clk balance +0.055 ns; banks 1 to 6 outside the early window
     - clock_1.rst
   * - tree B (clock 1)
     - tree A with runs/clock_1_tree_b.patch
     - tree stage only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - taps of 256; mean and latest later than tree A at the tree stage, banks 0.96 to 1.25 ns early; not routed
     - clock_1.rst
   * - tree C (clock 1)
     - tree A with runs/clock_1_tree_c.patch
     - tree stage, global route, detailed route and extraction
     - -0.112 (route gate -0.188)
     - \-
     - -0.34
     - -0.089 at fast
     - 0
     - \-
     - 102 pair copies, non-leaf clock nets on Metal4 and Metal5; clk skew 1.406 ns, insertion 3.522 ns routed; not taken
     - clock_1.rst
   * - tree A ECO (clock 1)
     - fd6b51b flow (the clock skew pass), make eco on tree A in its own build folder
     - ECO, fix stage and extraction
     - -0.088
     - \-
     - -0.29
     - -0.219 at fast, -0.301 at slow
     - \-
     - \-
     - clk skew 1.095 ns, insertion 2.928 ns; cfg_clk +0.118 ns; after the fix stage 9 pins over slew (8 left by it); not taken to sign-off
     - clock_1.rst
   * - clock 2 trial 1
     - 225eecb flow (clock stage: skew pass, then fanout copies), on tree A's route in its own build folder
     - clock stage and extraction; ECO stopped
     - -0.315
     - \-
     - -2.23
     - -0.496 at slow
     - \-
     - \-
     - clk skew 1.235 ns, insertion 3.051 ns; cfg_clk balance +0.202 ns; 239 moves, 6 delay cells, 7 copies
     - clock_2.rst
   * - clock 2 trial 2
     - 71e3691 flow (clock stage: fanout copies only), make eco on tree A's route in its own build folder
     - clock stage, ECO, fix stage and extraction
     - -0.032 (clock stage -0.162)
     - \-
     - -0.04
     - +0.081 at fast, +0.118 at slow
     - \-
     - \-
     - the head's flow; clk skew 1.446 ns, insertion 3.257 ns after the fix stage (clock stage 1.418, 3.234); cfg_clk +0.176 ns; 738 hold buffers; 1 pin over slew; not taken to sign-off
     - clock_2.rst
   * - clock 2 trial 3
     - runs/clock_2_skew_trial.tcl as variant skew on trial 2's clock stage, then flow/eco.tcl of 71e3691 as variant eco3
     - skew pass, ECO and extraction
     - -0.075 (before the ECO -0.184)
     - \-
     - -0.15
     - +0.088 at fast, +0.104 at slow
     - \-
     - \-
     - clk skew 1.297 ns, insertion 3.108 ns after the ECO (1.293, 3.109 before); 30 moves; 678 hold buffers; no fix stage
     - clock_2.rst
   * - clock 2 trial 4
     - runs/clock_2_skew_trial.tcl with TRIAL_EARLY_GROUPS=1 as variant skew4 on trial 2's clock stage
     - skew pass and extraction; its ECO started at the end of the round
     - -0.136
     - \-
     - -0.63
     - -0.137 at fast, -0.234 at slow
     - \-
     - \-
     - clk skew 1.105 ns, insertion 3.109 ns; cfg_clk balance +0.047 ns (passes); banks 3 to 6 outside the early window; 3 group delays
     - clock_2.rst
   * - clock 2 trial 4 ECO
     - flow/eco.tcl of 71e3691 as variant eco4 on trial 4's layout
     - ECO and extraction; no fix stage
     - +0.028
     - \-
     - 0.00
     - +0.086 at fast, +0.104 at slow
     - \-
     - \-
     - clk skew 1.101 ns, insertion 3.102 ns; cfg_clk +0.053 ns (passes); banks 2 to 6 outside the early window; 477 hold buffers; 1 pin over slew (flow table A_ADDR[3]); 2 port registers over 0.5 ns
     - clock_2.rst
   * - X (Release 1.0 rebuilt)
     - 0258bd0, ``make grt`` from an empty build folder
     - global route and gate
     - -0.272 at the route gate
     - \-
     - \-
     - +0.025 at the route gate
     - 0
     - \-
     - stage database sha1 120826e5, route-8's; 112,918 synthesised cells
     - layout_12.rst
   * - layout-12 B1
     - 843d6ff RTL, Release 1.0's flow
     - stopped at the route gate
     - -1.046 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - two-pin nets routed four to five times their placement length; 114,338 synthesised cells
     - layout_12.rst
   * - layout-12 A1
     - 843d6ff, the head's flow
     - stopped at the route gate
     - -2.988 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - hold -0.503 after the stage's repair
     - layout_12.rst
   * - layout-12 B2
     - 74c3be6 RTL, Release 1.0's flow
     - stopped at the route gate
     - -1.124 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - rebuffer chain of the tree stage's repair on builder 0's release compare; 113,538 synthesised cells
     - layout_12.rst
   * - layout-12 B3
     - e1fa909 (tree stage repair without buffering), Release 1.0's flow
     - stopped at the route gate
     - -1.229 at the route gate
     - \-
     - \-
     - +0.009 at the route gate
     - 0
     - \-
     - worst endpoint the link RAM's clock gate, from a builder's descriptor request
     - layout_12.rst
   * - layout-12 A3
     - e1fa909, the head's flow
     - stopped at the route gate
     - -1.687 at the route gate
     - \-
     - \-
     - +0.031 at the route gate
     - 0
     - \-
     - the same endpoint
     - layout_12.rst
   * - A-13a
     - 8066954, the head's flow
     - stopped at the route gate
     - -1.905 at the route gate
     - \-
     - \-
     - +0.007 at the route gate
     - 0
     - \-
     - worst path the flow manager's claim pick, 1.5 ns of slew on its fanout nets; 113,877 synthesised cells
     - layout_13.rst
   * - B-13a
     - 8066954 RTL, Release 1.0's flow
     - stopped at the route gate
     - -3.144 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - the same path, 1.7 ns of slew
     - layout_13.rst
   * - A-13b
     - 4e023fb, the head's flow (global-route slew margin 60%)
     - stopped at the route gate
     - -0.563 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - worst path builder 0's release arithmetic; clk skew 1.491 ns at the gate
     - layout_13.rst
   * - B-13b
     - 4e023fb's slew margin on Release 1.0's flow, 8066954 RTL
     - stopped at the route gate
     - -1.481 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - worst path the claim pick, its fanout nets buffered, launched at 3.469 ns
     - layout_13.rst
   * - 14a (A and B)
     - 47401c0
     - stopped in the tree stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - bank 4's macro clock gate 1,511 um from its pin, buffered by the tree stage's long-wire repair
     - layout_14.rst
   * - A-14b
     - 0cfdf0d, every macro clock gate moved to its pin
     - stopped by hand in the global-route hold repair
     - -0.998 after the global-route repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - worst the link RAM's A_MEN
     - layout_14.rst
   * - B-14b
     - 0cfdf0d's step for gates over 700 um from their pins, trial in the clone
     - stopped at the route gate
     - -1.562 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - scan_en into builder 3's clock gate, timed at the core period; clk skew 2.067 ns at the gate
     - layout_14.rst
   * - A-14c
     - af139b4, scan_en and test_mode timed over four periods
     - stopped by hand in the global-route hold repair
     - -0.691 after the global-route repair
     - \-
     - \-
     - -1.410 in the hold repair
     - \-
     - \-
     - worst bank 0's read data; hold on u_regs.axil_rdata[21]
     - layout_14.rst
   * - B-14e
     - b244017 (bank macros released to PLACED by mistake)
     - stopped in the tree stage
     - -1.060 in the tree stage
     - \-
     - \-
     - \-
     - \-
     - \-
     - builder 2's clock gate enable; not valid, see the record
     - layout_14.rst
   * - A-14g
     - 30da8e5
     - stopped by hand in the global-route hold repair
     - +0.015 in the tree stage; -0.493 after the global-route repair
     - \-
     - \-
     - +0.031 in the tree stage; -0.789 in the global-route hold repair
     - \-
     - \-
     - worst the claim pick into u_flow_mgr.read_op[27]; clock nets routed round the banks on Metal2 and Metal3
     - layout_14.rst
   * - B-14h
     - 30da8e5 with f665bab's clock layers, A-14g's tree stage
     - stopped at the route gate
     - -0.418 at the route gate
     - \-
     - \-
     - +0.030 at the route gate
     - 0
     - \-
     - worst the claim pick, launched 1.07 ns after its capture; clk skew 1.960 ns at the gate
     - layout_14.rst
   * - probe-14 clock layers
     - 30da8e5 with and without f665bab's set_routing_layers line, A-14g's tree stage
     - global route, no repair
     - -2.33 without, -2.85 with, before repair
     - \-
     - -405.49 without, -307.78 with
     - -1.27 without, -0.57 with (hold TNS -138.00 and -26.19)
     - not read in the probes (0 in B-14h's stage)
     - \-
     - decided f665bab: 700 hold misses fell to 196, 815 setup misses to 700
     - layout_14.rst
   * - probe-15 gate
     - 748bcf0 flow, B-14h's stopped database and A-14g's tree stage
     - setup round on the stopped database; global route of the tree stage without repair
     - -0.418 before, +0.012 after the round's legalisation and incremental route
     - \-
     - -5.17 before, 0.00 after
     - +0.030 before and after
     - not read (the tree stage's global route: 534 signal nets over 300 um longer than their half perimeter)
     - \-
     - decided 1af2de0: 10 buffers, 4 resized cells, 5 pin swaps; the claim pick net ran 3,622 um of guides for 882 um
     - layout_15.rst
   * - doc-2
     - 1af2de0 (RTL), runs/doc_2_probe.sv
     - probe bench, burst port pauses
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - decided f3a43fa's corrections to the Interface and the specification
     - doc_2.rst
   * - A-15a
     - 1af2de0, make eco; tree stage equal to A-14g's
     - stopped in the route gate's hold round (EST-0104), no database
     - +0.019 after the gate's setup round
     - \-
     - \-
     - -0.150 before the gate's hold round
     - 0
     - \-
     - setup round: 23 endpoints, 8 buffers, 4 resized cells, 1 diode; stage 2 h 9 min
     - layout_15.rst
   * - B-15m
     - 748bcf0 flow, B-14h's stopped database as the global-route stage's result (outside the flow's rule)
     - detailed route, clock stage, ECO, fix stage and extraction; no sign-off run
     - -0.445 (fix stage extraction; detailed route -0.540, clock stage -0.607)
     - \-
     - -5.18 (32 endpoints)
     - +0.020 at fast
     - 0 (B-14h's stage)
     - 0 router violations, 0 antenna violations
     - worst still the claim pick's detoured net; clk skew 1.694 ns, insertion 3.754 ns
     - layout_15.rst
   * - A-15b
     - 6d6447f to the route gate, 56b6805 to the clock stage, 5003026 for the ECO and 94b02fd for the fix stage (make eco); A-15a's tree stage
     - fix stage, extracted
     - -0.188 (fix stage; ECO -0.166, clock stage -0.120, detailed route -0.056, route gate +0.019)
     - -0.188 (signoff-12)
     - -1.11 (8 endpoints)
     - +0.073 at fast (ECO -0.025)
     - 0
     - 0 router violations, 0 antenna violations
     - claim pick launched 0.10 ns later after the ECO moved two leaf buffers of its branch; no setup move left to sizing, buffering stopped with RSZ-0074
     - layout_15.rst
   * - signoff-12
     - 94b02fd, the steps of make signoff side by side on A-15b
     - SIGNOFF FAIL (slack, clocks, electrical, rebuilt); 26 checks passed
     - -0.188
     - -0.18841
     - 8 endpoints, -1.108 in all
     - +0.0726 at fast
     - 0
     - DRC, LVS and antennas pass
     - IR 0.63% VDD, 1.28% VSS at 143.9 mW; port skew 0.746 ns; one clock gate at fanout 9; clk skew 1.661 ns, insertion 3.689 ns
     - layout_15.rst
   * - E-15
     - 94b02fd with runs/layout_15_no_move.patch, ECO and fix stage on a copy of A-15b's build folder
     - fix stage, extracted; no sign-off run
     - -0.047 (ECO; the fix stage's +0.128 is false, 6 nets without wire)
     - \-
     - -0.07 (4 endpoints)
     - +0.073 at fast
     - 0
     - \-
     - no leaf clock buffer moved; claim pick launched at 3.426 ns against A-15b's 3.530 ns
     - layout_15.rst
