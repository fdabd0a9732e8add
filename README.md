# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of route-6 after its third ECO round (layout eco3, commit eb1180c, RTL of
559c364, `make doc-image`): banks in two mirrored columns facing their pin channels, grant
tables along the north edge, the flow table 120 um above the link RAM in the centre strip,
the crossbar below them, and the builders with all stream and burst pins along the south
edge. The picture shows the cell area filled, since fill cells cover every free site.

## Targets

The block is **not signed off**. The layout figures below come from route-6, the first
routed layout of the current RTL, after three ECO rounds (layout eco3 of commit eb1180c),
and from its sign-off run signoff-4 of the same commit, recorded in `runs/signoff.csv`.
That run reads SIGNOFF OPEN, with 23 checks passed and bench, coverage, mutants, gatesim,
slack, clocks and electrical open. The function figures come from the same run unless the
last column says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 8.0 bytes/cycle | 8.000 | signoff-4 |
| Dispatch to first burst word | 12 cycles | 9 in the latency run; 16 for a grant behind a zero-length grant on its channel | signoff-4 |
| Bench runs, RTL | all pass | 15 of 16; short_grants fails in its release gap part | signoff-4 |
| Line and branch coverage | 90% | cannot run while a bench run fails; 99.85% and 99.32% before the release gap case | function checks of dcdfbb4 |
| Mutants caught | 26 of 30, 14 of 20 control | cannot run while a bench run fails; 27 of 30 and 20 of 20 without that case | function checks of 30bd175 |
| Bench runs, synthesised and final netlists | all pass | all but short_grants (release gap), from three random starts and from all ones | signoff-4 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,273 (111,666 synthesised standard cells less 59,393 synthesis buffers; 14 macros besides) | signoff-4, synthesis of route-6 |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-4 |
| Global-route overflow | 0 | 0, after 8 extra rounds | route-6 |
| Setup at slow, both modes | 0 ns | +0.024 ns in func, met in both modes | signoff-4 |
| Hold at slow, typical and fast, both modes | 0 ns | -0.054 ns at slow on one bank 6 write data input (`u_xbar.pair_write_data[202]` to `A_DIN[10]`); typical and fast met | signoff-4 |
| Slew, capacitance, fanout | Liberty and SDC limits | no slew miss; 14 pins over capacitance at slow (worst 318 fF against 300); `clk_trunk_2` drives 9 loads against 8 | signoff-4 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | 0.59% (7.03 mV) VDD, 1.16% (13.9 mV) VSS at 127.3 mW | signoff-4 (`runs/route_6.rst`) |
| Clock skew, insertion | 0.6 ns, 3.0 ns | 0.763 ns, 2.745 ns on the routed layout | `make clock-check` on route-6 eco3 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | bank 3 (0.661 ns) and the flow table (0.658 ns) pass; seven banks 0.357 to 0.593 ns, link RAM 0.523 ns | `make clock-check` on route-6 eco3 |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | -0.057 ns | `make clock-check` on route-6 eco3 |
| Register clock slew | 150 ps at typical | one pin at 219.2 ps (`u_builder0.claim_room[10]`) | signoff-4 |
| Fill loop in one cycle | a word in every cycle that one is due | the assertion fired in none of the twelve runs; the only errors are the four release gap errors of short_grants | function checks of 3033cc3, runs/bench_fill_loop.rst |
| Scan shift through every chain | 16 chains shift | SCAN PASS | `make scan-check-final` on route-6 eco3 |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass (DRC on the kit's main rules) | signoff-4 |

## Release 1.0

Release 1.0 has not been made. It needs a routed layout that signs off, or that misses
only on targets that three different attempts have missed, and route-6 misses hold,
the electrical limits and one clock pin's slew, and fails the release gap case of the
bench. What stands in the way, in order:

- hold, capacitance and one clock pin's slew on route-6. Setup is met after the third ECO
  round, which only sized cells and added hold buffers, since the first two rounds'
  `repair_design` added buffers that it timed without wire and that then drove long
  routed nets (`runs/route_6.rst`). The capacitance misses are what that left out;
- the release gap case (design review finding G1). The two-entry slot that fixes it, with
  its own register at each end of the dispatch report and the builders' release registers
  held in their south bands, passes the bench in a trial kept as
  `runs/slot_two_entries.patch`, and missed setup at placement by 1.306 ns (TNS -6.57 ns),
  mostly from the ingress to the crossbar, which has not been analysed yet
  (`runs/rtl_2.rst`);
- clock skew (0.763 ns routed) and the early macro branch of seven banks and the link RAM.
  Two of the three tree structures that the bar asks for have been tried (`runs/cts_4.rst`,
  `runs/cts_5.rst`).

The hand-off views are built from the route-6 eco3 layout by `make handoff`: database,
GDS, netlist, SPEF of three corners, SDC of both modes, the LEF with its supply pins at the
ten taps, one Liberty model per corner, the pin-order file and the IR report. The LEF and
the three models in `handoff/` are that build's and pass their checks. They describe a
layout that is not signed off. No `--release` run was made, since every open item fails
one.

## What is closed and what is open

Closed in this round:
- the first detailed route of the current RTL (route-6, `runs/route_6.rst`): global route
  without overflow, a last hold round at the route gate (hold -0.235 to +0.030 ns at global
  route), detailed route to no violation and no antenna violation, and three ECO rounds on
  sign-off's extraction that took setup from -1.655 ns to +0.024 ns. On the layout before
  the ECO and after the second round the flow and sign-off read the same setup to 1 ps;
- clock insertion (2.745 ns against 3.0 ns) and the `cfg_clk` balance (-0.057 ns against
  0.1 ns) on the routed layout (`make clock-check`);
- DRC on the kit's main rules, LVS, antennas, equivalence, the rtl check, IR drop and scan
  shift on the routed layout of the current RTL;
- the hand-off LEF and Liberty models rebuilt from that layout, with their checks;
- a second clock tree structure, register bisection to 64 taps, judged at the tree stage
  (`runs/cts_5.rst`; its scripts are in `runs/cts_5_flow.patch`), which also found an
  escape fault in `flow/gate_balance.tcl`.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- hold, capacitance, the clock trunk's fanout and one clock pin's slew on route-6 (figures
  in the table above and in `runs/route_6.rst`);
- the release gap case on the RTL and both gate-level netlists, and with it coverage and
  mutants, which cannot run while a bench run fails;
- clock skew and the early macro branch;
- `make signoff` has not been run in one piece from a clean checkout. In this round its
  steps were run one by one on the build folder: the flow to the eco3 layout, the hand-off
  checks, `signoff run --record`, `make clock-check`, `make scan-check-final`, `make xcheck`
  and `make handoff`. The second and third ECO rounds were added to the flow while the
  earlier rounds' results stood, and their options leave the earlier rounds' commands
  unchanged;
- three surviving mutants, with their reasons in `runs/bench_mutants.rst`.

Noticed and not yet taken up: `flow/gate_balance.tcl` compares register names with the
bracket escapes on one side only, so the builders' stage-entry branches are not balanced
(the fix is in `runs/cts_5_flow.patch`); the clock trunk buffer `clk_trunk_2` drives 9
loads against the limit of 8 after the macro clock gates move onto its net; grant table 3's
write data lost 0.27 ns of hold after the global-route stage's own repair, for a reason not
found; six waits for a continuation in the bench ended in frame data
(`runs/bench_fill_loop.rst`); the Liberty models leave out the block's 5% derates, since
`write_timing_model` does not apply them (`doc/integration.rst`).

The locked cell count (64,000) is twice the planned 32,000 of the requirements. We keep
the bar at 1.5 times the corrected planned size in `signoff/usmac.toml` instead.

## RTL freeze

The RTL was frozen at commit af55f54. `STAGE_DEPTH` is 8. Synthesis gave 50,510 logic
cells (107,710 cells with the synthesis buffers) and 10,582 registers. The outline is a
1.6:1 die of 3026.66 x 1891.66 um (5.725 mm2) with a 30 um margin, so the core is
2966.66 x 1831.66 um (5.434 mm2). At the floorplan, 1,031,599 um2 of standard cells
(every flop at its scan twin's area) and 1,685,358 um2 of macros filled 50.0% of the core.
The outline stays frozen through later RTL changes.

Changes after the freeze, each for a report (`runs/rtl_2.rst`):

| Commit | Reason | Change | Cells after |
|---|---|---|---|
| f246cd4 | rtl check of signoff-2: 92 registers and 4 link RAM inputs unlike the RTL | descriptor reserved bits dropped; bank write data one register per bank pair | 109,182 synthesised cells |
| dcdfbb4 | setup of signoff-2: -0.677 ns from the scheduler to the builders | grant slot in each builder, released against a local timebase sample | 51,641 logic cells, 10,770 registers |
| 30bd175 | surviving mutant in the intake's second grant entry | bench only: six grants a channel in the latency run | none |

## Use

| Command | What it does |
|---|---|
| `make check` | the landing checks that CI runs through `.ci/run`: sign-off of lock, design, bench, coverage and mutants; the four-state check; synthesis and placement; the placed-database and floorplan checks; early sign-off of the constraints |
| `make sim` | the twelve bench runs in Verilator (`make sim TEST=latency` for one) |
| `make xcheck` | four-state check in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |
| `make place`, `make flow-check` | the flow through placement, and the floorplan and scan check |
| `make grt`, `make route`, `make final` | global route (stops on overflow or timing far from closure), detailed route, GDS |
| `make eco` | extraction at sign-off's corners, the timing ECO on the routed database, two sizing-only rounds each on the previous round's extraction (the last without repair_design), and the extraction of each |
| `make clock-check`, `make scan-check-final` | clock skew, insertion, macro arrivals and `cfg_clk` balance; scan shift through every chain of the final netlist |
| `make signoff` | every stage from a clean checkout to the last ECO round's GDS, the hand-off abstract and models, `signoff run --record`, the own checks and the IR report (outside CI; about six hours at 8 threads) |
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
