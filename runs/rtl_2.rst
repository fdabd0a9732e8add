RTL 2: changes after the freeze that the sign-off reports called for
=====================================================================

Three changes were made to the frozen RTL of af55f54, each for a report of signoff-2.

Descriptor reserved bits (f246cd4). The rtl check of signoff-2 found 92 of 10,724
registers and 4 link RAM inputs unlike the RTL. Bits 31:28 of the cell descriptor are
reserved and always written 0 into registers without reset, so synthesis made them
constant. Because the four constant bits sat in the middle of each 42-bit link queue
entry, synthesis also renumbered the rest, so the netlist's bits 28 to 37 held the RTL's
bits 32 to 41, and the link manager's write address (from queue bits 32 to 37) was paired
with the wrong registers. Nothing was a bug. The queue entries and the link write
register now carry a 28-bit descriptor, the link RAM's data inputs 31:28 are tied to 0 in
its wrapper, and the 32-bit write mask register became one bit, since mask bits 8:0 were
always 1. The rtl check on the synthesised netlist (``signoff run --only rtl``, with the
synthesised database standing in for the final one) then proved 10,846 of 10,846
registers and 3,734 of 3,734 macro inputs.

Bank write data (f246cd4). One register in the south-west corner drove the write data
of all eight banks, and 12 of signoff-2's slew and capacitance misses were on its buffer
tree. It is now one register per bank pair, each loading only when its pair is written,
so synthesis keeps all four (256 flops).

Dispatch crossing (dcdfbb4). The worst setup paths of signoff-2 ran from the
scheduler's grant payload beside the grant tables in the north through the builders'
dispatch logic in the south (-0.677 ns). Each builder now holds the next grant of its
channel in a one-grant slot, loaded register to register from the intake's head, and
releases it against its own registered sample of the timebase. The scheduler keeps the
handover credit, the working copies and the counters. The two pad-byte stages of the
scheduler, which the placer had left 830 um apart, are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - af55f54
     - dcdfbb4
   * - Logic cells (synthesis)
     - 50,512
     - 51,641
   * - Registers
     - 10,582
     - 10,770
   * - Setup WNS at placement
     - -0.080 ns (link RAM enable)
     - +0.097 ns
   * - Worst scheduler to builder path at placement
     - +0.93 ns, through builder logic
     - +5.90 ns, register to register
   * - Dispatch latency, latency run
     - 11 cycles
     - 9 cycles

The design review of the change (``doc/design_review.rst``, section "Grant slot and local
release") found three faults. G1: the grant behind a zero-length or short grant on one
channel is released seven cycles late and starts 16 cycles after its dispatch time, which
the release gap case at the end of ``+test=short_grants`` shows; it fails on this RTL.
G2: the placer put the slot and release registers in the north beside the intake. G3:
the specification's latency budget added up to 8 cycles where the RTL takes 9. A two-entry
slot with a registered crossing to the flow manager fixes G1 and the crossing of G2 in a
trial (release gap case 11 cycles, dispatch latency 10, bench 13 of 13), but raised the
placed setup TNS from -1.95 to -11.54 ns, because synthesis merged the flow manager's new
dispatch register with the scheduler's report register in the north. It is kept on the
branch grant-slot-two-entries and is not in this RTL.

Not run on these changes: gate-level simulation and scan shift (they need a routed
netlist), and the protocol models.

Two-entry slot, second trial
----------------------------

The two registers merged because both registered the builder's ``dispatch_valid`` with the
same reset. The flow manager's ``dispatch_seen`` is now an output, and the scheduler
registers it (``report_valid <= dispatch_seen``), so each end of the crossing has its own
register at its own end. The late, short and oversize flags wait one more cycle in the
scheduler to stay in step, and the credit comes back a cycle later, so the third of three
zero-length grants now dispatches 8 cycles after the first. The builders' slot and release
registers are placed in rows over their burst pins and held through global placement
(``flow/builder_bands.tcl``), and the placed-database check fails when one lies outside its
band (it failed on a placed DEF with ``u_builder2.release_time[5]`` moved to y = 1,500 um).
A fence region per builder made global placement diverge (GPL-0304).

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - bench (``make sim``)
     - 13 of 13; release gap 11 cycles on every channel
   * - dispatch latency
     - 10 cycles
   * - coverage, mutants (function checks)
     - 99.855% lines, 99.323% branches; 27 of 30, 20 of 20 control
   * - four-state check
     - XCHECK PASS
   * - synthesis
     - 113,156 cells, 60,179 buffers, 52,977 logic cells
   * - placement at 4 threads (ideal clocks, slow)
     - setup WNS -1.306 ns, TNS -6.57 ns; every changed crossing +4.15 ns or more;
       984 slot and release registers at y = 367 to 473 um

The placed misses run from the ingress to the crossbar (6 endpoints, -4.26 ns from
``u_ingress.write_bank[2]`` to ``u_xbar.pair_write_data[1]``), inside builder 0 from its
timebase sample through the release compare and the slot move (7 endpoints, -0.85 ns), in
the flow manager's claim pick (3, -0.65 ns), the link manager (6, -0.72 ns) and the
scheduler (2, -0.09 ns). The first group was not analysed. Paths from the ingress to the
bank pair write data also led route-6's misses before its ECO (``runs/route_6.rst``), so
that group is probably not the slot's own.
The 20 um band allowance of the check was set from this run's legalisation. Not run:
clock tree, routing and sign-off of this RTL.

The change is kept as ``runs/slot_two_entries.patch``, written by ``git diff`` of the
branch against its merge base with the main line (18d126b), and applies to the main line
with ``git apply``.

Two-entry slot on the main line, and the pair write strobe
----------------------------------------------------------

The second trial was merged as it stood (a5fd003). We then looked at the ingress-to-crossbar
group. Each pair of banks has 64 write data registers whose load enable was ``write_valid``
and ``write_bank[2:1]`` compared at the pair, across the die from the ingress, and
route-6's worst extracted path before its ECO was that enable's buffer tree ending in an
``sg13g2_o21ai_1`` at 2.4 ns of slew. The ingress now registers the strobe already decoded
to the pair (``write_pair``, 2f8dc3b), from the same condition as ``write_valid``, so the
enable is a register output with no compare at the far end. Four registers are added.

.. list-table:: Synthesis and placement of 2f8dc3b with tree 5 and the fitted layer capacitance, 8 threads
   :header-rows: 1

   * - Figure
     - Result
   * - bench (``make sim``)
     - 13 of 13, release gap included
   * - synthesis
     - 112,918 cells, 60,065 synthesis buffers, 52,853 logic cells, 11,756 registers
   * - placement (ideal clocks, slow)
     - setup WNS -0.222 ns, TNS -0.89 ns, 8 endpoints

No path from the ingress to the crossbar is among the placed misses. The worst ones are the
builders' ``data_left`` count (a ripple borrow chain of about 40 cells, -0.222 ns in
builder 2) and the scheduler's ``late_count`` (-0.16 ns), left to the repairs after the tree.
