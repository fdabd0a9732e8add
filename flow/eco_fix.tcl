# Last electrical misses mended on the routed ECO database
#
# The ECO reroutes the nets that it touched, and detailed routing then lays some nets near them again: eco-11 ended
# with u_xbar.u_bank0.read_data[32], an sg13g2_sdfrbpq_1 whose cell, pins and net the ECO left as they were, at
# 317 fF against 300 fF in the extraction after the route, where eco-10 read it under the limit and the ECO's margin
# pass, on the first route, under 87% of it. This stage reads that extraction, sizes each driver over a capacitance
# or slew limit up within its own family, and routes again only the nets of the resized cells. A pin that sizing
# cannot mend is listed and left, for sign-off to judge.
source flow/corners.tcl
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
source flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(ECO_SPEF_STEM)_fast.spef
usmac_read_sdc_after_parasitics
puts [format "before the fix: setup %.3f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min]]

# Pins over a limit, the same three checks that the ECO's electrical pass reads
set over {}
foreach {check corner} {-max_capacitance slow -max_slew slow -max_slew fast} {
  sta::redirect_string_begin
  report_check_types $check -violators -corner $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string match "*(VIOLATED)*" $line]} {
      dict set over [lindex $line 0] "[string range $check 5 end] at $corner: [lrange $line 1 3]"
    }
  }
}

# Drivers sized up
proc usmac_fix_stronger {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} {
    return ""
  }
  set best ""
  foreach candidate [[$master getLib] getMasters] {
    if {![regexp {^(.*)_([0-9]+)$} [$candidate getName] -> candidate_stem candidate_drive]} continue
    if {$candidate_stem ne $stem || $candidate_drive <= $drive} continue
    if {[$candidate getName] in $::env(DONT_USE_CELLS)} continue
    if {$best eq "" || $candidate_drive < $best_drive} {
      set best [$candidate getName]
      set best_drive $candidate_drive
    }
  }
  return $best
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set resized {}
set left {}
dict for {pin_name reason} $over {
  puts "fix: $pin_name $reason"
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    dict set left $pin_name "a port"
    continue
  }
  if {[get_property $pin direction] ne "output"} {
    set pin [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$pin eq ""} {
      dict set left $pin_name "driven by a port"
      continue
    }
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[dict exists $resized [$inst getName]]} continue
  set stronger [usmac_fix_stronger [$inst getMaster]]
  if {[[$inst getMaster] isBlock] || $stronger eq ""} {
    dict set left $pin_name "[[$inst getMaster] getName] has no stronger cell in its family"
    continue
  }
  replace_cell [$inst getName] $stronger
  dict set resized [$inst getName] "[[$inst getMaster] getName] for $pin_name"
}
dict for {name master} $resized { puts "fix: sized up $name to $master" }
dict for {name reason} $left { puts "fix: left $name: $reason" }
puts "fix: [dict size $over] pins over a limit, [dict size $resized] cells sized up, [dict size $left] left"

if {[dict size $resized] > 0} {
  source flow/fastroute.tcl
  remove_fillers
  global_route -start_incremental
  # Only the resized cells may move while detailed placement legalises them.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $resized [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set touched {}
  foreach name [dict keys $resized] {
    set inst [$block findInst $name]
    lassign [dict get $before $name] master x y
    puts [format "fix: %s moved by %.2f um in legalisation" $name \
      [expr {(abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) \
        / double([$block getDbUnitsPerMicron])}]]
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
  puts "fix: [dict size $touched] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_fix_congestion.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/7_fix_drc.rpt -save_guide_updates -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    puts "fix: antenna violations remain after three repairs"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
