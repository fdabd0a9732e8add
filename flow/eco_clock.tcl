# Clock stage on the routed database, ahead of the timing ECO
#
# The ECO's fanout copies split seven of tree A's clock nets over the fanout limit of 8 (clk_trunk_2_net among them).
# A net whose pins change loses its extracted wire in the session, so the ECO's timing and hold repairs read every
# clock below those nets 0.3 to 0.6 ns early (runs/clock_1.rst). Here the copies are made on their own, and the stage
# routes the nets that it touched and is extracted again, so the timing ECO starts from routed clock arrivals.
#
# The clock skew pass (flow/eco_clock_skew.tcl) ran in this stage ahead of the copies at 225eecb and is not sourced
# since: it read 0.969 ns of skew with its new nets unrouted, and the stage routed to 1.235 ns, setup -0.315 ns and
# hold -0.496 ns against 1.241, -0.211 and -0.320 ns before it, because the copies after it moved whole subtrees
# 0.07 to 0.18 ns earlier and it cannot move a late gated group, whose leaves have no earlier net in their own gating
# (runs/clock_2.rst).
source flow/eco_session.tcl
puts [format "before the clock stage: setup %.3f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min]]

set before [usmac_eco_cells $block]
set pins_before [usmac_eco_net_pins $block]
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental
source flow/clock_local.tcl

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
