# Setup repair at global route without buffering moves

# The stage's setup repair works with a margin of 0.8 ns, so nearly every endpoint counts as violating, and its
# buffering move strung rebuffer cells in series on side paths: each cell takes a little load off a critical branch
# and adds its delay to the side branch, until the side path comes down to the worst slack. A chain's cells are laid
# on one spot, so the repair times their nets without wire; the legalisation after the repair spreads them and the
# incremental route gives them wire. A probe of tree 7's stage read builder 1's burst_data[25] at +0.444 ns before
# the repair, +0.018 ns after it, behind 21 chained cells, and -0.460 ns at the route gate, the stage's worst path.
# Removing the chains after the repair put their loads back on the critical drivers (setup -0.012 to -0.438 ns) and
# crashed in remove_buffers on tree 5 (GlobalRouter::removeNet). Without the buffering moves the repair ended at
# -0.168 ns instead of -0.012 ns, and the gate read -0.272 ns instead of -0.460 ns, with no chain (runs/route_8.rst).
# Buffers for long wires and high fanout come from the stage's repair_design before this repair, which is unchanged,
# and from the route gate's setup round at zero margin (flow/route_gate.tcl).

# Port budgets on this stage's parasitics
# The SDC loaded here is the clock tree stage's written copy, whose port budgets name the registers that
# at_mean_arrival chose before flow/post_cts.tcl built the macro branches. On the route-8 rebuild, once routed, the clk
# register it names arrives 0.52 ns after the clk mean at slow, so the flow's SDC is read again before the repair.
rename repair_timing_helper usmac_stock_repair_timing_helper
proc repair_timing_helper {args} {
  set ::clock_tree_built 1
  read_sdc $::env(USMAC_FLOW_SDC)
  set_propagated_clock [all_clocks]
  usmac_stock_repair_timing_helper -skip_buffering {*}$args
  puts [format "global-route repair: setup %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}]]
}
