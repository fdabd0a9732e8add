# Timing ECO on the routed database

# The stock flow repairs timing last at global route. On the routed layout the extracted wires left setup misses on
# long nets (the scheduler's grant payload to the builders), capacitance and slew misses on the same nets, and hold
# misses, so the routed database is repaired once more against sign-off's parasitics, and only the nets that the
# repair touched are routed again.
source flow/corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics at sign-off's corners
# flow/extract.tcl wrote them from this database in a session of its own, because extraction in this session
# leaves off-grid wire pieces that the router then refuses (DRT-1010).
read_spef -corner slow $::env(ECO_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(ECO_SPEF_STEM)_fast.spef
usmac_read_sdc_after_parasitics
puts [format "before the ECO: setup %.3f ns, TNS %.2f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min]]

# Cells, places and nets before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc usmac_eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
set pins_before [usmac_eco_net_pins $block]

# Rebuffer chains
# Removing the global-route repair's rebuffer chains here was tried on route-7 (eco-3) and is out of the recipe: each
# removal merges nets that this session then times without wire (setup read -0.298 ns both before and after 70 cells
# came out), and eco-3 came out 0.5 ns worse once routed (runs/eco_3.rst).

# Repair
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental

# Repair by sizing
# repair_design and the buffering moves of repair_timing time their new nets without wire (EST-0027). On route-6
# such buffers then drove long routed nets (fanout42665, an sg13g2_buf_1, at 0.44 pF), and the round came out 1.4 ns
# short of its own estimate. A resized cell keeps its net's extracted wire, so setup, capacitance and slew are
# repaired by sizing and pin swaps alone, which route-6's third round timed to 10 ps. Only the hold buffers and the
# electrical repair's few buffers are new.
# The clock tree is left as routed: eco-3 split and buffered clock nets here, and its new clock wires, timed without
# wire, moved clock arrivals by up to 0.8 ns once routed (runs/eco_3.rst). Clock cells are mostly resized or moved
# here: drivers of slow register clock pins are sized up or moved towards those pins, and clock buffers of port
# registers far from their mean sized down or up. The one clock cell added is a copy of a clock buffer over the
# fanout limit of 8: eco-7's clk_split_1_0_1_1 took two clock gates from the tree stage's branch balance after its
# fanout copies, and ended at 10 loads. It gets a copy beside itself
# on its own input net for the loads over 8, as the tree stage does, so that the new net runs where the old wire to
# those loads ran. A guard on the branch balance in the tree stage instead (dae4dae) changed the global-route repair
# so far that the route gate stopped it at -0.745 ns.
# The tree stage's proc names its copies clock_fanout_N from 0, names the tree already holds, so the ECO takes
# it with the names moved to eco_clock_fanout_N; editing flow/clock_local.tcl itself would rebuild the tree.
source flow/clock_local.tcl
proc usmac_eco_clock_fanout_split {} [string map {clock_fanout_ eco_clock_fanout_} [info body usmac_clock_fanout_split]]
set clock_fanout_copies [usmac_eco_clock_fanout_split]
puts "ECO: $clock_fanout_copies clock buffer copies for loads over a fanout of 8"
source flow/eco_electrical.tcl
source flow/eco_port_skew.tcl
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal

# Hold
# Route-6's third round read at least +0.05 ns of hold on a bank input that missed by 0.054 ns once routed, since the
# reroute moved the macro's clock later, so hold is repaired to 0.1 ns.
repair_timing -hold -hold_margin 0.1
puts [format "after the repair: setup %.3f ns at slow, hold %.3f ns, with new nets unextracted" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]
# Cells that the repair left as they were are locked while detailed placement legalises the new, resized and moved
# ones, so that their nets keep their routes. On eco-9 detailed placement shifted place41645, an sg13g2_buf_1 on a
# 460 um net, by 12.5 um, and the net routed again came out at 309 fF where its first route had 182 fF.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "ECO: [llength $locked] unchanged cells locked through detailed placement"
check_placement -verbose

# Wires of every net on a new, resized or moved cell, and of every net whose pins changed, are taken out, so that
# the router connects them again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name pins} [usmac_eco_net_pins $block] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -save_guide_updates -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  puts "ECO: antenna violations remain after three repairs"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
