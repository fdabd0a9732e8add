# Dervio-USMAC

Dervio-USMAC is the bonded upstream transmit MAC of a DOCSIS cable modem chip. It takes
frames from the host packet DMA on a 64-bit AXI4-Stream, keeps them per service flow in a
32 KB linked buffer of eight SRAM banks, and fills the grants of the MAP parser with
segments (8-byte header with CRC-16 HCS, frame bytes, fragments and pad) on four 32-bit
burst ports to the upstream PHY. It is one flat block, `usmac`, in IHP SG13G2 at
122.88 MHz, with 14 SRAM macros and full scan.

![Routed layout](doc/usmac_layout.png)

Routed layout of route-7 after its ECO (eco-4, flow of commit e841d91, RTL of
2f8dc3b, `make doc-image`): banks in two mirrored columns facing their pin channels, grant
tables along the north edge, the flow table above the link RAM in the centre strip, the
crossbar below them, and the builders with all stream and burst pins along the south edge.
The picture shows the cell area filled, since fill cells cover every free site.

## Targets

The block is **not signed off**. The current layout is eco-4, route-7 after its ECO (flow of
commit e841d91, RTL of 2f8dc3b, `runs/eco_4.rst`). Its timing and electrical figures come
from `signoff run signoff/usmac.toml --only slack,electrical,clocks -j 8 --out
build/signoff/eco4` (SIGNOFF PARTIAL, with slack, electrical and clocks open), its clock figures
from `scripts/check_clocks.tcl`, and its scan figure from `make scan-check-final`.
Everything else (function, layout, DRC, LVS, IR, the outline) comes from signoff-5, the
full run on route-7 before its ECO (`signoff run signoff/usmac.toml -D layout=base -j 8
--record` on commit 7563a75, recorded in `runs/signoff.csv`, SIGNOFF OPEN with 27 checks
passed). Eco-4 has not had the full run. The flow at the head commit differs from eco-4's
in one change, not yet run: the ECO and the extraction read the SDC again after the
parasitics (7f0bbe4), which mends the hold gap below.

This round started `make signoff` from an empty build folder at commit 1bef7ba (eco-3,
`runs/eco_3.rst`): every stage up to the routed layout gave route-7's figures again, so the
flow rebuilds that layout exactly at 8 threads. Its ECO, which also split and buffered
clock nets, came out worse once routed and was stopped in its sign-off run. The ECO was
then run again without the clock edits (eco-4): it routed clean, and setup is met at
sign-off (+0.029 ns in func, the same as the flow's extraction), while hold misses on 19
input port paths at fast (-0.117 ns) where the flow's extraction reads +0.054 ns.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, workload run | 8.0 bytes/cycle | 8.000 | signoff-5 |
| Dispatch to first burst word, without contention | 12 cycles | 10 in the latency run (signoff-5); 11 behind one zero-length grant (`make sim` at b853286) | signoff-5, `make sim` |
| Bench runs, RTL | all pass | 16 of 16 items (twelve runs) | signoff-5 |
| Line and branch coverage | 90% | 99.856% and 99.323% | signoff-5 |
| Mutants caught | 26 of 30, 14 of 20 control | 27 of 30, all control mutants | signoff-5 |
| Bench runs, synthesised and final netlists | all pass | 24 of 24 items | signoff-5 |
| Logic cells | 32,000 planned (corrected to 49,500) | 52,839 (112,904 synthesised standard cells less 60,065 synthesis buffers; 14 macros besides) | signoff-5, synthesis of route-7 |
| Outline | 1.6:1 at 50% starting utilisation, frozen | 3026.66 x 1891.66 um (5.725 mm2), 1.6:1 | signoff-5 |
| Global-route overflow | 0 | 0, after 15 extra rounds | route-7 |
| Setup at slow, both modes | 0 ns | eco-4: met, +0.029 ns in func, the same as the flow's extraction. Route-7 before the ECO: -0.298 ns (signoff-5) | eco-4 (`--only slack,electrical,clocks`) |
| Hold at slow, typical and fast, both modes | 0 ns | eco-4: -0.117 ns at fast (19 endpoints), -0.039 ns at typical (5), -0.010 ns at slow (3), all from input ports (`scan_in[12]`, `grant_data[17]` to `[20]`); the flow's extraction reads +0.054 ns | eco-4 (`--only`) |
| Slew, capacitance, fanout | Liberty and SDC limits | eco-4: no pin over slew, one over capacitance (`place40662/X`, 333 fF against 300); 75 clock buffers drive 16 against 8 | eco-4 (`--only`) |
| Static IR drop at the virus power | 1.6% (19.2 mV) | 0.59% (7.06 mV) VDD, 1.25% (15.0 mV) VSS at 131.5 mW | signoff-5 |
| Clock skew, insertion | 0.6 ns, 3.0 ns | 1.078 ns, 3.204 ns on the routed layout | `scripts/check_clocks.tcl` on eco-4 |
| Early macro clock | 0.6 to 1.0 ns ahead of the register mean | banks and link RAM 0.696 to 0.922 ns; flow table 0.589 ns | `scripts/check_clocks.tcl` on eco-4 |
| `cfg_clk` balanced to `clk` at the crossing registers | within 0.1 ns | -0.227 ns | `scripts/check_clocks.tcl` on eco-4 |
| Register clock slew | 150 ps at typical | 158 pins over, worst 564 ps (`u_builder3.cell_queue[3][14]`) | eco-4 (`--only`) |
| Fill loop in one cycle | a word in every cycle that one is due | no bench run failed, so the assertion fired in none of the twelve runs | signoff-5 |
| Scan shift through every chain | 16 chains shift | SCAN PASS | `make scan-check-final` on eco-4 |
| No unknown control output after reset | none | XCHECK PASS | `make xcheck` on 2f8dc3b |
| DRC, LVS, antennas, equivalence, rtl check | clean | all pass (DRC on the kit's main rules) | signoff-5 |

## Release 1.0

Release 1.0 has not been made. It needs a routed layout that signs off, or that misses
only on targets that three different attempts have missed. Eco-4 meets setup but misses
hold on input port paths, one capacitance limit, the fanout limit on the tree's roots and
the clock targets. What stands in the way, in order:

- hold on eco-4's input port paths: -0.117 ns at fast from `scan_in[12]` and
  `grant_data[17]` to `[20]` at sign-off, where the flow's extraction reads +0.054 ns, so the
  ECO saw nothing to repair. The cause is found: the port budgets count from a register
  that the SDC picks at the mean clock arrival when it is read, and the flow read the SDC
  before its parasitics; read again after them, the flow gives -0.120 ns. The ECO and the
  extraction now read it again (`runs/eco_4.rst`), and that flow has not been run yet. Eco-3, which
  also split and buffered clock nets and removed rebuffer chains, came out at -0.804 ns of
  setup and -0.679 ns of hold, because the ECO times every net that it edits or routes
  again on its old wires or on none, and the incremental route gave some of them much
  longer wires (`runs/eco_3.rst`);
- one capacitance miss (`place40662/X`, 333 fF) and the 75 root buffers at a fanout of 16;
- the clock tree: tree 5 reads 1.078 ns of skew and 3.204 ns of insertion once routed,
  against 0.493 and 2.379 ns at the tree stage, and `cfg_clk` lands 0.227 ns early at the
  crossing registers. Route-7's analysis: the 158 register clock pins over 150 ps of slew
  hang on about 25 leaf buffers with registers 350 to 820 um away and on trunk buffers
  with clock gates up to 1,550 um away, which is the likely source of the spread. Mending
  that by ECO (eco-3) made it worse (2.033 ns) for the reason above, so it belongs in the
  tree stage. Three tree structures have been routed or judged (`runs/cts_4.rst`,
  `runs/cts_5.rst`, `runs/route_7.rst`);
- `make signoff` in one piece: eco-3 ran it from an empty folder through the ECO, so the
  rebuild is shown, but no full sign-off run has yet read an ECO layout.

The hand-off views are built by `make handoff` from the final layout. The LEF and the
three models in `handoff/` were rebuilt from route-7's base layout (`make handoff-copy
FINAL_RESULTS=build/flow/results/ihp-sg13g2/usmac/base`) and pass their checks. They
describe a layout that is not signed off. No `--release` run was made.

## What is closed and what is open

Closed in this round (commits 1bef7ba to 7f0bbe4 and the records after it):
- the rebuild from committed files: `make signoff` from an empty build folder at 1bef7ba
  gave route-7's figures at every stage up to the routed layout's extraction (eco-3,
  `runs/eco_3.rst`), about 3 hours at 8 threads;
- the ECO's detailed route: without the chain removal that merged a net over banks 4 to 7,
  the ECO's 4,063 nets route clean with its antenna round (eco-4);
- the loads of the four drivers that have no stronger cell (two `sg13g2_a21oi_2`,
  `sg13g2_sdfrbpq_2`, `sg13g2_buf_16`) are split in the ECO, each half behind an
  `sg13g2_buf_8` at its centre (`flow/eco_electrical.tcl`).

Closed in the rounds before (`runs/`): the release gap case and its design review
(`doc/design_review.rst`), the pair write strobe register, the correlation of global route
with the extraction (`runs/rc_1.rst`), the third clock tree structure, and the one-round
ECO recipe.

Open, each with its figure and cause in `signoff/pending` and `runs/`:
- hold on eco-4: -0.117 ns at fast on 19 input port paths at sign-off, against +0.054 ns
  on the flow's extraction; the cause (the SDC read before the parasitics) is found and
  mended in the flow, which has not been run since; setup is met (+0.029 ns, the flow's
  functional figure to the picosecond);
- capacitance and fanout on eco-4: `place40662/X` at 333 fF against 300, and 75 clock
  buffers at a fanout of 16 below tree 5's taps;
- the clock targets on the routed tree (eco-4): skew 1.078 ns, insertion 3.204 ns, the
  `cfg_clk` balance (-0.227 ns), the flow table's early branch (0.589 ns), and 158
  register clock pins over 150 ps of slew at typical (worst 564 ps);
- `make signoff` in one piece through sign-off: eco-3 went from an empty folder to its
  sign-off run and was stopped there once its extraction was read; eco-4 ran as `make eco`
  in the same folder;
- the ECO's timing of edited nets: it times a new or rerouted net on its old wires or on
  none, so edits that add long nets (eco-3's clock edits) or cells that detailed placement
  moves (eco-3's `place42271`, 0.140 to 0.500 pF once rerouted) can miss its estimate by
  far more than 50 ps;
- three surviving mutants, with their reasons in `runs/bench_mutants.rst`.

Noticed and not yet taken up: the capture registers of the bank read data sit far from
their macros, so an `sg13g2_buf_2` drives 0.355 pF on route-7's worst path; grant table
3's write data lost 0.27 ns of hold on route-6 after the global-route stage's repair, for
a reason not found; the Liberty models leave out the block's 5% derates, since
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
