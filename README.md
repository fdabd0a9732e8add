# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of eco-9, the ECO of tree 8's route (flow of commit 48aba46, RTL of
2f8dc3b, `make doc-image` on that layout): banks in two mirrored columns facing their pin
channels, grant tables along the north edge, the flow table above the link RAM in the
centre strip, the crossbar below them, and the builders with all stream and burst pins
along the south edge. The picture shows the cell area filled, since fill cells cover every
free site.

## Targets

The block is **not signed off**. The flow now builds eco-10 (eco-9 with the cells that
the ECO leaves unchanged locked through its detailed placement, `make eco` with the flow of 866ce0c, run in a clone whose ECO scripts differ from it only in comments):
its extraction reads setup +0.010 ns, hold +0.060 ns and no pin over a limit, and
sign-off's electrical group (`signoff run --only electrical` with the eco-10 views of 6b94acc) finds one SRAM
output, bank 7's `A_DOUT[54]`, at 64.96 fF against 64 fF. Eco-10's full sign-off run had
not ended when this was written, so the figures below are eco-9's. Eco-9 is tree 8's route (route-8,
rebuilt from an empty build folder this round) and an ECO that adds electrical margins, a
copy of the one clock buffer over the fanout limit, a move of two leaf clock buffers
towards their slow register clock pins, and a sizing of builder 3's clock buffers for the
skew of the registers behind the ports (`make eco` on commit 48aba46, `runs/eco_8.rst`).
Its sign-off run, signoff-9 (`signoff run signoff/usmac.toml -j 8 --record` on d554d3f,
with eco-9's hand-off views), gives SIGNOFF OPEN: 29 checks pass, and only electrical stays open, on its pending row (one pin over capacitance). `make xcheck`, `make scan-check-final` and the hand-off checks pass on eco-9; `make clock-check` fails on the project's own clock targets, as on every layout before. Each row names its run; where a row
gives two layouts, eco-9's figure comes first.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 8.0 bytes/cycle | 8.000 | signoff-9 |
| Dispatch to first burst word, without contention | 12 cycles | 10 in the latency run (signoff-9); 11 behind one zero-length grant (`make sim` at b853286) | signoff-9, `make sim` |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs) | signoff-9 |
| Line and branch coverage | 90% | 99.856% and 99.323% | signoff-9 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, all 20 control mutants; the three survivors are listed in `runs/bench_mutants.rst` | signoff-9 |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-9 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,839 (112,904 synthesised standard cells less 60,065 synthesis buffers; 14 macros besides) | synthesis of route-7 and route-8 (the same RTL and synthesis) |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-9 |
| Global-route overflow | 0 | 0 | route-8 |
| Setup at slow, both modes | 0 ns | eco-9: met, +0.0124 ns (the flow's extraction +0.012 ns); eco-7: +0.005 ns | signoff-9, signoff-7 |
| Hold at slow, typical and fast, both modes | 0 ns | eco-9: met, +0.0561 ns at fast (the flow's extraction +0.056 ns); eco-7: +0.065 ns | signoff-9, signoff-7 |
| Slew, capacitance, fanout | Liberty and SDC limits | eco-9: no pin over slew or fanout; 1 pin over capacitance (`place41645`, 320 fF against 300). Eco-7: the same pin at 320 fF and 1 clock buffer at fanout 10 | signoff-9, signoff-7 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | eco-9: 0.59% (7.08 mV) VDD, 1.30% (15.5 mV) VSS at 135.7 mW; eco-7: 0.59% VDD, 1.29% VSS at 135.8 mW | signoff-9, signoff-7 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | eco-9: 1.573 ns, 3.533 ns; eco-7: 1.539 ns, 3.511 ns | `make clock-check` on each |
| Skew of the registers behind the ports | 0.5 ns | eco-9: met (sign-off's clocks group passes); eco-7: 0.544 ns (76 of 664 over) | signoff-9, signoff-7 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | eco-9: flow table, link RAM and seven banks 0.609 to 0.874 ns, bank 2 0.572 ns; eco-7: bank 2 0.577 ns | `make clock-check` |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | eco-9: -0.172 ns; eco-7: -0.169 ns | the same |
| Register clock slew | 150 ps at typical | eco-9: met (sign-off's clocks group passes); eco-7: 9 pins over, worst 164.5 ps | signoff-9, signoff-7 |
| Fill loop in one cycle | a word in every cycle that one is due | no bench run failed, so the assertion fired in none of the twelve runs | signoff-9 |
| Scan shift through every chain | 16 chains shift | SCAN PASS on eco-9 and on eco-7 | `make scan-check-final` |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` on d554d3f (the RTL is unchanged since signoff-6) |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass on eco-9 and on eco-7 (DRC on the kit's main rules) | signoff-9, signoff-7 |

## Release 1.0

Release 1.0 has not been made. It needs a routed layout that signs off, or one that misses
only on targets that three different attempts have missed. Eco-10 misses sign-off's
electrical group on one SRAM output (64.96 fF against 64 fF), which the ECO buffers only
when it is over the limit before its route. Eco-9 misses sign-off on one pin: `place41645`, an `sg13g2_buf_1` on a 460 um net, at 320 fF against 300 fF. Its first
route had 182 fF; the ECO's detailed placement shifted the cell by 12.5 um, the net lost
its wire and was routed again at 309 fF in the flow's extraction, after the ECO's margin
pass had read the first route (`runs/eco_8.rst`). The project's own clock targets (skew,
insertion, bank 2's early branch, the `cfg_clk` balance) stay missed as before.

The hand-off views are built by `make handoff` from the final layout. The LEF and the three
Liberty models in `handoff/` are eco-10's, built and checked by `make handoff-check` in that
clone (ABSTRACT PASS; MODEL PASS at all three corners) and committed in 6b94acc; the
abstract came out equal to eco-7's and eco-9's. Signoff-9 ran with eco-9's models (d554d3f). They describe a
layout that is not signed off. No `--release` run was made.

## What is closed and what is open

Closed in this round (commits d00a31b and later; the figures come from eco-9 unless a line
says otherwise):
- the fanout miss: the ECO copies a clock buffer over the fanout limit beside itself
  (`clk_split_1_0_1_1`, 10 loads, split five and five); sign-off's fanout items pass;
- the register clock slew at typical: the ECO moves the two leaf clock buffers of the nine
  slow pins towards them, and on eco-9 sign-off's clocks group passes (eco-8, without the
  move, was stopped before its clocks group ended, so the move's share is not measured);
- the skew of the registers behind the ports: 76 of 664 over 0.5 ns on eco-7; the ECO sizes
  four clock buffers of builder 3's early branch down against the mean of every clk register,
  as sign-off takes it (worst 0.536 to 0.454 ns in its own session); sign-off's clocks group
  passes, and `usmac:clocks` is off the pending list;
- electrical margins in the ECO: drivers over 87% of their capacitance limit before the
  reroute are sized up (23 cells on eco-9), and drivers of register clock pins over
  0.175 ns at slow are sized up or, when already the strongest of their family, moved.

Tried and not taken: a fanout guard in the tree stage's branch balance (route-9), which
stopped at the route gate at -0.745 ns (`runs/route_9.rst`).

Closed in the rounds before (`runs/`): the rebuild of eco-7 on a new machine and sign-off's
rebuilt check (signoff-8), hold and setup agreement between the flow and sign-off to the
picosecond (eco-5), `make signoff` in one piece (signoff-6), the rebuild from committed
files at 8 threads (eco-3), the ECO's clean detailed route and load splits (eco-4), the
release gap case and its design review (`doc/design_review.rst`), the pair write strobe
register, the correlation of global route with the extraction (`runs/rc_1.rst`), the
global-route repair's `rebuffer` chains (`runs/route_8.rst`) and the one-round ECO recipe.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- one pin over capacitance, `usmac:electrical`: on eco-10 bank 7's `A_DOUT[54]` at
  64.96 fF against 64 fF; on eco-9 `place41645` at 320 fF against 300 fF, which eco-10's
  lock of unchanged cells through the ECO's detailed placement mended; the next step is an
  SRAM output buffer for outputs within the margin of their limit before the route;
- eco-10's full sign-off run (started in that clone) had not ended at this
  landing; its flow extraction and electrical group are the only eco-10 figures here;
- clock skew and insertion (1.573 and 3.533 ns against 0.6 and 3.0 ns), `clock_skew`;
- bank 2's early branch (0.572 ns against 0.6 to 1.0 ns) and the `cfg_clk` balance
  (-0.172 ns against 0.1 ns), `early_macro_clock`;
- the tree-stage estimate of clock arrivals scatters by 0.15 to 0.19 ns per register from
  the routed arrivals, whichever clock wire values it reads (`runs/cts_6.rst`), so no balance
  done in the tree stage lands within the skew target once routed;
- the ECO's timing of edited nets: it times a new or rerouted net on its old wires or on
  none, so a net that it routes again can come out far from its extracted wire
  (`place41645`: 182 fF first, 309 fF routed again), and edits that add long nets can miss
  its estimate by far more than 50 ps (`runs/eco_3.rst`);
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
| `make eco` | extraction at sign-off's corners, the timing ECO on the routed database (sizing, hold buffers, electrical sizing with margins, SRAM output buffers and load splits; clock cells only copied over a fanout of 8, sized or moved for clock slew and port skew; the rebuffer chains left as routed) and its extraction |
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
