# Probe of B-15m's ECO gap: does a resized driver keep its net's extracted wire? (runs/layout_15.rst)
#   run from a checkout as an ORFS script, with PROBE_DB=<clock stage 6_final.odb> PROBE_SPEF=<its 6_final stem>
#   PROBE_FROM=u_flow_mgr.wait_valid$_DFF_PN0_/CLK PROBE_TO=u_flow_mgr.read_op[24]$_SDFFCE_PP0P_/D:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<folder> RTL_DIR=rtl NUM_CORES=4 run RUN_SCRIPT=<absolute path of this file>
source flow/corners.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PROBE_SPEF)_slow.spef
read_spef -corner fast $::env(PROBE_SPEF)_fast.spef
usmac_read_sdc_after_parasitics
proc show {label} {
  puts "== $label"
  report_checks -path_delay max -corner slow -from $::env(PROBE_FROM) -to $::env(PROBE_TO) -format full -digits 3 -fields {cap slew}
}
show "as read"
replace_cell place32192 sg13g2_buf_8
replace_cell place32192 sg13g2_buf_16
show "after place32192 to buf_8 and back to buf_16"
