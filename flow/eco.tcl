# Timing ECO on the routed database

# The stock flow repairs timing last at global route. On the routed layout the extracted wires left setup misses on
# long nets (the scheduler's grant payload to the builders), capacitance and slew misses on the same nets, and hold
# misses, so the routed database is repaired once more against sign-off's parasitics, and only the nets that the
# repair touched are routed again.
source flow/eco_session.tcl
puts [format "before the ECO: setup %.3f ns, TNS %.2f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min]]

# Cells, places and nets before the repair
set before [usmac_eco_cells $block]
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
# repaired by sizing alone. Only the hold buffers and the electrical repair's few buffers are new.
# Pins are not swapped. On B-15m's clock stage the repair's 9 resized cells and 19 pin swaps read the claim pick path
# at +0.073 ns, and once routed and extracted it came out at -0.445 ns through the same cells; the swapped gate
# _120619_ read 0.243 ns in the session and 0.439 ns extracted. A driver resized in a probe kept its extracted wire,
# so the pin swaps carry most of the gap; the launch clock came 0.088 ns later (runs/layout_15.rst).
# The clock tree comes within the fanout limit from the clock stage (flow/eco_clock.tcl), routed and
# extracted. Eco-3 split and buffered clock nets here, and its new clock wires, timed without wire, moved clock
# arrivals by up to 0.8 ns once routed (runs/eco_3.rst), so clock cells are only resized or moved here: drivers of
# slow register clock pins are sized up or moved towards those pins, and clock buffers of port registers far from
# their mean sized down or up.
source flow/netlist_edit.tcl
source flow/pin_groups.tcl
source flow/eco_electrical.tcl
source flow/eco_port_skew.tcl
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap

# Hold
# Route-6's third round read at least +0.05 ns of hold on a bank input that missed by 0.054 ns once routed, since the
# reroute moved the macro's clock later, so hold is repaired to 0.1 ns.
repair_timing -hold -hold_margin 0.1
puts [format "after the repair: setup %.3f ns at slow, hold %.3f ns, with new nets unextracted" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min]]

# Legalisation
puts "ECO: [usmac_eco_legalise $block $before] unchanged cells locked through detailed placement"
check_placement -verbose

# Route again
usmac_eco_route [usmac_eco_touched_nets $block $before $pins_before] 7_eco ECO

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
