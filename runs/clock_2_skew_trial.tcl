# Clock 2, trial 3: a clock skew pass on the clock stage's routed database (no clock net over a fanout of 8 left),
# whose moves count the three causes that trial 1 missed (runs/clock_2.rst):
# - a move is judged by the mean arrival of the new net's own load pins, not by its driver's output;
# - a net takes at most one moved cell, and only if its own latest register, 0.04 ns later with the added load, stays
#   no later than the moved group's new latest or the upper end of the target window;
# - a late group moves at the highest clock cell whose whole group is late, clock gate copies included.
# With TRIAL_EARLY_GROUPS=1, early groups get delay cells too (trial 4).
# Run as the flow variant skew (or skew4) from a build whose base holds the clock stage's result:
#   ECO_START_DB=<odb> ECO_SPEF_STEM=<stem> make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
#     WORK_HOME=build/flow RTL_DIR=rtl FLOW_VARIANT=skew run RUN_SCRIPT=$PWD/runs/clock_2_skew_trial.tcl \
#     RUN_LOG_NAME_STEM=7_skew
source flow/eco_session.tcl
set before [usmac_eco_cells $block]
set pins_before [usmac_eco_net_pins $block]
source flow/fastroute.tcl
remove_fillers
global_route -start_incremental
source flow/clock_local.tcl

# The procs and settings of flow/eco_clock_skew.tcl, without running its pass
set skew_file [open flow/eco_clock_skew.tcl]
set command ""
foreach line [split [read $skew_file] "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^(proc|set clock_skew_(target|reach|delays) |set early_macro_masters)} $command]} {
    eval $command
  }
  set command ""
}
close $skew_file

set dbu [$block getDbUnitsPerMicron]
set added_load_delay 0.04e-9

# Registers below every clock net: earliest, latest, count
proc trial_net_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set arrival [dict get $corners slow]
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set key [$net getName]
      if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] low high count
        dict set groups $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] [incr count]]
      } else {
        dict set groups $key [list $arrival $arrival 1]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      set input [$cell findITerm A]
      if {$input eq "NULL"} { set input [$cell findITerm CLK] }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return [list $groups [dict get $means slow]]
}

# Mean slow arrival at a net's load pins
proc trial_load_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set arrival [usmac_skew_pin_arrival [usmac_skew_iterm_name $iterm]]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

lassign [usmac_skew_leaves] leaves mean earliest latest
set start [format "mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" [expr {$mean * 1e9}] \
  [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
lassign [trial_net_groups] groups mean
set high [expr {$mean + $clock_skew_target / 2}]
set low [expr {$mean - $clock_skew_target / 2}]

# Movable cells: clock buffers and clock gates, each with the group below its output
set units {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
  } elseif {[string match *lgcp* $master]} {
    set input [$inst findITerm CLK]
    set output [$inst findITerm GCLK]
  } else {
    continue
  }
  if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
  set key [[$output getNet] getName]
  if {![dict exists $groups $key]} continue
  lassign [dict get $groups $key] group_low group_high count
  if {$group_high <= $high} continue
  lappend units [list $inst $input $group_low $group_high $count]
}

# Candidate nets: buffer-driven clock nets with their domain, driver place, load arrival and own group
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
  if {![dict exists $groups [$net getName]]} continue
  lassign [dict get $groups [$net getName]] net_low net_high
  set arrival [trial_load_arrival $net]
  if {$arrival eq ""} continue
  lappend candidates [list $net [usmac_skew_domain $net] {*}[[$driver getInst] getLocation] $arrival $net_high]
}
puts "trial: [llength $units] late cells, [llength $candidates] candidate nets"

# Largest late groups first; a cell below one already moved is skipped
set moved {}
set used {}
set changes {}
foreach unit [lsort -integer -decreasing -index 4 $units] {
  lassign $unit inst input group_low group_high count
  set skip 0
  foreach other $moved {
    if {[usmac_skew_below [$input getNet] $other]} { set skip 1; break }
  }
  if {$skip} continue
  set shift [expr {min($group_high - $high, $group_low - $low)}]
  if {$shift < 0.05e-9} continue
  set now [usmac_skew_pin_arrival [usmac_skew_iterm_name $input]]
  if {$now eq ""} continue
  set goal [expr {$now - $shift}]
  set domain [usmac_skew_domain [$input getNet]]
  lassign [$inst getLocation] x y
  set best ""
  set best_error [expr {abs($shift)}]
  foreach candidate $candidates {
    lassign $candidate net net_domain net_x net_y arrival net_high
    if {$net_high + $added_load_delay > max($high, $group_high - $shift)} continue
    if {[dict exists $used [$net getName]] || $net_domain ne $domain || $net eq [$input getNet]} continue
    if {abs($net_x - $x) + abs($net_y - $y) > $clock_skew_reach * $dbu} continue
    if {$arrival >= $now - 0.03e-9 || [llength [$net getITerms]] >= 8 || [usmac_skew_below $net $inst]} continue
    set error [expr {abs($arrival + 0.02e-9 - $goal)}]
    if {$error < $best_error - 0.03e-9} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} continue
  set from [[$input getNet] getName]
  $input disconnect
  $input connect $best
  dict set used [$best getName] 1
  lappend moved $inst
  lappend changes [format "moved %s (%d registers, %.3f to %.3f ns) from %s to %s, shift %.3f ns" [$inst getName] \
    $count [expr {$group_low * 1e9}] [expr {$group_high * 1e9}] $from [$best getName] [expr {$shift * 1e9}]]
}

# Early groups (with TRIAL_EARLY_GROUPS=1): a clock cell whose whole group is early gets a delay cell at its input,
# as long as the group's latest register stays in the window, largest groups first, none below one already delayed
set cells 0
if {[info exists ::env(TRIAL_EARLY_GROUPS)] && $::env(TRIAL_EARLY_GROUPS)} {
  lassign [trial_net_groups] groups mean
  set high [expr {$mean + $clock_skew_target / 2}]
  set low [expr {$mean - $clock_skew_target / 2}]
  set early {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set input [$inst findITerm A]
      set output [$inst findITerm X]
    } elseif {[string match *lgcp* $master]} {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
    } else {
      continue
    }
    if {$input eq "NULL" || $output eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} continue
    set key [[$output getNet] getName]
    if {![dict exists $groups $key]} continue
    lassign [dict get $groups $key] group_low group_high count
    set shift [expr {min($low - $group_low, $high - $group_high)}]
    if {$shift < 0.1e-9} continue
    lappend early [list $inst $input $group_low $group_high $count $shift]
  }
  set delayed {}
  foreach unit [lsort -integer -decreasing -index 4 $early] {
    lassign $unit inst input group_low group_high count shift
    set skip 0
    foreach other $delayed {
      if {[usmac_skew_below [$input getNet] $other]} { set skip 1; break }
    }
    if {$skip} continue
    set change [usmac_skew_delay $inst $input $shift $cells]
    if {$change eq ""} continue
    lappend delayed $inst
    lappend changes [format "group delay %s (%d registers, %.3f to %.3f ns)" $change $count \
      [expr {$group_low * 1e9}] [expr {$group_high * 1e9}]]
    incr cells
  }
  puts "trial: [llength $early] early groups, [llength $delayed] delayed"
}

# Early leaves, as in flow/eco_clock_skew.tcl
lassign [usmac_skew_leaves] leaves mean earliest latest
set arrivals [lsort -real [concat {*}[dict values $leaves]]]
set floor [expr {min($latest - $clock_skew_target, [lindex $arrivals [expr {[llength $arrivals] / 10}]])}]
dict for {leaf arrivals} $leaves {
  set leaf_earliest [tcl::mathfunc::min {*}$arrivals]
  set room [expr {min($floor - $leaf_earliest + 0.02e-9, $latest - [tcl::mathfunc::max {*}$arrivals])}]
  if {$leaf_earliest >= $floor || $room < 0.08e-9} continue
  set inst [$block findInst $leaf]
  set change [usmac_skew_delay $inst [$inst findITerm A] $room $cells]
  if {$change ne ""} {
    lappend changes "delay $change"
    incr cells
  }
}

lassign [usmac_skew_leaves] leaves mean earliest latest
puts [format "trial: before %s; after mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns, new nets\
  unrouted; %d moves, %d delay cells" $start [expr {$mean * 1e9}] [expr {$earliest * 1e9}] \
  [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [llength $moved] $cells]
foreach change $changes { puts "  $change" }

puts "trial: [usmac_eco_legalise $block $before] unchanged cells locked through detailed placement"
check_placement -verbose
usmac_eco_route [usmac_eco_touched_nets $block $before $pins_before] 7_skew skew
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
