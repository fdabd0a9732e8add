#!/bin/bash
# Probe of layout 14: sequential equivalence of the grant builder against an earlier commit's, with yosys.
# The clock gate cell is cut out (expose -evert), so its pins become ports of both designs and are compared
# too. Usage: runs/layout_14_equiv.sh BASE_COMMIT [WORK_DIR [RTL_DIR]]
# Prints yosys's equiv_status, which lists every signal it could not prove equal. equiv_simple and equiv_induct
# take every matched signal as equal while they prove the others; the change renames or removes every signal
# it alters (term_time is gone, the side-by-side terms are new), so no matched name is meant to differ.
set -euo pipefail
base=${1:?base commit}
work=${2:-build/equiv_builder}
rtl=${3:-rtl}
files="usmac_pkg.sv usmac_clock_gate.sv usmac_builder.sv"
rm -rf "$work" && mkdir -p "$work/base"
for f in $files; do git show "$base:rtl/$f" > "$work/base/$f"; done
cat > "$work/cells.v" <<'CELLS'
(* blackbox *) module sg13g2_slgcp_1(input CLK, input GATE, input SCE, output GCLK); endmodule
CELLS
read_design() {
  echo "read_verilog $work/cells.v"
  echo "read_slang -D SYNTHESIS --ignore-assertions $(for f in $files; do printf '%s/%s ' "$1" "$f"; done) --top usmac_builder"
  echo "hierarchy -top usmac_builder"
  echo "proc; flatten; opt_clean; memory; opt -fast"
  echo "expose -evert t:sg13g2_slgcp_1"
  echo "rename usmac_builder $2"
  echo "design -stash $2"
}
{
  read_design "$work/base" gold
  read_design "$rtl" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "async2sync"
  echo "equiv_make gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 5"
  echo "equiv_induct -seq 5"
  echo "equiv_status"
} > "$work/equiv.ys"
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null
sed -n '/Executing EQUIV_STATUS/,/Found a total/p' "$work/equiv.log"
