Route 1: the first routed layout
================================

``make final`` on the flow of commit c078715 (RTL of af55f54), from synthesis to GDS in
82 minutes with eight threads: synthesis 1.5 minutes, global placement 12, detailed
placement 3, clock tree and its hook 7, global route with repair 10, detailed route 39,
final report and GDS 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis
     - 107,710 cells, 50,510 logic cells, 10,582 registers (sign-off's size check)
   * - Floorplan
     - die 3026.66 x 1891.66 um, core 2966.66 x 1831.66 um (5.434 mm2), 50.0% of the core for
       1,031,599 um2 of cells (scan twins counted) and 1,685,358 um2 of macros
   * - Placement
     - setup WNS -0.080 ns at slow, ideal clocks and the planned macro offset
   * - Clock tree (slow, placement parasitics)
     - register mean 3.590 ns, earliest 3.322, latest 3.965, skew 0.642 ns; two gate-balance
       cells; ``cfg_clk`` mean 3.589 ns after three balance cells; early macros -0.667 to
       -0.820 ns from the mean; 717 hold buffers; setup -0.356 ns on 64 bank capture endpoints
   * - Global route
     - 0 overflowing edges; after repair setup +0.006 ns, hold +0.031 ns (127 more hold buffers)
   * - Detailed route
     - 0 violations after 11 passes; 5.72 m of wire, 521,075 vias; no antenna violation
   * - Final
     - 56% utilisation

The tie cells at their pins and the flow table above the link RAM took global-route
overflow from 2,500 (on the placement of cts-3, before either change) to 0::

   Metal2          360883        152186           42.17%             0 /  0 /  0
   Metal3          625837        282649           45.16%             0 /  0 /  0
   Metal4          900422        156109           17.34%             0 /  0 /  0
   Metal5         1045897        197752           18.91%             0 /  0 /  0

Timing with the routed wires (our own session at slow, with the final report's OpenRCX
extraction) was much worse than at global route::

   worst slack max -0.79
   worst slack min -0.16
   u_grant_sched.second_payload[1][4]  ->  u_builder1.idle   slack -0.794
     _098486_/Y (sg13g2_nor2_2)   0.327 pF   slew 2.109 ns   delay 1.623 ns

The worst paths run from the scheduler's grant payload registers in the north to the
builders in the south, through a single ``sg13g2_nor2_2`` that drives 0.33 pF of wire.
They also lose 0.55 ns of clock skew, because builder 1's registers are clocked at
3.20 ns against 3.75 ns at the scheduler. The flow's last repair works on global-route
estimates and did not see these loads. The sign-off run on this layout is recorded in
signoff_1.rst, and the ECO that follows from it in eco_1.rst.

The project's clock check on this database, with the final report's extraction::

   clk          10389    3.505     3.113    3.867    0.754      3.867
   cfg_clk        193    3.088     3.055    3.117    0.062      3.117
   crossing registers  cfg_clk 145 with mean 3.095 ns, clk 734 with mean 3.535 ns
   CLOCKS FAIL (8 targets missed)

The ``cfg_clk`` balance, right with placement parasitics, leaves the ``cfg_clk``
registers 0.44 ns ahead of the ``clk`` registers they meet once the wires are extracted.
``make scan-check-final`` on this database printed SCAN PASS for all 16 chains.
