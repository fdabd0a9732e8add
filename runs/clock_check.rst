Clock check: the tree against its targets
=========================================

The sign-off command times the design with the tree as built, but it does not hold the
tree to the Specification's clock targets (section Timing plan): register skew of 0.6 ns,
insertion delay of 3.0 ns, the eight banks, link RAM and flow table on an early branch about
0.8 ns ahead of the register mean, the four grant tables on the register tree, and
``cfg_clk`` balanced to ``clk`` at the registers that cross between them.
``scripts/check_clocks.tcl`` measures these on a database and ends with ``CLOCKS PASS`` or
``CLOCKS FAIL`` (exit 1). ``make clock-check`` runs it on ``6_final.odb`` with the
``6_final.spef`` that the final stage extracts, and ``make clock-check-cts`` on
``4_cts.odb`` with parasitics estimated from placement. Both targets are in
``scripts/checks.mk``.

What it measures
----------------

The script reads the slow Liberty views only (cells and the four SRAM views), because with
two corners in one session the clock latencies mix. It reads the functional SDC with the
tree flag set and propagates every clock. Arrivals are taken at every register clock pin,
from the clock port, midway between the early and late derated times, which is the delay
without derate. The mean, earliest and latest arrival are given for each clock, with skew
as latest minus earliest and insertion as the latest. They are computed pin by pin rather
than taken from ``report_clock_skew``. A run takes about 25 seconds.

Before it measures anything, the script walks each clock net from its port and fails if
any register has no tree cell in front of it (clock gates and the tree's dummy loads are
not counted). On a placed database this is every register, so the check stops there.

.. list-table::
   :header-rows: 1

   * - Target
     - Window
     - Where it comes from
   * - Register skew, each clock
     - 0.6 ns
     - Specification
   * - Insertion delay, each clock
     - 3.0 ns
     - Specification
   * - Early macros (A_CLK, and B_CLK of the link RAM)
     - 0.6 to 1.0 ns ahead of the ``clk`` register mean
     - "about 0.8 ns", read as a quarter either way
   * - Grant tables
     - within 0.3 ns of the ``clk`` register mean
     - half the skew limit, as one more sink of the register tree
   * - ``cfg_clk`` crossing registers against the ``clk`` registers they meet
     - means within 0.1 ns
     - below a scan flop's 0.12 to 0.2 ns clock-to-output at the fast corner

The crossing registers are the ``cfg_clk`` registers with a path to or from a ``clk``
register, found by fanout and fanin from each of them. On the CTS database these are 145
of the 193 ``cfg_clk`` registers (register values, copy strobes and read data), and they
meet 734 ``clk`` registers (the working-copy staging registers and the counters read back).

The skew and insertion limits are applied to ``cfg_clk`` as well, since the requirements
give them for the clock tree without naming a clock. A macro that the plan does not list,
a listed macro that is missing or has no ``clk`` arrival, a clock that the SDC does not
define and a clock without registers all fail the check.

Results
-------

The databases are copies of ``3_place.odb`` and ``4_cts.odb`` from a flow rebuild of the
working tree on top of commit 7c13f52. Its tree step already buffers the ``clk`` port and
adds three balance cells at the ``cfg_clk`` root, as its ``4_clock_arrivals.txt`` reports.
The ``clk`` figures below equal those of that report to the picosecond.

On ``3_place.odb`` the check stops before measuring::

   FAIL  clk      tree of 0 cells, 10389 of 10389 registers with none: the clock is not propagated through a built tree
   FAIL  cfg_clk  tree of 0 cells, 193 of 193 registers with none: the clock is not propagated through a built tree
   arrivals are not measured before the clock tree is built
   CLOCKS FAIL

On ``4_cts.odb`` (``make clock-check-cts``) it misses eight targets::

   PASS  clk      tree of 3042 cells, 12 to 32 of them ahead of each register
   PASS  cfg_clk  tree of 79 cells, 13 to 13 of them ahead of each register

   clock    registers     mean  earliest   latest     skew  insertion
   clk          10389    3.575     3.128    4.013    0.886      4.013
   cfg_clk        193    3.573     3.548    3.641    0.093      3.641

   FAIL  clk      skew 0.886 ns, limit 0.600 ns
   FAIL  clk      insertion 4.013 ns, limit 3.000 ns
   PASS  cfg_clk  skew 0.093 ns, limit 0.600 ns
   FAIL  cfg_clk  insertion 3.641 ns, limit 3.000 ns
   ...
   FAIL  u_grant_intake.u_grant_table1.u_macro/A_CLK  offset +0.643 ns, register tree window -0.300 to +0.300 ns
   ...
   crossing registers  cfg_clk 145 with mean 3.578 ns, clk 734 with mean 3.697 ns
   FAIL  cfg_clk against clk at the crossing registers -0.120 ns, limit 0.100 ns

   8 targets missed
   CLOCKS FAIL

.. list-table::
   :header-rows: 1

   * - Macro clock pin
     - Plan
     - Arrival (ns)
     - From the ``clk`` mean (ns)
     - Result
   * - ``u_xbar.u_bank0`` to ``u_bank7``
     - early branch
     - 2.749 to 2.892
     - -0.826 to -0.683
     - pass
   * - ``u_link_mgr.u_link_ram`` A_CLK, B_CLK
     - early branch
     - 2.833, 2.832
     - -0.742, -0.743
     - pass
   * - ``u_flow_mgr.u_flow_table``
     - early branch
     - 2.839
     - -0.735
     - pass
   * - ``u_grant_intake.u_grant_table0`` to ``3``
     - register tree
     - 3.996 to 4.218
     - +0.422 to +0.643
     - fail

So the early branch is where the plan puts it, and the rest of the tree is not yet. Skew
(0.886 ns) and insertion (4.01 ns) miss as in runs cts-1 and cts-2. The grant tables come
0.42 to 0.64 ns after the register mean, and table 1 after every register. The
``cfg_clk`` tree was balanced to the mean of all ``clk`` registers (3.573 against
3.575 ns), but the ``clk`` registers that it meets sit 0.12 ns later than that mean.

The macro checks were also seen to fail on bad copies of the CTS database. With the A_CLK
pin of bank 3 disconnected::

   FAIL  u_xbar.u_bank3.u_macro/A_CLK has no arrival of clk
   9 targets missed

With an ``sg13g2_dlygate4sd3_1`` inserted ahead of the A_CLK pin of bank 5::

   FAIL  u_xbar.u_bank5.u_macro/A_CLK                 offset -0.073 ns, early branch window -1.000 to -0.600 ns

An unset ``CLOCK_DB``, or a missing SDC or SPEF file, stops the check with ``CLOCKS FAIL``.
A SPEF written from the same placement estimates gave exactly the same figures, so the
SPEF path reads correctly.

Scan shift on the final database
--------------------------------

``make scan-check-final`` runs ``scripts/scan_shift.py`` on ``6_final.odb`` with the chains
from placement. On the CTS database the script first stopped with
``724 flops or latches without scan, first cfg_clk_balance_0 (sg13g2_dlygate4sd3_1)``,
because the hold and balance delay cells share the latches' name prefix. Latches are now
matched as ``sg13g2_dlh*`` and ``sg13g2_dll*``, and an ``sg13g2_dlhq_1`` added to a netlist
still fails the check. The script gave ``SCAN PASS`` on ``3_place.odb`` again, and on a
copy of ``4_cts.odb`` with 724 delay cells, 21 antenna diodes on scan inputs and 188,251
fill and decap cells, in which all 16 chains (10,582 flops) returned their pattern.

Not run
-------

No routed database exists yet, so neither ``make clock-check`` nor ``make
scan-check-final`` has run on a real ``6_final.odb``. No routed SPEF has been read, and
the arrivals above rest on placement estimates. The fill and antenna cells of the scan
test were placed by hand, not by the final stage.
