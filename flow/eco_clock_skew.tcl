# Register clock skew balanced on the routed database
#
# Tried in the clock stage (flow/eco_clock.tcl) at 225eecb and not sourced by the flow since (runs/clock_2.rst).

# The tree stage balances on estimated wire, and each tap's routed mean comes out up to 0.4 ns either side of it,
# while the registers of one leaf stay within a few picoseconds of each other. Here the leaves are moved on the
# extracted arrivals. A late leaf buffer takes its input from an earlier clock net of the same gating nearby, and an
# early one gets a delay cell at its input. Macro clock buffers are leaves with a window of their own. New and
# rerouted nets are timed here without their new wire until the ECO routes them, so every new connection is short:
# a candidate net's driver lies within clock_skew_reach of the leaf, and a delay cell sits beside the leaf buffer.
set clock_skew_target 0.5e-9
set clock_skew_reach 200
set clock_skew_delays {
  sg13g2_dlygate4sd3_1 0.59e-9
  sg13g2_dlygate4sd2_1 0.40e-9
  sg13g2_dlygate4sd1_1 0.21e-9
  sg13g2_buf_2 0.10e-9
}
set early_macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

proc usmac_skew_pin_arrival {pin_name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc usmac_skew_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Innermost clock gate above a net, or the port
proc usmac_skew_domain {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return port
}

# Whether a net lies below a cell in the tree
proc usmac_skew_below {net inst} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    if {$cell eq $inst} {
      return 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# clk registers grouped by their leaf buffer: leaf name, then its clock pins with their slow arrivals
proc usmac_skew_leaves {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  set all {}
  dict for {pin corners} $pins {
    set arrival [dict get $corners slow]
    lappend all $arrival
    set iterm [sta::sta_to_db_pin $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    dict lappend leaves [$inst getName] $arrival
  }
  return [list $leaves [dict get $means slow] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
}

# Buffer-driven clock nets with their gating domain, their driver's place and its slow arrival
proc usmac_skew_candidates {} {
  set candidates {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [usmac_skew_pin_arrival [usmac_skew_iterm_name $driver]]
    if {$arrival eq ""} continue
    lappend candidates [list $net [usmac_skew_domain $net] {*}[[$driver getInst] getLocation] $arrival]
  }
  return $candidates
}

# Move a cell's clock input to the candidate that brings its arrival nearest the goal, earlier only
proc usmac_skew_reparent {inst input goal candidates} {
  set reach [expr {$::clock_skew_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set domain [usmac_skew_domain [$input getNet]]
  lassign [$inst getLocation] x y
  set now [usmac_skew_pin_arrival [usmac_skew_iterm_name $input]]
  set best ""
  set best_error [expr {abs($now - $goal)}]
  foreach candidate $candidates {
    lassign $candidate net net_domain net_x net_y arrival
    if {$net_domain ne $domain || $net eq [$input getNet] || abs($net_x - $x) + abs($net_y - $y) > $reach} continue
    if {$arrival >= $now || [llength [$net getITerms]] >= 8 || [usmac_skew_below $net $inst]} continue
    set error [expr {abs($arrival - $goal)}]
    if {$error < $best_error - 0.03e-9} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq ""} {
    return ""
  }
  set from [[$input getNet] getName]
  $input disconnect
  $input connect $best
  return [format "%s/%s from %s to %s, input %.3f ns before" [$inst getName] [[$input getMTerm] getName] $from \
    [$best getName] [expr {$now * 1e9}]]
}

# Delay cell at a cell's clock input, the longest that fits the gap
proc usmac_skew_delay {inst input gap count} {
  dict for {master delay} $::clock_skew_delays {
    if {$delay <= $gap} {
      lassign [$inst getLocation] x y
      usmac_insert_before_loads $master eco_clock_skew_$count [$input getNet] [list $input] $x $y
      [[[[ord::get_db_block] findInst eco_clock_skew_$count] findITerm X] getNet] setSigType CLOCK
      return [format "%s at %s, gap %.3f ns" $master [$inst getName] [expr {$gap * 1e9}]]
    }
  }
  return ""
}

lassign [usmac_skew_leaves] leaves mean earliest latest
set clock_skew_before [format "mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" [expr {$mean * 1e9}] \
  [expr {$earliest * 1e9}] [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}]]
set clock_skew_changes {}
set clock_skew_cells 0

# Late leaves, latest first, towards the mean
set late {}
dict for {leaf arrivals} $leaves {
  set leaf_latest [tcl::mathfunc::max {*}$arrivals]
  if {$leaf_latest > $mean + $clock_skew_target / 2} {
    lappend late [list $leaf $leaf_latest]
  }
}
set candidates [usmac_skew_candidates]
foreach entry [lsort -real -decreasing -index 1 $late] {
  lassign $entry leaf leaf_latest
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  set goal [expr {[usmac_skew_pin_arrival [usmac_skew_iterm_name $input]] - ($leaf_latest - $mean)}]
  set change [usmac_skew_reparent $inst $input $goal $candidates]
  if {$change ne ""} {
    lappend clock_skew_changes "moved $change"
  }
}

# Early leaves up to the window below the latest register
# The floor stops at the tenth percentile of the registers, so that a late end that the moves could not bring in
# does not pull every leaf after it: on fix-1 a floor at the latest register less 0.5 ns took 2,278 delay cells.
lassign [usmac_skew_leaves] leaves mean earliest latest
set arrivals [lsort -real [concat {*}[dict values $leaves]]]
set floor [expr {min($latest - $clock_skew_target, [lindex $arrivals [expr {[llength $arrivals] / 10}]])}]
dict for {leaf arrivals} $leaves {
  set leaf_earliest [tcl::mathfunc::min {*}$arrivals]
  set room [expr {min($floor - $leaf_earliest + 0.02e-9, $latest - [tcl::mathfunc::max {*}$arrivals])}]
  if {$leaf_earliest >= $floor || $room < 0.08e-9} continue
  set inst [$block findInst $leaf]
  set change [usmac_skew_delay $inst [$inst findITerm A] $room $clock_skew_cells]
  if {$change ne ""} {
    lappend clock_skew_changes "delay $change"
    incr clock_skew_cells
  }
}

# Macro clock buffers into their windows
lassign [usmac_skew_leaves] leaves mean earliest latest
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set early [expr {[[$inst getMaster] getName] in $early_macro_masters}]
  set goal [expr {$early ? $mean - 0.8e-9 : $mean}]
  set window [expr {$early ? 0.15e-9 : 0.2e-9}]
  set clock_pin [$inst findITerm A_CLK]
  set arrival [usmac_skew_pin_arrival [usmac_skew_iterm_name $clock_pin]]
  set buffer [[[$clock_pin getNet] getFirstOutput] getInst]
  if {$arrival < $goal - $window} {
    set change [usmac_skew_delay $buffer [$buffer findITerm A] [expr {$goal - $arrival}] $clock_skew_cells]
    if {$change ne ""} {
      lappend clock_skew_changes "delay $change"
      incr clock_skew_cells
    }
  } elseif {$arrival > $goal + $window} {
    set gate [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set input [$gate findITerm CLK]
    set change [usmac_skew_reparent $gate $input [expr {[usmac_skew_pin_arrival [usmac_skew_iterm_name $input]] - \
      ($arrival - $goal)}] $candidates]
    if {$change ne ""} {
      lappend clock_skew_changes "moved $change"
    }
  }
}

lassign [usmac_skew_leaves] leaves mean earliest latest
puts [format "clock skew: before %s; after mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns, with new\
  nets unrouted; %d changes, %d delay cells" $clock_skew_before [expr {$mean * 1e9}] [expr {$earliest * 1e9}] \
  [expr {$latest * 1e9}] [expr {($latest - $earliest) * 1e9}] [llength $clock_skew_changes] $clock_skew_cells]
foreach change $clock_skew_changes {
  puts "  $change"
}
