Eco-3: route-7 rebuilt from an empty folder, and an ECO that edited the clock tree
===================================================================================

Eco-3 is the first ``make signoff`` started in one piece from an empty build folder, on
commit 1bef7ba, at 8 threads. It was stopped by hand during its sign-off run once the
ECO's extraction was read, and the ECO recipe was changed for eco-4 (``runs/eco_4.rst``).

The rebuild
-----------

Every stage up to the routed layout gave route-7's figures again (``runs/route_7.rst``),
so the flow repeats at a fixed thread count from committed files:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - eco-3's rebuild
   * - tree stage, clk registers (``4_clock_arrivals.txt``)
     - mean 2.097, skew 0.493 ns
     - mean 2.097, skew 0.493 ns
   * - route gate
     - setup -0.294 ns, hold 0.030 ns
     - setup -0.294 ns, hold 0.030 ns
   * - extraction of the routed layout, slow
     - setup -0.298 ns, TNS -1.18 ns, 22 endpoints
     - setup -0.298 ns, TNS -1.18 ns, 22 endpoints
   * - extraction, fast
     - hold -0.128 ns, 98 endpoints
     - hold -0.128 ns, 98 endpoints
   * - pins over the limit
     - slew 13, capacitance 8
     - slew 13, capacitance 8

From the empty folder to the routed layout's extraction took about 3 hours (synthesis at
12:57, the tree stage done by 13:48, the route gate at 14:07, detailed routing and its
antenna rounds done by 15:47, the extraction by 15:58).

The ECO
-------

The ECO of 1bef7ba added two clock edits to the sizing recipe of 7563a75 and removed the
global-route repair's rebuffer chains (``7_eco.log``)::

   before the ECO: setup -0.298 ns, TNS -1.18 ns at slow; hold -0.128 ns
   ECO: 70 rebuffer cells in chains removed, 2 kept in chains across a macro's box
   without the chains: setup -0.298 ns at slow
   ECO clock: 75 clock buffers over a fanout of 8, 75 copies added
   ECO clock: 137 clock nets with loads over 200 um away, 239 local buffers added
   electrical sizing: 11 cells sized up, 3 SRAM outputs buffered, 8 split buffers added, 3 pins still over
   repair: 29 cells sized up, 2 pin swaps; 885 hold endpoints, 878 hold buffers
   after the repair: setup 0.098 ns at slow, hold 0.100 ns, with new nets unextracted
   ECO: 8072 nets to route again

Detailed routing of the 8,072 nets converged (19,482, 3,197, 3,009, 25, 1 and 0
violations), one antenna round put in 31 diodes and routed clean again, and the second
check found none. The extraction of the result (``6_final_timing.txt`` of the eco
variant)::

   slow: setup WNS -0.804 ns, TNS -8.04 ns; hold WNS -0.641 ns
   fast: setup WNS 2.334 ns, TNS 0.00 ns; hold WNS -0.679 ns
   endpoints failing: setup 56, hold 655
   pins over the limit: slew 34, capacitance 14

``scripts/check_clocks.tcl`` on the same layout and its ``6_final.spef``::

   clock    registers     mean  earliest   latest     skew  insertion
   clk          11563    2.819     2.190    4.223    2.033      4.223
   cfg_clk        193    2.339     2.094    2.997    0.904      2.997
   FAIL  cfg_clk against clk at the crossing registers -0.846 ns, limit 0.100 ns
   9 targets missed

against 1.078 ns of skew and 3.205 ns of insertion before the ECO. Banks 2 and 6 fell out of
the early window (-1.031 and -1.200 ns) and grant tables 0 and 1 out of theirs (+0.406 and
+0.761 ns).

Cause
-----

The ECO read +0.098 ns and came out at -0.804 ns, a gap of 0.9 ns against the 50 ps that
the correlation of the flow allows. The worst path, from ``u_link_mgr.init_done`` to
``u_regs.axil_rdata[0]``, was timed in both layouts with the same script (slow, each
layout's own extraction):

- its launch clock arrives 0.866 ns later. Of that, 0.816 ns is one stage:
  ``clk_trunk_3`` drives the same 7 loads, but its net went from 0.628 to 1.149 pF once the
  ECO had taken its wires out and routed it again (which of the ECO's rules touched it was
  not looked up), and
  ``clk_split_0`` went from 0.406 to 1.222 ns. The copy ``eco_clock_split_27`` added
  0.142 ns further down;
- the capture clock arrives 0.145 ns later, all of it the local buffer
  ``eco_clock_local_31`` (0.144 ns), which offsets that much of the launch side's 0.866 ns;
- ``place42271``, an ``sg13g2_buf_1``, drives the same three loads in both layouts, but
  detailed placement moved it 7.6 um after the hold buffers went in, its net was routed
  again, and its load went from 0.140 to 0.500 pF (2.141 ns against 0.779 ns).

So the ECO timed every new or rerouted net on the wires it had before, or on none, and the
incremental route gave some of them much longer wires than the first route had. The clock
edits made this worse, since every clock net they touched is a long net whose new wire is
timed as free. The eco-4 recipe leaves the clock tree and the chains alone
(``runs/eco_4.rst``). The rerouted data nets are a risk for eco-4 as well.

Sign-off
--------

``make signoff`` went on to ``signoff run signoff/usmac.toml -j 8 --record`` and was stopped
after these checks (the run wrote no record)::

   PASS  lock, design, size, structure
   FAIL  rebuilt      1 of 4 items passed
   N/A   frozen

``rebuilt`` failed because ``make handoff-check`` had rebuilt the models from eco-3 while
the committed ones came from route-7's layout before its ECO. The rest was not run.
