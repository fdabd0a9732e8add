RC 1: the flow's wire estimate against the extraction
=====================================================

Route-6 read +0.052 ns of setup at the end of global routing and -1.655 ns once routed and
extracted, and its worst paths were long nets that global routing had estimated well
inside their capacitance and slew limits (``runs/route_6.rst``). We compared the two
estimates net by net on route-6's own databases, for every signal net of at least 150 um.

Global routing of route-6's tree-stage database, done again outside the flow with the
flow's layers and adjustments and estimated as the stage does it, against the slow
extraction of the routed layout (7,523 nets):

.. list-table:: Extracted over estimated wire capacitance, slow
   :header-rows: 1

   * - Net length (HPWL)
     - Nets
     - Median
     - 10th to 90th percentile
   * - 150 to 300 um
     - 3,497
     - 1.06
     - 0.84 to 1.43
   * - 300 to 600 um
     - 2,588
     - 1.30
     - 0.88 to 2.34
   * - 600 to 1,200 um
     - 1,193
     - 1.45
     - 0.88 to 2.38
   * - over 1,200 um
     - 245
     - 1.48
     - 0.85 to 2.26

The longer the net, the further the estimate falls short, and the long nets are the ones
that global routing puts on Metal4 and Metal5. The platform's ``setRC.tcl`` gives Metal5
0.086 fF/um, half of what its neighbours get. A least-squares fit of each net's extracted
capacitance against its routed length per layer (``scripts/layer_rc_dump.tcl`` on
route-6's ``6_final.odb`` with ``6_final_slow.spef``, then ``scripts/layer_rc_fit.py`` with
``6_final.def``)::

   7777 nets, routed um per layer: Metal2 422819, Metal3 1090424, Metal4 885029, Metal5 1181837
   Metal2 1.5994E-04 pF/um
   Metal3 1.9088E-04 pF/um
   Metal4 1.8117E-04 pF/um
   Metal5 2.1783E-04 pF/um
   extracted over fitted: median 1.044, 10th percentile 0.789, 90th 1.230

.. list-table:: Signal layer capacitance (fF/um)
   :header-rows: 1

   * - Layer
     - Platform (all corners)
     - Fit, slow
     - Fit, fast (times 0.88 / 1.12)
   * - Metal2
     - 0.169
     - 0.160
     - 0.126
   * - Metal3
     - 0.183
     - 0.191
     - 0.150
   * - Metal4
     - 0.166
     - 0.181
     - 0.142
   * - Metal5
     - 0.086
     - 0.218
     - 0.171

``flow/layer_rc.tcl`` now stands in for the platform's file in every stage
(``LAYER_PARASITICS_FILE``) and sets these values per corner. The resistances stay the
platform's. A fit of the extracted resistance with the vias lumped in read 1.47, 1.03, 0.73
and 0.76 ohm/um, so the platform's Metal2 and Metal3 (2.54 and 1.54 ohm/um) stay on the
pessimistic side. Placement reads only ``set_wire_rc``, which is unchanged. The clock tree
stage's ``set_wire_rc -clock -layers {Metal4 Metal5}`` takes the new values, which should
also bring the tree stage's arrivals closer to the routed ones.

A first dump read the global route back from ``route.guide`` with ``read_guides``, and
that estimate left some long nets with almost no wire (``net35820``, 1,130 um, 0.02 fF).
In the same global route made in one session, that net read 0.236 pF, so those zeros came
from reading the guides back, not from the flow.

Not done: the fit has not yet been checked on a layout routed with the new values; the
next route records the gap from global route to extraction.
