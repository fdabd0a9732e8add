Route 6: the first detailed route of the current RTL
=====================================================

The flow of commit cc89536 from a clean build folder at 8 threads (``make eco``), on the
RTL of 559c364. Synthesis, floorplan and placement came out byte for byte equal to
route-5's, and the tree stage gave the same arrivals (register skew 0.658 ns, insertion
2.501 ns on the flow's estimate, ``runs/route_5.rst``). The only change to the flow is the
route gate's last hold round.

Global route and the gate
-------------------------

Global routing cleared its overflow after 8 extra rounds, as in route-5. The stage's
repair ended at +0.129 ns of setup against its 0.8 ns target, and its hold repair at
+0.030 ns with 240 buffers. The gate then read the same hold miss as route-5, printed the
path with both clock paths, and repaired once more::

   route gate: hold -0.235 ns after the stage's repair, worst path:
      2.352 ^ u_grant_intake.stage_grant[9]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
      3.392 ^ u_grant_intake.u_grant_table3.u_macro/A_DIN[9]
      2.742 ^ u_grant_intake.u_grant_table3.u_macro/A_CLK
      0.921    3.628   library hold time
   [INFO RSZ-0046] Found 21 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 20 hold buffers.
   route gate: setup 0.052 ns, hold 0.030 ns, setup floor -0.050 ns

The write data reaches table 3 through two placement buffers (``place37964``, an
``sg13g2_buf_1``, and ``place37963``) and no hold buffer. Grant table 3's clock comes
through its gate and macro clock buffer 0.39 ns after the register's, which the plan
allows, since the grant tables stay on the register tree and their hold is met with
delay cells. Why this one endpoint, which the stage's repair had passed, lost 0.27 ns in
the detailed placement, incremental route and antenna repair after it was not found.
With the last round in the gate the question no longer holds up routing. The same
stage on route-5's database at 6 threads instead of 8 (a trial outside the flow, whose
threads are pinned at 8) ended with hold at +0.029 ns and setup at +0.044 ns, so the loss
depends on the thread count, which changes the repair's and the placer's choices. That
trial was stopped in detailed routing, once the 8-thread flow had passed the gate.

Detailed route
--------------

Detailed routing took 32 minutes to no violation (23,776 after the first pass, 15 after
the fourth), and two rounds of antenna repair with 80 and 12 diodes took 10 minutes
each. The router reported 5.96 m of wire (Metal2 1.42 m, Metal3 2.34 m, Metal4 0.97 m,
Metal5 1.23 m) and no antenna violation at the end.

Extracted timing before the ECO
-------------------------------

``flow/extract.tcl`` on the routed database (``6_final_timing.txt`` of the base
variant)::

   slow: setup WNS -1.655 ns, TNS -36.27 ns; hold WNS -0.275 ns
   fast: setup WNS 2.582 ns, TNS 0.00 ns; hold WNS -0.155 ns
   endpoints failing: setup 88, hold 116
   pins over the limit: slew 19, capacitance 59

The gap from global route (+0.052 ns) to the extraction is 1.7 ns, against 0.8 ns on
route-1. The worst path runs from ``u_ingress.write_valid`` through the bank pair write
enable's buffer tree (four ``sg13g2_buf_1`` and ``buf_2`` levels at 0.6 to 1.5 ns of slew)
to an ``sg13g2_o21ai_1`` that drives 0.161 pF with 2.4 ns of slew into
``u_xbar.pair_write_data[176]``. Those are electrical misses that global routing
estimated well inside the limits.

Sign-off of the routed layout before the ECO
--------------------------------------------

``signoff run signoff/usmac.toml -D layout=base -j 3 --out build/signoff/base`` read the
same setup as the flow, to the picosecond::

   fail setup/func/slow_1p08V_125C: -1.6546 ns (at least 0),
        u_ingress.write_valid$_DFF_PN0_/Q to u_xbar.pair_write_data[176]$_DFFE_PP_/D;
        88 of 22954 endpoints miss, by 36.27 ns in all

Hold missed by up to 0.275 ns at slow (81 endpoints) and 0.155 ns at fast. LVS, antennas,
equivalence, IR, power and the rtl check passed, and the GDS had no marker on the kit's
main rules. The bench and both gate-level benches failed only on the release gap case
(design review finding G1).

ECO rounds
----------

.. list-table:: Flow extraction at slow, scan held at 0 (``6_final_timing.txt``)
   :header-rows: 1

   * - Layout
     - Setup WNS (ns)
     - TNS (ns), endpoints
     - Hold WNS (ns)
     - Pins over slew, capacitance
     - Nets routed again
   * - route-6
     - -1.655
     - -36.27, 88
     - -0.275
     - 19, 59
     - \-
   * - first round (eco)
     - -1.333
     - -30.07, 68
     - +0.008
     - 35, 20
     - 3,229
   * - second round, sizing only (eco2)
     - -1.520
     - -28.49, 48
     - -0.031
     - 0, 14
     - 412
   * - third round, sizing only, no ``repair_design`` (eco3)
     - +0.024
     - 0.00, 0
     - -0.054
     - 0, 14
     - 197

The first round (``flow/eco.tcl``, 40 minutes at 8 threads) read +0.051 ns after its
repair. Once routed and extracted, its worst path ran from ``u_flow_mgr.claim_count[4]``
through ``fanout42665``, an ``sg13g2_buf_1`` that its ``repair_design`` had added and timed
without wire, which then drove 0.442 pF at 2.8 ns of slew. The same fault took eco-1's
repair 0.37 ns past its extraction, but here the buffers landed on nets that cross the
die. The second round repairs setup by sizing and pin swaps only (``ECO_SIZING_ONLY``),
which the extracted wires time exactly (30 minutes), and it upsized ``fanout42665`` to ``buf_4``. Its
``repair_design`` still added two ``sg13g2_buf_1`` on the same net (``fanout42995`` and
``load_slew42997``, the second driving 0.260 pF at 1.64 ns of slew), so WNS came out 0.19 ns
worse while TNS, the endpoint count and the electrical misses improved. The third round
(``ECO_NO_DESIGN_REPAIR``, 30 minutes at 6 threads beside another run) leaves
``repair_design`` out. It sized 41 cells up, swapped pins on 5 and added 7 hold buffers,
and setup came out at +0.024 ns, 0.010 ns short of its own estimate of +0.034 ns. The
price is the 14 capacitance misses that ``repair_design`` would have buffered, and one
hold miss of -0.054 ns after routing where the repair had read at least +0.050 ns.
It was first run from a copy of ``flow/eco.tcl`` with the two ``repair_design`` lines
removed, and the option was then added to the script, with the same commands.

Clock targets on the routed layout
----------------------------------

``make clock-check`` on eco2 (slow, the routed layout's OpenRCX extraction)::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          10763    2.342     1.982    2.745    0.763      2.745
   cfg_clk        193    2.533     2.519    2.574    0.055      2.574
   PASS  cfg_clk against clk at the crossing registers -0.057 ns, limit 0.100 ns
   10 targets missed

Insertion (2.745 ns) and the ``cfg_clk`` balance are met. Skew is 0.763 ns, and seven
banks (0.352 to 0.593 ns) and the link RAM (0.523 ns) land short of the early window of
0.6 to 1.0 ns, while bank 3 and the flow table pass. The early branch lost 0.1 to 0.2 ns
from the tree stage's estimate, on the 500 to 700 um of routed wire between each macro's
gate and its clock buffer. The escape fault that tree 5 found in
``flow/gate_balance.tcl`` is in this tree too, so the builders' stage entries were never
balanced (``runs/cts_5.rst``).

Scan shift on the final netlist (``make scan-check-final``) passed on all 16 chains, and
the four-state check (``make xcheck``) passed.

Sign-off of the second round's layout (signoff-3)
-------------------------------------------------

``signoff run signoff/usmac.toml -j 8 --record`` on eco2, commit 42a40c1, with the
hand-off models rebuilt from eco2 first (``make handoff-check``, ``make handoff-copy``)::

   SIGNOFF OPEN usmac (not signed off): 23 passed; open: bench, coverage, mutants,
   gatesim, slack, clocks, electrical; not applicable: frozen, levels, faults, record
   fail setup/func/slow_1p08V_125C: -1.5201 ns (at least 0),
        u_flow_mgr.claim_count[4]$_SDFFCE_PN0P_/Q to u_builder3.room_left[15]$_DFFE_PN0P_/D;
        47 of 22954 endpoints miss, by 27.64 ns in all
   fail output_setup/func/slow_1p08V_125C: -0.70327 ns, u_flow_mgr.claim_count[4]$_SDFFCE_PN0P_/Q
        to scan_out[10]
   fail hold/func/slow_1p08V_125C: -0.030943 ns, u_xbar.pair_write_data[217]$_DFFE_PP_/Q
        to u_xbar.u_bank6.u_macro/A_DIN[25]; 3 of 22950 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst
        u_flow_mgr.claim_resp_cell[4]$_DFFE_PP_/Q 318.1 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_trunk_2/X 9 (at most 8)
   fail slew/func/typ_1p20V_25C: 219.37 ps (at most 150), u_builder0.claim_room[10]$_DFFE_PN0P_/CLK

The flow's extraction read -1.520 ns as well. DRC on the kit's main rules, LVS,
antennas, equivalence, the rtl check, crossings, the grid, routing and IR passed, and the
hand-off LEF and models equal the rebuilt ones. The bench, both gate-level benches,
coverage and mutants are open on the release gap case alone. The ``usmac:clocks``
pending row gives 221.7 ps, the figure of the layout before the ECO.

IR drop at the virus load, from ``make handoff`` (``build/handoff/ir/report.txt``), on the
bench run ``+test=workload`` with ``+verilator+seed+1`` over the sustained window of 37,707
to 171,040 ns, at typ_1p20V_25C::

   total      127.3 mW
   VSS  pass  1.1602 % (at most 1.6), 13.9 mV at clkbuf_4_3_0_clk_h4_2_net (1111.44, 1036.11)
   VDD  pass  0.58558 % (at most 1.6), 7.03 mV at clkbuf_leaf_59_u_builder2_u_clock_gate_u_cell_registers_net (2151.12, 524.912)

.. image:: route_6_ir_VSS.png

.. image:: route_6_ir_VDD.png

Maps of VSS and VDD drop, 4 um a pixel, red at 19.2 mV (``build/handoff/ir/VSS.png`` and
``VDD.png``). The worst VSS point is a clock buffer below H-tree tap 2, near the middle of
the die.

Sign-off of the final layout (signoff-4)
----------------------------------------

``signoff run signoff/usmac.toml -j 8 --record`` on eco3, commit eb1180c, with the
hand-off models rebuilt from eco3 first::

   SIGNOFF OPEN usmac (not signed off): 23 passed; open: bench, coverage, mutants,
   gatesim, slack, clocks, electrical; not applicable: frozen, levels, faults, record
   fail hold/func/slow_1p08V_125C: -0.054411 ns (at least 0),
        u_xbar.pair_write_data[202]$_DFFE_PP_/Q to u_xbar.u_bank6.u_macro/A_DIN[10];
        1 of 22950 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst
        u_flow_mgr.claim_resp_cell[4]$_DFFE_PP_/Q 318.1 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clk_trunk_2/X 9 (at most 8)
   fail slew/func/typ_1p20V_25C: 219.21 ps (at most 150), u_builder0.claim_room[10]$_DFFE_PN0P_/CLK

Setup is met in both modes at every corner (+0.024 ns at slow, as the flow read), and
the output budget of ``scan_out[10]`` is met again. The hold miss is the one the flow's
extraction showed. DRC, LVS, antennas, equivalence, the rtl check and IR pass as on eco2,
and the IR report of ``make handoff`` equals signoff-3's to the tenth of a millivolt
(VSS 1.1603%, VDD 0.5857% at 127.3 mW). ``runs/signoff.csv`` holds this run's figures.

What was not run
----------------

``make signoff`` was not run in one piece. Its steps were run one by one on this build
folder: ``make eco`` up to the first round, the second and third rounds with their
reports, GDS and extractions by the same commands as ``flow/flow.mk`` (each round was added
to ``flow/eco.tcl`` while the earlier rounds' results stood, and its options leave the
earlier rounds' commands unchanged), ``make handoff-check``, the sign-off runs,
``make clock-check``, ``make scan-check-final``, ``make xcheck`` and ``make handoff``. The
clock and scan checks quoted above were run on eco2 and again on eco3, with the same
result but for bank 6 (0.357 ns on eco3) and bank 1 (0.499 ns). No ``--release`` run
was made.
