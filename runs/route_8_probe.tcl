# Probe of the global-route repair: where does setup go between the repair's last row and the route gate?
# Run as the global-route stage's PRE_GLOBAL_ROUTE_TCL, with USMAC_REPO set to the checkout, beside
# runs/route_8_probe_post.tcl as POST_GLOBAL_ROUTE_TCL and USMAC_ROUTE_SETUP_FLOOR=-100 so that the stage writes its
# database (runs/route_8.rst). It reports setup, hold, the rebuffer and hold cell counts and two of builder 1's side
# path endpoints before the repair, after the setup repair (as the repair left its parasitics and estimated again),
# after the hold repair and at the gate, and writes the database after the repair. get_property slack_max gives ns,
# so the endpoint lines print it scaled by 1e9: 18296000.000 reads +0.018 ns. It ran on the flow of 1fd6445, whose
# flow/route_prepare.tcl does not source flow/route_repair.tcl; on a later flow it wraps that file's repair instead.
source $::env(USMAC_REPO)/flow/route_prepare.tcl
rename repair_timing_helper probe_orig_repair_timing_helper
proc probe_count {prefix} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${prefix}*" [$inst getName]]} { incr n }
  }
  return $n
}
proc probe_report {tag} {
  puts [format "probe %s: setup %.3f ns hold %.3f ns rebuffer %d hold %d" $tag \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [probe_count rebuffer] [probe_count hold]]
  report_checks -path_delay max -group_path_count 2 -fields {slew cap} -digits 3
  foreach pin {u_builder1.burst_data[25]$_DFFE_PN0P_/D u_builder1.spare_data[20]$_DFFE_PN0P_/D} {
    set p [get_pins -quiet $pin]
    if {[llength $p]} {
      puts [format "probe %s: %s slack %.3f" $tag $pin [expr {[get_property $p slack_max] * 1e9}]]
    }
  }
}
proc repair_timing_helper {args} {
  probe_report "before repair"
  probe_orig_repair_timing_helper -setup {*}$args
  probe_report "after setup repair (repair's parasitics)"
  estimate_parasitics -global_routing
  probe_report "after setup repair (re-estimated)"
  probe_orig_repair_timing_helper -hold {*}$args
  probe_report "after hold repair"
  write_db $::env(RESULTS_DIR)/probe_after_repair.odb
}
