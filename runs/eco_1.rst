ECO 1: timing repair on the routed database
===========================================

The sign-off run of route-1 (signoff_1.rst) missed setup at slow by 1.32 ns on 215
endpoints and hold by up to 0.16 ns at every corner, and the electrical check found the
bank clock pins at up to 1.68 ns of slew against the SRAMs' 0.595 ns limit and grant
scheduler outputs driving up to 483 fF against 300 fF. All of these are loads that the
flow's last repair, at global route, did not see. ``make eco`` runs ``flow/eco.tcl`` on
the routed database of commit 0b09717 and finishes the result as the flow variant
``eco``, which sign-off, the own checks and the hand-off read from then on.

The script reads the final report's OpenRCX extraction at both corners, puts a
``sg13g2_buf_8`` just past the halo at each macro clock pin that its clock gate drives
directly (13 of 14; the tree builder had already buffered the link RAM's), runs
``repair_design``, ``repair_timing`` for setup with a 0.1 ns margin and for hold with
0.05 ns, legalises, removes the wires of every net on a new, resized or moved cell, and
routes them again incrementally, with up to three rounds of antenna repair. It took about
55 minutes with eight threads, most of it in three detailed-route passes.

::

   before the ECO: setup -0.794 ns, hold -0.163 ns
   ECO: 13 macro clock buffers
   [INFO RSZ-0038] Inserted 36 buffers in 94 nets.
   [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 252 hold buffers.
   ECO: 1606 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0012] Found 9 antenna violations.      (first round; 1 after the second)
   after the ECO: setup -0.318 ns, hold 0.021 ns
   tns max -3.56

.. list-table::
   :header-rows: 1

   * - Figure (slow for setup, worst corner for hold; final report extraction)
     - route-1
     - eco-1
   * - Setup WNS
     - -0.794 ns
     - -0.318 ns
   * - Setup TNS
     - -14.5 ns
     - -3.56 ns
   * - Hold WNS
     - -0.163 ns
     - +0.021 ns

Two earlier attempts stopped in the router. The first passed the layer range to
``detailed_route`` as options that this OpenROAD no longer takes (``DRT-0509``). The
second extracted the database before routing, and the router then refused off-grid wire
pieces at the macro pins (``DRT-1010 Unsupported non-orthogonal wire``), so the script now
reads the final report's extraction and extracts only after the database is written.

Setup repair used wire-load estimates for the nets that it created (``EST-0027``),
which is why it reported its target met while the new extraction still shows -0.318 ns.
A second round with global-route estimates on the new nets is the next step. Sign-off of
this layout is in signoff_2.rst.
