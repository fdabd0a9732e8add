# Extraction of a routed database at sign-off's corners, and its timing

source flow/corners.tcl
read_db $::env(EXTRACT_DB)

# Cut resistances
# The flow's set_layer_rc leaves 2 ohm on Via1 to Via4 in the database, a tenth of the kit's technology LEF, and
# sign-off extracts with the LEF's values. This OpenRCX writes the same SPEF with either.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extraction with the kit's rules
# The database is never written in this session, because extraction drops the router's patches and leaves
# off-grid wire pieces.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set typical $::env(EXTRACT_SPEF_STEM)_typ.spef
write_spef $typical

# Corner copies
# Sign-off scales every capacitance of the one extraction through the C_UNIT line, by 1.12 at slow for maximum RC
# and 0.88 at fast for minimum RC, and keeps the resistances.
foreach {corner scale} {slow 1.12 fast 0.88} {
  set input [open $typical]
  set output [open $::env(EXTRACT_SPEF_STEM)_$corner.spef w]
  while {[gets $input line] >= 0 && ![string match {\*C_UNIT *} $line]} {
    puts $output $line
  }
  if {$line ne "*C_UNIT 1 PF"} {
    error "$typical: expected *C_UNIT 1 PF, found '$line'"
  }
  puts $output "*C_UNIT $scale PF"
  fcopy $input $output
  close $input
  close $output
}

# Timing at both corners
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_SPEF_STEM)_$corner.spef
}
usmac_read_sdc_after_parasitics
foreach corner {slow fast} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" $corner [sta::worst_slack -max -corner $corner] \
          [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
puts "endpoints failing: setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"

# Functional mode
# The flow's SDC leaves scan_en and test_mode free, so its worst paths can be scan enable paths that sign-off's
# functional mode holds constant. The same figures with both held at 0 are the ones to compare with sign-off.
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach corner {slow fast} {
  puts [format "%s, scan_en and test_mode at 0: setup WNS %.3f ns, TNS %.2f ns; hold WNS %.3f ns" $corner \
          [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
          [sta::worst_slack -min -corner $corner]]
}
puts "endpoints failing, scan_en and test_mode at 0: setup [sta::endpoint_violation_count max],\
  hold [sta::endpoint_violation_count min]"

# The fanout count is left out, because sta::max_fanout_violation_count crashes in CheckFanouts on this database.
puts "pins over the limit: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -violators -digits 3
