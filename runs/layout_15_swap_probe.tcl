# Probe of B-15m's ECO gap: the ECO's sizing and pin-swap repair alone on the clock stage (runs/layout_15.rst)
#   run from a checkout as an ORFS script, with PROBE_DB=<clock stage 6_final.odb> PROBE_SPEF=<its 6_final stem>
#   PROBE_FROM=u_flow_mgr.wait_valid$_DFF_PN0_/CLK PROBE_TO=u_flow_mgr.read_op[24]$_SDFFCE_PP0P_/D:
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<folder> RTL_DIR=rtl NUM_CORES=4 run RUN_SCRIPT=<absolute path of this file>
source flow/corners.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(PROBE_SPEF)_slow.spef
read_spef -corner fast $::env(PROBE_SPEF)_fast.spef
usmac_read_sdc_after_parasitics
report_parasitic_annotation -report_unannotated
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -corner slow -from $::env(PROBE_FROM) -to $::env(PROBE_TO) -format full -digits 3 -fields {cap slew net}
report_checks -path_delay max -corner slow -format full -digits 3 -fields {cap slew net}
