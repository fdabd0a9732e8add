#!/bin/bash
# Probe of layout 13: sequential equivalence of the link manager against an earlier commit's, with yosys.
# The link RAM macro and the clock gate cell are cut out (expose -evert), so their pins become ports of both
# designs and are compared too. Usage: runs/layout_13_equiv.sh BASE_COMMIT [WORK_DIR [RTL_DIR]]
# Prints yosys's equiv_status, which lists every signal it could not prove equal. equiv_simple and equiv_induct
# take every matched signal as equal while they prove the others, so signals that the change means to alter
# (SKIP_NAMES, one name a line) are left unmatched; otherwise an unproven one would carry the proof past a real
# difference.
set -euo pipefail
base=${1:?base commit}
work=${2:-build/equiv}
rtl=${3:-rtl}
files="usmac_pkg.sv usmac_clock_gate.sv usmac_sram_link.sv usmac_link_mgr.sv"
rm -rf "$work" && mkdir -p "$work/base"
for f in $files; do git show "$base:rtl/$f" > "$work/base/$f"; done
cat > "$work/cells.v" <<'CELLS'
(* blackbox *) module sg13g2_slgcp_1(input CLK, input GATE, input SCE, output GCLK); endmodule
(* blackbox *) module RM_IHPSG13_2P_512x32_c2_bm_bist(
  input A_CLK, A_MEN, A_WEN, A_REN, input [8:0] A_ADDR, input [31:0] A_DIN, input A_DLY, output [31:0] A_DOUT,
  input [31:0] A_BM, input A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, input [8:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, B_MEN, B_WEN, B_REN, input [8:0] B_ADDR, input [31:0] B_DIN, input B_DLY, output [31:0] B_DOUT,
  input [31:0] B_BM, input B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, input [8:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM);
endmodule
CELLS
printf '%s\n' ${SKIP_NAMES:-hold_other u_link_ram.u_clock_gate.enable u_link_ram.u_clock_gate.u_cell.GATE} \
  > "$work/skip.txt"
read() {
  echo "read_verilog $work/cells.v"
  echo "read_slang $(for f in $files; do printf '%s/%s ' "$1" "$f"; done) --top usmac_link_mgr"
  echo "hierarchy -top usmac_link_mgr"
  echo "proc; flatten; opt_clean; memory; opt -fast"
  echo "expose -evert t:RM_IHPSG13_2P_512x32_c2_bm_bist t:sg13g2_slgcp_1"
  echo "rename usmac_link_mgr $2"
  echo "design -stash $2"
}
{
  read "$work/base" gold
  read "$rtl" gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "async2sync"
  echo "equiv_make -blacklist $work/skip.txt gold gate equiv"
  echo "hierarchy -top equiv"
  echo "equiv_simple -seq 5"
  echo "equiv_induct -seq 5"
  echo "equiv_status"
} > "$work/equiv.ys"
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null
sed -n '/Executing EQUIV_STATUS/,/Found a total/p' "$work/equiv.log"
