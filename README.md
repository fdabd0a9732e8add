# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of eco-7, tree 8's route after its ECO (flow of commit a2fa52c, RTL of
2f8dc3b, `make doc-image` at ee9362c): banks in two mirrored columns facing their pin
channels, grant tables along the north edge, the flow table above the link RAM in the
centre strip, the crossbar below them, and the builders with all stream and burst pins
along the south edge. The picture shows the cell area filled, since fill cells cover every
free site.

## Targets

The block is **not signed off**. The flow now builds eco-7: tree 8 (tree 5 with local
buffers for far register loads and copies of clock buffers over a fanout of 8) and a
global-route setup repair without buffering moves, routed and repaired by `make eco` on
commit a2fa52c (`runs/route_8.rst`, `runs/eco_7.rst`). Eco-7 has had the flow's
extraction, `make clock-check`, `make scan-check-final` and a full sign-off run, signoff-7
(`signoff run signoff/usmac.toml -j 6 --record` on ee9362c, recorded in `runs/signoff.csv`):
SIGNOFF FAIL with 27 checks passed, open on electrical and clocks, and failed on the
rebuilt check, since no hand-off views of eco-7 were built before it. Signoff-8, the
sign-off run of `make signoff` on eco-7 rebuilt from the repository (c8071cf, with its
hand-off views), gives SIGNOFF OPEN with 28 checks passed and the same figures; clocks and
electrical stay open, and `make signoff` exits 1 on the own clock check (CLOCKS FAIL). The last
layout with a full `make signoff` (sign-off, own checks and hand-off views in one run) is
eco-5 (tree 5, commit e27a066, `runs/eco_5.rst`, sign-off run signoff-6, SIGNOFF FAIL with
26 checks passed), and the hand-off views in
`handoff/` are still eco-5's. Each row names its run; where a row gives both, eco-7's
figure comes first.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 8.0 bytes/cycle | 8.000 | signoff-6 |
| Dispatch to first burst word, without contention | 12 cycles | 10 in the latency run (signoff-6); 11 behind one zero-length grant (`make sim` at b853286) | signoff-6, `make sim` |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs) | signoff-6 |
| Line and branch coverage | 90% | 99.856% and 99.323% | signoff-6 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, all 20 control mutants; the three survivors are listed in `runs/bench_mutants.rst` | signoff-6 |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-6 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,839 (112,904 synthesised standard cells less 60,065 synthesis buffers; 14 macros besides) | synthesis of route-7 and route-8 (the same RTL and synthesis) |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-6 |
| Global-route overflow | 0 | 0 | route-8 |
| Setup at slow, both modes | 0 ns | eco-7: met, +0.005 ns (the flow's extraction +0.005 ns); eco-5: +0.029 ns | signoff-7, signoff-6 |
| Hold at slow, typical and fast, both modes | 0 ns | eco-7: met, +0.065 ns at fast (the flow's extraction +0.065 ns); eco-5: +0.054 ns | signoff-7, signoff-6 |
| Slew, capacitance, fanout | Liberty and SDC limits | eco-7: no pin over slew; 1 pin over capacitance (`place41645`, 320 fF against 300); 1 clock buffer at fanout 10 against 8. Eco-5: 75 clock buffers at fanout 16 | signoff-7, signoff-6 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | eco-7: 0.59% (7.08 mV) VDD, 1.29% (15.5 mV) VSS at 135.8 mW; eco-5: 0.59% and 1.25% at 131.7 mW | signoff-7, signoff-6 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | eco-7: 1.539 ns, 3.511 ns; eco-5: 1.074 ns, 3.201 ns | `make clock-check` on eco-7, and in signoff-6's `make signoff` |
| Skew of the registers behind the ports | 0.5 ns | eco-7: 0.544 ns (76 of 664 over); eco-5: met | signoff-7, signoff-6 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | eco-7: flow table, link RAM and seven banks 0.614 to 0.889 ns, bank 2 0.577 ns; eco-5: flow table 0.588 ns | `make clock-check` |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | eco-7: -0.169 ns; eco-5: -0.223 ns | the same |
| Register clock slew | 150 ps at typical | eco-7: 9 pins over, worst 164.5 ps (`u_builder2.free_queue[12][3]`); eco-5: 164 pins, worst 560 ps | signoff-7, signoff-6 |
| Fill loop in one cycle | a word in every cycle that one is due | no bench run failed, so the assertion fired in none of the twelve runs | signoff-6 |
| Scan shift through every chain | 16 chains shift | SCAN PASS on eco-7 and on eco-5 | `make scan-check-final` |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` in signoff-6's `make signoff` (the RTL is unchanged since) |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass on eco-7 and on eco-5 (DRC on the kit's main rules) | signoff-7, signoff-6 |

## Release 1.0

Release 1.0 has not been made. It needs a routed layout that signs off, or one that misses
only on targets that three different attempts have missed. Eco-5 met every timing,
electrical, layout, IR and function check of sign-off except two, both from the clock tree:
75 tree-builder roots at a fanout of 16 against 8, and 164 register clock pins over 150 ps
of slew at typical (worst 560 ps).

Trees 6 and 7 were built to mend those two and stopped at the global-route gate on a
builder side path. `runs/route_8.rst` found the cause in the global-route repair: with its
0.8 ns margin its buffering moves strung up to 21 `rebuffer` cells in series on side paths,
laid on one spot and timed without wire, so legalisation and routing then added about
0.48 ns on the worst of them. Removing the chains after the repair put their loads back on
the critical drivers and crashed `remove_buffers` on tree 5; repairing without the buffering
moves passed the gate at -0.272 ns. Tree 8 is tree 7 with that repair. On its layout eco-7
the fanout misses fall from 75 buffers to one (fanout 10) and the register clock slew misses
from 164 pins to 9 (worst 164.5 ps), with setup (+0.005 ns) and hold (+0.065 ns) met at
sign-off (signoff-7), and every other check of signoff-6 still passing. New
misses came with it: one pin over capacitance (320 fF against 300), the skew of the
registers behind the ports (0.544 ns against 0.5), and the project's clock skew and
insertion grew (1.539 and 3.511 ns against eco-5's 1.074 and 3.201 ns).

The hand-off views are built by `make handoff` from the final layout. The LEF and the three
Liberty models in `handoff/` are eco-7's, built and checked by `make handoff-check` on
f5985b5 and copied with `make handoff-copy` (c8071cf), after eco-7 was rebuilt from an
empty build folder on a new machine to the same timing (`runs/eco_7_rebuild.rst`).
Signoff-8, the sign-off run of `make signoff` on that layout (c8071cf, `-j 8 --record`),
gives SIGNOFF OPEN: 28 checks pass, the rebuilt check among them, and clocks and
electrical stay open on the pending rows below, with the figures of signoff-7 (setup
+0.00531 ns, hold +0.0646 ns, 135.75 mW; `runs/signoff.csv` unchanged). The views
describe a layout that is not signed off. No `--release` run was made.

## What is closed and what is open

Closed in this round (commits a2fa52c and later; the figures come from eco-7 unless a line
says otherwise):
- the rebuild of eco-7 from committed files on a new machine (route-8 -0.298 ns and eco-7
  +0.005 ns again), its hand-off views, and sign-off's rebuilt check (signoff-8, c8071cf);
- the global-route repair's `rebuffer` chains: found to come from its buffering moves, and
  the stage now repairs setup without them, so it lays no chain (`runs/route_8.rst`);
- the route gate with the local clock buffers and fanout copies of tree 7: passed at
  -0.272 ns, then routed clean, setup +0.005 ns and hold +0.065 ns after the ECO on the
  flow's extraction (`runs/eco_7.rst`);
- most of the fanout and clock slew misses: 75 buffers over the fanout limit down to one,
  164 register clock pins over 150 ps down to 9;
- the flow table's early branch (0.889 ns ahead, in its window).

Closed in the rounds before (`runs/`): hold and setup agreement between the flow and
sign-off to the picosecond (eco-5), `make signoff` in one piece (signoff-6), the rebuild
from committed files at 8 threads (eco-3), the ECO's clean detailed route and load splits
(eco-4), the release gap case and its design review (`doc/design_review.rst`), the pair
write strobe register, the correlation of global route with the extraction
(`runs/rc_1.rst`), and the one-round ECO recipe.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- one clock buffer at fanout 10 (`clk_split_1_0_1_1`) and one pin over capacitance
  (`place41645`, 320 fF), `usmac:electrical`;
- 9 register clock pins over 150 ps at typical (worst 164.5 ps), and the skew of the
  registers behind the ports (0.544 ns against 0.5 ns), `usmac:clocks`;
- clock skew and insertion (1.539 and 3.511 ns; eco-5 1.074 and 3.201 ns), `clock_skew`;
- bank 2's early branch (0.577 ns) and the `cfg_clk` balance (-0.169 ns),
  `early_macro_clock`;
- the tree-stage estimate of clock arrivals scatters by 0.15 to 0.19 ns per register from
  the routed arrivals, whichever clock wire values it reads (`runs/cts_6.rst`), so no balance
  done in the tree stage lands within the skew target once routed;
- the ECO's timing of edited nets: it times a new or rerouted net on its old wires or on
  none, so edits that add long nets or cells that detailed placement moves can miss its
  estimate by far more than 50 ps (`runs/eco_3.rst`), and its electrical sizing sees only
  the pins over a limit before it routes again (`place41645` on eco-7);
- three surviving mutants, with their reasons in `runs/bench_mutants.rst`;
- the tree stage's own repair still lays one 23-cell `rebuffer` chain in builder 1; taking
  its buffering moves away as well (cts-9) left no chain but gated 0.044 ns worse.

Noticed and not yet taken up: the capture registers of the bank read data sit far from
their macros; grant table 3's write data lost 0.27 ns of hold on route-6 after the global-
route stage's repair, for a reason not found; the Liberty models leave out the block's 5%
derates, since `write_timing_model` does not apply them (`doc/integration.rst`); the
global-route and route-gate sessions may read the SDC before their parasitics in the way
the ECO did (not checked); a full global route of the global-route stage's repaired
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

Changes after the freeze, each for a report (`runs/rtl_2.rst`):

| Commit | Reason | Change | Cells after |
|---|---|---|---|
| f246cd4 | rtl check of signoff-2: 92 registers and 4 link RAM inputs unlike the RTL | descriptor reserved bits dropped; bank write data one register per bank pair | 109,182 synthesised cells |
| dcdfbb4 | setup of signoff-2: -0.677 ns from the scheduler to the builders | grant slot in each builder, released against a local timebase sample | 51,641 logic cells, 10,770 registers |
| 30bd175 | surviving mutant in the intake's second grant entry | bench only: six grants a channel in the latency run | none |
| a5fd003 | design review G1 and G2: release gap of 16 cycles against 12; slot registers placed in the north | two-entry grant slot, a register at each end of the dispatch report, release registers held in the builders' bands | 52,853 logic cells, 11,756 registers (with 2f8dc3b) |
| 2f8dc3b | route-6's worst extracted path: the pair write enable compared at the far end of the die | the ingress registers the pair write strobe | 4 registers more |

## Use

| Command | What it does |
|---|---|
| `make check` | the landing checks that CI runs through `.ci/run`: sign-off of lock, design, bench, coverage and mutants; the four-state check; synthesis and placement; the placed-database and floorplan checks; early sign-off of the constraints |
| `make sim` | the twelve bench runs and the slot stress case in Verilator (`make sim TEST=latency` for one) |
| `make xcheck` | four-state check in Icarus: no control output unknown after reset |
| `make model` | the Murphi models (needs the `rumur` package; outside CI) |
| `make place`, `make flow-check` | the flow through placement, and the floorplan and scan check |
| `make grt`, `make route`, `make final` | global route (stops on overflow or timing far from closure), detailed route, GDS |
| `make eco` | extraction at sign-off's corners, the timing ECO on the routed database (sizing, hold buffers, electrical sizing with SRAM output buffers and load splits; the clock tree and the rebuffer chains are left as routed) and its extraction |
| `make clock-check`, `make scan-check-final` | clock skew, insertion, macro arrivals and `cfg_clk` balance; scan shift through every chain of the final netlist |
| `make signoff` | every stage from a clean checkout to the ECO's GDS, the hand-off abstract and models, `signoff run --record`, the own checks and the IR report (outside CI; about five hours at 8 threads) |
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
