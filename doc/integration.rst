===============================
Dervio-USMAC integration notes
===============================

``usmac`` is delivered as one flat hard block in IHP SG13G2. Its outline is a
3,026.66 um by 1,891.66 um rectangle (1.6:1), fixed at RTL freeze, with a 30 um
margin around the core. The long south edge faces the chip's fabric channel,
and every stream, grant, timebase, clock, reset and burst pin leaves there.
Signals are routed on Metal1 to Metal5, and the power grid uses Metal1,
Metal5 and TopMetal1. TopMetal2 belongs to the chip, which feeds the block
through five taps per rail. The port protocols, the register map and the
reset behaviour are specified in the Dervio-USMAC Interface document.

Figures marked (fix-1) come from the final layout: tree 8's route (route-8),
its ECO eco-11 and the fix stage fix-1 after it (layout ``fix``, flow of
commit cba8046, RTL of 2f8dc3b, ``runs/eco_11.rst``), with its sign-off run
signoff-11 (``make signoff`` on commit 0258bd0). The views in ``handoff/``
describe that layout. The clock targets of the specification that sign-off
does not judge (skew, insertion, the early macro branch and the ``cfg_clk``
balance) stay open on it; see Open items.

Pins
====

All pins are 0.2 um wide stubs at the die edge. None is on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Edge
     - Pins
     - Layer
     - Span
   * - south
     - 323
     - Metal2
     - x = 44.64 um to 2,982.24 um at a pitch of about 9.12 um
   * - west
     - 106
     - Metal3
     - y = 1,561.56 um to 1,720.32 um, the AXI4-Lite port
   * - east
     - 34
     - Metal3
     - y = 1,563.24 um to 1,718.64 um, the test ports

The south edge follows the order of the neighbours' interfaces, from west to
east. Within each group the bits run from bit 0 upward, as in the port list
of the neighbour that faces it, so the chip's channel routes need not cross.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Neighbour
     - First and last pin (x)
     - Pins in order
   * - host packet DMA (AXI4-Stream)
     - 44.64 to 774.24 um
     - ``host_tdata[0:63]``, ``host_tkeep[0:7]``, ``host_tuser[0:5]``,
       ``host_tlast``, ``host_tvalid``, ``host_tready``
   * - MAP parser (grant link)
     - 783.36 to 1,230.72 um
     - ``grant_data[0:47]``, ``grant_valid``, ``grant_ready``
   * - DOCSIS timebase
     - 1,239.84 to 1,522.56 um
     - ``timebase[0:31]``
   * - clocks and resets
     - 1,531.68 to 1,559.04 um
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
   * - upstream PHY, channels 0 to 3
     - 1,568.16 um (channel 0) to 2,982.24 um (channel 3), 355.68 um a channel
     - for each channel N in turn: ``burstN_data[0:31]``, ``burstN_keep[0:3]``,
       ``burstN_last``, ``burstN_valid``, ``burstN_ready``

The pin-order file ``usmac.pins`` gives this order line by line for every
edge, and ``make handoff`` hands it off only once every edge of the database
is seen to follow it. The LEF abstract gives the exact pin shapes.

Supply
======

Each rail has five taps, where the chip's TopMetal2 straps must drop onto the
block's TopMetal1. The taps are the block's only supply pins, and the block
draws current through no other point. VDD lies on the TopMetal1 bus in the
north margin, and VSS on the ends of its widened straps just inside the core,
one strap pitch east of VDD.

.. list-table::
   :header-rows: 1
   :widths: 10 30 22 18 20

   * - Rail
     - Tap
     - Centre (um)
     - Pin (um)
     - TopVia2 cuts
   * - VDD
     - north, 1/6, 1/2 and 5/6 of the width
     - (504.4, 1,875.7), (1,513.4, 1,875.7), (2,522.3, 1,875.7)
     - 10.0 x 21.9
     - 55 each
   * - VDD
     - west and east, 3/4 of the height
     - (89.0, 1,418.7), (2,937.8, 1,418.7)
     - 15.0 x 10.0
     - 35 each
   * - VSS
     - north
     - (534.1, 1,849.8), (1,543.1, 1,849.8), (2,552.0, 1,849.8)
     - 15.0 x 20.0
     - 70 each
   * - VSS
     - west and east
     - (118.7, 1,418.7), (2,967.5, 1,418.7)
     - 15.0 x 10.0
     - 35 each

A TopMetal2 strap must land on every one of the ten pins. The cut counts are
those that the abstract check places under a strap of the pin's width (1.96 um
pitch), which is what a strap of that width can hold. The LEF obstructs
TopMetal1 only where the block has metal, and TopVia2 and TopMetal2 not at
all, so straps may cross the block anywhere.

The specification allows 24 mV of static drop per rail (2% of 1.2 V) at 1.25
times the power-virus power, and the drops of the block and of the chip add.
The block takes the share below, measured by sign-off from the taps with the
chip's straps taken as ideal. The rest is the chip's budget from its supply to
the taps.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop at virus power
     - Block drop at 1.25 times
     - Left for the chip
   * - VDD
     - 7.08 mV (0.59%) (fix-1)
     - 8.85 mV
     - 15.15 mV
   * - VSS
     - 15.50 mV (1.29%) (fix-1)
     - 19.38 mV
     - 4.62 mV

The virus power is 135.7 mW at typ_1p20V_25C (fix-1), so each rail carries
about 113 mA, or 141 mA at 1.25 times. The worst VSS point is a clock buffer
near the middle of the die (x = 1,583 um, y = 945 um), and the worst VDD point
is a buffer in the south-east quarter (x = 2,073 um, y = 503 um), so the chip
should keep its own VSS drop small.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 122.88 MHz
     - twelve times the 10.24 MHz DOCSIS master clock
   * - ``cfg_clk``
     - 61.44 MHz
     - the chip's divide-by-two of ``clk``, in phase, rising with every other
       rising edge of ``clk``
   * - both, scan shift
     - 25 MHz
     - test only, both ports in phase

No clock is asynchronous, and every path between ``clk`` and ``cfg_clk`` is
timed as a synchronous path, with no synchroniser. The chip must deliver
``cfg_clk`` with that edge relation, declare it as a clock generated from
``clk``, and run the AXI4-Lite master on it.

The clock trees are inside the block. Every port is registered on the
register tree, so at the ports the tree shows as the mean clock arrival at the
registers, from which all port budgets count. The banks, the link RAM and the
flow table are clocked from an early branch, ahead of the registers on
purpose. That branch reaches no port, and it shows only as the earliest
insertion of ``clk`` in the timing models (``min_clock_tree_path``). A chip
clock tree that balances to the block should use the mean register arrival,
not the earliest sink.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - ``clk`` register mean
     - ``clk`` in the model (min to max)
     - ``cfg_clk`` register mean
     - ``cfg_clk`` in the model (min to max)
   * - slow
     - 2.500 ns
     - 1.605 to 3.651 ns
     - 2.349 ns
     - 2.115 to 2.707 ns
   * - typical
     - 1.603 ns
     - 1.046 to 2.519 ns
     - 1.520 ns
     - 1.367 to 1.754 ns
   * - fast
     - 1.090 ns
     - 0.695 to 1.825 ns
     - 1.051 ns
     - 0.942 to 1.222 ns

All figures in this table are (fix-1), without derates: the register means
from the port sessions of ``make handoff-check`` and the model figures from
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the committed
models, for a rising edge. Note that ``cfg_clk`` reaches its registers about
0.15 ns before ``clk`` at the slow corner on the mean, and its crossing
registers 0.175 ns before the ``clk`` ones, which is one of the open items
below.

Resets
======

``rst_n`` (core, ``clk``) and ``cfg_rst_n`` (register file, ``cfg_clk``) are
active low, assert asynchronously and are released through a two-flop
synchroniser in their own domain, so the chip needs no synchroniser. Either
can be asserted alone, and no port accepts a transfer while the logic behind
it is in reset. When ``test_mode`` is 1, both are held inactive inside.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Queued frames, pending grants and segments in progress are discarded.
       ``host_tready``, ``grant_ready`` and every ``burstN_valid`` are low, so
       the PHY sees a burst cut off without ``burstN_last`` and must discard
       it, the MAP parser must send again any grant it still needs, and the
       host DMA starts again with a new frame. After release the core builds
       its free list and flow table before ``host_tready`` and ``grant_ready``
       rise, which takes the time given under Resets in the Dervio-USMAC
       Interface document. The register file keeps its values.
   * - ``cfg_rst_n``
     - The registers return to their reset values, every AXI4-Lite ready and
       valid output is low, and a transaction in progress is abandoned without
       a response, so the AXI4-Lite master must be reset with it. The core
       keeps dispatching with its own copies of ``DISPATCH_LEAD`` and the burst
       profiles, which software must write again after release.

What the neighbours must guarantee
==================================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Neighbour
     - Guarantee
   * - host DMA
     - ``host_tkeep`` all ones on every beat but the last, and contiguous from
       bit 0 and not zero on the last. Frames of at most 2,047 bytes, because
       a longer frame is dropped with no sign other than ``FRAMES_DROPPED``.
       The flow ID valid on the first beat of the frame.
   * - MAP parser
     - The grants of one channel in dispatch-time order, because each channel
       releases strictly in arrival order. Release times (dispatch time less
       ``DISPATCH_LEAD``) less than 2\ :sup:`23` ticks (about 0.82 s) ahead of the
       timebase, or the grant counts as already late.
   * - timebase source
     - The 32-bit DOCSIS timebase counting at 10.24 MHz, synchronous to
       ``clk`` and valid in every cycle, on the same count as the grant
       dispatch times.
   * - PHY
     - Takes exactly the grant's length in bytes per burst and accepts gaps
       in ``burstN_valid`` within a burst. Back-pressure on
       ``burstN_ready`` is allowed, but the throughput of the block is only
       given for a PHY that takes a word in every cycle.
   * - software
     - ``DISPATCH_LEAD`` covers the block's dispatch latency (12 ``clk``
       cycles, one timebase tick) plus the PHY's own. The pad byte stays at
       0xFF unless the receiver knows another, because pad runs can sit between
       frames and a segment whose queue was empty carries a valid pointer to
       pad. The maximum burst length
       matches the MAP parser's, since longer grants are filled but the buffer
       cannot sustain full throughput with them on all four channels.

Port budgets
============

A budget is the external delay allowed on the far side of the boundary, for
inputs and outputs alike, counted from the mean register clock arrival inside
the block. The minimum delay is 0 ns. The ports are timed with an
``sg13g2_buf_2`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Functional mode
     - Scan shift mode
   * - ``host_*``
     - ``clk``
     - 3.7 ns
     - 3.7 ns at 40 ns
   * - ``grant_*``, ``timebase``
     - ``clk``
     - 3.3 ns (``timebase`` is input only)
     - 3.3 ns at 40 ns
   * - ``burstN_*``
     - ``clk``
     - 4.1 ns
     - 4.1 ns at 40 ns
   * - ``axil_*``
     - ``cfg_clk``
     - 6.5 ns
     - 6.5 ns at 40 ns
   * - ``scan_in``, ``scan_out`` (chain 15 on ``cfg_clk``)
     - ``clk``
     - 2 ns, with ``scan_en`` at 0
     - 8 ns
   * - ``rst_n``, ``cfg_rst_n``
     -
     - one ``clk`` period, no hold check
     - the same

With the timing models, a budget B at a corner whose register mean is L
becomes an input delay of L + B (at least L) and an output delay of B - L
(at least -L) against the clock edge at the block's pins. The handed-off SDC
files give the budgets in this form. For example,
``host_tvalid`` at the slow corner gets an input delay of 2.500 + 3.7 =
6.200 ns (fix-1). The chip must time the models with propagated clocks, because the
block's insertion is in their clock tree arcs. With ideal clocks OpenSTA
applies those arcs differently, and ``host_tvalid`` then showed -1.38 ns of
setup slack at the slow corner against the block's 1.46 ns (eco-1, not
measured again).

The timing models leave out the block's 5% derates and the clock
uncertainty, because ``write_timing_model`` does. At the inputs, where the
internal path and the capture tree are both long, the block's own slack with
its derates is lower than the model shows by the figures below. The chip
should keep that margin at the ports, or hold its neighbours to the budgets,
which sign-off has checked with the derates.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports, slow corner (fix-1)
     - Model optimism, setup
     - Model optimism, hold
     - Block's worst slack with derates (setup, hold)
   * - ``host_*`` inputs
     - 0.377 ns
     - 0.308 ns
     - 1.119 ns, 0.365 ns
   * - ``grant_*`` inputs
     - 0.347 ns
     - 0.333 ns
     - 1.423 ns, 0.160 ns
   * - ``timebase`` inputs
     - 0.365 ns
     - 0.347 ns
     - 1.451 ns, 0.255 ns
   * - ``burstN_ready`` inputs
     - 0.345 ns
     - 0.285 ns
     - 0.784 ns, 0.204 ns
   * - ``axil_*`` inputs
     - 0.562 ns
     - 0.359 ns
     - 1.589 ns, 0.095 ns
   * - ``scan_in`` (functional budget)
     - 0.386 ns
     - 0.370 ns
     - 2.601 ns, 0.221 ns
   * - all outputs
     - 0.153 ns
     - 0.144 ns
     - 1.731 ns, 0.638 ns

The figures are the largest difference, per group, between each port's
slack without and with the derates, and the worst slack with them, from the
port sessions of ``make handoff-check`` on fix-1. The block's own slack here
is measured from the constraints without ``set_driving_cell``, as the models
are written, so the inputs see ideal transitions. At the fast corner the hold
optimism is at most 0.150 ns, and the block's worst hold slack with derates
at a budgeted input is -0.004 ns (``scan_in``, functional budget) and
+0.004 ns (``axil_*``), where sign-off, with the driving cell, finds no hold
miss at a port. A chip path that gives such an input a sharp edge and less
than its budget of external delay can miss hold inside the block.

Scan and test
=============

The block has 16 scan chains. Chains 0 to 14 hold the ``clk`` registers (692
or 693 each) and chain 15 the 193 ``cfg_clk`` registers, 10,582 in all. Chain
N runs from ``scan_in[N]`` to ``scan_out[N]``. Shift needs ``scan_en`` = 1 and
``test_mode`` = 1, with both clock ports at 25 MHz in phase. Each chain stays
in one clock domain and has no lockup latch, so a chip that joins chains
across blocks or domains adds its own.

``scan_en`` is also the test enable of every clock gate. ``test_mode`` holds
both resets inactive through the synchronisers' bypass and holds the memory
enable of every SRAM low, so shifting never touches the arrays. In
functional operation both must be 0. Only the functional and shift modes are
timed. Both signals must change only while the clocks run at the shift rate
or are stopped, because the layout times their fanout within one shift period
(the edge after a change must come at least 40 ns later, with at most 8 ns
outside the block).

The 14 SRAM macros have no test access at the boundary. Their BIST inputs
(``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``, and the ``B_``
set of the dual-port link RAM) are tied to 0, and ``A_DLY`` and ``B_DLY`` to 1,
by tie cells placed at the macro pins.

Hand-off views
==============

``make handoff`` builds the views from the final database (``6_final.odb``
and ``6_final.gds`` of the ECO variant) into ``build/handoff/``. It never
remakes the layout: ``make eco`` or ``make signoff`` must have built it, and
``HANDOFF_SIGNOFF`` names the sign-off run of that layout. ``MANIFEST.txt``
lists every file with its source, the commit it was built from and the
results of both checks. The abstract and the three timing models are also
kept in ``handoff/`` in the repository, copied there by ``make handoff-copy``
once their checks pass, and the rebuilt entries of the sign-off configuration
compare them with the built ones.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - File
     - Made by
     - Checked by
   * - ``usmac.odb``, ``usmac.gds``
     - copies of the final database and GDS
     - sign-off (LVS, routing, antennas)
   * - ``usmac.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the TopMetal1
       obstruction cut to the block's own shapes less the ten taps, and
       ``clk`` and ``cfg_clk`` as clock pins
     - ``scripts/check_abstract.tcl``: read beside the kit's technology LEF,
       placed in an empty top with a TopMetal2 strap and TopVia2 cuts on each
       tap of sign-off's ``[power]`` sources, then ``check_power_grid`` on both
       rails
   * - ``usmac.v``
     - ``write_verilog`` without the fill cells; the antenna cells stay in
     -
   * - ``usmac_slow.spef``, ``usmac_typ.spef``, ``usmac_fast.spef``
     - one OpenRCX extraction with the kit's rules and the kit's cut
       resistances, as sign-off extracts, then ``*C_UNIT`` of 1.12, 1 and
       0.88 PF
     - equal to sign-off's own parasitics of eco-1 but for the date line
   * - ``usmac_slow.lib``, ``usmac_typ.lib``, ``usmac_fast.lib``
     - ``write_timing_model``, one OpenROAD session a corner with only that
       corner's Liberty, propagated clocks and the corner's parasitics, from
       the functional constraints without ``set_driving_cell`` and
       ``set_load``
     - ``scripts/check_timing_model.tcl``: OpenSTA times the specification's
       port budgets against the model and compares each port's setup and hold
       slack with the block's own, measured without derates in a separate
       session; it fails beyond 0.010 ns
   * - ``usmac_func.sdc``, ``usmac_shift.sdc``
     - the block constraints of each mode, with the common port constraints
       written in and their clock reference given as the register means of
       the final layout at each corner, from the ports sessions. Set
       ``usmac_corner`` to ``slow``, ``typ`` or ``fast`` before reading a
       file (``slow`` otherwise). No line sources another file
     - the step fails on a ``source`` line or a corner without both means
   * - ``usmac.pins``
     - the pin-order file, once the database is seen to follow it
     - the same step
   * - ``ir/``
     - sign-off's drop files, instance power and a summary
       (``report.txt``) of the activity source, the power and the worst drop
       of each rail, with a drop map of each rail (``VDD.png``, ``VSS.png``)
     - the step fails unless sign-off read this database and this commit's
       bench and RTL

The views in the repository today were built from the fix-1 layout by
``make handoff-check`` and copied with ``make handoff-copy`` (commit 9d427a8);
``make signoff`` on commit 0258bd0 rebuilt them equal, and its sign-off run
signoff-11 is the source of ``ir/``. The abstract is unchanged from eco-1's,
since the outline, pins and taps are. The abstract check passed all ten taps,
and the model checks passed all 410 budgeted ports at every corner, the worst
within 0.0051 to 0.0054 ns. The SRAM views of the kit have their fast corner
at -55 C and the cells at -40 C, so the fast model pairs the two.

The IR figures come from the bench run ``+test=workload`` (all four channels
fill maximum grants back to back, the host offers a beat every cycle and the
payload is random) on the final netlist, with ``+verilator+seed+1``, at
8.138 ns. Power is taken over the sustained window of the run, 37,707 to
171,040 ns (30,515 ``clk`` cycles, without the fill and drain), at
typ_1p20V_25C, which is the only corner at which sign-off reports power. The
bench is that of commit 0258bd0 and the RTL that of 2f8dc3b.

Open items
==========

Sign-off passes on fix-1 (signoff-11), so every check that the command makes
is met. These items of the specification, which the project's own checks
judge, stand against the layout, each with its cause in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure (fix-1, ``make clock-check`` in signoff-11's ``make signoff``)
   * - clock skew and insertion
     - 1.584 ns skew and 3.544 ns insertion on ``clk`` against 0.6 and
       3.0 ns; ``cfg_clk`` 0.570 ns and 2.665 ns, within both
   * - early macro branch and ``cfg_clk`` balance
     - the flow table, the link RAM and six banks 0.644 to 0.869 ns ahead of
       the register mean and in their window; bank 1 0.555 ns and bank 2
       0.575 ns against 0.6 ns; the ``cfg_clk`` crossing registers 0.175 ns
       ahead of the ``clk`` ones against 0.1 ns
   * - timing models without derates
     - up to 0.562 ns of setup and 0.370 ns of hold optimism at the inputs,
       slow corner (Port budgets)
