Layout 12: the continuation mend stops at the global-route gate
================================================================

The flow manager's continuation mend (``runs/rtl_3.rst``) needs a new layout. Every attempt
in this round was ``make eco`` from an empty build folder, at 8 threads, and every one
stopped at the global-route gate (``flow/route_gate.tcl``, setup floor -0.350 ns), so no
layout holds the mend yet and nothing of this round is signed off.

Two flows were run side by side: the head's (tree A with the clock stage, ``A`` below) and
the flow of Release 1.0 (cba8046's ``flow/`` with the hand-off rule of 685cc8a, ``B``
below), each in a clone of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 20 28

   * - Run
     - RTL, flow
     - Tree stage repair, last row (placement)
     - Global-route repair, first and last row
     - Route gate
   * - X
     - 0258bd0 (Release 1.0)
     - +0.002 ns
     - -2.294, -0.168 ns
     - setup -0.272 ns, hold +0.025 ns (passes)
   * - B, 843d6ff
     - first mend, B
     - -0.032 ns
     - \-, -0.475 ns
     - setup -1.046 ns, hold +0.030 ns
   * - A, 843d6ff
     - first mend, A
     - 0.000 ns
     - \-, -0.962 ns
     - setup -2.988 ns, hold +0.030 ns (-0.503 ns after the stage's repair)
   * - B, 74c3be6
     - second mend, B
     - \-
     - -1.640, -1.087 ns
     - setup -1.124 ns, hold +0.030 ns
   * - B, e1fa909
     - second mend, B, tree stage without buffering
     - -0.158 ns
     - -1.645, -1.213 ns
     - setup -1.229 ns, hold +0.009 ns
   * - A, e1fa909
     - second mend, A, tree stage without buffering
     - -0.889 ns
     - \-, -1.675 ns
     - setup -1.687 ns, hold +0.031 ns

Run X is Release 1.0's commit, rebuilt through global routing on this machine to tell the
machine from the change: its stage database has the same sha1 (120826e5) as route-8's and
its gate reads route-8's figures (``runs/route_8.rst``), so the tools give the same result
as before and the swing comes with the new netlist. Synthesis gave 112,918 cells for X,
114,338 for 843d6ff and 113,538 for 74c3be6.

What the gate read:

- B on 843d6ff: two-pin nets routed four to five times their placement length, such as an
  ``sg13g2_nand3_1`` at 0.275 pF and 3.71 ns of slew on the way to
  ``u_xbar.bank_address[1]``, a path with 1.538 ns of slack on placement parasitics. A
  synthesis of the flow manager alone had grown from 3,330 to 3,938 cells with the lookup
  of the newest record, so 74c3be6 replaced the lookup with comparators (3,492 cells).
- B on 74c3be6: builder 0's release compare (``release_time[0]`` to ``dispatch_late``) ran
  through a chain of rebuffer cells (``rebuffer47007`` to ``rebuffer47024`` and on) that the
  tree stage's repair had strung, the case of cts-9 in ``runs/route_8.rst``. e1fa909 takes
  the buffering moves out of that repair: the tree stage then adds no rebuffer cell.
- B and A on e1fa909: the worst endpoint is the link RAM's clock gate
  (``u_link_mgr.u_link_ram.u_clock_gate.u_cell/GATE``), fed by a builder's descriptor request
  through the link manager's port A arbitration. The gate is clocked on the early macro
  branch, about 2 ns ahead of the builder that launches. On placement parasitics this path
  has +0.526 ns of slack in X (from ``u_builder2.desc_valid``, arrival 8.242 ns) and -0.058
  ns in B (from ``u_builder0.desc_valid``, arrival 9.131 ns), and the global-route repair,
  which only sizes, left -1.213 ns on it.

The descriptor request from the builders in the south band to the link RAM in the centre
strip, captured on the early branch, is therefore the path that decides the gate on the new
netlist. The next step is to give it a register stage in the link manager, or to take the
link RAM's port A off the early branch, and to judge either at the gate. Neither was tried
in this round. The head's flow keeps the tree stage's repair without buffering (e1fa909)
and the gate's stopped database (784b42b, ``5_1_grt_stopped.odb``); neither has reached a
detailed route.

Not run: detailed routing, the ECO, the fix stage, the hand-off views and the sign-off run
of any layout with the mend. The hand-off SDC rule (685cc8a) was tried on made-up ports
tables only; it has not run on a final layout.
