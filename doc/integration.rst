===============================
Dervio-USMAC integration notes
===============================

``usmac`` is delivered as one flat hard block of 3,018.2 um by 1,886.4 um in
IHP SG13G2, an outline that is fixed at RTL freeze. Its long south edge faces the chip
fabric channel, and the host stream, grant link, timebase, clock and reset and
burst pins all leave there. It routes signals on Metal1 to Metal5 and its power
grid on Metal1, Metal5 and TopMetal1. TopMetal2 belongs to the chip, which
reaches the block supply through five taps per rail. The port protocols, the
register map and the reset behaviour are specified in the Dervio-USMAC
Interface document.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Frequency
     - Relation
   * - ``clk``
     - 122.88 MHz
     - twelve times the 10.24 MHz DOCSIS master clock
   * - ``cfg_clk``
     - 61.44 MHz
     - the chip's divide-by-two of ``clk``, rising with every other rising
       edge of ``clk``
   * - both, scan shift
     - 25 MHz
     - test only

No clock is asynchronous, and every path between ``clk`` and ``cfg_clk`` is
timed as a synchronous path with no synchroniser. The chip must therefore
deliver ``cfg_clk`` as a divided clock of ``clk`` with that edge relation, and
declare it in its constraints as a clock generated from ``clk``. The
AXI4-Lite master must run on the same ``cfg_clk``.

Inside the block the clock trees have at most 0.6 ns of skew and 3.0 ns of
insertion delay at the registers. The port budgets below count from the mean
clock arrival at the registers. The banks, the
link RAM and the flow table are clocked about 0.8 ns earlier than the
registers on purpose, to give their reads more of the cycle.

Resets
======

``rst_n`` (core) and ``cfg_rst_n`` (register file) are active low. They can be
asserted at any time, asynchronously, and each is synchronised inside to the
clock of its domain, so the chip needs no synchroniser for them. Either one can
be asserted alone. When ``test_mode`` is 1 both are held inactive inside.

A core reset discards queued frames, pending grants and any segment in
progress, which the neighbours must expect:

* The PHY sees a burst cut off without ``burstN_last`` and must discard it.
* The MAP parser has to send again any grant it still needs.
* The host DMA restarts with a new frame once ``host_tready`` rises, because a
  frame that was partly sent is lost.

A register reset abandons any AXI4-Lite transaction in progress, so the
AXI4-Lite master must be reset with it. A master that keeps ``axil_wvalid``
high through the reset would pair that data with its next write address.
Afterwards the registers read their
reset values while the core keeps the dispatch lead and burst profiles it had,
so software must write them again.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Interface
     - Clock
     - Budget
     - Edge
   * - host stream ``host_*``
     - ``clk``
     - 3.7 ns
     - south, first group from the west
   * - grant link ``grant_*``
     - ``clk``
     - 3.3 ns
     - south, after the host stream
   * - ``timebase``
     - ``clk``
     - 3.3 ns
     - south, after the grant link
   * - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``
     -
     -
     - south, middle
   * - burst ports ``burst0_*`` to ``burst3_*``
     - ``clk``
     - 4.1 ns
     - south, in channel order toward the east
   * - AXI4-Lite ``axil_*``
     - ``cfg_clk``
     - 6.5 ns
     - west
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - shift, 25 MHz
     - 8 ns
     - east

The budget is the external delay allowed on each side of the boundary, for
inputs and outputs alike, and the minimum delay is 0 ns. The ports are timed
with an ``sg13g2_buf_2`` driver and a 20 fF load. Within each group on the
south edge, the pins follow the port order of the neighbour's interface, which
the pin-order file delivered with the block gives bit by bit.

Supply
======

Each rail (VDD and VSS) has five taps, where the chip's TopMetal2 straps must
drop to the block's TopMetal1 straps:

* three on the north edge, at 1/6, 1/2 and 5/6 of the die width,
* one on each side, at 3/4 of the die height.

VSS sits one strap pitch east of VDD at every tap. On the north edge the VDD
tap lies on the block's supply bus in the core margin, and the VSS tap on the
end of a VSS strap just inside the core, about 15 to 20 um further south. The
chip's drop vias must land on those shapes, which the LEF abstract gives as
the supply pins. There is no tap
on the south edge, and the block draws current through no other point. The block limit is
24 mV of static drop per rail at 1.25 times the power-virus power, measured
from these taps. The chip's own drop down to the taps adds to that and belongs
to the chip budget. The power-virus power was planned at about 100 mW for 32,000
cells. The block as built is larger, and the figure stays an estimate until
the routed design is annotated with the workload activity.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``.
Shift needs ``scan_en`` = 1 and ``test_mode`` = 1 with both clock ports
running at 25 MHz. Each chain stays in one clock domain and has no lockup
latch, so a chip that joins chains across blocks or domains adds them. In
test mode the SRAMs are disabled and both resets are held inactive. The BIST
inputs of the macros are tied off inside the block, so the SRAMs have no test
access at the boundary. Only the functional and shift modes are timed.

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
       the dispatch lead) less than 2\ :sup:`23` ticks (about 0.82 s) ahead of the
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

Hand-off
========

``make handoff`` builds the hand-off views from the final database of the flow
(``6_final.odb`` and ``6_final.gds``) into ``build/handoff/``, and runs the flow first
if the database is out of date. ``MANIFEST.txt`` in that folder lists every file with
its source and the commit that it was built from. The views were first built from the
eco-1 layout of commit 0b09717, with ``HANDOFF_SIGNOFF=build/signoff/eco`` so that the
IR files came from the sign-off run of that layout (signoff-2), in about six minutes.
That layout is not signed off (see the README), so these views are for trial
integration only.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - File
     - Made by
     - Corner
     - Use
   * - ``usmac.odb``, ``usmac.gds``
     - copies of the final database and GDS
     -
     - physical merge, chip DRC and LVS
   * - ``usmac.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with the supply taps as pins
     -
     - chip floorplan and routing
   * - ``usmac.v``
     - ``write_verilog`` without the fill cells (``sg13g2_fill_1``, ``sg13g2_fill_2``).
       IHP has no tap cells, and the antenna cells stay in.
     -
     - chip gate simulation and flat timing
   * - ``usmac_slow.spef``, ``usmac_fast.spef``
     - OpenRCX with the kit's extraction rules, capacitance scaled by 1.12 and 0.88
     - slow (max RC), fast (min RC)
     - flat timing
   * - ``usmac_slow.lib``, ``usmac_typ.lib``, ``usmac_fast.lib``
     - ``write_timing_model`` in the functional mode, with propagated clocks and the
       corner's extracted parasitics
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - chip timing
   * - ``usmac_func.sdc``, ``usmac_shift.sdc``
     - the block constraints of each mode, with the shared port constraints written in
     - every corner
     - the constraints that the chip timing must honour
   * - ``usmac.pins``
     - copy of the pin-order file
     -
     - pin positions on each edge
   * - ``ir/``
     - the sign-off power and IR results, copied, with the workload run that gave the
       activity
     - typ_1p20V_25C
     - static drop at the power-virus load

Each timing view is written in an OpenROAD session of its own with only its corner's
Liberty loaded, because a session with several corners gives every view the slow
corner's clock-to-output delay and so hides hold misses at the chip. The models are
written from the functional constraints without ``set_driving_cell``, since
``write_timing_model`` would count the port driver into every arc. They include the
block's clock insertion delay but no OCV derate. Because the functional mode holds
``scan_en`` and ``test_mode`` at 0, the models have no arcs on those two ports.

The kit's extraction rules for OpenRCX are nominal only. The slow and fast parasitics
scale their capacitance by 1.12 and 0.88, the same scale with which sign-off extracts
its slow and fast corners. The typical corner's model uses the nominal extraction, which
is not handed off.

Both SDC files count the port budgets from the mean register clock arrival through
``at_mean_arrival``, which they take from the sign-off tool's ``sdc.tcl``. A chip flow
without that file must give the same budgets against its own clock reference.

The ``ir/`` folder holds the sign-off figures of the power and ir checks
(``figures.txt``), the power of each instance (``instances.tsv``) and the voltage and
current files of each rail. ``activity.txt`` names the bench run whose activity gave the
power (``+test=workload``, in which all four channels fill maximum grants back to back,
the host offers a beat every cycle and the payload is random) with the plusargs that
sign-off runs it with. ``make handoff`` fails when sign-off has not left these results,
or left them before the final database was last written.

The SRAM views of the PDK have their fast corner at -55 C, while the standard
cells have theirs at -40 C, so the fast corner of the block pairs the two.
