# Clock pin slew at slow and typical on a routed database (the figures in runs/eco_7_rebuild.rst)
# Run with ORFS: make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=probe run RUN_SCRIPT=runs/clock_slew_probe.tcl
# with PROBE_DB set to the database and PROBE_STEM to its SPEF stem (6_final_slow.spef and 6_final_typ.spef).
# A design-wide slew limit below the real one lists every pin above it; the clock pins are taken from that list.
define_corners slow typ
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(TYP_LIB_FILES) { read_liberty -corner typ $lib }
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PROBE_STEM)_slow.spef
read_spef -corner typ $::env(PROBE_STEM)_typ.spef
read_sdc $::env(USMAC_FLOW_SDC)
set_propagated_clock [all_clocks]
set_max_transition 0.13 [current_design]
puts "=== typ"
report_check_types -max_slew -violators -corner typ -digits 3
set_max_transition 0.16 [current_design]
puts "=== slow"
report_check_types -max_slew -violators -corner slow -digits 3
