# Detailed routing starts only when the global route's timing is nearly met

# Global routing itself stops on overflow (no -allow_congestion), so only setup and hold are checked here, on the
# global-route parasitics after the stage's own repair and the gate's last setup and hold rounds.

# Last setup round, with buffering moves
# The stage's setup repair makes no buffering moves (flow/route_repair.tcl), so a net that global routing sends the
# long way round keeps its whole detour as wire delay. In B-14h the claim pick's decision net ran 3,622 um of guides
# for a half perimeter of 882 um, round the east end of the link RAM, and its far loads saw 0.74 ns of wire and 1.41 ns
# of slew: the gate's eleven worst endpoints, all read_op bits, lay behind it. This round repairs only the endpoints
# that still miss zero, with every move, buffering included. The chains that buffering strings on side paths came
# with the stage's margin of 0.8 ns, under which nearly every endpoint counts as violating. On B-14h's stopped
# database it took 24 endpoints from -0.418 ns to +0.011 ns with 10 buffers, 4 resized cells and 5 pin swaps, and read
# +0.012 ns with hold unchanged at +0.030 ns after the legalisation and incremental route that follow it here
# (runs/layout_15.rst).

# A round's cells are legalised and their nets routed globally
proc usmac_gate_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$report
  estimate_parasitics -global_routing
}

repair_timing -setup -setup_margin 0 -verbose
usmac_gate_reroute congestion_route_gate_setup.rpt
puts [format "route gate: setup %.3f ns after the setup round" [expr {[sta::worst_slack_cmd max] * 1e9}]]

# Last hold round
# Route-5 ended the stage's hold repair at +0.030 ns and read -0.235 ns here, after the detailed placement,
# incremental route and antenna repair that follow the repair, on grant table 3's write data. The worst hold path is
# printed with its clock paths in full, so that the record shows where the loss lies, and hold is repaired once more
# on the parasitics of the finished global route, after the setup round; its cells are rerouted as the setup round's.
set hold [sta::worst_slack_cmd min]
if {$hold < 0} {
  puts [format "route gate: hold %.3f ns after the stage's repair and the setup round, worst path:" [expr {$hold * 1e9}]]
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap input_pins} -digits 3
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  usmac_gate_reroute congestion_route_gate.rpt
}

# Antennas of both rounds
# They are repaired once, after the last repair_timing. In A-15a the hold round's repair_timing stopped with EST-0104
# (inconsistent parasitics state) when it followed an antenna repair that had added a diode for the setup round's
# nets, although the parasitics had been estimated again in between.
if {[check_antennas]} {
  repair_antennas
  check_placement -verbose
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
