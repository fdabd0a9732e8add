Route 8: the global-route repair's rebuffer chains, and tree 8
==============================================================

Trees 6 and 7 stopped at the global-route gate on one side path of builder 1, behind a chain
of about twenty ``rebuffer`` cells that the stage's setup repair had laid
(``runs/cts_6.rst``, ``runs/cts_7.rst``), and route-7 had passed the gate at -0.294 ns
through a chain on the same logic (``runs/route_7.rst``). This record takes the chain apart,
tries three ways round it, and routes tree 8: tree 7's tree stage with the stage's setup
repair run without its buffering moves. Every run here was at 8 threads, on the build
folders' copies of tree 7's ``4_cts.odb`` unless a line says otherwise.

The probe
---------

``runs/route_8_probe.tcl`` and ``runs/route_8_probe_post.tcl`` wrap the global-route
stage's repair of 1fd6445's flow and report at four points. Tree 7's stage, with the gate's
floor lowered so that the stage wrote its database:

.. list-table:: Tree 7's global-route stage, step by step (``5_1_grt.log`` of the probe)
   :header-rows: 1

   * - Point
     - Setup (ns)
     - ``burst_data[25]`` (ns)
     - ``spare_data[20]`` (ns)
     - ``rebuffer`` cells
     - ``hold`` cells
   * - before the repair
     - -2.294
     - +0.444
     - -0.804
     - 30
     - 329
   * - after the setup repair
     - -0.012
     - +0.018
     - +0.127
     - 253
     - 329
   * - the same, estimated again
     - -0.012
     - +0.018
     - +0.127
     - 253
     - 329
   * - after the hold repair
     - -0.012
     - +0.018
     - +0.127
     - 253
     - 1045
   * - at the gate
     - -0.460
     - -0.460
     - -0.101
     - 253
     - 1045

Three things follow. The repair's last row (-0.012 ns) is the worst slack itself, 0.812 ns
short of the 0.8 ns margin it works to, so with that margin nearly every endpoint counts as
violating all the way through (7,638 at the start, 3,569 at the end). The hold repair costs
setup nothing. And ``burst_data[25]`` lost 0.426 ns inside the setup repair and another
0.478 ns between the repair and the gate, in the legalisation, the incremental route and
the antenna repair that follow it.

The chains
----------

Walked (``runs/route_8_chains.tcl``) from each ``rebuffer`` cell whose driver is not one, the probe's database after the
repair holds chains of 23, 21, 14, 5 and 4 cells and several of two, most of whose cells
drive one pin each; try A's test below (a ``rebuffer`` cell whose input net joins it to a
``rebuffer`` driver alone) counts 67 cells in them. The 21 cells on
``burst_data[25]``'s path sit between ``_102124_`` (an
``sg13g2_nand2_2`` in builder 1) and ``place36660``, 16 um apart in the tree-stage
placement, so the chain carries no long wire. ``_102124_`` drives one other pin,
``_102129_``. Our reading, not checked in the repair's own trace, is that each cell took a
little load off the branch through ``_102129_`` and put one ``sg13g2_buf_1`` delay on the side branch, until the side path came
down to the worst slack. In the probe's database after the repair all 21 cells stand at one
spot (1861.44, 336.42 um), so the repair timed their nets without wire; the legalisation
after the repair spreads them (up to 30 um) and the incremental route gives each net its
wire, which is where the 0.478 ns went. One more chain, 23 cells after ``_102129_``, is already in ``4_cts.odb``:
the tree stage's own repair (``flow/post_cts.tcl``) laid it.

Three ways round
----------------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - A (tree 7)
     - after the setup repair, remove every chained ``rebuffer`` cell (``remove_buffers``,
       outside an incremental route), route the merged nets again, and repair setup once
       more by sizing
     - the 67 cells came out and their seven loads went back on their drivers: setup -0.012 to
       -0.438 ns (TNS -0.02 to -2.08 ns), -0.433 ns after the sizing round; stopped by hand
       before the gate. The chains had been unloading critical drivers.
   * - A on tree 5 (route-7's ``4_cts.odb``)
     - the same
     - crashed in ``remove_buffers`` (``dbNet::mergeNet``, ``GlobalRouter::removeNet``,
       signal 11) with 72 cells in chains, outside an incremental route as well as inside
       one (route-7's try 3)
   * - B (tree 7)
     - the stage's setup repair with ``-skip_buffering``: sizing, pin swaps and cloning
       only
     - the repair ended at -0.168 ns (1,178 cells resized, 149 pin swaps, no buffer); the
       hold repair added 479 buffers and the gate's hold round 121; the gate read
       ``route gate: setup -0.272 ns, hold 0.025 ns``, and the stage added no chain

Outside the flow, a full global route of the probe's database after the repair, before
legalisation, in a session of its own, read -0.991 ns on ``u_xbar.bank_address[38]``, and
-0.554 ns after the chains were removed and the design routed in full once more. The flow
routes incrementally after its repair, so these figures judge nothing here; why a full route
of the same placement reads so much worse was not looked into.

Tree 8
------

Tree 8 is tree 7 (``runs/cts_7.rst``) with try B in the flow: ``flow/route_repair.tcl``,
sourced by ``flow/route_prepare.tcl``, runs the stock repair helper with ``-skip_buffering``.
The repair_design that comes before it in the stage, which buffers long wires and high
fanout, is unchanged. Try B's stage database, written by the same scripts with one report
line more, was copied into tree 8's build folder, and detailed routing started from it.
Tree 8's stage database and the committed flow were compared: the flow of a2fa52c, run as
``do-5_1_grt`` in a build folder of its own on the same ``4_cts.odb``, gave the same log
apart from times and paths (``global-route repair: setup -0.168 ns``, ``route gate: setup
-0.272 ns, hold 0.025 ns, setup floor -0.350 ns``), the same guides and SDC byte for byte,
and the same instances, masters, places and connections, read instance by instance from
both databases by ``runs/route_8_dump.tcl`` and compared with ``cmp``. The database files themselves differ in their bytes (sha1 120826e5 and
afbed661).

Detailed route and extraction
-----------------------------

``make eco`` on a2fa52c in tree 8's build folder, from that stage database. Detailed
routing went from 29,421 violations after the first pass to none, and one round of antenna
repair (3 nets) routed clean; the stage took 77 minutes. ``flow/extract.tcl`` on the routed
database (``6_final_timing.txt`` of the base variant)::

   slow: setup WNS -0.298 ns, TNS -1.69 ns; hold WNS -0.259 ns
   fast: setup WNS 2.530 ns, TNS 0.00 ns; hold WNS -0.108 ns
   endpoints failing: setup 17, hold 65
   pins over the limit: slew 17, capacitance 17

The gate read -0.272 ns, so the gap to the extraction is 0.026 ns. The worst path is a bank
read again, as on route-7: bank 1's ``A_DOUT[37]`` through ``wire46237`` and
``place39590`` (an ``sg13g2_buf_2`` driving 0.370 pF at 1.18 ns of slew) to
``u_xbar.u_bank1.read_data[37]``. Builder 1's side paths are not among the worst.

The tree stage's repair without buffering (cts-9)
------------------------------------------------

The 23-cell chain that the tree stage's own repair lays after ``_102129_`` was the one chain
left in tree 8. A probe ran tree 8's tree stage with ``flow/post_cts.tcl``'s
``repair_timing_helper`` given ``-skip_buffering`` as well, from tree 7's ``3_place.odb``,
and then the global-route stage of a2fa52c, with the gate's floor lowered:

.. list-table::
   :header-rows: 1

   * - Tree stage repair
     - ``rebuffer`` cells after the tree stage
     - Setup after the tree stage (placement estimate)
     - Global-route repair's last row
     - Route gate
   * - with buffering (tree 8)
     - 30, 23 of them in one chain
     - -0.32 ns
     - -0.168 ns
     - setup -0.272 ns, hold +0.025 ns
   * - without (cts-9)
     - none
     - -0.02 ns
     - -0.177 ns
     - setup -0.316 ns, hold +0.030 ns

Cts-9 leaves no chain anywhere, but the gate reads 0.044 ns worse, so it is not taken and
the tree stage's repair stays as it is. Once extracted, tree 8's worst path does not run
through the chain after ``_102129_``; the gate prints no path when it passes, so where that
chain stood at the gate was not read.
