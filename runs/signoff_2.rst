Sign-off 2: the eco-1 layout
============================

Two runs on commit 0b09717, whose configuration reads the eco-1 layout: every check but
DRC with ``--only`` into ``build/signoff/eco`` (28 minutes with ``-j 8``), and DRC alone
into ``build/signoff/eco-drc``, so that the slow decks would not hold back the rest. The
bench was that of f378ff3. The DRC run had not finished when this record was written.

::

   SIGNOFF FAIL usmac (not signed off): 12 passed; failed: gatesim, equiv, placement,
   macros, grid, routing, antenna, power, ir, lvs, corners, parasitics; open: rtl, slack,
   clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults; not run: drc

Each check listed as failed passed its own items and failed only because
``signoff/pending`` still held a row for it; those rows are now gone.

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-1 (route-1)
     - signoff-2 (eco-1)
   * - gatesim
     - 23 of 24 (short_grants hung from one start)
     - all runs pass on both netlists from three random starts and from all ones
   * - setup at slow, func
     - -1.323 ns, 215 endpoints, TNS -85.0 ns
     - -0.677 ns, 211 endpoints, TNS -45.6 ns
   * - setup, shift
     - met
     - met
   * - hold, worst of three corners and two modes
     - -0.160 ns
     - +0.019 ns
   * - slew at slow
     - 35 pins over, worst 1.677 ns at bank 7's clock pin
     - 17 pins over, worst 3.143 ns at ``u_flow_mgr.last_row[38]`` D
   * - capacitance at slow
     - 119 pins over, worst 483.4 fF
     - 106 pins over, worst 414.5 fF
   * - register clock-pin slew at typical
     - 1 pin at 153.7 ps
     - 1 pin at 154.4 ps
   * - rtl
     - 92 registers, 4 macro inputs differ
     - the same
   * - power at the workload, typical
     - 120.7 mW
     - 120.7 mW
   * - IR drop, VDD and VSS
     - 0.60%, 1.34%
     - 0.596% (7.16 mV), 1.337% (16.0 mV), limit 1.6%
   * - routing, antenna, LVS
     - clean
     - clean (0 opens, 0 shorts, 0 rule violations over 75,753 nets)

Other figures of signoff-2: coverage 99.849% of lines and 99.312% of branches, mutants
27 of 30 and 20 of 20, 50,510 logic cells, cell area 1.368 mm2 in a core of 5.427 mm2,
5.73 m of wire, throughput 8.000 bytes per cycle, dispatch latency 11 cycles.

The own checks on the eco-1 database: ``make scan-check-final`` printed SCAN PASS for
all 16 chains, and ``make xcheck`` XCHECK PASS. ``make clock-check`` printed CLOCKS FAIL
with 17 targets missed::

   clk          10389    3.511     3.116    3.864    0.748      3.864
   cfg_clk        193    3.095     3.058    3.127    0.069      3.127
   FAIL  u_xbar.u_bank5.u_macro/A_CLK  offset -0.208 ns, early branch window -1.000 to -0.600 ns
   PASS  u_link_mgr.u_link_ram.u_macro/A_CLK  offset -0.652 ns
   FAIL  u_grant_intake.u_grant_table1.u_macro/A_CLK  offset +0.656 ns, register tree window -0.300 to +0.300 ns
   FAIL  cfg_clk against clk at the crossing registers -0.444 ns, limit 0.100 ns

The clock buffers that the ECO put at the macro clock pins cleared their slew, but their
delay took the banks from 0.67 to 0.97 ns ahead of the register mean (route-1) to 0.21 to
0.53 ns. The bank read paths still meet setup, because the worst paths now lie between
the scheduler and the builders; a second ECO round should pull these buffers earlier in
the tree by the same measure that ``flow/post_cts.tcl`` uses for the clock gates.

Not run: DRC on the eco-1 GDS to the end, the hand-off target, and the full run with
``--record`` that writes ``runs/signoff.csv``.
