Eco-4: sizing, electrical repair and hold buffers on route-7
============================================================

Eco-4 is ``make eco`` on commit e841d91 in the build folder of eco-3
(``runs/eco_3.rst``), whose stages up to the routed layout had rebuilt route-7 exactly,
so only the ECO and its extraction ran. Its recipe is that of 7563a75: sizing, the
electrical repair (sizing within the family, buffers on SRAM outputs over their limit,
load splits for drivers with no stronger cell) and hold buffers. It leaves the clock tree
and the rebuffer chains alone, since both edits went wrong on eco-3.

The ECO
-------

``7_eco.log``::

   before the ECO: setup -0.298 ns, TNS -1.18 ns at slow; hold -0.128 ns
   electrical sizing: 11 cells sized up, 3 SRAM outputs buffered, 8 split buffers added, 3 pins still over
   repair: 54 setup endpoints, 14 cells sized up, 4 pin swaps; 708 hold endpoints, 325 hold buffers
   after the repair: setup 0.088 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 4063 nets to route again

Detailed routing of the 4,063 nets converged (7,080, 1,646, 1,520, 9, 1 and 0
violations); one antenna round put in 28 diodes and was routed clean again.

The extraction
--------------

``flow/extract.tcl`` on eco-4's routed layout (``6_final_timing.txt`` of the eco variant)::

   slow: setup WNS 0.020 ns, TNS 0.00 ns; hold WNS 0.074 ns
   fast: setup WNS 2.260 ns, TNS 0.00 ns; hold WNS 0.054 ns
   endpoints failing: setup 0, hold 0
   slow, scan_en and test_mode at 0: setup WNS 0.029 ns, TNS 0.00 ns; hold WNS 0.074 ns
   fast, scan_en and test_mode at 0: setup WNS 2.260 ns, TNS 0.00 ns; hold WNS 0.054 ns
   endpoints failing, scan_en and test_mode at 0: setup 0, hold 0
   pins over the limit: slew 0, capacitance 1

Against route-7 before the ECO (-0.298 ns of setup, -0.128 ns of hold at fast, 13 pins over
slew and 8 over capacitance), every setup and hold endpoint is met on the flow's
extraction, and the ECO's own estimate (+0.088 ns of setup, +0.100 ns of hold) came within
0.059 ns of setup and 0.046 ns of hold of the routed result. The gap on setup is a little
over the 50 ps that the flow's correlation allows; its cause was not looked for. The worst
setup path in sign-off's functional mode (+0.029 ns) is builder 1's ``data_left[10]`` to its
``spare_data[20]``, the side path that holds the global-route repair's rebuffer chain.

Clock targets
-------------

``scripts/check_clocks.tcl`` on eco-4's database and its ``6_final.spef`` (slow)::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          11563    2.560     2.127    3.204    1.078      3.204
   cfg_clk        193    2.300     2.156    2.485    0.328      2.485
   FAIL  u_flow_mgr.u_flow_table.u_macro/A_CLK  offset -0.589 ns, early branch window -1.000 to -0.600 ns
   FAIL  cfg_clk against clk at the crossing registers -0.227 ns, limit 0.100 ns
   4 targets missed

The tree is as routed on route-7 (1.078 ns of skew, 3.205 ns of insertion before the
ECO), to within the hold buffers' load and the rerouted leaf nets of moved registers.

Sign-off of the timing
----------------------

``signoff run signoff/usmac.toml --only slack,electrical,clocks -j 8 --out build/signoff/eco4``
on eco-4 (layout eco, the configuration's default)::

   OPEN  slack        30 of 36 items passed
   fail hold/func/fast_1p32V_m40C: -0.11676 ns (at least 0), scan_in[12] to
        u_ingress.write_pair[0]$_DFF_PN0_/SCD; 19 of 24554 endpoints miss, by 0.69 ns in all
   fail hold/func/typ_1p20V_25C: -0.039476 ns, scan_in[12] to the same; 5 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.009888 ns, grant_data[17] to
        u_grant_intake.stage_grant[17]$_DFF_P_/D; 3 endpoints miss
        (the shift mode gives the same three)
   OPEN  electrical   9 of 19 items passed
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place40662/X 333.1 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 75 pins over; worst clkbuf_0_cfg_clk_split_0_net/X 16 (at most 8)
   OPEN  clocks       14 of 16 items passed
   fail slew/func/typ_1p20V_25C: 564.35 ps (at most 150), u_builder3.cell_queue[3][14]$_DFFE_PP_/CLK;
        158 of 11756 pins over (the shift mode gives the same)
   SIGNOFF PARTIAL usmac (not signed off): 0 passed; open: slack, clocks, electrical

Setup passes at every corner and mode; the worst, +0.029 ns at slow in func
(``setup.rpt``), is the flow's own functional figure to the picosecond. Hold does not
correlate: the flow reads +0.054 ns at fast, and it read the same in a session with the fast
corner alone (the flow's SDC and the fast extraction on eco-4's database), so loading two
corners in one session is not the cause. Every failing path at fast that the report shows
starts at an input port (``scan_in[12]``, ``grant_data[17]`` to ``[20]``), and in sign-off's
path the port's input delay counts from the clock's arrival at a register picked at the mean
arrival (``u_ingress.skid[1][62]``, 1.118 ns at fast). The SDC's ``at_mean_arrival`` picks
that register when the SDC is read, and the flow's timing sessions read the SDC before the
parasitics. Reading it again after them, on eco-4's database and extraction::

   fast alone, SDC read before the parasitics: hold WNS 0.054 ns
   fast alone, SDC read again after the parasitics: hold WNS -0.117 ns, hold endpoints failing 19
   two corners, SDC read again: slow setup WNS 0.029 ns, hold WNS -0.011 ns
   two corners, SDC read again: fast setup WNS 2.527 ns, hold WNS -0.120 ns

which is sign-off's figure to within 3 ps. ``flow/extract.tcl`` and ``flow/eco.tcl`` now read
the SDC again after the parasitics (the commit after this record's first version); that
flow has not been run through an ECO yet. These four lines come from query scripts run
outside the flow on eco-4's database, which are not committed.

What was not run
----------------

Eco-4 has not been through the full ``signoff run`` (function, layout, DRC, LVS, IR,
hand-off views and the record), the hand-off build or the IR report: the ECO's extraction
came near the end of the time there was in this round. The hand-off views in ``handoff/``
still describe route-7's layout before its ECO. ``make scan-check-final`` on eco-4's
netlist passed (SCAN PASS, 16 chains).
