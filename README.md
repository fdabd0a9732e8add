# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of route-7 after its ECO (eco-5, flow of commit e27a066, RTL of
2f8dc3b, `make doc-image`): banks in two mirrored columns facing their pin channels, grant
tables along the north edge, the flow table above the link RAM in the centre strip, the
crossbar below them, and the builders with all stream and burst pins along the south edge.
The picture shows the cell area filled, since fill cells cover every free site.

## Targets

The block is **not signed off**. The current layout is eco-5, route-7 after its ECO, built
by `make signoff` on commit e27a066 (RTL of 2f8dc3b, `runs/eco_5.rst`). Every figure below
comes from that one run unless its row says otherwise: sign-off's full run signoff-6
(`signoff run signoff/usmac.toml -j 8 --record`, recorded in `runs/signoff.csv`, SIGNOFF
FAIL with 26 checks passed), and the own checks that `make signoff` runs after it
(`make xcheck`, `make clock-check`, `make scan-check-final`, `make handoff`). Sign-off
failed on slack only because the pending row for slack excused nothing any more (the row is
removed since), and on the rebuilt check because the committed models were route-7's; they
are eco-5's since 29023a7. What stays open is the clock tree: the tree builder's roots over
the fanout limit, the register clock slew, and the project's clock targets.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 8.0 bytes/cycle | 8.000 | signoff-6 |
| Dispatch to first burst word, without contention | 12 cycles | 10 in the latency run (signoff-6); 11 behind one zero-length grant (`make sim` at b853286) | signoff-6, `make sim` |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs) | signoff-6 |
| Line and branch coverage | 90% | 99.856% and 99.323% | signoff-6 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, all 20 control mutants; the three survivors are listed in `runs/bench_mutants.rst` | signoff-6 |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-6 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,839 (112,904 synthesised standard cells less 60,065 synthesis buffers; 14 macros besides) | synthesis of route-7 (signoff-6 reads 112,900 synthesised cells) |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-6 |
| Global-route overflow | 0 | 0, after 15 extra rounds | route-7 |
| Setup at slow, both modes | 0 ns | met, +0.029 ns (the flow's extraction +0.029 ns) | signoff-6 |
| Hold at slow, typical and fast, both modes | 0 ns | met, +0.054 ns at fast (the flow's extraction +0.054 ns) | signoff-6 |
| Slew, capacitance, fanout | Liberty and SDC limits | no pin over slew or capacitance; 75 clock buffers (the tree builder's roots) drive 16 against 8 | signoff-6 |
| Static IR drop at the virus power | 1.6% (19.2 mV) | 0.59% (7.07 mV) VDD, 1.25% (15.0 mV) VSS at 131.7 mW | signoff-6 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | 1.074 ns, 3.201 ns on the routed layout | `make clock-check` in signoff-6's `make signoff` |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | banks and link RAM 0.695 to 0.921 ns; flow table 0.588 ns | the same |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | -0.223 ns | the same |
| Register clock slew | 150 ps at typical | 164 pins over, worst 560 ps (`u_builder3.cell_queue[3][14]`) | signoff-6 |
| Fill loop in one cycle | a word in every cycle that one is due | no bench run failed, so the assertion fired in none of the twelve runs | signoff-6 |
| Scan shift through every chain | 16 chains shift | SCAN PASS | `make scan-check-final` in the same run |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` in the same run |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass (DRC on the kit's main rules) | signoff-6 |

## Release 1.0

Release 1.0 has not been made. It needs a routed layout that signs off, or one that misses
only on targets that three different attempts have missed. Eco-5 meets every timing,
electrical, layout, IR and function check of sign-off except two, both from the clock
tree:

- the tree builder's root below each of tree 5's taps drives 16 leaf buffers against the
  cell library's fanout limit of 8 (75 buffers);
- 164 register clock pins take over 150 ps of slew at typical (worst 560 ps): they hang on
  leaf buffers of the builder whose registers lie hundreds of um away, below the builders'
  clock gates, whose registers are spread over boxes of up to 820 by 681 um.

The project's own clock targets are missed on the same tree: 1.074 ns of skew and
3.201 ns of insertion against 0.6 and 3.0 ns, the flow table's early branch (0.588 ns
against 0.6 ns) and the `cfg_clk` balance (-0.223 ns against 0.1 ns). Four tree structures
have been routed or judged: the stock builder (cts-1 to cts-3b), tree 4 (trunk and H-tree,
route-6), tree 5 (register bisection, route-7 and eco-5) and tree 6 (tree 5 with taps of
64 registers, local buffers for far register loads, copies of buffers over a fanout of 8
and a balance of the taps, `runs/cts_6.rst`). Tree 6 mended the fanout and cut the worst
clock slew on the tree-stage estimate from 0.248 to 0.086 ns, but its register skew grew
and it stopped at the global-route gate (-0.569 ns of setup against a floor of -0.35 ns).
Tree 7 (`runs/cts_7.rst`) kept tree 5 and added only the local buffers and the copies:
the worst clock slew on the estimate fell from 0.248 to 0.085 ns, but it stopped at the
same gate at -0.460 ns. Both trees lose their setup on one side path of builder 1, where the
global-route repair lays about 3 ns of `sg13g2_buf_1` cells and the new tree puts the
capture register 0.36 ns ahead of the launch; that chain is the next thing to take apart.
Mending the tree by ECO instead moved clock arrivals once routed: by up to 0.8 ns with
far-load buffers and gate moves (eco-3), and enough with copies of the 75 roots alone (eco-6,
`runs/eco_6.rst`) to miss setup by 0.033 ns on 11 endpoints, so neither is in the flow.

The hand-off views are built by `make handoff` from the final layout (eco-5). The LEF and
the three Liberty models in `handoff/` are eco-5's, built and checked by the same `make
signoff` (ABSTRACT PASS, MODEL PASS at all three corners) and copied with `make
handoff-copy`. They describe a layout that is not signed off. No `--release` run was made.

## What is closed and what is open

Closed in this round (commits 29023a7 and later):
- hold: the ECO reads the port budgets after the parasitics, saw the input port misses
  (-0.124 ns) and repaired them; sign-off and the flow now agree on setup and hold to the
  picosecond (+0.029 ns and +0.054 ns, `runs/eco_5.rst`);
- capacitance: no pin over the limit on eco-5;
- `make signoff` in one piece through the ECO, sign-off, the own checks and the hand-off
  views (signoff-6);
- the hand-off models rebuilt from the current layout, and the integration notes
  (`doc/integration.rst`) updated to it.

Closed in the rounds before (`runs/`): the rebuild from committed files at 8 threads
(eco-3), the ECO's clean detailed route and load splits (eco-4), the release gap case and
its design review (`doc/design_review.rst`), the pair write strobe register, the
correlation of global route with the extraction (`runs/rc_1.rst`), and the one-round ECO
recipe.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- fanout of the tree builder's roots (75 at 16 against 8), `usmac:electrical`; copying them
  in the ECO (eco-6) cost 0.062 ns of setup once routed;
- register clock slew at typical (164 pins, worst 560 ps), `usmac:clocks`;
- clock skew and insertion (1.074 and 3.201 ns), `clock_skew`;
- the flow table's early branch (0.588 ns) and the `cfg_clk` balance (-0.223 ns),
  `early_macro_clock`;
- the tree-stage estimate of clock arrivals scatters by 0.15 to 0.19 ns per register from
  the routed arrivals, whichever clock wire values it reads (`runs/cts_6.rst`), so no balance
  done in the tree stage lands within the skew target once routed;
- the ECO's timing of edited nets: it times a new or rerouted net on its old wires or on
  none, so edits that add long nets or cells that detailed placement moves can miss its
  estimate by far more than 50 ps (`runs/eco_3.rst`);
- three surviving mutants, with their reasons in `runs/bench_mutants.rst`;
- the global-route repair's chains of `sg13g2_buf_1` on builder 1's side paths (about
  3 ns on one path): eco-4's, eco-6's, tree 6's and tree 7's worst setup paths run through
  them, and they stopped trees 6 and 7 at the global-route gate (`runs/cts_7.rst`).

Noticed and not yet taken up: the capture registers of the bank read data sit far from
their macros; grant table 3's write data lost 0.27 ns of hold on route-6 after the global-
route stage's repair, for a reason not found; the Liberty models leave out the block's 5%
derates, since `write_timing_model` does not apply them (`doc/integration.rst`); the
global-route and route-gate sessions may read the SDC before their parasitics in the way
the ECO did (not checked).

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
