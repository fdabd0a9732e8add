Clock tree 3 and global route 4: gated branch balance, tie cells at the macro pins
==================================================================================

These runs started from ``make place`` on commit 7c13f52, rebuilt on a new machine
(setup WNS at placement -0.080 ns at slow, against +0.028 ns for place-2 on the same
flow). The clock tree and global-route runs were made on that placement with the working
tree that became the next commit, in the main build folder and in a scratch folder.

Clock tree 3
------------

cts-3 is the flow of cts-1 plus two parts of cts-2 that worked on their own: the
``sg13g2_buf_16`` at the ``clk`` port and the ``cfg_clk`` root delay that balances it to
``clk`` (R12). The capture strips of cts-2 stay out. cts-3b adds 200 um between tree
buffers and lets the builder use ``sg13g2_buf_4`` and ``sg13g2_buf_8`` as well.

.. list-table::
   :header-rows: 1

   * - Figure (slow, placement parasitics)
     - cts-3
     - cts-3b
   * - Buffers in a register's clock path
     - 15 to 16
     - 10 to 11
   * - ``clk`` register mean, earliest, latest
     - 3.575, 3.128, 4.013 ns
     - 3.500, 3.225, 4.041 ns
   * - Register skew
     - 0.886 ns
     - 0.816 ns
   * - Early macros from the register mean
     - -0.683 to -0.826 ns
     - -0.794 ns (flow table)
   * - ``cfg_clk`` mean after the balance
     - 3.557 ns, 3 cells
     - 3.444 ns, 5 cells
   * - Hold buffers
     - 722
     - 739
   * - Setup after repair
     - -0.115 ns, 1 endpoint
     - -0.267 ns, 6 endpoints

Fewer levels did not shorten the tree much, because each ``sg13g2_buf_16`` then drives
twice the wire. cts-3b was not taken.

The register arrivals of cts-3 fall in two groups, about 3,000 registers between 3.10 and
3.45 ns and 7,000 between 3.55 and 3.80 ns. Walking each register's clock path back to
the root showed the early group behind the builder clock gates: the tree builder balances
a gated branch by its own estimate of the gate's delay, and left builder 1's registers
0.33 ns and builder 2's 0.16 ns ahead of the mean. ``flow/gate_balance.tcl`` now adds
delay at the clock input of each early gate, the largest branch first, until its registers'
mean is within 0.1 ns of the register mean. On the cts-3 database it added six
``sg13g2_buf_8``::

   before  mean 3.575 min 3.128 max 4.013  (skew 0.886 ns)
   after   mean 3.648 min 3.386 max 4.014  (skew 0.628 ns)

A second version that also added delay at single tree buffers widened the spread (3.285
to 4.110 ns), because those branches mix early and late registers, so only the gates are
balanced. The gate balance runs before the ``cfg_clk`` balance, which then aims at the
new mean.

The clock check of the project (``scripts/check_clocks.tcl``, see clock_check.rst) on the
cts-3 database also showed that the ``clk`` registers that meet ``cfg_clk`` registers sit
0.12 ns later than the mean of all ``clk`` registers, so the R12 balance to the overall
mean leaves the crossing pairs 0.12 ns apart.

Global route 4
--------------

A global route on the placement of cts-3 ran past 20 minutes of congestion iterations and
was stopped. One on the global placement alone (30 iterations) ended with 2,500
overflowing edges, nearly all over the banks. The nets there were tie-off nets of the
SRAMs' BIST and margin inputs (about 530 of the 1,550 overflowing nets), the bank write
data, which one register in the crossbar broadcasts to all eight banks, and repeaters on
those nets::

   net840 2: {u_xbar.u_bank0.u_macro/A_BIST_BM[19]} u_xbar.u_bank0.u_macro_841/L_LO
   u_xbar.u_bank0.u_macro_841 sg13g2_tielo 267.4 1561.1      (pin at 254.0 1349.6)

Global placement leaves many of the 2,731 macro tie cells inside their macro, and
legalisation then pushes them out over the far edge, so each tie net crosses the whole
bank where Metal3 is blocked. ``flow/tie_place.tcl`` now moves each tie cell of a single
macro pin to the pin's column, just past the halo on the pin side, after global placement.
The same placement with the tie cells moved and legalised, five congestion iterations::

   Metal2          360883        137972           38.23%             1 /  3 / 105
   Metal3          625891        270438           43.21%             2 /  1 / 29
   Metal4          900422        150778           16.75%             0 /  5 / 1221
   Metal5         1045805        195173           18.66%             4 /  0 / 19
   Total          2933001        754361           25.72%             7 /  9 / 1374

The banks were clear. 1,132 of the remaining overflow lay over the flow table, where the
crossbar's read-data and return nets crossed it north to south. The flow table now sits
above the link RAM with its own pin channel, out of the crossbar (``flow/plan.tcl``).
The next full run (route-1) shows whether that clears it.

Not run here: detailed routing, and the bank write-data broadcast, which still reaches
both pin channels of each bank column.
