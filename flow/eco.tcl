# Timing ECO on the routed database

# The stock flow repairs timing last at global route. On the routed layout the extracted wires left setup misses on
# long nets (the scheduler's grant payload to the builders) and hold misses at the slow corner, so the routed
# database is repaired once more with its own extracted parasitics, and only the nets that the repair touched are
# routed again.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The final report's extraction of the routed database is read at both corners, since OpenRCX has the platform's one
# set of rules. The repair margins below cover the slow corner's larger capacitance at sign-off. The database itself
# is not extracted here, because extraction leaves off-grid wire pieces that the router then refuses (DRT-1010).
read_spef -corner slow $::env(ECO_START_SPEF)
read_spef -corner fast $::env(ECO_START_SPEF)
puts "before the ECO: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"

# Cells and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental

# Macro clock pins
# Each macro's clock gate but the link RAM's, which the tree builder buffered, reaches its clock pin over a long wire, and the pin's slew limit is 0.6 ns at slow, a quarter
# of a cell input's. The routed layout gave up to 1.68 ns there. A clock buffer at each macro clock net's first pin,
# just past the halo on the pin side, now drives the pins, and the long wire ends at its input.
source flow/plan.tcl
set gap [expr {round(([dict get [usmac_floorplan_plan] halo] + 1.0) * [$block getDbUnitsPerMicron])}]
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clock_buffer_$clock_buffers]
  set output [odb::dbNet_create $block macro_clock_buffer_${clock_buffers}_clk]
  $output setSigType CLOCK
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set pin [$iterm getBBox]
  set macro [$inst getBBox]
  set y [expr {[$pin yMin] - [$macro yMin] < [$macro yMax] - [$pin yMax] ?
               [$macro yMin] - $gap - [[$buffer getMaster] getHeight] : [$macro yMax] + $gap}]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
  incr clock_buffers
}
puts "ECO: $clock_buffers macro clock buffers"
if {$clock_buffers == 0} {
  error "no macro clock net is driven by its clock gate"
}
repair_design
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

# Wires of every net on a new, resized or moved cell are taken out, so that the router connects them again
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
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets to route again"
if {[dict size $touched] == 0} {
  error "the repair changed nothing"
}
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

# Timing after the ECO, on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner slow $::env(RESULTS_DIR)/7_eco.spef
read_spef -corner fast $::env(RESULTS_DIR)/7_eco.spef
puts "after the ECO: setup [sta::format_time [sta::worst_slack_cmd max] 3] ns, hold [sta::format_time [sta::worst_slack_cmd min] 3] ns"
report_tns -max
report_tns -min
