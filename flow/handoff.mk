# Hand-off views of usmac, from the final database

ifndef FLOW_RESULTS
$(error flow/handoff.mk needs FLOW_RESULTS, so it is included after flow/flow.mk)
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_DB ?= $(FINAL_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(FINAL_RESULTS)/6_final.gds
HANDOFF_SIGNOFF ?= build/signoff/usmac
HANDOFF_PARASITICS ?= extracted
HANDOFF_SUPPLIES = VDD VSS
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)
HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) \
  openroad -no_init -no_splash -exit -threads 4 flow/handoff.tcl

HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = usmac.gds usmac.odb usmac.lef usmac.v usmac_slow.spef usmac_fast.spef \
  $(HANDOFF_CORNERS:%=usmac_%.lib) usmac_func.sdc usmac_shift.sdc usmac.pins
HANDOFF_SPEF_FILES = $(HANDOFF_DIR)/usmac_slow.spef $(HANDOFF_WORK)/usmac_typ.spef $(HANDOFF_DIR)/usmac_fast.spef

.PHONY: handoff handoff-abstract handoff-spef handoff-liberty handoff-sdc handoff-ir

handoff: $(HANDOFF_DIR)/MANIFEST.txt
handoff-abstract: $(HANDOFF_DIR)/usmac.lef $(HANDOFF_DIR)/usmac.v
handoff-spef: $(HANDOFF_SPEF_FILES)
handoff-liberty: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/usmac_%.lib)
handoff-sdc: $(HANDOFF_DIR)/usmac_func.sdc $(HANDOFF_DIR)/usmac_shift.sdc

# The finish step writes the final database together with the GDS.
$(FINAL_RESULTS)/6_final.odb: $(FINAL_RESULTS)/6_final.gds ;

# One openroad session, its log kept and its tail shown on failure
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "openroad: $(1) $(2) -> $@"
	@HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$@ $(3) $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/$(@F).log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_WORK)/$(@F).log; exit 1; }
	@grep "^HANDOFF $(1)" $(HANDOFF_WORK)/$(@F).log
endef

# Layout copies
$(HANDOFF_DIR)/usmac.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cp $< $@
	echo "copy of $<" > $(HANDOFF_WORK)/$(@F).source

$(HANDOFF_DIR)/usmac.odb: $(HANDOFF_DB)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cp $< $@
	echo "copy of $<" > $(HANDOFF_WORK)/$(@F).source

# Abstract and netlist
$(HANDOFF_DIR)/usmac.lef $(HANDOFF_DIR)/usmac.v &: $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_session,abstract,,HANDOFF_NETLIST=$(HANDOFF_DIR)/usmac.v)

# Parasitics
# The typical corner is extracted only for its timing model.
$(HANDOFF_SPEF_FILES): $(HANDOFF_DB) flow/handoff.tcl
	$(call handoff_session,spef,$(patsubst usmac_%.spef,%,$(@F)))

# Timing models
# write_timing_model counts the clock port's driving cell into every arc, so the models are written from a copy of
# the func constraints without set_driving_cell.
$(HANDOFF_WORK)/usmac_ports_model.sdc: constraints/usmac_ports.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	! grep -q 'set_driving_cell' $@

$(HANDOFF_WORK)/usmac_func_model.sdc: constraints/usmac_func.sdc $(HANDOFF_WORK)/usmac_ports_model.sdc
	sed 's|^source constraints/usmac_ports.sdc$$|source $(HANDOFF_WORK)/usmac_ports_model.sdc|' $< > $@
	grep -qx 'source $(HANDOFF_WORK)/usmac_ports_model.sdc' $@
	! grep -q 'set_driving_cell\|constraints/usmac_ports' $@

$(HANDOFF_DIR)/usmac_%.lib: $(HANDOFF_DB) $(HANDOFF_WORK)/usmac_func_model.sdc flow/handoff.tcl
	$(call handoff_session,model,$*,HANDOFF_SDC=$(HANDOFF_WORK)/usmac_func_model.sdc HANDOFF_SPEF=$(filter %.spef,$^))

# A placed database has no parasitics to extract. HANDOFF_PARASITICS=placement models it from placement estimates,
# to try the step before routing.
ifeq ($(HANDOFF_PARASITICS),extracted)
$(HANDOFF_DIR)/usmac_slow.lib: $(HANDOFF_DIR)/usmac_slow.spef
$(HANDOFF_DIR)/usmac_typ.lib: $(HANDOFF_WORK)/usmac_typ.spef
$(HANDOFF_DIR)/usmac_fast.lib: $(HANDOFF_DIR)/usmac_fast.spef
endif

# Constraints
# The shared port constraints are written into each mode's file, so that the view stands alone.
$(HANDOFF_DIR)/usmac_%.sdc: constraints/usmac_%.sdc constraints/usmac_ports.sdc
	@mkdir -p $(@D) $(HANDOFF_WORK)
	{ echo "# usmac $* mode, from $< and constraints/usmac_ports.sdc at commit $(HANDOFF_COMMIT)"; \
	  sed -e '/^source constraints\/usmac_ports.sdc$$/{r constraints/usmac_ports.sdc' -e 'd}' $<; } > $@.new
	! grep -q '^source constraints/' $@.new
	mv $@.new $@
	echo "$< with constraints/usmac_ports.sdc written in" > $(HANDOFF_WORK)/$(@F).source

# Pin order
$(HANDOFF_DIR)/usmac.pins: flow/usmac.pins
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cp $< $@
	echo "copy of $<" > $(HANDOFF_WORK)/$(@F).source

# IR drop at the virus load
# The figures and the drop files are sign-off's own, from its power and ir checks on the final layout. They are
# copied afresh on every run, and the step fails when sign-off has not left them or left them before the database
# was last written.
define handoff_figures
import json, sys
path = sys.argv[1]
report = json.load(open(path))
print(f"sign-off {report['version']}, {path}, verdict {report['verdict']}")
for name, required in (("power", ["power_mw"]), ("ir", ["ir_drop_pct", "ir_drop_mv"])):
    check = report["checks"].get(name)
    if check is None:
        sys.exit(f"{path} has no {name} check: run the whole sign-off on the final layout")
    missing = [figure for figure in required if figure not in check["figures"]]
    if missing:
        sys.exit(f"{path}: the {name} check ({check['status']}) gave no {', '.join(missing)}")
    print(f"\n{name}: {check['status']}")
    for figure, value in check["figures"].items():
        print(f"  {figure} {value}")
    for item in check["items"]:
        print(f"  {item['name']}: {item['status']} {item.get('text', '')}".rstrip())
    for note in check["notes"]:
        print(f"  note: {note}")
endef

define handoff_activity
import json, sys, tomllib
design = json.load(open("design.json"))
limits = tomllib.load(open("signoff/usmac.limits.toml", "rb"))
power = limits.get("power", {})
settings = tomllib.load(open("signoff/usmac.toml", "rb"))
workload = power.get("workload")
if workload is None:
    sys.exit("signoff/usmac.limits.toml names no [power] workload")
bench = design["bench"]
runs = {plusargs.replace("+", "").replace(" ", ","): plusargs for plusargs in bench["plusargs"]}
matches = [run for run, plusargs in runs.items() if workload in (run, plusargs)]
if len(matches) != 1:
    sys.exit(f"the [power] workload {workload} matches {len(matches)} of the bench runs in design.json")
period = design["clocks"][0]["period_ns"]
window = f"from {power.get('from_ns', 'the start')} to {power.get('to_ns', 'the end')}" if power.keys() & {'from_ns', 'to_ns'} else "the whole run"
print(f"bench     {bench['top']} ({' '.join(bench['files'])})")
print(f"run       {matches[0]}")
print(f"plusargs  {runs[matches[0]]} +period_ns={period}")
print(f"window    {window}")
print(f"mode      {power.get('mode', settings['mode'][0]['name'])}")
print(f"corner    {power.get('corner') or next(corner['name'] for corner in limits['corner'] if corner['role'] == 'typical')}")
print(f"source    bench runs in design.json, workload = \"{workload}\" in [power] of signoff/usmac.limits.toml")
endef

handoff-ir: export handoff_figures := $(handoff_figures)
handoff-ir: export handoff_activity := $(handoff_activity)
handoff-ir:
	@test -f $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "HANDOFF ERROR: no sign-off report in $(HANDOFF_SIGNOFF): run make signoff on the final layout"; exit 1; }
	@test $(HANDOFF_SIGNOFF)/report.json -nt $(HANDOFF_DB) \
	  || { echo "HANDOFF ERROR: $(HANDOFF_SIGNOFF)/report.json is older than $(HANDOFF_DB): run make signoff again"; exit 1; }
	@for file in power/instances.tsv $(foreach net,$(HANDOFF_SUPPLIES),ir/$(net).voltage.csv ir/$(net).current.csv); do \
	  test -f $(HANDOFF_SIGNOFF)/$$file || { echo "HANDOFF ERROR: sign-off left no $(HANDOFF_SIGNOFF)/$$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_WORK)/ir
	@mkdir -p $(HANDOFF_WORK)/ir $(HANDOFF_DIR)
	python3 -c "$$handoff_figures" $(HANDOFF_SIGNOFF)/report.json > $(HANDOFF_WORK)/ir/figures.txt
	python3 -c "$$handoff_activity" > $(HANDOFF_WORK)/ir/activity.txt
	cp -r $(HANDOFF_SIGNOFF)/ir/. $(HANDOFF_WORK)/ir/
	cp $(HANDOFF_SIGNOFF)/power/instances.tsv $(HANDOFF_WORK)/ir/
	rm -rf $(HANDOFF_DIR)/ir
	mv $(HANDOFF_WORK)/ir $(HANDOFF_DIR)/ir
	@cd $(HANDOFF_DIR) && find ir -type f | sort | while read -r file; do \
	  case $$file in \
	    ir/figures.txt) echo "$$file power and ir figures of $(HANDOFF_SIGNOFF)/report.json";; \
	    ir/activity.txt) echo "$$file workload run of the bench, from design.json and signoff/usmac.limits.toml";; \
	    ir/instances.tsv) echo "$$file copy of $(HANDOFF_SIGNOFF)/power/instances.tsv";; \
	    *) echo "$$file copy of $(HANDOFF_SIGNOFF)/$$file";; \
	  esac; \
	done > $(abspath $(HANDOFF_WORK))/ir.source

# Manifest
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) handoff-ir
	rm -f $@ $@.new
	git rev-parse --verify HEAD > /dev/null
	{ echo "usmac hand-off views"; \
	  echo "commit    $(HANDOFF_COMMIT)"; \
	  echo "database  $(HANDOFF_DB)"; \
	  echo; \
	  for view in $(HANDOFF_VIEWS); do \
	    source=$$(cat $(HANDOFF_WORK)/$$view.source) || exit 1; \
	    printf '%-20s %s\n' $$view "$$source"; \
	  done; \
	  while read -r file source; do printf '%-20s %s\n' $$file "$$source"; done < $(HANDOFF_WORK)/ir.source; } > $@.new
	diff <(find $(HANDOFF_DIR) -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | sort) \
	  <(awk 'NR > 4 { print $$1 }' $@.new | sort) \
	  || { echo "HANDOFF ERROR: $(HANDOFF_DIR) and its manifest differ (< only in the folder, > only listed)"; exit 1; }
	mv $@.new $@
