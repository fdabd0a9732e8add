# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of fix-1, the layout of Release 1.0 (tree 8's route, its ECO eco-11 and the fix
stage; flow of commit cba8046, RTL of 2f8dc3b; `make doc-image` on that layout at commit
0258bd0): banks in two mirrored columns facing their pin channels, grant tables along the
north edge, the flow table above the link RAM in the centre strip, the crossbar below them,
and the builders with all stream and burst pins along the south edge. The picture shows
the cell area filled, since fill cells cover every free site. The IR maps of signoff-11 are
`runs/fix_1_ir_VDD.png` and `runs/fix_1_ir_VSS.png`.

## Targets

Release 1.0 of usmac is **not signed off**. `make signoff` on commit 0258bd0 (run
signoff-11) gives SIGNOFF PASS on its layout fix-1, with every check of the `signoff` command
passed or not applicable, but the project's own clock checks fail on it. `make clock-check`
fails on clock skew, insertion, two banks' early branch and the `cfg_clk` balance, which
sign-off does not judge, so `make signoff` exits with an error after its own checks (see
What is closed and what is open). Fix-1 is tree 8's route (route-8), its ECO eco-11 and a
fix stage after it (`make eco` with the flow of cba8046, `runs/eco_11.rst`). Each row names
its run; where a row gives two layouts, fix-1's figure comes first.

The head of main carries three RTL changes after Release 1.0: the flow manager's
continuation mend (`runs/rtl_3.rst`), the link RAM gate's enable from registers (8066954,
`runs/layout_13.rst`) and the builder's release terms formed side by side (47401c0,
`runs/layout_14.rst`). It has **no routed layout** yet. A-15b, `make eco` on 6d6447f,
passed the global-route gate at +0.019 ns setup and +0.030 ns hold, after the gate's new
setup round, and was in detailed routing when this round landed (`runs/layout_15.rst`).
B-15m, the earlier gate's stopped database taken on through the later stages as a
measurement outside the flow's rule, ended at -0.445 ns. Its bench, coverage and mutant
figures, from the function sign-off inside the CI dry run of 30da8e5 (seven of seven
landing checks passed; the CI dry run of b312ccc passed seven of seven as well), are given
in the rows below; every layout figure is fix-1's, on the RTL before these changes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 7 bytes/cycle at 8 staging entries (specification, Staging FIFO). Sign-off holds the stricter goal of 8.0. | 8.000 | signoff-11 |
| Dispatch to first burst word, without contention | 12 cycles | 10 in the latency run (signoff-11, and `make sim` at 800bb31); 11 behind one zero-length grant (`make sim` at b853286) | signoff-11, `make sim` |
| Continuation or poll answered | 18 cycles from the request (Interface, Burst ports) | head: at most 11 over fourteen runs; pause inside a segment 4, 7 and 13 cycles in the continuation case against 22 | `make sim` at 800bb31 |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs); head: 16 of 16, and 14 of 14 `make sim` runs (at 47401c0) | signoff-11; head: `signoff run --only lock,design,bench,coverage,mutants` in the CI dry run of 30da8e5 |
| Line and branch coverage | 90% | 99.856% and 99.323%; head: 99.860% and 99.178% (the link RAM wrapper's assertion adds a branch that no run takes, with `test_mode` high) | the same |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, all 20 control mutants; head: 27 of 30, 19 of 20 control. The survivors are listed in `runs/bench_mutants.rst` | the same |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-11 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,839 (112,904 synthesised standard cells less 60,065 synthesis buffers; 14 macros besides) | synthesis of route-7 and route-8 (the same RTL and synthesis) |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-11 |
| Global-route overflow | 0 | 0 | route-8 |
| Setup at slow, both modes | 0 ns | fix-1: met, +0.0105 ns (the flow's extraction +0.010 ns); eco-9: +0.0124 ns | signoff-11, signoff-9 |
| Hold at slow, typical and fast, both modes | 0 ns | fix-1: met, +0.0595 ns at fast (the flow's extraction +0.059 ns); eco-9: +0.0561 ns | signoff-11, signoff-9 |
| Slew, capacitance, fanout | Liberty and SDC limits | fix-1: no pin over any limit. Eco-9: 1 pin over capacitance (`place41645`, 320 fF against 300) | signoff-11, signoff-9 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | fix-1: 0.59% (7.08 mV) VDD, 1.29% (15.5 mV) VSS at 135.7 mW; eco-9: 0.59% VDD, 1.30% VSS at 135.7 mW | signoff-11, signoff-9 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | fix-1: 1.584 ns, 3.544 ns; 71e3691's flow after its ECO (not signed off): 1.446 ns, 3.257 ns; lowest routed on tree A, trial 4 after its ECO (not signed off): 1.101 ns, 3.102 ns; lowest on record, tree 4 (route-6): 0.763 ns, 2.745 ns | `make clock-check` on fix-1; `scripts/check_clocks.tcl` on the trial layouts (`runs/clock_2.rst`, `runs/route_6.rst`) |
| Skew of the registers behind the ports | 0.5 ns | fix-1: met (sign-off's clocks group passes); eco-7: 0.544 ns (76 of 664 over) | signoff-11, signoff-7 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | fix-1: flow table, link RAM and six banks 0.644 to 0.869 ns, bank 1 0.555 ns, bank 2 0.575 ns; eco-9: bank 2 0.572 ns, the rest in the window | `make clock-check` |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | fix-1: -0.175 ns; tree A routed before its ECO: +0.055 ns; 71e3691's flow after its ECO: +0.176 ns; trial 4 after its ECO: +0.053 ns | the same |
| Register clock slew | 150 ps at typical | fix-1: met (sign-off's clocks group passes); eco-7: 9 pins over, worst 164.5 ps | signoff-11, signoff-7 |
| Fill loop in one cycle | a word in every cycle that one is due | no bench run failed, so the assertion fired in none of the twelve runs | signoff-11 |
| Scan shift through every chain | 16 chains shift | SCAN PASS on fix-1 | `make scan-check-final` in signoff-11's `make signoff` |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` in signoff-11's `make signoff` |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass on fix-1 (DRC on the kit's main rules) | signoff-11 |

## Work towards Release 1.1

Release 1.1 is to close the clock targets on the routed, extracted layout. The head of
main is not signed off and has no routed layout (see Targets). Its flow is tree A (the builders' clock gates copied at the taps),
a tree stage whose setup repair makes no buffering moves (e1fa909, after a chain of rebuffer
cells on the mend's layout, `runs/layout_12.rst`), a route stage that reads the SDC again
before its repair and whose `repair_design` buffers every net over 60% of the slew limit
(4e023fb, `runs/layout_13.rst`) and whose gate runs a last setup round with buffering
moves (1af2de0, `runs/layout_15.rst`), and a clock
stage on the routed database before the timing ECO (`flow/eco_clock.tcl`): the copies for
clock buffers over the fanout limit of 8 are made there and routed and extracted, so that
the ECO's repairs read routed clock arrivals. Records: `runs/clock_1.rst` (trees A, B and
C) and `runs/clock_2.rst` (the round before). Figures are the `make clock-check` measure (slow,
from the port) and the flow's extraction.

- 71e3691's layout, built in a build folder of its own whose base stages came from tree
  A's build with stage hashes equal to 71e3691's, then `make eco` at 71e3691 (clock stage,
  ECO, fix stage): clk skew 1.446 ns and insertion 3.257 ns against 0.6 and 3.0 ns; setup
  -0.032 ns on two endpoints, hold +0.118 ns at slow and +0.081 ns at fast, one pin over
  slew at fast; the `cfg_clk` balance (+0.176 ns), banks 1 to 6 and grant table 2 miss their windows. Hold,
  which the clock 1 ECO trial left at -0.301 ns, is met. Not taken to sign-off.
- `make signoff` from an empty build folder was started on 71e3691's flow and stopped in
  detailed routing once the trial build above showed the setup miss; its global-route
  gate read the same figures as tree A's build (setup -0.200 ns, hold +0.030 ns).
- The clock skew pass of `flow/eco_clock_skew.tcl`, run ahead of the copies (225eecb),
  routed to 1.235 ns with setup -0.315 ns and hold -0.496 ns, for three causes read
  register by register; it is no longer sourced. A changed pass (`runs/clock_2_skew_trial.tcl` as committed in
  5982594, with the ECO of 71e3691) on the clock stage's layout routed to 1.293 ns (trial 3; after the ECO, setup -0.075 ns)
  and, with delay cells at early groups, to 1.105 ns and 3.109 ns with the `cfg_clk`
  balance passing (+0.047 ns) and setup -0.136 ns, hold -0.234 ns before an ECO (trial 4).
  The ECO on trial 4 ended at 1.101 ns and 3.102 ns with setup +0.028 ns and hold +0.086 ns
  on the flow's extraction, 477 hold buffers against trial 2's 738, one pin over slew and
  two port registers over 0.5 ns, banks 2 to 6 short of the early branch; no fix stage or
  sign-off run on it. Neither pass is in the flow yet.
- The lowest routed skew on record is tree 4's, 0.763 ns and 2.745 ns of insertion
  (route-6's eco2 in `runs/route_6.rst`, a netlist of 10,763 `clk` registers then).
- The design review of the changed clock plan is in `doc/design_review.rst` (K1 to K6);
  K5, the `cfg_clk` balance against registers 1.2 mm apart, is open. The clock stage is
  not yet in it.

Release 1.0 stays buildable from its commit: `git checkout 0258bd0` and `make signoff` in an
empty build folder rebuild fix-1 and its sign-off. On this machine that was run through
global routing only (run X of `runs/layout_12.rst`), whose stage database and gate figures
are route-8's.

## Release 1.0

Release 1.0 is commit 0258bd0 and the layout fix-1 that the flow builds from it.

- Not signed off, because the project's own clock checks fail on fix-1 and `make signoff`
  exits with an error. Every check of the `signoff` command passes, by `make signoff` on
  0258bd0 (signoff-11, SIGNOFF PASS, recorded in `runs/signoff.csv`), and so do the release
  bars by `signoff run signoff/usmac.toml --release` on the same layout (release-1, SIGNOFF
  PASS, `runs/eco_11.rst`).
- Open: the specification's clock targets that the project's own `make clock-check` judges
  (clock skew 1.584 ns and insertion 3.544 ns against 0.6 and 3.0 ns; banks 1 and 2 at
  0.555 and 0.575 ns ahead against an early-branch window of 0.6 to 1.0 ns; the `cfg_clk`
  crossing registers 0.175 ns ahead against 0.1 ns). Five tree structures were routed or
  judged for skew and insertion, and three layouts of two trees (eco-5, eco-7, eco-9) for
  the early branch and the balance, each recorded in `runs/` with its figures and cause;
  the tree stage's estimate of each register's arrival scatters by 0.15 to 0.19 ns from the
  routed one (`runs/cts_6.rst`), more than the early branch and the balance miss by (0.025
  to 0.075 ns), so a balance made in the tree stage cannot be relied on to land them. They
  stand in `signoff/pending` as the project's own rows.
- Hand-off views: `make handoff` builds the database, GDS, netlist, SPEF of three corners,
  SDC of both modes, pin order, LEF abstract, three Liberty models and the IR report into
  `build/handoff/`; `make handoff-check` builds and checks the abstract and models, and
  `make handoff-copy` copies them into `handoff/` (committed in 9d427a8, ABSTRACT PASS,
  MODEL PASS at all three corners). `doc/integration.rst` is the chip team's notes.

## What is closed and what is open

Closed in this round (commits 1af2de0 to the head; figures from `runs/layout_15.rst` and
`runs/doc_2.rst`):
- B-14h's gate stopped on eleven `u_flow_mgr.read_op` bits behind one net that global
  routing had sent round the east end of the link RAM (3,622 um of guides for a half
  perimeter of 882 um, 0.74 ns of wire), which the stage's sizing-only repair cannot mend.
  The route gate now runs a setup round at zero margin with buffering moves before its
  hold round (1af2de0) and repairs antennas once, after the last repair (6d6447f). On
  B-14h's stopped database the round reached +0.012 ns with 10 buffers, hold unchanged;
- B-15m, B-14h's stopped database taken on through detailed routing, the clock stage, the
  ECO and the fix stage as a measurement outside the flow's rule, shows that the later
  stages do not recover such a detour: -0.445 ns after the ECO, on the same net;
- the global-route stage holds only the clock nets above the leaf buffers to Metal4 and
  Metal5, since the router applies the clock layer range to clock nets that drive no
  register; the leaf nets route like signal nets, mostly on Metal2 and Metal3
  (specification, Clock tree);
- Interface, Requests that meet, now gives the pauses that a shared bank, a held link RAM
  read and port A's order add at the burst ports, and the specification gives 28 to 29
  cycles, not 22, at a continuation boundary after a first claim of under 8 bytes
  (`runs/doc_2.rst`, probe bench `runs/doc_2_probe.sv`).

Open from this round:
- a layout with the mend: A-15b, `make eco` on 6d6447f on A-14g's tree stage, is the
  first global-route stage of the head's RTL to pass the gate (setup +0.019 ns, hold
  +0.030 ns, clk skew 1.960 ns there). Its detailed routing was still running when this
  round landed, so no routed database, extraction, ECO, fix stage, sign-off run, hand-off
  view or layout picture with the mend exists, and the hand-off SDC rule has run only on
  made-up ports tables;
- A-15a, the first run with the setup round, read +0.019 ns after the round and then
  stopped in the gate's hold round with EST-0104 (inconsistent parasitics state) after
  2 h 9 min, without a database; 6d6447f avoids the order that failed, but the cause inside
  the tool was not found;
- 40 of 2,668 leaf clock nets (163 registers) have a pin box over an SRAM; one of them
  runs 885 um round bank 3 on Metal2 and Metal3. The tap bisection does not see the
  macros;
- the comments in `flow/clock_tree.tcl` and `flow/route_prepare.tcl` still say that every
  clock net is held to Metal4 and Metal5. They stay until those stages change for another
  reason, because a changed comment changes a stage's hash and A-15b was built from them;
- B-15m's ECO read +0.073 ns after its repair and came out at -0.445 ns once routed and
  extracted; the gap was not read;
- the Interface gives no figure for the pause before the first payload word when the first
  claim brings under 8 bytes and a continuation brings the rest (28 to 29 cycles in
  `runs/doc_2.rst`);
- the flow's multicycle on `scan_en` and `test_mode` still rests on the integration notes'
  rule for the chip, which no testbench assertion of this block checks.

Closed in the round of layout 14 (commits 47401c0 to 748bcf0; figures from `runs/layout_14.rst`, `make
sim` at 47401c0 and the CI dry run of 30da8e5):
- builder 0's release arithmetic, A-13b's worst path at the route gate (-0.563 ns): the
  release time, room and oversize test are formed for both slot entries and picked by the
  promote, so no subtract follows the release decision. `runs/layout_14_equiv.sh` proves the
  builder equal to 4c9315e's (2,679 signals) and fails on a copy with the pick swapped;
- Interface, Burst ports: the pause before the first payload word for a first claim that is
  walked, and with the free-list prefetch (a494867);
- `scan_en` and `test_mode` are timed in the flow over four clk periods, since every
  sign-off mode holds them and they change only at the shift rate or with the clocks
  stopped (integration notes, Scan and test); at the core period they made the builders'
  clock gates the worst endpoints (B-14b, -1.562 ns);
- a macro clock gate placed over 700 um from its macro moves to its clock pin (bank 4's
  gate lay 1,511 um away on 47401c0's placement and stopped the tree stage);
- each bank's 64 read registers lie in two rows at its output pins (specification, Bank read
  registers); A-14g met setup and hold at the tree stage (+0.015 and +0.031 ns), the first
  tree stage of the round to do so;
- the tree stage balances the clock tree on wires estimated on Metal4 and Metal5, while
  global routing had laid the clock nets on every layer and round the banks on Metal2 and
  Metal3, 0.6 ns later than estimated on one branch of bank 2. The clock nets are now held
  to Metal4 and Metal5 in global routing (f665bab); on A-14g's placement, before repair,
  hold misses fell from 700 to 196 and setup TNS from -405 to -308 ns.

Open from that round:
- a layout with the mend: no `make eco` on the head had passed the global-route gate. With
  the clock nets held to Metal4 and Metal5, B-14h (the head's global-route stage on A-14g's
  tree stage, which `make eco` on f665bab reproduced) stopped at the gate at -0.418 ns
  against the floor of -0.350 ns, hold met (+0.030 ns), clk skew 1.960 ns. Its worst path
  is the claim pick, `u_flow_mgr.wait_valid` to `u_flow_mgr.read_op[24]`, launched 1.07 ns
  after its capture; 864 clk registers arrive after 3.3 ns, the latest bank 2's read
  registers (4.23 ns), whose leaf nets run round the banks. The stage took about two hours
  (`repair_design` 45 minutes, setup and hold repair 67 minutes). This round took it on
  as B-15m (above);
- the flow's multicycle on `scan_en` and `test_mode` (still open, above).

Closed in the round of the link RAM gate (commits 8066954 to f487803; figures from `make sim` at 8066954, the
function sign-off in the CI dry run of 072f98b and `runs/layout_13.rst`):
- the link RAM's clock gate took its enable from the port A arbitration and a compare on
  the selected address, and was clocked on the early macro branch, which made it the worst
  endpoint at the global-route gate on the mend's netlist (-1.229 ns). Its enable now comes
  from registers and covers every request (a wrapper assertion checks it), and the
  collision compares are made for every source side by side (specification, Link RAM
  accesses). A yosys equivalence run proves every register and output of the link manager
  equal to 1125389's apart from the gate's enable, and fails on a wrong copy
  (`runs/layout_13_equiv.sh`);
- the global-route step's `repair_design` left the claim pick's fanout nets at 1.5 to
  2.1 ns of slew, which its sizing-only repair cannot mend; with a slew margin of 60% the
  route gate moved from -1.905 to -0.563 ns on the head's flow (A-13a, A-13b).

Closed in the round of the continuation mend (commits 843d6ff to 1125389; figures from `make sim`, the function
sign-off run on d24a1d4 and the records named):
- a continuation or poll waited behind later first claims of its flow for as long as they
  came (2,402 cycles behind 600 header-only grants): a continuation of a superseded segment
  is now refused outside the pipeline, the others go round robin and ahead of first claims
  once three have passed them, and each is answered within 18 cycles (specification, Claims
  in dispatch order and Flow manager pipeline; Interface, Burst ports and Requests that
  meet). The continuation case fails on the RTL before the mend and passes after it
  (`runs/rtl_3.rst`); the Murphi pipeline model follows the new pick and its fault 9, the old
  one, trips the bound (`model/protocol/README.rst`);
- the hand-off SDC of both modes stands alone: its clock reference is written as the final
  layout's register means per corner, and the rule fails on any `source` line
  (`flow/handoff.mk`, integration notes, Hand-off views);
- the documents' sentences that were false of the design and the figures that verification
  needs (Interface, specification, integration notes and the statements above that Release
  1.0 is not signed off).

Open from that round:
- a layout with the mend (still open, see above): six `make eco` draws from an empty build folder, of the head's
  flow and of Release 1.0's, stopped at the global-route gate between -1.046 and -2.988 ns
  (`runs/layout_12.rst`). On the last two the worst endpoint is the link RAM's clock gate,
  fed by a builder's descriptor request and clocked on the early branch. So there is no
  sign-off run, no hand-off view and no clock figure of a layout with the mend, and the
  hand-off SDC rule has run only on made-up ports tables;
- control mutant 95 survives in the aging of continuations, which no run reaches
  (`runs/bench_mutants.rst`);
- `make model` was run with verifiers built for four threads, where `pipeline_two_flows`
  took 839 s of its 1,200 s limit.

Closed in the round of Release 1.0 (commits 48d7fda to 0258bd0; figures from fix-1 and signoff-11):
- the last electrical miss: the ECO's margin pass had no limit for SRAM outputs, since the
  SRAM views give it on the bus; it now buffers every SRAM output over 87% of its 64 fF
  (39 on eco-11), which mends eco-10's bank 7 `A_DOUT[54]` (64.96 fF);
- a fix stage after the ECO (`flow/eco_fix.tcl`) sizes up each driver that the ECO's
  extraction still reads over a limit and routes only its nets: on eco-11 one register,
  `u_xbar.u_bank0.read_data[32]`, at 317 fF against 300 fF, whose route had changed in the
  ECO's detailed route although the ECO left its cell and net as they were;
- SIGNOFF PASS: signoff-11, `make signoff` on 0258bd0, setup +0.0105 ns, hold +0.0595 ns,
  IR 1.29% VSS at 135.7 mW; XCHECK PASS, SCAN PASS, ABSTRACT PASS and MODEL PASS in the
  same command; `usmac:electrical` is off the pending list;
- the integration notes (`doc/integration.rst`) carry fix-1's figures: IR, clock arrivals
  per corner, model optimism at the ports, views and open items.

Closed in the rounds before (`runs/`): the fanout, register clock slew and port-skew misses
(eco-9, signoff-9), the lock of unchanged cells through the ECO's detailed placement
(eco-10), the rebuild of eco-7 on a new machine and sign-off's rebuilt check (signoff-8),
hold and setup agreement between the flow and sign-off to the picosecond (eco-5), `make
signoff` in one piece (signoff-6), the rebuild from committed files at 8 threads (eco-3),
the ECO's clean detailed route and load splits (eco-4), the release gap case and its design
review (`doc/design_review.rst`), the pair write strobe register, the correlation of global
route with the extraction (`runs/rc_1.rst`), the global-route repair's `rebuffer` chains
(`runs/route_8.rst`) and the one-round ECO recipe.

Tried and not taken: a fanout guard in the tree stage's branch balance (route-9), which
stopped at the route gate at -0.745 ns (`runs/route_9.rst`).

Closed in the round before this one (commits 3577b87 to 7ef3d13; figures from the tree runs of
`runs/clock_1.rst`, not from a sign-off run):
- the register groups of fix-1 read per tap: the builders' gated taps spread over up to
  820 x 681 um and 0.67 ns inside one group, and the tree-stage estimate misses each group
  by -0.35 to +0.39 ns while a compact group stays within 0.004 ns (`runs/clock_1.rst`);
- tree A's gate copies at the taps, with the route gate's per-pin arrival report;
- the fix stage and the ECO share one session file (`flow/eco_session.tcl`), so `duplicates`
  no longer lists D1 and D2, and an SRAM pin over a limit is given its own reason;
- the global-route session read the clock tree stage's written SDC, whose port budgets
  named registers that lay 0.52 ns from the clk mean once routed; the flow's SDC is now
  read again before the repair (`flow/route_repair.tcl`).

Closed in the round after it (commits 225eecb to aa0f23f; figures from the trial builds of
`runs/clock_2.rst`, not from a sign-off run):
- the ECO's blind clock: the copies for clock buffers over a fanout of 8 move from the ECO
  into a clock stage of their own, routed and extracted before the ECO, and hold after the
  ECO is met (+0.118 ns at slow, +0.081 ns at fast) where the clock 1 trial left -0.301 ns;
- the clock skew pass's misreading, taken apart register by register: the copies after it,
  the load that a move adds to its new net, and gated groups that it could not move.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- clock skew and insertion, `clock_skew`: 71e3691's flow 1.446 and 3.257 ns after its ECO;
  trial 4's pass 1.101 and 3.102 ns after its ECO (setup and hold met on the flow's extraction); Release 1.0 (fix-1) 1.584 and 3.544 ns;
- the early branch, `early_macro_clock`: 71e3691's flow has banks 1 to 6 and grant table 2
  outside their windows and the `cfg_clk` balance at +0.176 ns; trial 4 after its ECO banks
  2 to 6, with the balance passing; Release 1.0 banks 1 and 2 and the balance (-0.175 ns);
- setup on 71e3691's flow: -0.032 ns after its ECO and fix stage, on two endpoints
  (`u_ingress.write_bank[1]` to `u_builder2.request_tag[1]`, a data path of 8.148 ns), and
  one pin over slew at fast; no sign-off run, and `make signoff` from an empty build folder
  was stopped in detailed routing;
- the latest registers hang on leaf buffers across a macro from them, which the tree
  builder does not see, and the tree-stage estimate misses a group by a standard deviation
  of 0.113 ns on tree A, so the tree is judged at global route, whose arrivals follow the
  routed ones within 0.062 ns after a common offset;
- the clock stage is not yet in the design review (`doc/design_review.rst`) or the
  specification's Clock tree section;
- the ECO's timing of edited nets: it times a new or rerouted net on its old wires or on
  none, and its detailed route can lay untouched nets near its edits again (eco-11's
  `read_data[32]`), which the fix stage mends only by sizing;
- three surviving mutants, with their reasons in `runs/bench_mutants.rst`;
- the tree stage's own repair still lays one 23-cell `rebuffer` chain in builder 1; taking
  its buffering moves away as well (cts-9) left no chain but gated 0.044 ns worse.

Noticed and not yet taken up: the capture registers of the bank read data sit far from
their macros; grant table 3's write data lost 0.27 ns of hold on route-6 after the global-
route stage's repair, for a reason not found; the Liberty models leave out the block's 5%
derates, since `write_timing_model` does not apply them (`doc/integration.rst` gives the
optimism per port group); at the fast corner, without the driving cell, the block's own hold
slack with derates at `scan_in` is -0.004 ns (sign-off, with it, finds no miss); a full global route of the global-route stage's repaired
database, in a session of its own, read about 1 ns worse than the stage's incremental
route of the same placement (`runs/route_8.rst`, not looked into).

The locked cell count (64,000) is twice the planned 32,000 of the requirements. We keep
the bar at 1.5 times the corrected planned size in `signoff/usmac.toml` instead.

## RTL freeze

The RTL was frozen at commit af55f54. `STAGE_DEPTH` is 8. Synthesis gave 50,510 logic
cells (107,710 cells with the synthesis buffers) and 10,582 registers. The outline is a
1.6:1 die of 3026.66 x 1891.66 um (5.725 mm2) with a 30 um margin, so the core is
2966.66 x 1831.66 um (5.434 mm2). At the floorplan, 1,031,599 um2 of standard cells
(every flop at its scan twin's area) and 1,685,358 um2 of macros filled 50.0% of the core.
The outline stays frozen through later RTL changes.

Changes after the freeze, each for a report (`runs/rtl_2.rst`, `runs/rtl_3.rst`):

| Commit | Reason | Change | Cells after |
|---|---|---|---|
| f246cd4 | rtl check of signoff-2: 92 registers and 4 link RAM inputs unlike the RTL | descriptor reserved bits dropped; bank write data one register per bank pair | 109,182 synthesised cells |
| dcdfbb4 | setup of signoff-2: -0.677 ns from the scheduler to the builders | grant slot in each builder, released against a local timebase sample | 51,641 logic cells, 10,770 registers |
| 30bd175 | surviving mutant in the intake's second grant entry | bench only: six grants a channel in the latency run | none |
| a5fd003 | design review G1 and G2: release gap of 16 cycles against 12; slot registers placed in the north | two-entry grant slot, a register at each end of the dispatch report, release registers held in the builders' bands | 52,853 logic cells, 11,756 registers (with 2f8dc3b) |
| 2f8dc3b | route-6's worst extracted path: the pair write enable compared at the far end of the die | the ingress registers the pair write strobe | 4 registers more |
| 843d6ff | a continuation waited 2,402 cycles behind 600 later first claims of its flow (`runs/rtl_3.rst`) | continuations of a superseded segment refused outside the pipeline; the others round robin, and ahead of first claims once three have passed them | see the layout below |
| 8066954 | the link RAM's clock gate, on the early macro branch, was the worst endpoint at the global-route gate on the mend's netlist (-1.229 ns, `runs/layout_13.rst`) | the gate's enable from registers, covering every request | no routed layout yet |
| 47401c0 | A-13b's worst path at the global-route gate ran through two 24-bit subtracts in series in builder 0's release (-0.563 ns, `runs/layout_14.rst`) | release time, room and oversize test formed for both slot entries and picked by the promote; proved equal to 4c9315e's builder by `runs/layout_14_equiv.sh` | no routed layout yet |

## Use

| Command | What it does |
|---|---|
| `make check` | the landing checks that CI runs through `.ci/run`: sign-off of lock, design, bench, coverage and mutants; the four-state check; synthesis and placement; the placed-database and floorplan checks; early sign-off of the constraints |
| `make sim` | the twelve bench runs of sign-off, the slot stress case and the continuation case in Verilator (`make sim TEST=latency` for one) |
| `make xcheck` | four-state check in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |
| `make place`, `make flow-check` | the flow through placement, and the floorplan and scan check |
| `make grt`, `make route`, `make final` | global route (stops on overflow or timing far from closure), detailed route, GDS |
| `make eco` | extraction at sign-off's corners, the timing ECO on the routed database (sizing, hold buffers, electrical sizing with margins, SRAM output buffers and load splits; clock cells only copied over a fanout of 8, sized or moved for clock slew and port skew; the rebuffer chains left as routed), its extraction, and the fix stage that sizes up the drivers still over a limit in it, with its extraction |
| `make clock-check`, `make scan-check-final` | clock skew, insertion, macro arrivals and `cfg_clk` balance; scan shift through every chain of the final netlist |
| `make signoff` | every stage from a clean checkout to the fix stage's GDS, the hand-off abstract and models, `signoff run --record`, the own checks and the IR report (outside CI; about five hours at 8 threads) |
| `make handoff` | GDS, database, LEF, netlist, SPEF, Liberty, SDC, pin order and the IR report with its activity source, into `build/handoff/`, with the LEF and model checks |
| `make doc-image` | the layout picture above |

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenROAD-flow-scripts, Yosys with its built-in slang front end, Verilator 5,
Icarus Verilog, KLayout, the IHP SG13G2 PDK, and rumur for the models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | testbench, reference model, four-state check; protocol models in `model/protocol/` |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's SDC |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan, clock-tree, routing, extraction, ECO and hand-off scripts |
| `scripts/` | floorplan, placed-database, clock, scan, abstract and timing-model checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `handoff/` | the committed LEF abstract and Liberty models, made by `make handoff` |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table and records of the runs that decided something |
