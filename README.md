# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of A-15b, the layout of the head's RTL and flow (its fix stage; `make
doc-image` on it at 94b02fd), not signed off: banks in two
mirrored columns facing their pin channels, grant tables along the north edge, the flow
table above the link RAM in the centre strip, the crossbar below them, and the builders
with all stream and burst pins along the south edge. The picture shows the cell area
filled, since fill cells cover every free site.

## Status

The block is **not signed off**, on the head of main or on Release 1.0.

The head's RTL (the flow manager's continuation mend, the link RAM gate's enable from
registers and the builder's release terms) has one routed layout, A-15b. It was built by
`make eco` in one build folder whose stage hashes match the head's: the stages up to the
tree stage in earlier runs of the same inputs, the global-route stage at 6d6447f, detailed
routing and the clock stage at 56b6805, the ECO at 5003026 and the fix stage at 94b02fd
(`runs/layout_15.rst`). It was not built by one `make signoff` from an empty folder. A-15b
misses setup at the slow corner by 0.188 ns on 8 endpoints of the claim pick
(`u_flow_mgr.read_op`) on the flow's extraction. Its sign-off run, signoff-12, ran the
steps of `make signoff` at 94b02fd side by side and ended with SIGNOFF FAIL on setup,
port register skew, one fanout and the rebuilt views, every other check of the command
passing (`runs/layout_15.rst`).

Release 1.0 (commit 0258bd0, layout fix-1) passes every check of the `signoff` command
(signoff-11), but the project's own clock checks fail on it. Its hand-off views are the
ones in `handoff/`, since A-15b is not signed off.

## Targets

Figures of A-15b come from signoff-12 and the flow's extraction of its fix stage; figures of
Release 1.0 (fix-1) from signoff-11. Bench, coverage and mutant figures are the head's RTL,
from signoff-12.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 7 bytes/cycle at 8 staging entries (specification, Staging FIFO). Sign-off holds the stricter goal of 8.0. | 8 (head); fix-1: 8.000 | signoff-12, signoff-11 |
| Dispatch to first burst word, without contention | 12 cycles | 10 cycles in the latency run | signoff-12 |
| Continuation or poll answered | 18 cycles from the request (Interface, Burst ports) | at most 11 over fourteen runs; pause inside a segment 4, 7 and 13 cycles in the continuation case against 22 | `make sim` at 800bb31; the flow manager has not changed since, the link manager and the builder have (continuation figures of signoff-12's bench: 4, 7 and 13 cycles) |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs) | signoff-12 |
| Line and branch coverage | 90% | 99.86% and 99.178% (the link RAM wrapper's assertion adds a branch that no run takes, with `test_mode` high) | signoff-12 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, 19 of 20 control. The survivors are listed in `runs/bench_mutants.rst` | signoff-12 |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-12 |
| Logic cells | 32,000 planned (corrected to 49,500) | 54,344 logic cells (115,937 synthesised standard cells with the synthesis buffers; 14 macros besides) | signoff-12 |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-12 |
| Global-route overflow | 0 | 0 | A-15b |
| Setup at slow, both modes | 0 ns | A-15b: missed, -0.188 ns on 8 endpoints of the claim pick (the flow's extraction -0.188 ns); fix-1: +0.0105 ns | signoff-12, signoff-11 |
| Hold at slow, typical and fast, both modes | 0 ns | A-15b: met, +0.073 ns at fast; fix-1: +0.0595 ns at fast | signoff-12, signoff-11 |
| Slew, capacitance, fanout | Liberty and SDC limits | A-15b: one clock gate output, `u_builder1.u_clock_gate.u_cell/GCLK`, drives 9 loads against 8; fix-1: no pin over any limit | signoff-12, signoff-11 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | A-15b: 0.63% (7.56 mV) VDD, 1.28% (15.3 mV) VSS at 143.9 mW; fix-1: 0.59% VDD, 1.29% VSS at 135.7 mW | signoff-12, signoff-11 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | A-15b: 1.661 ns, 3.689 ns (`cfg_clk` skew 0.643 ns); fix-1: 1.584 ns, 3.544 ns | `make clock-check` on A-15b and on fix-1 |
| Skew of the registers behind the ports | 0.5 ns | A-15b: 0.746 ns at slow, `u_grant_sched.timebase_sample[29]` (3 of 663 over); fix-1: met | signoff-12, signoff-11 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | A-15b: bank 3 at 1.027 ns, the other banks, the link RAM and the flow table in the window; fix-1: banks 1 and 2 at 0.555 and 0.575 ns, the rest in the window | `make clock-check` |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | A-15b: -0.042 ns; fix-1: -0.175 ns | `make clock-check` |
| Register clock slew | 150 ps at typical | A-15b: 127.5 ps; fix-1: met | signoff-12, signoff-11 |
| Scan shift through every chain | 16 chains shift | A-15b: SCAN PASS; fix-1: SCAN PASS | `make scan-check-final` |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` at 94b02fd |
| DRC, LVS, antennas, equivalence, rtl check | clean | A-15b: all pass (DRC on the kit's main rules); fix-1: all pass (DRC on the kit's main rules) | signoff-12, signoff-11 |

## What is closed and what is open

Closed on the head (records in `runs/`):
- a continuation or poll is answered within 18 cycles, whatever first claims arrive; the
  case of 600 header-only grants that kept one waiting for 2,402 cycles fails on the RTL
  before the mend and passes after it (`runs/rtl_3.rst`, specification, Claims in dispatch
  order and Flow manager pipeline; Interface, Burst ports);
- the hand-off SDC of both modes stands alone: its budgets count from the final layout's
  register means per corner, written as numbers, and the rule fails on any `source` line.
  On A-15b the rule wrote both files from the real ports tables, and `usmac_func.sdc`
  loads without error in a plain OpenSTA session;
- the link RAM's clock gate takes its enable from registers (`runs/layout_13.rst`), and
  builder 0's release terms are formed for both slot entries side by side
  (`runs/layout_14.rst`); both are proved equal to the RTL before them apart from the
  intended change;
- the route gate repairs setup with buffering before its hold round and repairs antennas
  once, after the last repair (`runs/layout_15.rst`), so the head's global-route stage
  passes it (+0.019 ns);
- the ECO's setup repair resizes only: its pin swaps were timed on the extraction made
  before them and read B-15m's claim pick 0.45 ns faster than it came out once routed.

Open:
- setup on A-15b, -0.188 ns on the claim pick (`signoff/pending`, `usmac:slack`). The ECO
  moved two leaf clock buffers of the branch that launches `u_flow_mgr.wait_valid`, and the
  branch came 0.10 ns later; sizing then found no move on the path, and buffering in the
  fix stage stopped with RSZ-0074. A trial of the ECO without leaf moves, E-15, is in
  `runs/layout_15.rst`: -0.047 ns after its ECO, not yet in the flow or signed off;
- port register skew on A-15b, `u_grant_sched.timebase_sample[29]` 0.746 ns from the clk
  mean at slow against 0.5 ns (`usmac:clocks`); the ECO's port-skew pass found no clock cell
  to size;
- fanout on A-15b, `u_builder1.u_clock_gate.u_cell/GCLK` at 9 loads against 8
  (`usmac:electrical`); the clock stage copies only clock buffers over the limit, and which
  stage hung the ninth load was not read;
- the fix stage routes again only the nets of changed cells. On E-15 its setup round
  changed no cell but left 6 nets without wire, and the extraction then read +0.128 ns
  where the ECO read -0.047 ns. A-15b's fix stage has no such net, but the stage must route
  every net without wire before it can be trusted again;
- the hand-off views of the head: `handoff/` keeps Release 1.0's LEF and models, so the
  command's rebuilt check fails on A-15b (`usmac:rebuilt` in `signoff/pending`);
- the clock targets that the project's own `make clock-check` judges: clock skew and
  insertion (`clock_skew`) and the early macro branch and the `cfg_clk` balance
  (`early_macro_clock`), with A-15b's figures in `signoff/pending`. The latest registers
  hang on leaf nets that span a macro (40 of 2,668 leaves on the tree stage), and the
  tree-stage estimate misses a register group by a standard deviation of 0.113 ns
  (`runs/clock_2.rst`);
- the flow's multicycle on `scan_en` and `test_mode` rests on the integration notes' rule
  for the chip, which no testbench assertion of this block checks;
- three surviving mutants (`runs/bench_mutants.rst`), among them control mutant 95 in the
  aging of continuations, which no run reaches.

Noticed and left alone:
- 534 signal nets of the head's global route have guides more than 300 um longer than their
  half perimeter; the route gate's setup round buffers the worst of them but the congestion
  behind them was not taken up;
- A-15a's hold round stopped with EST-0104 (inconsistent parasitics state) when it followed
  an antenna repair; the flow now avoids that order, and the cause inside the tool was not
  found;
- the comments in `flow/clock_tree.tcl` and `flow/route_prepare.tcl` say that every clock
  net is held to Metal4 and Metal5, which holds only above the leaf buffers; they stay until
  those stages change for another reason, because a changed comment changes a stage's hash;
- the Interface gives no figure for the pause before the first payload word when the first
  claim brings under 8 bytes and a continuation brings the rest (28 to 29 cycles in
  `runs/doc_2.rst`);
- the Liberty models leave out the block's 5% derates, since `write_timing_model` does not
  apply them (`doc/integration.rst` gives the optimism per port group);
- the locked cell count (64,000) is twice the planned 32,000 of the requirements, and
  `signoff/usmac.toml` keeps the bar at 1.5 times the corrected planned size instead.

The runs table (`runs/README.rst`) lists every run that decided something, and each record
gives its cause and figures.

## Release 1.0

Release 1.0 is commit 0258bd0 and the layout fix-1 that `make signoff` builds from it in an
empty build folder (tree 8's route, its ECO eco-11 and a fix stage, `runs/eco_11.rst`).
`make signoff` on 0258bd0 (signoff-11) gives SIGNOFF PASS with every check of the command
passed or not applicable, and `signoff run signoff/usmac.toml --release` on the same layout
passes too (release-1). The project's own `make clock-check` fails on fix-1: clock skew
1.584 ns and insertion 3.544 ns against 0.6 and 3.0 ns, banks 1 and 2 at 0.555 and
0.575 ns ahead against an early-branch window of 0.6 to 1.0 ns, and the `cfg_clk` crossing
registers 0.175 ns ahead against 0.1 ns. So `make signoff` exits with an error and the
release is not signed off. `make handoff` built the views in `handoff/` from fix-1 (ABSTRACT
PASS, MODEL PASS at all three corners), and `doc/integration.rst` carries fix-1's figures.

## Scripts of earlier trials

The scripts and patches in `runs/` are kept beside their records and are not part of the
build or CI. Each runs on the commit named.

| File | Purpose | Runs at commit | Record |
|---|---|---|---|
| clock_1_eco_probe.tcl | Replays the ECO's first steps and prints clock arrivals after each | fd6b51b (ECO of the tree A trial) on the tree A route of 888e378 | clock_1.rst |
| clock_1_tree_b.patch | Tree B variant with taps of 256 registers | 888e378 (tree A) | clock_1.rst |
| clock_1_tree_c.patch | Tree C variant with pair copies and upper-layer clock nets | 888e378 (tree A) | clock_1.rst |
| clock_2_arrivals_probe.tcl | Writes every clock pin's arrival in the ECO session's measure | 888e378 (tree A route) and 225eecb (trial 1 route) | clock_2.rst |
| clock_2_skew_trial.tcl | Changed clock skew pass of trials 3 and 4 | 71e3691 (clock stage of trial 2) | clock_2.rst |
| clock_groups.py | Groups the clk registers by tap from clock_groups.tcl output | cba8046 (fix-1), against the route-8 tree stage of a2fa52c | clock_1.rst |
| clock_groups.tcl | Writes each clock pin's arrival with its clock path | cba8046 (fix-1), against the route-8 tree stage of a2fa52c | clock_1.rst |
| clock_path_probe.tcl | Prints the arrival at each cell of a clock path | a2fa52c, 866ce0c and cba8046 (route-8, eco-10 and fix-1) | clock_1.rst |
| clock_slew_probe.tcl | Reads register clock pin slew at slow and typical | f5985b5 (route-8 base layout of the eco-7 rebuild) | eco_7_rebuild.rst |
| cts_5_flow.patch | Tree 5 register bisection scripts, kept off the main line | cc89536 (route-6 placement and flow) | cts_5.rst |
| cts_6_arrivals.tcl | Writes clock arrival and slew at every clock pin | e27a066 with cts_6_flow.patch, read against 7563a75 (tree 5) and e841d91 (eco-4), and later bb2c9e9 with cts_7_flow.patch | cts_6.rst, cts_7.rst |
| cts_6_compare.py | Compares two arrival files over the clk registers | e27a066 with cts_6_flow.patch, read against 7563a75 (tree 5) and e841d91 (eco-4) | cts_6.rst |
| cts_6_flow.patch | Tree 6 with smaller taps, local clock buffers and tap balance | e27a066 | cts_6.rst |
| cts_7_flow.patch | Tree 5 with local clock buffers and fanout copies (tree 7) | bb2c9e9 | cts_7.rst |
| doc_2_probe.sh | Builds and runs the burst port pause probe bench | 1af2de0 (RTL) | doc_2.rst |
| doc_2_probe.sv | Probe testbench for pauses on the burst ports | 1af2de0 (RTL) | doc_2.rst |
| doc_2_report.py | Prints the pause figures from the probe logs | 1af2de0 (RTL) | doc_2.rst |
| eco_11_guard_probe.tcl | Checks the ECO's Liberty capacitance limit guard | Not stated (added in b02c775) | eco_11.rst |
| eco_6_flow.patch | ECO with copies of the tree builder's roots | e27a066 (on route-7) | eco_6.rst |
| eco_clock_skew_probe.tcl | Runs the ECO's clock skew pass alone on a routed database | cba8046 (fix-1), with the pass of fd6b51b | clock_1.rst |
| layout_13_equiv.sh | Sequential equivalence of the link manager against a base commit | 8066954 against 1125389 | layout_13.rst |
| layout_14_equiv.sh | Sequential equivalence of the builder against a base commit | 47401c0 against 4c9315e | layout_14.rst |
| layout_15_resize_probe.tcl | Checks whether a resized driver keeps its extracted wire | 748bcf0 (clock stage of B-15m) | layout_15.rst |
| layout_15_swap_probe.tcl | The ECO's sizing and pin-swap repair alone | 748bcf0 (clock stage of B-15m) | layout_15.rst |
| layout_15_no_move.patch | The ECO without moves of leaf clock buffers (E-15) | 94b02fd, on A-15b's clock stage | layout_15.rst |
| port_skew_probe.tcl | Port register clock arrivals against the mean of all clk registers | d00a31b (route-8 rebuild) | eco_8.rst |
| route_8_chains.tcl | Walks and counts the rebuffer chains of a database | 1fd6445 (probe database after the repair) | route_8.rst |
| route_8_dump.tcl | Dumps instances and connections for a database comparison | a2fa52c (tree 8 stage against the flow's own stage) | route_8.rst |
| route_8_probe.tcl | Reports timing at each step of the global-route repair | 1fd6445 (tree 7 tree stage) | route_8.rst |
| route_8_probe_post.tcl | Last report of the route 8 probe before the route gate | 1fd6445 (tree 7 tree stage) | route_8.rst |
| slot_two_entries.patch | Two-entry grant slot trial branch | 18d126b (merge base of the branch) | rtl_2.rst |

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
| 843d6ff | a continuation waited 2,402 cycles behind 600 later first claims of its flow (`runs/rtl_3.rst`) | continuations of a superseded segment refused outside the pipeline; the others round robin, and ahead of first claims once three have passed them | A-15b: 54,344 logic cells |
| 8066954 | the link RAM's clock gate, on the early macro branch, was the worst endpoint at the global-route gate on the mend's netlist (-1.229 ns, `runs/layout_13.rst`) | the gate's enable from registers, covering every request | A-15b (with 843d6ff) |
| 47401c0 | A-13b's worst path at the global-route gate ran through two 24-bit subtracts in series in builder 0's release (-0.563 ns, `runs/layout_14.rst`) | release time, room and oversize test formed for both slot entries and picked by the promote; proved equal to 4c9315e's builder by `runs/layout_14_equiv.sh` | A-15b (with 843d6ff) |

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
