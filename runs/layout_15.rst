=========================================
Layout 15: a setup round at the route gate
=========================================

This round follows layout 14 (``runs/layout_14.rst``). The head's RTL (the continuation
mend, the link RAM gate's enable and the builder's release terms) still had no layout:
B-14h, the head's global-route stage on A-14g's tree stage, stopped at the route gate at
-0.418 ns against the floor of -0.350 ns. All runs here are on this machine, 8 threads for
flow stages and 4 for probes.

The gate's worst endpoints in B-14h
-----------------------------------

Probes on B-14h's stopped database (``5_1_grt_stopped.odb``), read with its global-route
parasitics, slow corner:

- Setup WNS -0.418 ns, TNS -5.17 ns. Eleven endpoints miss by more than 0.3 ns; all are
  ``u_flow_mgr.read_op`` bits but for ``append_held``. Next come the link RAM's ``A_MEN``
  (-0.25 ns) and a few endpoints between -0.20 and 0.
- The worst path, ``u_flow_mgr.wait_valid`` to ``read_op[24]``, carries 0.743 ns of wire
  delay on one net: ``net32175``, driven by ``place32192`` (``sg13g2_buf_16``) at
  (1250, 575) um below the link RAM, with its far loads at (1045 to 1107, 1236 to 1289) um
  beside the flow table. Slew at the far buffer's input is 1.409 ns against the stage's
  repair target of about 1.0 ns (the Liberty limit of 2.507 ns with a margin of 60%).
- The net's guides run 3,622 um for a half perimeter of 882 um: north over the flow
  table, east to x = 1,930 um, and down the east side of the link RAM, instead of the
  channel between the left bank column and the link RAM.
- On the tree-stage database with placement parasitics the same path meets (+0.40 ns
  through another start point; -0.10 ns worst over the design in that probe).

A global route of A-14g's tree-stage database as the stage does it (pin access, the
stage's layer adjustments and clock layers), with no repair, gave the same guides for
``net32175`` (3,622 um), so the detour comes from the first global route, not from a later
incremental route. 534 signal nets have guides more than 300 um longer than their half
perimeter. The same route with ``-critical_nets_percentage 10`` gave an identical result
(same slack, same detours), so that option was not taken.

The stage's setup repair makes no buffering moves (``flow/route_repair.tcl``), so such a
detour stays as wire delay; its ``repair_design`` had sized the driver up but added no
repeater on this net.

Two probes on the stopped database, each followed by legalisation and an incremental
global route:

- ``repair_timing -setup -setup_margin 0`` with every move: 24 violating endpoints, 10
  buffers, 4 resized cells, 5 pin swaps in 12 s; setup +0.011 ns after the repair and
  +0.012 ns after the incremental route; hold unchanged at +0.030 ns; TNS 0.
- ``repair_design`` again with the stage's margins: recorded below.

The change
----------

The route gate now runs a setup round at zero margin with every move before its hold
round (``flow/route_gate.tcl``); the cells of either round are legalised, their nets routed
globally and antennas repaired on the new route. The gate's floor is unchanged.

Runs
----

A-15a and B-15m are recorded below as they end.
