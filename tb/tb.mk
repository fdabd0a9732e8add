# Top-level testbench of usmac and its four-state check

TB_BUILD ?= build/tb
TB_RUNS := workload latency bonded reset_core reset_cfg fill_flow head_states short_grants walk_release \
	four_flows late collision slot_stress continuation_wait
TB_PERIOD_NS ?= 8.138
TB_SEED ?= 1

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_MACROS := $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
TB_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
TB_RTL ?= rtl/usmac_pkg.sv $(filter-out rtl/usmac_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TB_SOURCES := model/usmac_model.sv tb/usmac_tb.sv

# The SRAM models need FUNCTIONAL to leave out their timing checks. INTERNAL_CHECKS turns on the
# bench's probes of RTL hierarchy, which the gate-level builds of the same bench must leave out.
TB_VERILATOR_FLAGS := --binary --timing -O2 --threads 1 -j 4 -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL -DINTERNAL_CHECKS --top-module usmac_tb --timescale 1ns/1ps -Mdir $(TB_BUILD)/obj

.PHONY: sim xcheck

$(TB_BUILD)/obj/Vusmac_tb: $(TB_RTL) $(TB_SOURCES) $(TB_MACROS) tb/tb.mk
	mkdir -p $(TB_BUILD)
	verilator $(TB_VERILATOR_FLAGS) $(TB_MACROS) $(TB_CELLS) $(TB_RTL) $(TB_SOURCES)

sim: $(TB_BUILD)/obj/Vusmac_tb
	@passed=0; failed=0; \
	for run in $(if $(TEST),$(TEST),$(TB_RUNS)); do \
		start=$$(date +%s.%N); \
		$(TB_BUILD)/obj/Vusmac_tb +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) \
			> $(TB_BUILD)/$$run.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		if [ "$$(grep -v "^- " $(TB_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" $(TB_BUILD)/$$run.log; then \
			passed=$$((passed + 1)); printf "%-14s pass %6.1f s\n" $$run $$seconds; \
		else \
			failed=$$((failed + 1)); printf "%-14s FAIL %6.1f s  (%s)\n" $$run $$seconds $(TB_BUILD)/$$run.log; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state check of the control outputs after reset, in Icarus. Icarus cannot read the RTL's
# SystemVerilog, so Yosys elaborates it first into plain Verilog, with the kit's macros and cells
# left as black boxes that Icarus then fills from the kit's own models. Yosys's SVA support stops at the builder's
# implication properties, so the assertions are left out here, as in synthesis.
TB_XCHECK := $(TB_BUILD)/xcheck
TB_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

xcheck:
	mkdir -p $(TB_XCHECK)
	yosys -q -p "read_verilog -DFUNCTIONAL -lib $(filter-out %behavioral_bm_bist.v %behavioral_bm_bist_ideal.v,$(TB_MACROS)); \
		read_liberty -lib $(TB_LIBERTY); write_verilog -blackboxes $(TB_XCHECK)/blackboxes.v"
	yosys -q -p "read_slang --ignore-assertions $(TB_XCHECK)/blackboxes.v $(TB_RTL); hierarchy -top usmac; proc; opt_clean; \
		write_verilog -noattr $(TB_XCHECK)/usmac_rtl.v"
	iverilog -g2012 -DFUNCTIONAL -s usmac_xcheck_tb -o $(TB_XCHECK)/usmac_xcheck_tb.vvp \
		$(TB_MACROS) $(TB_CELLS) $(TB_XCHECK)/usmac_rtl.v tb/usmac_xcheck_tb.sv 2> $(TB_XCHECK)/iverilog.log
	timeout 300 vvp -n $(TB_XCHECK)/usmac_xcheck_tb.vvp > $(TB_XCHECK)/xcheck.log 2>&1; \
	status=$$?; cat $(TB_XCHECK)/xcheck.log; \
	test $$status -eq 0 && grep -q "^XCHECK PASS" $(TB_XCHECK)/xcheck.log && ! grep -q "^XCHECK FAIL" $(TB_XCHECK)/xcheck.log
