# Detailed routing starts only when the global route's timing is nearly met

# Global routing itself stops on overflow (no -allow_congestion), so only setup and hold are checked here, on the
# global-route parasitics after the stage's own repair.

# Last hold round
# Route-5 ended the stage's hold repair at +0.030 ns and read -0.235 ns here, after the detailed placement,
# incremental route and antenna repair that follow the repair, on grant table 3's write data. The worst hold path is
# printed with its clock paths in full, so that the record shows where the loss lies, and hold is repaired once more
# on the parasitics of the finished global route; the cells it adds are legalised and their nets routed globally.
# Rebuffer chains
# The stage's setup repair can string rebuffer cells in series on a side path and then fail on it. Route-7's gate read
# -0.294 ns through 16 of them from builder 1's data_left to its spare_data, where the stage had ended at -0.037 ns.
# Every rebuffer cell that drives or is driven by another through a net of its own is removed, and setup is
# repaired again without the margin, before the last hold round.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} continue
  if {[string match rebuffer* [[$driver getInst] getName]]} {
    dict set chained [$inst getName] 1
    dict set chained [[$driver getInst] getName] 1
  }
}
puts "route gate: [dict size $chained] rebuffer cells in chains"
if {[dict size $chained] > 0} {
  global_route -start_incremental
  remove_buffers {*}[dict keys $chained]
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_gate_chains.rpt
  estimate_parasitics -global_routing
  puts [format "route gate: setup %.3f ns without the chains" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_gate_setup.rpt
  estimate_parasitics -global_routing
}

set hold [sta::worst_slack_cmd min]
if {$hold < 0} {
  puts [format "route gate: hold %.3f ns after the stage's repair, worst path:" [expr {$hold * 1e9}]]
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_gate.rpt
  estimate_parasitics -global_routing
  if {[check_antennas]} {
    repair_antennas
    check_placement -verbose
  }
  estimate_parasitics -global_routing
}

set setup_floor $::env(USMAC_ROUTE_SETUP_FLOOR)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "route gate: setup %.3f ns, hold %.3f ns, setup floor %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}] \
  $setup_floor]
if {$setup * 1e9 < $setup_floor || $hold < 0} {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 3
  error "global route timing is not near closure: detailed routing is not started"
}
