Own checks
==========

The sign-off command does not measure these targets, so the project checks them with
its own scripts. Each was seen to fail on a bad input, as listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Last result
     - Seen to fail on
   * - ``make scan-check-final`` (``scripts/scan_shift.py``)
     - every one of the 16 chains shifts a pattern through the final netlist
     - SCAN PASS, 10,582 flops, eco-1 (signoff_2.rst)
     - a netlist with an added ``sg13g2_dlhq_1`` outside the chains (clock_check.rst);
       the earlier version failed the clock-tree database on its delay cells, taken for latches
   * - ``make xcheck`` (``tb/usmac_xcheck_tb.sv``)
     - no control output unknown after reset, in four-state Icarus simulation
     - XCHECK PASS, 646 cycles, RTL of af55f54
     - the reset driven to X (commit 159a556)
   * - ``make clock-check`` (``scripts/check_clocks.tcl``)
     - register skew 0.6 ns, insertion 3.0 ns, macro clock arrivals, ``cfg_clk`` balance
     - CLOCKS FAIL, 17 targets missed, eco-1 (signoff_2.rst)
     - the placed database with ideal clocks, a disconnected and a delayed bank clock pin,
       missing inputs (clock_check.rst)
   * - ``make flow-check`` (``scripts/check_floorplan.py``)
     - utilisation, outline, keep-outs, pin sides, macro order and orientation, chains, layers
     - PASSED, CI run of 0b09717
     - the placed layout of c078715 against the earlier centre-strip rule (link RAM on
       top), in that commit's CI run
   * - fill-loop assertion in ``rtl/usmac_builder.sv``
     - a word from the fill stage in every cycle that one is due, across frame ends,
       fragments and pad
     - holds in all 12 bench runs on the RTL of af55f54
     - three RTL copies, each with a one-cycle bubble (bench_fill_loop.rst)
   * - ``make handoff`` IR step (``flow/handoff.mk``)
     - the IR report at the virus load with its activity source goes with the views
     - built from signoff-2
     - no sign-off results, a report older than the database, a report without figures

``scripts/check_placed.tcl`` (the placed-database check in CI) and ``make place-report``
cover the placed design before the tree.
