# ORFS configuration of usmac on IHP SG13G2

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = usmac
export DESIGN_NICKNAME = usmac

RTL_DIR ?= rtl
export VERILOG_FILES = $(RTL_DIR)/usmac_pkg.sv $(filter-out $(RTL_DIR)/usmac_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = constraints/usmac_flow.sdc
# ORFS unsets SDC_FILE before the clock tree step, so the re-read after the tree finds the file under this name.
export USMAC_FLOW_SDC = constraints/usmac_flow.sdc

export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1

# Kit views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_KINDS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist \
             RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lef/$(kind).lef)
export ADDITIONAL_GDS = $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/gds/$(kind).gds)
export ADDITIONAL_LIBS = $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lib/$(kind)_slow_1p08V_125C.lib)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
# The SRAM fast view is characterised at -55 C, the cells at -40 C.
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lib/$(kind)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(foreach kind,$(SRAM_KINDS),$(SRAM_DIR)/lib/$(kind)_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8138
export REMOVE_ABC_BUFFERS = 1

# Floorplan
# The outline was computed from the synthesised netlist at RTL freeze (af55f54) by the PRE_FLOORPLAN hook, at 50%
# utilisation and 1.6:1, and is frozen here. The hook still reports what the current netlist would give.
export DIE_AREA = 0 0 3026.66 1891.66
export CORE_AREA = 30 30 2996.66 1861.66
export CORE_MARGIN = 30
export USMAC_UTILIZATION = 0.50
export USMAC_ASPECT = 1.6
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export MAKE_TRACKS = flow/tracks.tcl
# Signals route on Metal2 to Metal5. ORFS applies the routing layers and their capacity in the floorplan step.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = flow/fastroute.tcl
export USMAC_PIN_ORDER = flow/usmac.pins
# The pins are placed in the floorplan stage from the pin-order file. The ORFS footprint hook is the one step
# that makes the later io_placement step keep them, and it must not pull in the pad ring views.
export FOOTPRINT_TCL = flow/pins.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export MACRO_PLACE_HALO = 20 20
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_taps.tcl

# Placement
export PLACE_DENSITY = 0.60
export USMAC_SCAN_CHAINS = 16
export USMAC_SCAN_REGISTER_CHAINS = 1
# The builders' release registers are placed in their bands before the coarse placement that orders the scan chains
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = flow/builder_bands.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/tie_place.tcl
export PRE_RESIZE_TCL = flow/builder_bands_release.tcl
export POST_DETAIL_PLACE_TCL = flow/ir_estimate.tcl

# Clock tree
# Every stage's estimates read the platform's wire parasitics with the signal layers' capacitance fitted to an
# extraction (flow/layer_rc.tcl). Placement reads only set_wire_rc, which the file leaves as it was.
export LAYER_PARASITICS_FILE = flow/layer_rc.tcl
# flow/clock_tree.tcl builds the trunks and the H-tree to the taps and adds the tap nets to CTS_ARGS. The builder
# works below the taps only. The cell library caps fanout at 8, which binds the builder's clusters too.
export PRE_CTS_TCL = flow/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 200 -repair_clock_nets \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# Routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Global routing takes up to 50 rounds to clear overflow around the link RAM and the flow table
export PRE_GLOBAL_ROUTE_TCL = flow/route_prepare.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose

# Detailed routing starts only when setup after the global-route repair is at least this floor, in ns. Route-7 read
# -0.294 ns here through a chain of 16 rebuffer cells that the stage's repair had strung in series. remove_buffers
# crashes inside an incremental global route (GlobalRouter::removeNet), so the ECO removes such chains on the routed
# database instead, and the floor leaves room for them.
export POST_GLOBAL_ROUTE_TCL = flow/route_gate.tcl
export USMAC_ROUTE_SETUP_FLOOR = -0.35

# Repair at global route
# Route-1 read +0.006 ns after this repair and -0.794 ns once extracted, and route-6 +0.052 and -1.655 ns, mostly on
# long nets whose Metal5 capacitance the platform's values halved (runs/rc_1.rst), so setup is repaired 0.8 ns past
# zero here. On route-7 a margin of 0.3 ns left -0.87 ns for hundreds of rounds where 0.8 ns had reached -0.04 ns.
# Capacitance keeps a margin of 20% for the detours of detailed routing. Slew keeps 60%, about 1.0 ns at slow: the
# repair here makes no buffering moves, so only this step's repair_design buffers a net that global routing made
# long, and with 20% (2.0 ns) the continuation mend's netlist reached the gate with 1.5 to 2.1 ns of slew on the
# claim pick's fanout nets (-1.905 ns, runs/layout_13.rst). The clock tree stage reads the same variables, so they
# are set only for the global route step.
ifneq ($(filter do-5_1_grt,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 0.8
export CAP_MARGIN = 20
export SLEW_MARGIN = 60
endif
