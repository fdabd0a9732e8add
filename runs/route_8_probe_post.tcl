# The route gate of runs/route_8_probe.tcl, after one more report (runs/route_8.rst)
probe_report "at the gate"
source $::env(USMAC_REPO)/flow/route_gate.tcl
