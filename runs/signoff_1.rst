Sign-off 1: the first full run, on route-1
==========================================

``signoff run signoff/usmac.toml -j 8`` on commit b3bdf04, with the routed database of
route-1 (the configuration then named the ``base`` results). The first checks reported
after 2 minutes; at the time of writing two DRC decks had been running for over 140
minutes, so this record lists what had reported.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on route-1
   * - lock, design, size, structure, bench, crossings, coverage, mutants, exceptions, constrained, sdc
     - pass (size: 50,510 logic cells; mutants 27 of 30 and 20 of 20)
   * - equiv, antenna, placement, parasitics, corners, power, grid, macros, ir, routing, lvs
     - pass, each with a stale pending row still listed, which the command flags
   * - slack
     - setup -1.323 ns at slow (215 of 22,198 endpoints, TNS -85.0 ns), from
       ``u_grant_sched.second_payload[1][4]`` to ``u_builder1.idle``; hold -0.138 ns at slow,
       -0.117 ns at typical and -0.160 ns at fast in func, and about the same in shift
   * - electrical
     - slew at the bank clock pins up to 1.677 ns against 0.595 ns (35 pins at slow);
       capacitance up to 483 fF against 300 fF on scheduler outputs (119 pins at slow)
   * - clocks
     - one register clock pin at 153.7 ps of slew at typical against 150 ps
   * - gatesim
     - 23 of 24: short_grants on the final netlist from the second random start hung until
       the watchdog
   * - rtl
     - 92 of 10,724 registers and 4 link RAM inputs differ from the RTL (see below)
   * - drc
     - still running; of nine decks, seven had finished with no marker, and the two others
       (the kit deck's rule groups run as extra0 and extra4) had run for 140 minutes

Power and IR at the workload (``+test=workload`` on the final netlist, typical corner)::

   power (sum of power/instances.tsv)   120.7 mW
   VDD   worst drop  7.15 mV   0.60 %
   VSS   worst drop 16.0 mV    1.34 %     limit 1.6 % (19.2 mV)

The grid meets the static IR target at the virus power as sign-off measures it, fed only
at the ten tap points. VSS, fed as a comb from the south bus, takes most of the drop.

The gatesim failure was the bench's, not the design's. Other seeds for the bench's
random traffic hung the RTL the same way (5 of 41 seeds): the buffer filled during the
grant-table wrap, the block held ``host_tready`` low as specified, and the bench waited
for the host frame to finish before it offered the grants that would free cells.
walk_release had a similar prefill overflow for 4 of 41 seeds. Both were fixed in the
bench (f378ff3), and with the fixes short_grants and walk_release pass seeds 20 to 60.

The rtl check compares the final netlist with the RTL from matching but arbitrary start
states. Its points list names bits 28 to 37 of the ingress link queue entries, bits 0
to 5 of the link manager's write address and, as unmatched, the link RAM's
``B_DIN[31:28]`` and the four registers that drive them. Bits 28 to 31 are the
descriptor's reserved field, which every write loads with 0. The queue registers have no
reset, so synthesis replaced them by a constant, which is equal from reset on but not
from a start in which they hold ones. The other bits were not diagnosed. The equivalence
check between the synthesised and the final netlist passed, and so did the bench on both
netlists. The fix is in the RTL (drop the reserved bits from the queue and the write
register), which needs a new run from synthesis.

The setup, hold and slew misses led to the ECO in eco_1.rst.
