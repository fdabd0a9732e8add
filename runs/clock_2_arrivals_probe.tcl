# Clock arrivals of a routed database in the ECO session's own measure (both corners, flow SDC, extracted SPEF)
#   ECO_START_DB=<odb> ECO_SPEF_STEM=<stem> PROBE_OUT=<file>, with the probe environment of runs/clock_1_eco_probe.tcl;
#   openroad -no_splash -exit -threads 2 runs/clock_2_arrivals_probe.tcl
source flow/eco_session.tcl
source flow/clock_arrivals.tcl
foreach line [usmac_write_clock_arrivals $::env(PROBE_OUT)] { puts "probe: $line" }
puts [format "probe: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]
