Layout 13: the link RAM gate off the port A arbitration, and slew at global route
==================================================================================

Layout 12 (``runs/layout_12.rst``) left the continuation mend without a layout: every
``make eco`` stopped at the global-route gate. This round changed the link manager and the
global-route step's slew margin and ran ``make eco`` again at 8 threads, with the head's flow
(``A``) and with Release 1.0's flow in a clone (``B``, cba8046's ``flow/`` with the hand-off
rule of 685cc8a), each from an empty build folder. No layout of this round reached detailed
routing, so nothing of it is signed off.

Link manager (8066954)
----------------------

The gate's worst endpoint on the last draws of layout 12 was the link RAM's clock gate, fed
through the port A arbitration and then a compare of the selected address with port B's
write address, and clocked on the early macro branch. A probe of layout 12's B/e1fa909
stopped database on placement parasitics read, for the link RAM's port A:

.. code-block:: text

   LINKRAM A_MEN    worst setup 0.009
   LINKRAM A_ADDR*  worst setup 0.520
   LINKRAM B_MEN    worst setup 1.886
   GATE -0.057651

so the macro's own ``A_MEN`` was as short as the gate. 8066954 enables the gate from
registers alone (walk step arriving, walk waiting, prefetch wanting a read, a builder's
descriptor request, port B write), a superset of the two requests that a wrapper assertion
checks, and compares every address that port A may read with the write address side by
side, so that the arbitration only picks a result.

``runs/layout_13_equiv.sh 1125389`` (yosys, the macro and the gate cell cut out so that
their pins are compared as ports) proves all 1,577 matched signals of the new link manager
equal to 1125389's, with the gate's enable and the old ``hold_other`` left unmatched. On a
scratch copy with the descriptor holds swapped for the walk holds it leaves
``read_request`` and ``desc_ready`` unproven. A first form of the script matched
``hold_other`` and proved that wrong copy too, because the prover takes matched signals as
equal; the names meant to change are now left out. ``make sim`` at 8066954 passes 14 of 14
runs; the new assertion fired in none.

Draws on 8066954
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Run
     - Tree stage repair, last row (placement)
     - Global-route repair, first and last row
     - Route gate
   * - A-13a (head flow, slew margin 20%)
     - +0.001 ns
     - -2.815, -1.831 ns
     - setup -1.905 ns, hold +0.007 ns
   * - B-13a (Release 1.0's flow, slew margin 20%)
     - 0.000 ns
     - \-, -2.585 ns
     - setup -3.144 ns, hold +0.030 ns

The link RAM gate is gone from the failing paths. Both gates now stop on the flow manager's
claim pick, ``u_flow_mgr.wait_valid`` to ``u_flow_mgr.read_op[7]``. In A-13a the register's
output carries 0.235 pF at 0.752 ns of slew and the next ``sg13g2_nand2_2`` 0.312 pF at
1.567 ns (1.472 ns of delay); in B-13a 0.364 pF at 1.156 ns and 0.341 pF at 1.747 ns. The
logic after them, 19 levels through the pick and the operation multiplexer, takes about
5.2 ns. The step's setup repair makes no buffering moves (``flow/route_repair.tcl``), and
its ``repair_design`` only buffered nets over 80% of the Liberty limit of 2.507 ns, so
neither net was touched.

Slew margin at global route
---------------------------

The flow's configuration now sets the global-route step's slew margin to 60% (about
1.0 ns at slow) in place of 20%, so that this step's ``repair_design`` buffers nets that
global routing made long. Placement and the tree stage are unchanged, so both draws were
rerun from their tree-stage databases (A-13b and B-13b).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Run
     - repair_design at global route
     - Global-route repair, first and last row
     - Route gate
   * - A-13b (head flow, slew margin 60%)
     - 1,395 slew, 230 capacitance and 16 fanout violations; 933 buffers in 723 nets,
       958 cells resized; 1,343 s (the step took 40.7 minutes in all)
     - -2.422, -0.546 ns
     - setup -0.563 ns, hold +0.030 ns (-0.026 ns before the gate's hold round)
   * - B-13b (Release 1.0's flow, slew margin 60%)
     - 1,369 slew and 224 capacitance violations; 768 buffers in 700 nets, 941 cells resized;
       1,295 s
     - -2.275, -1.434 ns
     - setup -1.481 ns, hold +0.030 ns (0.000 ns before the gate's hold round)

A-13b's gate reads the clock spread of the head's flow (clk registers 2.352 to 3.842 ns,
skew 1.491 ns; ``cfg_clk`` 0.842 ns) and stops 0.213 ns short of the floor of -0.350 ns. Its
worst path is builder 0's release arithmetic, ``u_builder0.release_time[3]`` to
``u_builder0.release_time[15]``: about 7.5 ns of adder and compare logic, launched at
2.906 ns and captured at 2.620 ns. The builder is the same RTL as Release 1.0's, and the
same family of paths was the worst of Release 1.0's own rebuild (run X of layout 12,
``u_builder1.release_time[22]``, -0.168 ns after the repair, gate -0.272 ns). The flow
manager's pick and the link RAM are off the worst paths. The slew margin costs 22 minutes
of ``repair_design`` at this step.

B-13b, with the flow of Release 1.0, stops on the flow manager's pick again
(``u_flow_mgr.wait_valid`` to ``read_op[7]``). The step buffered ``wait_valid`` (a
``sg13g2_buf_16``, 0.586 ns of slew at the register) and the ``nand2_2`` after it now drives
0.155 pF at 0.758 ns, but the register is clocked at 3.469 ns, late on that flow's tree, and
the pick's logic stays about 6 ns long. The head's flow clocks the same register at 3.166 ns
(A-13a).

Not run: detailed routing, the ECO, the fix stage, the hand-off views and the sign-off run
of any layout with the mend, since no draw passed the gate. The stopped database of A-13b
(``5_1_grt_stopped.odb``) was kept in the build folder, which is not committed.

Next step: the release arithmetic of builder 0 on A-13b's stopped database, read against
run X's placement of the same path (its cells' spread and the 0.29 ns of clock skew against
it), before a change to the tree stage or to the RTL. The gate's floor is unchanged.
