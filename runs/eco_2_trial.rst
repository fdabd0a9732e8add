ECO 2 trial: a second round with margins
========================================

A trial, not a layout that the project uses: ``flow/eco.tcl`` of commit 0b09717 run once
more on the eco-1 layout, from a scratch copy with three changes, namely
``repair_design -cap_margin 20 -slew_margin 20``, ``repair_timing -setup -setup_margin
0.4`` and no error when no macro clock net is left behind a clock gate. The margins come
from eco-1's gap to sign-off: 0.36 ns of setup (-0.677 ns at sign-off against -0.318 ns
with the final report's extraction) and up to 38% over the capacitance limit, which the
nominal extraction had not shown. It ran in the main build folder as the flow variant
``eco2`` and took about 75 minutes with three antenna rounds::

   before the ECO: setup -0.318 ns, hold 0.021 ns
   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0036] Found 192 capacitance violations.
   [INFO RSZ-0038] Inserted 112 buffers in 210 nets.
   [INFO RSZ-0051] Resized 645 instances: 645 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 13 hold buffers.
   ECO: 1905 nets to route again
   [INFO GRT-0012] Found 31 antenna violations.    (then 1, then none)
   after the ECO: setup -0.094 ns, hold 0.039 ns
   tns max -0.30

With the same extraction, setup went from -0.318 to -0.094 ns and TNS from -3.56 to
-0.30 ns. Not run: the final report, the GDS and sign-off of this layout, so its sign-off
slack and electrical figures are unknown. The next step is to take these margins into
``flow/eco.tcl`` as a second round of ``make eco`` and sign that layout off.
