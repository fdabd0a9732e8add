Clock tree 7: tree 5 with local buffers and fanout copies
=========================================================

Tree 7 keeps tree 5 as it is (taps of up to 128 registers, the flow's Metal4 and Metal5
clock wire estimate, no tap balance) and adds only the two steps of tree 6
(``runs/cts_6.rst``) that did what they were for on the tree-stage estimate: a local
``sg13g2_buf_8`` for each group of register clock pins more than 200 um from their driver,
and a copy beside any clock buffer over a fanout of 8, on the same input net. It asks
whether those two fix the fanout and clock slew misses of eco-5 (``runs/eco_5.rst``) without
the setup loss that stopped tree 6 at the global-route gate. It ran as ``make grt`` on
bb2c9e9 with ``runs/cts_7_flow.patch`` applied, in a build folder holding route-7's stages up
to placement, at 8 threads.

The tree stage
--------------

``4_clock_arrivals.txt``::

   registers on clk  11563, mean 2.078 ns, earliest 1.819 ns, latest 2.498 ns, skew 0.678 ns
   u_flow_mgr.u_flow_table.u_macro/A_CLK              1.188 ns, -0.890 ns from the mean
   crossing registers on cfg_clk 145, mean 2.061 ns, before the balance cells 1.468 ns, 2 balance cells
   clk registers that they meet 734, mean 2.019 ns
   far register loads: 217 local buffers on 126 nets
   fanout: 75 buffer copies
   gated branches: 44 delay cells, 34 gate moves

Against tree 5 on the same estimate (route-7's tree stage: skew 0.493 ns, latest 2.379 ns)
the skew grew by 0.185 ns; the flow table's early branch came into its window (0.890 ns
ahead of the mean, tree 5 0.648 ns), and the banks and link RAM stayed in it (0.655 to
0.819 ns). With ``runs/cts_6_arrivals.tcl`` on both trees' ``4_cts.odb`` and the same
Metal4 and Metal5 estimate, the worst register clock slew at slow falls from 0.248 to
0.085 ns, and the register skew on that measure grows from 0.719 to 0.869 ns.

The global-route gate
---------------------

``5_1_grt.log``::

   route gate: hold -0.285 ns after the stage's repair, worst path:
   route gate: setup -0.460 ns, hold 0.027 ns, setup floor -0.350 ns
   Error: global_route.tcl, 121 global route timing is not near closure: detailed routing is not started

Route-7 passed the gate at -0.294 ns of setup. The worst setup path is builder 1's
``data_left[6]`` to its ``burst_data[25]`` through 21 ``rebuffer`` cells of the global-route
repair, launched at a clock arrival of 2.894 ns and captured at 2.535 ns. It is a path of
the same side logic as the one that stopped tree 6 (``data_left[11]`` to ``burst_data[25]``,
launch 2.961 ns, capture 2.656 ns) and as eco-4's and eco-6's worst paths (``data_left[10]``
to ``spare_data[20]`` and ``[23]``). Global routing itself ended with no overflow.

Outcome
-------

Tree 7 is not taken, and the flow stays at tree 5. Trees 6 and 7 both lose their setup on
one side path of builder 1, where the global-route repair lays a chain of about 3 ns of
``sg13g2_buf_1`` cells and where the builders' clock tree puts the capture register
0.36 ns ahead of the launch. Any tree change moves that skew, so the chain (why the repair
builds it, and whether the path needs it) is the next thing to take apart, before a tree
with the fanout copies and local buffers can route. To repeat the run, apply
``runs/cts_7_flow.patch`` with ``git apply`` on bb2c9e9 and run ``make grt``.
