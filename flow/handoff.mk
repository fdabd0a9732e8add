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
HANDOFF_THREADS ?= 3
HANDOFF_SUPPLIES = VDD VSS
HANDOFF_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(if $(shell git status --porcelain --untracked-files=no), with local changes)
HANDOFF_OPENROAD = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) \
  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl

HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS = usmac.gds usmac.odb usmac.lef usmac.v $(HANDOFF_CORNERS:%=usmac_%.spef) \
  $(HANDOFF_CORNERS:%=usmac_%.lib) usmac_func.sdc usmac_shift.sdc usmac.pins
HANDOFF_CHECKS = $(HANDOFF_WORK)/usmac.lef.check $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/usmac_%.lib.check)
HANDOFF_COMMITTED = usmac.lef $(HANDOFF_CORNERS:%=usmac_%.lib)

.PHONY: handoff handoff-abstract handoff-spef handoff-liberty handoff-sdc handoff-ir handoff-check handoff-copy \
  handoff-force

handoff: $(HANDOFF_DIR)/MANIFEST.txt
handoff-abstract: $(HANDOFF_DIR)/usmac.lef $(HANDOFF_DIR)/usmac.v
handoff-spef: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/usmac_%.spef)
handoff-liberty: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/usmac_%.lib)
handoff-sdc: $(HANDOFF_DIR)/usmac_func.sdc $(HANDOFF_DIR)/usmac_shift.sdc
handoff-check: $(HANDOFF_CHECKS)
handoff-force:

# Final database
# make handoff reads the final layout and never remakes it, since that is hours of flow: make eco or make signoff
# come first. The stamp changes only with the content of the database or the GDS, and every view follows it.
HANDOFF_STAMP = $(HANDOFF_WORK)/database.sha256

$(HANDOFF_STAMP): handoff-force
	@mkdir -p $(@D)
	@test -f $(HANDOFF_DB) -a -f $(HANDOFF_GDS) \
	  || { echo "HANDOFF ERROR: no $(HANDOFF_DB) or $(HANDOFF_GDS): run make eco first"; exit 1; }
	@sha256sum $(HANDOFF_DB) $(HANDOFF_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(HANDOFF_DB) changed"; fi

# One openroad session, its log kept and its tail shown on failure
define handoff_session
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@echo "openroad: $(1) $(2) -> $@"
	@HANDOFF_STEP=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$@ $(3) $(HANDOFF_OPENROAD) > $(HANDOFF_WORK)/$(@F).log 2>&1 \
	  || { rm -f $@; tail -5 $(HANDOFF_WORK)/$(@F).log; exit 1; }
	@grep "^HANDOFF $(1)" $(HANDOFF_WORK)/$(@F).log
endef

# Layout copies
$(HANDOFF_DIR)/usmac.gds: $(HANDOFF_STAMP)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $@
	echo "copy of $(HANDOFF_GDS)" > $(HANDOFF_WORK)/$(@F).source

$(HANDOFF_DIR)/usmac.odb: $(HANDOFF_STAMP)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	cp $(HANDOFF_DB) $@
	echo "copy of $(HANDOFF_DB)" > $(HANDOFF_WORK)/$(@F).source

# Abstract and netlist
$(HANDOFF_DIR)/usmac.lef $(HANDOFF_DIR)/usmac.v &: $(HANDOFF_STAMP) flow/handoff.tcl
	$(call handoff_session,abstract,,HANDOFF_NETLIST=$(HANDOFF_DIR)/usmac.v)

# Parasitics
# Sign-off's method: one extraction with the kit's nominal rules, then the slow and fast corners by their
# capacitance scale alone (*C_UNIT 1.12 and 0.88 PF).
$(HANDOFF_WORK)/usmac_nominal.spef: $(HANDOFF_STAMP) flow/handoff.tcl
	$(call handoff_session,spef,)

HANDOFF_SCALE_slow = 1.12
HANDOFF_SCALE_typ = 1
HANDOFF_SCALE_fast = 0.88

$(HANDOFF_DIR)/usmac_%.spef: $(HANDOFF_WORK)/usmac_nominal.spef
	@mkdir -p $(@D)
	grep -qx '\*C_UNIT 1 PF' $<
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_SCALE_$*) PF/' $< > $@.new
	grep -qx '\*C_UNIT $(HANDOFF_SCALE_$*) PF' $@.new
	mv $@.new $@
	echo "$$(cat $(HANDOFF_WORK)/usmac_nominal.spef.source), capacitance times $(HANDOFF_SCALE_$*)" \
	  > $(HANDOFF_WORK)/$(@F).source

# Timing models
# write_timing_model counts the clock port's driving cell into every arc and the port load into every output table,
# so the models are written from a copy of the func constraints without set_driving_cell and set_load. The ports
# session reads the loads first, to measure the block's own slack at the ports.
$(HANDOFF_WORK)/usmac_ports_model.sdc: constraints/usmac_ports.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell \|^set_load ' $< > $@
	! grep -q 'set_driving_cell\|set_load' $@

$(HANDOFF_WORK)/usmac_loads.sdc: constraints/usmac_ports.sdc
	@mkdir -p $(@D)
	grep '^set_load ' $< > $@

$(HANDOFF_WORK)/usmac_func_model.sdc: constraints/usmac_func.sdc $(HANDOFF_WORK)/usmac_ports_model.sdc
	sed 's|^source constraints/usmac_ports.sdc$$|source $(HANDOFF_WORK)/usmac_ports_model.sdc|' $< > $@
	grep -qx 'source $(HANDOFF_WORK)/usmac_ports_model.sdc' $@
	! grep -q 'set_driving_cell\|constraints/usmac_ports' $@

$(HANDOFF_DIR)/usmac_%.lib: $(HANDOFF_STAMP) $(HANDOFF_WORK)/usmac_func_model.sdc flow/handoff.tcl
	$(call handoff_session,model,$*,HANDOFF_SDC=$(HANDOFF_WORK)/usmac_func_model.sdc HANDOFF_SPEF=$(filter %.spef,$^))

# The block's own slack at every port, which the model check compares against
$(HANDOFF_WORK)/usmac_%_ports.txt: $(HANDOFF_STAMP) $(HANDOFF_WORK)/usmac_func_model.sdc \
  $(HANDOFF_WORK)/usmac_loads.sdc flow/handoff.tcl
	$(call handoff_session,ports,$*,HANDOFF_SDC=$(HANDOFF_WORK)/usmac_func_model.sdc \
	  HANDOFF_LOADS=$(HANDOFF_WORK)/usmac_loads.sdc HANDOFF_SPEF=$(filter %.spef,$^))

# A placed database has no parasitics to extract. HANDOFF_PARASITICS=placement models it from placement estimates,
# to try the step before routing.
ifeq ($(HANDOFF_PARASITICS),extracted)
$(foreach corner,$(HANDOFF_CORNERS),$(eval \
  $(HANDOFF_DIR)/usmac_$(corner).lib $(HANDOFF_WORK)/usmac_$(corner)_ports.txt: $(HANDOFF_DIR)/usmac_$(corner).spef))
endif

# Constraints
# The common port constraints are written into each mode's file, so that the view stands alone. Their clock reference
# lines source the sign-off tool's helper, so they are replaced by the register means of the final layout at each
# corner, from the ports sessions, and the budgets then count from the clock edge at the port. Any other source line
# fails the rule.
HANDOFF_REFERENCE = source /opt/signoff/sdc.tcl|set core_arrival [at_mean_arrival clk]|set register_arrival [at_mean_arrival cfg_clk]|set port_latency {clk 0.0 cfg_clk 0.0}

define handoff_sdc
import re, sys
mode, ports, reference, commit, *tables = sys.argv[1:]
means = {}
for table in tables:
    corner = re.fullmatch(r".*usmac_(\w+)_ports\.txt", table).group(1)
    for line in open(table):
        if line.startswith("reference "):
            words = line.split()
            means.setdefault(corner, {})[words[1]] = float(words[5])
    if sorted(means.get(corner, {})) != ["cfg_clk", "clk"]:
        sys.exit(f"{table} gives no register mean for both clk and cfg_clk")
replaced = [
    "# Clock reference of the final layout",
    "# Register means at each corner, without derates (ns). Set usmac_corner to slow, typ or fast before reading this",
    "# file, which uses slow otherwise.",
    "if {![info exists usmac_corner]} { set usmac_corner slow }",
    "set usmac_means {" + " ".join(f"{corner} {{clk {means[corner]['clk']:.4f} cfg_clk {means[corner]['cfg_clk']:.4f}}}"
                                  for corner in sorted(means)) + "}",
    "set core_arrival {-clock clk}",
    "set register_arrival {-clock cfg_clk}",
    "set port_latency [dict get $$usmac_means $$usmac_corner]",
]
port_lines = open(ports).read().splitlines()
lines = reference.split("|")
starts = [i for i in range(len(port_lines)) if port_lines[i:i + len(lines)] == lines]
if len(starts) != 1:
    sys.exit(f"{ports} holds the clock reference lines {len(starts)} times, not once")
start = starts[0]
while start > 0 and port_lines[start - 1].startswith("#"):
    start -= 1
port_lines[start:starts[0] + len(lines)] = replaced
mode_lines = open(mode).read().splitlines()
if mode_lines.count(f"source {ports}") != 1:
    sys.exit(f"{mode} sources {ports} {mode_lines.count(f'source {ports}')} times, not once")
index = mode_lines.index(f"source {ports}")
name = re.fullmatch(r".*usmac_(\w+)\.sdc", mode).group(1)
print(f"# usmac {name} mode, from {mode} and {ports} at commit {commit}, with the register means of the final layout")
print("\n".join(mode_lines[:index] + port_lines + mode_lines[index + 1:]))
endef

$(HANDOFF_DIR)/usmac_func.sdc $(HANDOFF_DIR)/usmac_shift.sdc: export handoff_sdc := $(handoff_sdc)

$(HANDOFF_DIR)/usmac_%.sdc: constraints/usmac_%.sdc constraints/usmac_ports.sdc \
  $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/usmac_%_ports.txt)
	@mkdir -p $(@D) $(HANDOFF_WORK)
	python3 -c "$$handoff_sdc" $< constraints/usmac_ports.sdc '$(HANDOFF_REFERENCE)' '$(HANDOFF_COMMIT)' \
	  $(filter %_ports.txt,$^) > $@.new
	! grep -q '^[[:space:]]*source[[:space:]]' $@.new
	! grep -q 'at_mean_arrival\|mean_clock_arrival\|/opt/signoff' $@.new
	mv $@.new $@
	echo "$< with constraints/usmac_ports.sdc written in and the register means of $(HANDOFF_DB)" \
	  > $(HANDOFF_WORK)/$(@F).source

# Pin order
# The pin-order file is handed off once every edge of the database is seen to follow it.
$(HANDOFF_DIR)/usmac.pins: $(HANDOFF_STAMP) flow/usmac.pins flow/pin_order.tcl flow/handoff.tcl
	$(call handoff_session,pins,,HANDOFF_PINS=flow/usmac.pins)

# Checks of the abstract and the timing models
# The abstract goes into an empty top beside the kit's technology LEF, with a TopMetal2 strap over each tap of
# [power] sources. Each model is timed with the specification's port budgets and must give the block's own slack at
# every port, as the block's session measured it without derates (write_timing_model leaves them out).
HANDOFF_MODEL_TOLERANCE_NS = 0.010

define handoff_taps
import tomllib
sources = tomllib.load(open("signoff/usmac.toml", "rb"))["power"]["sources"]
print(" ".join(f"{net} {layer} {x} {y}" for net, points in sources.items() for layer, x, y in points))
endef

define handoff_budgets
import sys, tomllib
limits = tomllib.load(open("signoff/usmac.limits.toml", "rb"))
functional = lambda entry: "func" in entry.get("modes", ["func"])
if sys.argv[1] == "clocks":
    for clock in filter(functional, limits["timing"]["clock"]):
        print(clock["name"], clock["period_ns"], clock["uncertainty_ns"][1], clock["uncertainty_ns"][0])
else:
    for port in filter(functional, limits["timing"]["port"]):
        budgets = [port.get(side, ["-", "-"]) for side in ("input_ns", "output_ns")]
        print(port["name"], *budgets[0], *budgets[1])
endef

$(HANDOFF_CHECKS): export handoff_taps := $(handoff_taps)
$(HANDOFF_CHECKS): export handoff_budgets := $(handoff_budgets)

HANDOFF_CHECK_ABSTRACT = ABSTRACT_TAPS="$$(python3 -c "$$handoff_taps")" TECH_LEF=$(HANDOFF_TECH_LEF) \
  ABSTRACT_WORK=$(HANDOFF_WORK) openroad -no_init -no_splash -exit scripts/check_abstract.tcl
HANDOFF_CHECK_MODEL = MODEL_CLOCKS="$$(python3 -c "$$handoff_budgets" clocks)" \
  MODEL_BUDGETS="$$(python3 -c "$$handoff_budgets" ports)" MODEL_TOLERANCE_NS=$(HANDOFF_MODEL_TOLERANCE_NS) \
  MODEL_WORK=$(HANDOFF_WORK) sta -no_init -no_splash -exit scripts/check_timing_model.tcl

$(HANDOFF_WORK)/usmac.lef.check: $(HANDOFF_DIR)/usmac.lef scripts/check_abstract.tcl signoff/usmac.toml
	ABSTRACT_LEF=$< $(HANDOFF_CHECK_ABSTRACT) > $@.log 2>&1 || { tail -3 $@.log; exit 1; }
	grep -q "^ABSTRACT PASS" $@.log || { tail -3 $@.log; exit 1; }
	grep "^ABSTRACT PASS" $@.log > $@

$(HANDOFF_WORK)/usmac_%.lib.check: $(HANDOFF_DIR)/usmac_%.lib $(HANDOFF_WORK)/usmac_%_ports.txt \
  scripts/check_timing_model.tcl signoff/usmac.limits.toml
	MODEL_LIB=$< MODEL_PORTS=$(word 2,$^) $(HANDOFF_CHECK_MODEL) > $@.log 2>&1 || { tail -3 $@.log; exit 1; }
	grep -q "^MODEL PASS" $@.log || { tail -3 $@.log; exit 1; }
	grep "^MODEL PASS" $@.log > $@

# Committed views
# handoff/ keeps the abstract and the models of the final layout. This copies the built ones there, once their
# checks have passed.
handoff-copy: $(HANDOFF_CHECKS)
	mkdir -p handoff
	cp $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_COMMITTED)) handoff/

# IR drop at the virus load
# The figures, drop files and activity are sign-off's own, from its power and ir checks on the final layout. The
# step fails when that run read another database or other bench and RTL sources than this checkout.
define handoff_ir_report
import hashlib, json, re, subprocess, sys, tomllib
signoff, database, commit = sys.argv[1:4]
report = json.load(open(f"{signoff}/report.json"))
if hashlib.sha256(open(database, "rb").read()).hexdigest() not in report["inputs"].values():
    sys.exit(f"HANDOFF ERROR: {signoff} was not run on {database}: run make signoff again")
def committed(path):
    text = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True).stdout
    return hashlib.sha256(text).hexdigest()
changed = [path for path, value in report["inputs"].items()
           if not path.startswith("build/") and committed(path) != value]
if changed:
    sys.exit(f"HANDOFF ERROR: {', '.join(changed)} at {commit} differ from what {signoff} read: run make signoff again")
checks = report["checks"]
for name in ("power", "ir"):
    if name not in checks:
        sys.exit(f"HANDOFF ERROR: {signoff} has no {name} check: run the whole sign-off on the final layout")

settings = tomllib.load(open("signoff/usmac.toml", "rb"))
limits = tomllib.load(open("signoff/usmac.limits.toml", "rb"))
power = {**limits.get("power", {}), **settings.get("power", {})}
command = open(f"{signoff}/activity/run.log.cmd").read()
seed = re.search(r"\+verilator\+seed\+(\d+)", command)
plusargs = " ".join(re.findall(r"(?<= )\+(?!verilator|so_)\S+", command))
log = open(f"{signoff}/activity/run.log").read()
cycles = re.search(r"^FIGURE cycles (\d+)", log, re.M)
figures = {figure: entry["value"] for check in ("power", "ir") for figure, entry in checks[check]["figures"].items()}
total = next(item["text"] for item in checks["power"]["items"] if item["name"] == "total")
def window_time(key, default):
    value = power.get(key, default)
    if isinstance(value, str):
        printed = re.search(rf"^FIGURE {value} (\S+)", log, re.M)
        if not printed:
            sys.exit(f"the workload run printed no figure {value}")
        value = float(printed.group(1))
    return float(value)
start = window_time("from_ns", 0)
end = window_time("to_ns", figures["workload_ns"])
whole = "the whole run" if "from_ns" not in power and "to_ns" not in power else "the sustained window"

print(f"usmac IR drop at the virus load, sign-off {report['version']} in {signoff}, verdict {report['verdict']}")
print()
print("Activity source")
print(f"  bench      {' '.join(json.load(open('design.json'))['bench']['files'])} of commit {commit}, with its RTL")
print(f"  run        {power['workload']} on the final netlist, plusargs {plusargs}")
print(f"  seed       {seed.group(1) if seed else 'none given'} (+verilator+seed)")
print(f"  window     {start:.0f} to {end:.0f} ns, {whole} of {cycles.group(1) if cycles else '?'} clk cycles")
typical = next(corner["name"] for corner in limits["corner"] if corner["role"] == "typical")
print(f"  corner     {power.get('corner', typical)}, mode {power.get('mode', 'func')}")
print()
print("Power (sign-off reports one corner)")
print(f"  total      {total}")
for name in ("internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"):
    print(f"  {name:<14} {figures[name + '_power_mw']:8.2f} mW")
print()
print(f"Static drop, fed at the [power] sources only, limit {limits['limits']['ir_drop_pct']}% at the virus power")
for item in checks["ir"]["items"]:
    if item["name"].startswith("drop/"):
        print(f"  {item['name'][5:]:<4} {item['status']}  {item['text']}")
for note in checks["power"]["notes"] + checks["ir"]["notes"]:
    print(f"  note: {note}")
endef

# One picture a rail: the drop at every cell pin, the worst in each pixel, from blue at none to red at the limit.
# White squares are the taps and the white cross is the worst pin.
define handoff_ir_map
import csv, re, struct, sys, tomllib, zlib
import numpy
signoff, abstract, folder = sys.argv[1:4]
settings = tomllib.load(open("signoff/usmac.toml", "rb"))
volts = float(re.search(r"Supply voltage\s*:\s*(\S+) V", open(f"{signoff}/ir/VDD.log").read()).group(1))
limit = tomllib.load(open("signoff/usmac.limits.toml", "rb"))["limits"]["ir_drop_pct"] / 100 * volts
width_um, height_um = map(float, re.search(r"SIZE (\S+) BY (\S+) ;", open(abstract).read()).groups())
scale = 4.0
columns, rows = int(width_um / scale) + 1, int(height_um / scale) + 1

def save(path, picture):
    raw = b"".join(b"\0" + picture[row].tobytes() for row in range(picture.shape[0]))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    header = struct.pack(">IIBBBBB", picture.shape[1], picture.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))

for net, supply in (("VDD", volts), ("VSS", 0.0)):
    drop = numpy.full((rows, columns), -1.0)
    worst = (-1.0, 0.0, 0.0, "")
    with open(f"{signoff}/ir/{net}.voltage.csv") as file:
        for row in csv.DictReader(file):
            x, y = float(row["X location"]), float(row["Y location"])
            value = abs(supply - float(row["Voltage"]))
            column, line = int(x / scale), rows - 1 - int(y / scale)
            drop[line, column] = max(drop[line, column], value)
            if value > worst[0]:
                worst = (value, x, y, row["Instance"])
    # Cell rows lie 3.78 um apart, so an empty pixel takes the worst of its neighbours.
    padded = numpy.pad(drop, 1, constant_values=-1.0)
    near = numpy.max([padded[1 + dy:rows + 1 + dy, 1 + dx:columns + 1 + dx]
                      for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
    drop = numpy.where(drop < 0, near, drop)
    share = numpy.clip(drop / limit, 0.0, 1.0)
    picture = numpy.zeros((rows, columns, 3), numpy.uint8)
    picture[..., 0] = numpy.clip(510 * share - 255, 0, 255)
    picture[..., 1] = 255 - numpy.abs(510 * share - 255)
    picture[..., 2] = numpy.clip(255 - 510 * share, 0, 255)
    picture[drop < 0] = (40, 40, 40)
    for layer, x, y in settings["power"]["sources"][net]:
        column, line = int(x / scale), rows - 1 - int(y / scale)
        picture[max(line - 3, 0):line + 4, max(column - 3, 0):column + 4] = 255
    column, line = int(worst[1] / scale), rows - 1 - int(worst[2] / scale)
    picture[line, max(column - 8, 0):column + 9] = 255
    picture[max(line - 8, 0):line + 9, column] = 255
    save(f"{folder}/{net}.png", picture)
    print(f"  {net}  worst pin {worst[3]} at ({worst[1]:.1f}, {worst[2]:.1f}) um, {worst[0] * 1000:.2f} mV, "
          f"map {net}.png at {scale:g} um a pixel, red at {limit * 1000:.1f} mV")
endef

handoff-ir: export handoff_ir_report := $(handoff_ir_report)
handoff-ir: export handoff_ir_map := $(handoff_ir_map)
handoff-ir: $(HANDOFF_STAMP) $(HANDOFF_DIR)/usmac.lef
	@test -f $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "HANDOFF ERROR: no sign-off report in $(HANDOFF_SIGNOFF): run make signoff on the final layout"; exit 1; }
	@for file in power/instances.tsv activity/run.log activity/run.log.cmd ir/VDD.log \
	    $(foreach net,$(HANDOFF_SUPPLIES),ir/$(net).voltage.csv ir/$(net).current.csv); do \
	  test -f $(HANDOFF_SIGNOFF)/$$file || { echo "HANDOFF ERROR: sign-off left no $(HANDOFF_SIGNOFF)/$$file"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_WORK)/ir
	@mkdir -p $(HANDOFF_WORK)/ir $(HANDOFF_DIR)
	python3 -c "$$handoff_ir_report" $(HANDOFF_SIGNOFF) $(HANDOFF_DB) $$(git rev-parse HEAD) \
	  > $(HANDOFF_WORK)/ir/report.txt
	{ echo; echo "Maps"; python3 -c "$$handoff_ir_map" $(HANDOFF_SIGNOFF) $(HANDOFF_DIR)/usmac.lef $(HANDOFF_WORK)/ir; } \
	  >> $(HANDOFF_WORK)/ir/report.txt
	cat $(HANDOFF_WORK)/ir/report.txt
	cp $(foreach net,$(HANDOFF_SUPPLIES),$(addprefix $(HANDOFF_SIGNOFF)/ir/$(net),.voltage.csv .current.csv)) \
	  $(HANDOFF_SIGNOFF)/power/instances.tsv $(HANDOFF_WORK)/ir/
	rm -rf $(HANDOFF_DIR)/ir
	mv $(HANDOFF_WORK)/ir $(HANDOFF_DIR)/ir
	@cd $(HANDOFF_DIR) && find ir -type f | sort | while read -r file; do \
	  case $$file in \
	    ir/report.txt) echo "$$file activity source, power and drop of $(HANDOFF_SIGNOFF)/report.json";; \
	    ir/*.png) echo "$$file drop map of $(HANDOFF_SIGNOFF)/ir/$$(basename $$file .png).voltage.csv";; \
	    ir/instances.tsv) echo "$$file copy of $(HANDOFF_SIGNOFF)/power/instances.tsv";; \
	    *) echo "$$file copy of $(HANDOFF_SIGNOFF)/$$file";; \
	  esac; \
	done > $(abspath $(HANDOFF_WORK))/ir.source

# Manifest
$(HANDOFF_DIR)/MANIFEST.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_CHECKS) handoff-ir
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
	  while read -r file source; do printf '%-20s %s\n' $$file "$$source"; done < $(HANDOFF_WORK)/ir.source; \
	  echo; \
	  cat $(HANDOFF_CHECKS); } > $@.new
	diff <(find $(HANDOFF_DIR) -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | sort) \
	  <(awk 'NR > 4 && NF > 1 && !/ PASS/ { print $$1 }' $@.new | sort) \
	  || { echo "HANDOFF ERROR: $(HANDOFF_DIR) and its manifest differ (< only in the folder, > only listed)"; exit 1; }
	mv $@.new $@
