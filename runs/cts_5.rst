Clock tree 5: register bisection
================================

Tree 4 (a trunk and a four-level H-tree to seven taps) left 0.658 ns of register skew at
the tree stage. We traced every ``clk`` register back to the port on ``4_cts.odb`` and
found three causes:

- The H-tree cut the core into equal areas, but the registers are not spread evenly, so
  its taps held 210 to 1,092 registers. The builder's trees below them were three to six
  levels deep, and the register means of the taps ranged from 1.973 ns (``clk_h4_0``,
  210 registers) to 2.242 ns (``clk_h4_3``, 958 registers).
- The builder's trees stretched over large, thinly filled regions and hung some leaf
  buffers up to 960 um from their parent. Builder 0's claim registers, placed by the
  flow manager 1,000 um north of their builder, arrived at 2.40 to 2.44 ns behind one such
  leaf, and ``u_xbar.pair_write_data[249]`` arrived at 2.501 ns.
- ``flow/gate_balance.tcl`` compared register names with the escapes of their brackets
  on one side only, so no register with a bracket in its name was ever counted. The
  32 stage-entry branches (64 registers each) were never balanced and stayed at 1.85 to
  1.96 ns.

The cfg_clk balance had its own fault. One ``sg13g2_dlygate4sd3_1`` was put in for a gap
of 0.48 ns and added 0.63 ns, which left the crossing registers 0.148 ns late.

The tree
--------

.. image:: cts_5_tree.png

The picture was drawn from ``4_cts.odb`` of the third run below, in the same way as for
tree 4 (``flow/clock_tree_image.tcl`` and ``flow/clock_tree_image.py``, written to
``runs/cts_5_tree.png``). The trunks have carried no non-default rule since tree 4, so
the picture shows no red trunk. Our own nets and the builder's nets are both dark blue.

``flow/clock_tree.tcl`` now bisects by register count. The ``clk`` trunk still runs from
the port to the core centre. From there each split cuts its registers at the median
across the wider side of their box and places a ``sg13g2_buf_16`` at the centroid of each
half. Six splits give 64 taps of 74 or 75 registers each, so the builder builds trees of
the same depth below every tap. Each gate's registers are split in the same way. Every
builder gate drives one buffer beside itself and three splits to eight taps of 103 or 104
registers. The stage-entry, wait and slot gates (46 to 106 registers) are taps
themselves. ``cfg_clk`` gets one split to two taps of 96 and 97 registers. Each macro and
builder gate hangs at first on the parent net of the nearest ``clk`` tap, and is then
moved by ``flow/gate_balance.tcl`` and ``flow/post_cts.tcl`` as before.

``flow/gate_balance.tcl`` now strips the escapes from both names, so the stage-entry
branches get delay cells. ``flow/post_cts.tcl`` sets the macro gates in two passes,
because the gates hung on a trunk net load that net and move the register mean after
their targets are set. Its ``cfg_clk`` balance cell now starts as
``sg13g2_dlygate4sd3_1`` and steps down through ``dlygate4sd2``, ``dlygate4sd1``,
``buf_16`` and ``buf_4`` for as long as it leaves ``cfg_clk`` more than 0.06 ns late.

.. list-table:: Arrivals along the tree at the tree stage, run 3, slow corner, flow's estimate (ns)
   :header-rows: 1

   * - Level
     - Cells
     - Arrival at the output
   * - port buffer, trunk 1 to 3 (core centre)
     - 4
     - 0.193 to 0.864
   * - splits 1 to 6
     - 2, 4, 8, 16, 32, 64
     - 1.054 to 1.066, 1.210 to 1.240, 1.336 to 1.408, 1.451 to 1.573, 1.562 to 1.706,
       1.662 to 1.818
   * - builder's trees below the 64 ``clk`` taps
     - 3 to 4 levels
     - registers 1.996 to 2.302 (4,799 registers)
   * - builder clock gates, their drive buffers
     - 4, 4
     - 0.946 to 1.099, 1.246 to 1.345
   * - builder gate splits 1 to 3
     - 8, 16, 32
     - 1.406 to 1.490, 1.522 to 1.634, 1.625 to 1.782
   * - builder's trees below the 32 builder taps
     - 3 to 5 levels
     - registers 1.968 to 2.485 (3,308 registers)
   * - stage-entry, wait and slot gates
     - 32, 4, 4
     - 1.475 to 1.694, 1.555 to 1.734, 1.730 to 1.834

Results
-------

Each run was ``make cts NUM_CORES=4`` on placement identical to the main run. The figures
come from ``4_clock_arrivals.txt`` (the flow's estimate, with the clock wire RC of Metal4
and Metal5), and setup and hold from the repair in the ``4_1_cts`` log.

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - tree 4
     - run 1
     - run 2
     - run 3
   * - ``clk`` register mean
     - 2.104
     - 2.266
     - 2.122
     - 2.061
   * - Earliest register
     - 1.843
     - 2.129
     - 1.969
     - 1.918
   * - Insertion (latest register)
     - 2.501
     - 2.586
     - 2.806
     - 2.485
   * - Register skew
     - 0.658
     - 0.457
     - 0.837
     - 0.568
   * - Banks from the mean
     - -0.675 to -0.760
     - -0.598 to -0.794
     - -0.668 to -0.763
     - -0.593 to -0.916
   * - Link RAM, flow table
     - -0.573, -0.682
     - -0.725, -0.644
     - -0.856, -0.772
     - -0.756, -0.870
   * - Grant tables
     - -0.275 to +0.208
     - +0.029 to +0.073
     - -0.074 to +0.034
     - +0.002 to +0.055
   * - ``cfg_clk`` crossing registers against the ``clk`` ones
     - +0.148
     - -0.015
     - -0.044
     - +0.040
   * - Setup WNS before and after repair
     - -2.397, -0.019
     - -2.440, +0.001
     - -2.549, +0.001
     - -2.458, +0.003
   * - Hold WNS before repair, hold buffers
     - -0.549, 383
     - -0.642, 262
     - -0.827, 328
     - -0.638, 157

Run 1 ended the trunk at the register centroid. That point lies above the link RAM and
the flow table, so the trunk went round them in six buffers instead of four, and the root
came 0.29 ns later. Its macro gates loaded ``clk_trunk_3_net`` and moved the mean by
0.064 ns after their targets were set, which left bank 0 at -0.598 ns. Run 2 put the
root back at the core centre and added the second pass for the macro gates. The macros
then landed in their window, but builder 1's gate, which drove its first splits itself,
came 1.28 ns after the port buffer net that it had been moved to, and its registers
arrived at up to 2.806 ns. Run 3 added the buffer beside each builder gate.

With ``scripts/check_clocks.tcl`` on ``4_cts.odb`` (the same command as ``make
clock-check-cts``, with parasitics estimated from placement on the platform's clock RC),
the same databases read:

.. list-table::
   :header-rows: 1

   * - Figure (slow)
     - tree 4
     - run 1
     - run 3
   * - ``clk`` register mean, skew, insertion
     - 2.503, 0.903, 3.009
     - 2.792, 0.690, 3.198
     - 2.470, 0.739, 2.975
   * - Banks from the mean
     - -0.325 to -0.565
     - -0.164 to -0.830
     - -0.281 to -0.792
   * - Link RAM, flow table
     - -0.495, -0.614
     - -0.813, -0.654
     - -0.867, -0.996
   * - ``cfg_clk`` against ``clk`` at the crossing registers
     - +0.042
     - -0.154
     - +0.021
   * - Targets missed
     - 13
     - 7
     - 7

What failed
-----------

On the flow's estimate run 3 meets skew (0.568 ns) and insertion (2.485 ns), and the
``cfg_clk`` balance is within 0.1 ns. Bank 0 misses the early window by 7 ps (-0.593 ns):
its gate's best net, ``clk_trunk_2_net``, gives 1.467 ns against a target of 1.257 ns.
For the next net up, ``clk_trunk_1_net``, the script predicted a larger error, and the
gates of banks 6 and 7 that took it landed at -0.902 and -0.916 ns. The latest registers are still those
of builder 0 (up to 2.485 ns). The median split put claim registers beside the flow
manager and read registers in the south into one tap of 103 registers, and the builder's
tree over it is five levels deep. The earliest are the stage entries of builder 3, which
are 0.14 ns early after their delay cells.

On the platform's clock RC, skew (0.739 ns) and banks 0 to 5 (-0.281 to -0.533 ns)
still miss. The gates of banks 0 to 5 hang on ``clk_trunk_2_net``, whose buffer is up to
1,180 um from them, and each gate is another 500 to 700 um from its macro's clock buffer.
On those wires the platform's clock RC counts about four times the resistance of the
flow's estimate.

Not run: global and detailed routing of this tree, extraction, and the flow from the
floorplan.

Where the scripts are
---------------------

Route-6, whose layout is the one signed off in this round, was built with tree 4, so
the tree 5 scripts are not on the main line yet. They are kept as
``runs/cts_5_flow.patch``, written by ``git diff`` of ``flow/`` between the main line and
the tree 5 commit, and apply with ``git apply runs/cts_5_flow.patch``. The escape fault
in ``flow/gate_balance.tcl`` is in route-6's tree as well, so its stage-entry branches
were never balanced.
