# Physical flow of usmac, each stage rerun only when the content of its inputs changes

FLOW_WORK ?= build/flow
RTL_DIR ?= rtl
FLOW_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usmac/base
FLOW_REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/usmac/base
FLOW_STAMPS = $(FLOW_WORK)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) RTL_DIR=$(RTL_DIR)

.PHONY: synth floorplan place place-report doc-image cts grt route final eco flow-image flow-check flow-force
flow-force:

# Content of each stage's inputs
# A stage's hash covers the previous stage's hash, its own files and config.mk up to the next stage's heading,
# so touching a file or editing a later stage's settings reruns nothing.
define stage_hash
	@mkdir -p $(@D)
	@{ cat $(filter %.hash,$^) /dev/null; sed '/^# $(1)$$/,$$d' flow/config.mk; cat $(2) /dev/null; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

$(FLOW_STAMPS)/synth.hash: flow-force
	$(call stage_hash,Floorplan,$(RTL_DIR)/*.sv constraints/*.sdc)

$(FLOW_STAMPS)/floorplan.hash: $(FLOW_STAMPS)/synth.hash flow-force
	$(call stage_hash,Placement,flow/outline.tcl flow/tracks.tcl flow/fastroute.tcl flow/pins.tcl flow/pin_order.tcl flow/usmac.pins flow/plan.tcl flow/scan_replace.tcl flow/macro_place.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_taps.tcl)

$(FLOW_STAMPS)/place.hash: $(FLOW_STAMPS)/floorplan.hash flow-force
	$(call stage_hash,Clock tree,flow/builder_bands.tcl flow/bank_registers.tcl flow/builder_bands_release.tcl flow/scan_stitch.tcl flow/tie_place.tcl flow/netlist_edit.tcl flow/ir_estimate.tcl)

$(FLOW_STAMPS)/cts.hash: $(FLOW_STAMPS)/place.hash flow-force
	$(call stage_hash,Routing,flow/layer_rc.tcl flow/clock_tree.tcl flow/plan.tcl flow/post_cts.tcl flow/clock_local.tcl flow/pin_groups.tcl flow/gate_balance.tcl flow/netlist_edit.tcl)

$(FLOW_STAMPS)/route.hash: $(FLOW_STAMPS)/cts.hash flow-force
	$(call stage_hash,Final,flow/route_prepare.tcl flow/route_repair.tcl flow/route_gate.tcl flow/clock_arrivals.tcl)

$(FLOW_STAMPS)/clock.hash: $(FLOW_STAMPS)/route.hash flow-force
	$(call stage_hash,ECO,flow/corners.tcl flow/layer_rc.tcl flow/eco_session.tcl flow/eco_clock.tcl flow/fastroute.tcl flow/clock_local.tcl flow/eco_clock_skew.tcl flow/pin_groups.tcl flow/netlist_edit.tcl)

$(FLOW_STAMPS)/eco.hash: $(FLOW_STAMPS)/clock.hash flow-force
	$(call stage_hash,ECO,flow/corners.tcl flow/layer_rc.tcl flow/eco_session.tcl flow/eco.tcl flow/fastroute.tcl flow/eco_electrical.tcl flow/eco_port_skew.tcl flow/pin_groups.tcl flow/netlist_edit.tcl)

$(FLOW_STAMPS)/fix.hash: $(FLOW_STAMPS)/eco.hash flow-force
	$(call stage_hash,Fix,flow/corners.tcl flow/layer_rc.tcl flow/eco_session.tcl flow/eco_fix.tcl flow/fastroute.tcl)

$(FLOW_STAMPS)/extract.hash: flow-force
	$(call stage_hash,Floorplan,flow/corners.tcl flow/extract.tcl)

# Stages
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.hash $(FLOW_RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_STAMPS)/place.hash $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.hash $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

# Global route stops on overflow, and flow/route_gate.tcl stops it when timing is far from closure, so that detailed
# routing starts only from a route worth finishing.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/route.hash $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# Parasitics at sign-off's corners
# flow/extract.tcl writes 6_final_typ.spef, 6_final_slow.spef and 6_final_fast.spef beside the database, in a
# session of its own, and prints their timing into the variant's 6_final_timing.txt.
FLOW_LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/usmac

define extract_corners
	rm -f $(2)/6_final_typ.spef $(2)/6_final_slow.spef $(2)/6_final_fast.spef
	EXTRACT_DB=$(2)/6_final.odb EXTRACT_SPEF_STEM=$(2)/6_final \
	  $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=6_extract
	grep -q "^slow: setup WNS" $(FLOW_LOGS)/$(1)/6_extract.log
	grep -v "^\[INFO" $(FLOW_LOGS)/$(1)/6_extract.log > $(FLOW_WORK)/reports/ihp-sg13g2/usmac/$(1)/6_final_timing.txt
endef

$(FLOW_RESULTS)/6_final_slow.spef $(FLOW_RESULTS)/6_final_fast.spef &: $(FLOW_STAMPS)/extract.hash $(FLOW_RESULTS)/6_final.gds
	$(call extract_corners,base,$(FLOW_RESULTS))

# Clock stage and timing ECO on the routed database, on the extraction at sign-off's corners, finished as the flow
# variants clock and eco
CLOCK_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usmac/clock
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usmac/eco
FIX_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/usmac/fix
FINAL_RESULTS = $(FIX_RESULTS)

# A stage on a routed database: the variant and its stage stamp, the results that it starts from, its script and log
define routed_variant
$(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_1_fill.odb: $(FLOW_STAMPS)/$(1).hash $(2)/6_final_slow.spef $(2)/6_final_fast.spef
	mkdir -p $$(@D)
	rm -f $$@
	ECO_START_DB=$(2)/6_final.odb ECO_SPEF_STEM=$(2)/6_final \
	  $$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$$(CURDIR)/$(3) RUN_LOG_NAME_STEM=$(4)
	test -f $$@

$(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_final.gds: $(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_1_fill.odb
	$$(ORFS) FLOW_VARIANT=$(1) do-6_report do-gds

$(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_final_slow.spef $(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_final_fast.spef &: \
  $(FLOW_STAMPS)/extract.hash $(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1)/6_final.gds
	$$(call extract_corners,$(1),$(FLOW_WORK)/results/ihp-sg13g2/usmac/$(1))
endef

$(eval $(call routed_variant,clock,$(FLOW_RESULTS),flow/eco_clock.tcl,7_clock))
$(eval $(call routed_variant,eco,$(CLOCK_RESULTS),flow/eco.tcl,7_eco))

# The last pins over an electrical limit in the ECO's extraction, sized up, finished as the flow variant fix
$(eval $(call routed_variant,fix,$(ECO_RESULTS),flow/eco_fix.tcl,7_fix))

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds
eco: $(FIX_RESULTS)/6_final.gds $(FIX_RESULTS)/6_final_slow.spef

# Placed views for the floorplan check and the picture
FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
            $(foreach kind,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(kind).lef)

$(FLOW_WORK)/usmac_place.def: $(FLOW_RESULTS)/3_place.odb
	FLOW_DATABASE=$< FLOW_DEF=$@ openroad -no_init -exit -no_splash flow/write_def.tcl

$(FLOW_WORK)/usmac_place.png: $(FLOW_WORK)/usmac_place.def
	klayout -zz -r flow/layout_image.py -rd layout_def=$< -rd image=$@ -rd lefs="$(FLOW_LEFS)"

flow-image: $(FLOW_WORK)/usmac_place.png

flow-check: $(FLOW_WORK)/usmac_place.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --pins flow/usmac.pins $(addprefix --lef ,$(filter-out %_tech.lef,$(FLOW_LEFS)))

# Placed timing at both corners
$(FLOW_REPORTS)/3_timing.txt: $(FLOW_RESULTS)/3_place.odb
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb PLACED_SDC=$(FLOW_RESULTS)/3_place.sdc \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_timing > $@.log 2>&1
	grep -q "setup WNS slow" $@.log || { tail -20 $@.log; exit 1; }
	grep -v "^\[INFO" $@.log > $@

place-report: $(FLOW_REPORTS)/3_timing.txt

# The README's picture of the routed layout (doc/usmac_layout.png is made here and committed)
$(FLOW_WORK)/usmac_final.def: $(FINAL_RESULTS)/6_final.gds
	FLOW_DATABASE=$(FINAL_RESULTS)/6_final.odb FLOW_DEF=$@ openroad -no_init -exit -no_splash flow/write_def.tcl

doc-image: $(FLOW_WORK)/usmac_final.def
	klayout -zz -r flow/layout_image.py -rd layout_def=$< -rd image=doc/usmac_layout.png \
	  -rd lefs="$(FLOW_LEFS)" -rd width=800 -rd height=500

# Scan shift through every chain of the placed netlist
.PHONY: scan-check

scan-check: $(FLOW_RESULTS)/3_place.odb
	python3 scripts/scan_shift.py --database $< --chains $(FLOW_REPORTS)/3_scan_chains.txt --work build/scan
