Eco-7 rebuilt from the committed files on a new machine
=======================================================

What was run
------------

The earlier build folders were gone, so ``make eco`` ran from an empty ``build/`` on
f5985b5, whose flow inputs are those of a2fa52c (f5985b5 adds only records under runs/).
Synthesis, floorplan, placement, the tree stage (19 min 54 s), global route (37 min 1 s),
detailed route (1 h 22 min 44 s), the base extraction, the ECO and the ECO's extraction
ran in one make at 8 threads.

Result
------

The base extraction (``6_final_timing.txt`` of the base variant) reads the route-8 figures
of runs/route_8.rst::

   slow: setup WNS -0.298 ns, TNS -1.69 ns; hold WNS -0.259 ns
   fast: setup WNS 2.530 ns, TNS 0.00 ns; hold WNS -0.108 ns
   endpoints failing: setup 17, hold 65

The ECO's extraction (``6_final_timing.txt`` of the eco variant) reads the eco-7 figures of
runs/eco_7.rst::

   slow: setup WNS 0.005 ns, TNS 0.00 ns; hold WNS 0.114 ns
   fast: setup WNS 2.529 ns, TNS 0.00 ns; hold WNS 0.065 ns
   endpoints failing: setup 0, hold 0
   pins over the limit: slew 0, capacitance 1

So tree 8 rebuilds from the repository to the same timing; the layout files were not
compared byte by byte with the earlier build, which no longer exists.

``make handoff-check`` and ``make handoff-copy`` then built the hand-off views of this
eco-7. The abstract came out equal to the committed one; the three timing models changed
and were committed (c8071cf), so that sign-off's rebuilt check, which signoff-7 failed for
want of the views, compares against eco-7's own.

Register clock slew at typical
------------------------------

runs/clock_slew_probe.tcl read the base layout (route-8, before the ECO, which leaves the
clock nets as routed) with the slow and typical SPEF. The nine register clock pins that
signoff-7 lists at typical are all in ``u_builder2.free_queue``; at slow the same pins read
0.193 to 0.207 ns against 0.152 to 0.166 ns at typical, a ratio of about 1.25::

   typ   u_builder2.free_queue[13][5]$_DFFE_PP_/CLK  0.166
   typ   u_builder2.free_queue[12][3]$_DFFE_PP_/CLK  0.166
   slow  u_builder2.free_queue[13][5]$_DFFE_PP_/CLK  0.207
   slow  u_builder2.free_queue[12][3]$_DFFE_PP_/CLK  0.207

The ECO's electrical sizing checks slew at slow against the Liberty limits only, which these
pins meet, so it never sees them. A clock-pin limit at slow of about 0.18 ns (150 ps
times 1.25, less a margin), with the driver sized up within its family, is the repair this
points to; it was not written or run. The same probe read 13 clock-gate clock pins at
0.179 to 0.448 ns at typical (the bank clock gates the highest); signoff-7 did not list
them among the register clock pins, and why they are slow was not read.

Signoff-8
---------

``make signoff`` on c8071cf (sign-off run ``-j 8 --record``, then the own checks and the
hand-off views), on this eco-7::

   PASS  rebuilt      4 of 4 items passed, 1 s
   OPEN  electrical   11 of 19 items passed
   OPEN  clocks       13 of 16 items passed
   SIGNOFF OPEN usmac (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, levels, faults, record

The figures it recorded (setup +0.00531 ns, hold +0.064566 ns, 135.75 mW and the rest) are
those of signoff-7, so ``runs/signoff.csv`` did not change. The open items are the same pins
as signoff-7's. ``make xcheck`` gave XCHECK PASS; ``make clock-check`` gave the eco-7 table
of runs/eco_7.rst again (CLOCKS FAIL on skew 1.539 ns, insertion 3.511 ns, bank 2's early
branch at 0.577 ns and the cfg_clk balance at -0.169 ns). ``make scan-check-final``
gave SCAN PASS, and ``make handoff`` wrote the hand-off views and their manifest (ABSTRACT PASS; MODEL PASS at all three corners, 410 ports within 0.010 ns of the block). ``make
signoff`` then exited with status 1, because the own clock check failed as above.
