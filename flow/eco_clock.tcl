# Clock stage on the routed database, ahead of the timing ECO
#
# The clock skew pass balances leaves on the extracted arrivals of every clk register. Run inside the timing ECO
# after its fanout copies, it read the clock 0.3 to 0.6 ns early: the copies split seven of the tree's clock nets
# (clk_trunk_2_net among them), a net whose pins change loses its extracted wire in the session, and the pass and the
# repairs after it worked on those arrivals (runs/clock_1.rst). Here the pass runs first, while every clock net still
# carries its extracted wire, and the copies for clock nets over the fanout limit of 8 come after it. The stage then
# routes the nets that it touched and is extracted again, so the timing ECO and its hold repair start from routed
# clock arrivals.
source flow/eco_session.tcl
puts [format "before the clock stage: setup %.3f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min]]

set before [usmac_eco_cells $block]
set pins_before [usmac_eco_net_pins $block]
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental

# Leaves balanced on the extracted arrivals
source flow/clock_local.tcl
source flow/eco_clock_skew.tcl

# Clock buffers over the fanout limit
# The tree stage's branch balance and macro gate moves hang loads on clock nets after its own fanout copies (eco-7's
# clk_split_1_0_1_1 ended at 10 loads). Each such buffer gets a copy beside itself on its own input net for the loads
# over 8, so that the new net runs where the old wire to those loads ran. A guard on the branch balance in the tree
# stage instead (dae4dae) changed the global-route repair so far that the route gate stopped it at -0.745 ns.
# The tree stage's proc names its copies clock_fanout_N from 0, names the tree already holds, so this stage takes it
# with the names moved to eco_clock_fanout_N; editing flow/clock_local.tcl itself would rebuild the tree.
proc usmac_eco_clock_fanout_split {} [string map {clock_fanout_ eco_clock_fanout_} [info body usmac_clock_fanout_split]]
puts "clock stage: [usmac_eco_clock_fanout_split] clock buffer copies for loads over a fanout of 8"

puts "clock stage: [usmac_eco_legalise $block $before] unchanged cells locked through detailed placement"
check_placement -verbose
usmac_eco_route [usmac_eco_touched_nets $block $before $pins_before] 7_clock clock

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
