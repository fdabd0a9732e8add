Clock tree 6: smaller taps, local buffers and tap balance
=========================================================

Tree 6 is tree 5 (``runs/cts_5.rst``) with four changes in the tree stage, aimed at the
clock misses that eco-4 left at sign-off (``runs/eco_4.rst``): 75 root buffers below the
taps at a fanout of 16, 158 register clock pins over 150 ps of slew at typical, and 1.078 ns
of register skew once routed where the tree stage had estimated 0.493 ns. It ran as
``make signoff`` on commit e27a066 with ``runs/cts_6_flow.patch`` applied, in a build folder
of its own that held route-7's stages up to placement, at 8 threads. It stopped at the
global-route gate, so no layout came of it, and the flow stays at tree 5.

Why the tree-stage estimate missed
----------------------------------

``runs/cts_6_arrivals.tcl`` writes the late rise arrival and slew at slow of every register
clock pin, with its clock path back to the port; ``runs/cts_6_compare.py`` compares two such
files over the 11,563 ``clk`` registers. On tree 5's ``4_cts.odb`` with the clock wires
estimated three ways, against eco-4's routed layout read with sign-off's slow extraction
(``build/signoff/eco4``):

.. list-table:: Tree 5 at the tree stage against its routed arrivals
   :header-rows: 1

   * - Clock wire estimate
     - Routed minus estimate, mean
     - Standard deviation
     - Register skew, estimate
   * - Metal4 and Metal5 (the flow's)
     - +0.070 ns
     - 0.188 ns
     - 0.719 ns
   * - 1.17 ohm/um and 0.179 fF/um (the extraction fit, weighted by the routed layers)
     - +0.102 ns
     - 0.164 ns
     - 0.757 ns
   * - Metal2 and Metal3 (the platform's values)
     - -0.185 ns
     - 0.150 ns
     - 0.968 ns
   * - Routed (eco-4)
     - \-
     - \-
     - 1.223 ns

These are the late arrivals without the derate midpoint that ``scripts/check_clocks.tcl``
takes, so the routed skew reads 1.223 ns here against that script's 1.078 ns. A parse of
eco-4's DEF puts 40% of the wire below the taps on Metal2, 47% on Metal3, 8% on Metal4 and
5% on Metal5, so the flow's Metal4 and Metal5 estimate gives the tree half the resistance it
routes with. No estimate tracks the routed arrivals closely: per register they scatter by
0.15 to 0.19 ns, and the taps of ``clk_split_1_1_0`` near the core centre, whose branch
zigzags between bisection centroids (1,513 to 1,932 to 1,968 to 1,734 to 1,790 um in x),
came out 0.4 to 0.6 ns later routed than with the flow's estimate.

The changes
-----------

- The clock wire estimate of the tree stage is the platform's Metal2 and Metal3 values
  (``set_wire_rc -clock -layers {Metal2 Metal3}``), the closest per register in the table.
- A tap holds at most 64 registers instead of 128, so at most eight clusters of eight and a
  builder root of fanout 8 (the builder rounds its leaves up to a power of two and drives
  them all from its root).
- After the builder, each register clock pin more than 200 um from its driver is grouped
  with others of its net (at most eight over at most 100 um of half perimeter) behind a
  local ``sg13g2_buf_8``, and any clock buffer still over a fanout of 8 is copied
  (``flow/clock_local.tcl`` in the patch).
- Before the gated branch balance, the ``clk`` taps are balanced against each other: each tap
  whose registers' mean lies more than 0.1 ns ahead of the 90th percentile of the tap means
  gets a delay cell or buffer in front of its tap buffer (``usmac_balance_taps`` in
  ``flow/gate_balance.tcl``).

The tree stage
--------------

``4_clock_arrivals.txt`` of the tree stage (the flow's measure, with the new estimate)::

   registers on clk  11563, mean 2.868 ns, earliest 2.597 ns, latest 3.712 ns, skew 1.116 ns
   far register loads: 171 local buffers on 105 nets
   fanout: 8 buffer copies
   clk taps: 128, balanced to 2.322 ns, spread of tap means 0.549 ns before and 0.357 ns after, 173 cells
   gated branches: 66 delay cells, 27 gate moves

The banks 0 to 3 land 0.516 to 0.537 ns ahead of the register mean, outside the early
branch window of 0.6 to 1.0 ns, and the gated branch balance ended its eight rounds still
changing. With ``runs/cts_6_arrivals.tcl`` and the Metal2 and Metal3 estimate on both trees'
``4_cts.odb``:

.. list-table:: Trees 5 and 6 at the tree stage, same estimate
   :header-rows: 1

   * - Tree
     - Register skew
     - Latest
     - Registers below the builders' clock gates
     - Other registers
     - Worst register clock slew at slow
   * - 5
     - 0.968 ns
     - 3.649 ns
     - 2.681 to 3.649 ns
     - 2.684 to 3.284 ns
     - 0.248 ns
   * - 6
     - 1.172 ns
     - 3.923 ns
     - 2.751 to 3.923 ns
     - 2.834 to 3.448 ns
     - 0.086 ns

The local buffers do what they were for: the worst clock slew at the registers falls from
0.248 to 0.086 ns on the estimate. The tap balance narrows the tap means but not the range
of the registers, which is set by taps above its target and by the spread inside a tap. The
latest registers are those below the builders' clock gates (eight gates in each of the four
builders, each clocking about 111 registers directly, over boxes of up to 820 by 681 um or
711 by 1,138 um on eco-4), which land up to 0.9 ns after the mean on this estimate. On tree 5 the same estimate overstated those groups by up to
0.56 ns against their routed arrivals, so the branch balance is steered by the figure it
can least rely on.

The global-route gate
---------------------

``5_1_grt.log``::

   route gate: hold -0.023 ns after the stage's repair, worst path:
   route gate: setup -0.569 ns, hold 0.030 ns, setup floor -0.350 ns
   Error: global_route.tcl, 121 global route timing is not near closure: detailed routing is not started

Route-7 passed the same gate at -0.294 ns of setup, after -0.202 ns of hold before the
gate's hold round. Tree 6's worst setup path is builder 1's ``data_left[11]`` to its
``burst_data[25]``, through the chain of 21 ``sg13g2_buf_1`` that the global-route repair
builds on that side path (about 3 ns), launched at a clock arrival of 2.961 ns and captured
at 2.656 ns. Global routing itself ended with no overflow.

Outcome
-------

Tree 6 is the fourth structure tried (the stock builder, tree 4, tree 5, tree 6) and is not
taken: it stopped at the gate, and its tree-stage skew is larger than tree 5's on the same
estimate. What it shows for the next attempt: the far-load buffers and the fanout copies
belong in the tree stage and work there; the skew is set by the builders' gated register
groups and by branches that zigzag between centroids, neither of which a delay balance on
an estimate that scatters by 0.15 ns per register can close. To repeat the run, apply
``runs/cts_6_flow.patch`` with ``git apply`` on e27a066 and run ``make grt``.
