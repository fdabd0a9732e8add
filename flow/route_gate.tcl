# Detailed routing starts only when the global route's timing is nearly met

# Global routing itself stops on overflow (no -allow_congestion), so only setup and hold are checked here, on the
# global-route parasitics after the stage's own repair.

# Last hold round
# Route-5 ended the stage's hold repair at +0.030 ns and read -0.235 ns here, after the detailed placement,
# incremental route and antenna repair that follow the repair, on grant table 3's write data. The worst hold path is
# printed with its clock paths in full, so that the record shows where the loss lies, and hold is repaired once more
# on the parasitics of the finished global route; the cells it adds are legalised and their nets routed globally.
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

# Clock arrivals on the global-route parasitics
source flow/clock_arrivals.tcl
foreach line [usmac_write_clock_arrivals $::env(REPORTS_DIR)/5_1_clock_arrivals.txt] {
  puts "route gate: $line"
}

set setup_floor $::env(USMAC_ROUTE_SETUP_FLOOR)
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "route gate: setup %.3f ns, hold %.3f ns, setup floor %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}] \
  $setup_floor]
if {$setup * 1e9 < $setup_floor || $hold < 0} {
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  report_checks -path_delay max -group_path_count 1 -fields {slew cap input_pins} -digits 3

  # The stopped database is kept for the paths and the congestion, under a name no later stage reads
  write_db $::env(RESULTS_DIR)/5_1_grt_stopped.odb
  error "global route timing is not near closure: detailed routing is not started"
}
