Eco-6: the ECO with copies of the tree builder's roots
======================================================

Eco-6 is eco-5's flow (``runs/eco_5.rst``) with one step added to ``flow/eco.tcl`` after
the electrical sizing: each clock buffer over a fanout of 8 keeps one group of eight of
its loads, cut across the wider side of their box, and a copy of it beside it on the same
input net takes each other group. It aimed at the 75 tree-builder roots at a fanout of 16
that signoff-6 left open, without the far-load buffers and clock gate moves that made
eco-3 miss by up to 0.8 ns once routed. It ran as ``make signoff`` on e27a066 with
``runs/eco_6_flow.patch`` applied (``git diff`` of that change, kept out of the main line)
in a build folder holding a copy of route-7's base stages, at 8 threads, and was stopped
after its extraction, before its sign-off run.

``7_eco.log``::

   before the ECO: setup -0.298 ns, TNS -1.18 ns at slow; hold -0.124 ns
   electrical sizing: 11 cells sized up, 3 SRAM outputs buffered, 8 split buffers added, 3 pins still over, new nets unextracted
   clock fanout: 75 buffers over a fanout of 8, 75 copies added
   [INFO RSZ-0094] Found 86 endpoints with setup violations.
   [INFO RSZ-0051] Resized 29 instances: 29 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 847 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 745 hold buffers.
   after the repair: setup 0.052 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 6066 nets to route again

With the copies in, the repair found 86 setup and 847 hold endpoints (eco-5: 50 and 729)
and put in 745 hold buffers (eco-5: 346). Detailed routing converged (11,935 violations
down to 0 in seven rounds, then 776, 45, 32 and 0 after the antenna diodes).

``6_final_timing.txt`` of the eco variant::

   slow: setup WNS -0.033 ns, TNS -0.18 ns; hold WNS 0.066 ns
   fast: setup WNS 2.447 ns, TNS 0.00 ns; hold WNS 0.023 ns
   endpoints failing: setup 11, hold 0
   pins over the limit: slew 1, capacitance 1

The routed result missed the ECO's own estimate by 0.085 ns of setup. The worst path is
builder 1's ``data_left[10]`` to its ``spare_data[23]``, through the global-route repair's
chain of ``sg13g2_buf_1`` cells (27 rebuffer cells on the path), launched at a clock
arrival of 2.757 ns and captured at 2.383 ns; the slew and capacitance misses are the flow
table's ``A_ADDR[2]`` (0.608 against 0.595 ns) and ``place40662/X`` (380 against 300 fF). As on
eco-3, the ECO times the new clock nets without wire, and the roots' copies moved the
capture clock of that path earlier once routed.

Eco-6 traded the 75 fanout misses for a setup miss and two electrical pins, so it is not
taken, and the flow's ECO stays without clock edits. To repeat it, apply
``runs/eco_6_flow.patch`` with ``git apply`` on e27a066 and run ``make eco``.
