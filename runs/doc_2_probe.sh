#!/bin/sh
# Burst port pause probe, run from the repository root: sh runs/doc_2_probe.sh
set -e

build=${DOC_PROBE_BUILD:-/var/cache/usmac/docprobe}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="rtl/usmac_pkg.sv $(ls rtl/*.sv | grep -v usmac_pkg.sv)"

mkdir -p "$build"

# Same models and defines as tb/tb.mk, on two cores
verilator --binary --timing -O2 --threads 1 -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module doc_2_probe --timescale 1ns/1ps -Mdir "$build/obj" \
  "$models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$models/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  $rtl runs/doc_2_probe.sv > "$build/verilator.log" 2>&1

probe=$build/obj/Vdoc_2_probe

# Runs with a masked request share the stimulus of their plain run, cycle for cycle.
# A masked link RAM hold reads the word while port B writes it, which the wrapper reports.
$probe +scenario=boundary > "$build/boundary.log"
$probe +scenario=link > "$build/link.log"
$probe +scenario=link +mask_link_holds +verilator+error+limit+100000 > "$build/link_masked.log" 2>&1 || true
$probe +scenario=burst > "$build/burst.log"
$probe +scenario=burst +mask_bank_writes > "$build/burst_masked.log"
for seed in 1 2 3; do
  $probe +scenario=bank +seed=$seed +trials=200 > "$build/bank_$seed.log"
  $probe +scenario=bank +seed=$seed +trials=200 +mask_bank_writes > "$build/bank_${seed}_masked.log"
done

python3 runs/doc_2_report.py "$build"
