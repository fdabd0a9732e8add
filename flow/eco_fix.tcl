# Last electrical and timing misses mended on the routed ECO database
#
# The ECO reroutes the nets that it touched, and detailed routing then lays some nets near them again: eco-11 ended
# with u_xbar.u_bank0.read_data[32], an sg13g2_sdfrbpq_1 whose cell, pins and net the ECO left as they were, at
# 317 fF against 300 fF in the extraction after the route, where eco-10 read it under the limit and the ECO's margin
# pass, on the first route, under 87% of it. This stage reads that extraction, sizes each driver over a capacitance
# or slew limit up within its own family, and routes again only the nets of the resized cells. A pin that sizing
# cannot mend is listed and left, for sign-off to judge.
source flow/eco_session.tcl
puts [format "before the fix: setup %.3f ns at slow; hold %.3f ns" [sta::worst_slack -max -corner slow] \
        [sta::worst_slack -min]]

# Pins over a limit, the same three checks that the ECO's electrical pass reads
set over [usmac_electrical_violators]

# Drivers sized up
set before [usmac_eco_cells $block]
set pins_before [usmac_eco_net_pins $block]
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
  if {[[$inst getMaster] isBlock]} {
    dict set left $pin_name "[[$inst getMaster] getName] is an SRAM macro whose output cannot be sized, so it is\
      left for sign-off"
    continue
  }
  set stronger [usmac_stronger_master [$inst getMaster]]
  if {$stronger eq "NULL"} {
    dict set left $pin_name "[[$inst getMaster] getName] has no stronger cell in its family"
    continue
  }
  replace_cell [$inst getName] [$stronger getName]
  dict set resized [$inst getName] "[[$inst getMaster] getName] for $pin_name"
}
dict for {name master} $resized { puts "fix: sized up $name to $master" }
dict for {name reason} $left { puts "fix: left $name: $reason" }
puts "fix: [dict size $over] pins over a limit, [dict size $resized] cells sized up, [dict size $left] left"

# Setup and hold
# The ECO repairs on the extraction made before its own route and moves, and A-15b's ECO read -0.004 ns of setup
# before routing and -0.166 ns once routed and extracted, with one hold miss at fast (-0.025 ns). Sizing alone then
# found no move on the ECO's own extraction: the claim pick's worst stages are cells at their largest size driving
# eight loads (_130229_, sg13g2_nand2_2, 0.67 ns). Only a split of such a load speeds them up, so this round may
# clone a gate onto part of its loads. Buffering is left out: the resizer builds a buffer tree from the nets' global
# routes, and on A-15b's ECO database it stopped with RSZ-0074 (a global route that reached one of two pins). A
# clone's net is timed without wire here,
# so the round repairs to a margin of 0.1 ns, for the wire that it gets once routed. Pins are not swapped, as in the
# ECO.
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05
set changed 0
foreach inst [$block getInsts] {
  if {![usmac_eco_unchanged $inst $before]} { incr changed }
}
puts [format "fix: setup %.3f ns at slow, hold %.3f ns after the repair; %d cells new or changed" \
        [sta::worst_slack -max -corner slow] [sta::worst_slack -min] $changed]

if {$changed > 0} {
  usmac_eco_legalise $block $before
  check_placement -verbose

  # Moves in legalisation
  foreach name [dict keys $resized] {
    set inst [$block findInst $name]
    lassign [dict get $before $name] master x y
    puts [format "fix: %s moved by %.2f um in legalisation" $name \
      [expr {(abs([lindex [$inst getLocation] 0] - $x) + abs([lindex [$inst getLocation] 1] - $y)) \
        / double([$block getDbUnitsPerMicron])}]]
  }

  usmac_eco_route [usmac_eco_touched_nets $block $before $pins_before] 7_fix fix
} else {
  filler_placement $::env(FILL_CELLS)
  global_connect
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
