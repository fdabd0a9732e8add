# Clock trunks, H-tree and taps, built ahead of the tree builder

source flow/netlist_edit.tcl
source flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tap_nets {}

# ORFS sources this hook inside a procedure, so what the procedures below share is global.
set ::clock_trunk_master sg13g2_buf_16
set ::clock_trunk_nets {}

# Clock wires on Metal4 and Metal5
# The platform estimates clock wires at 2.5 ohm/um, four times what Metal4 and Metal5 give, and the builder sizes its
# segments by that estimate. The global-route stage holds the clock nets to the same two layers
# (flow/route_prepare.tcl). When the trunks still ran straight over the link RAM and the flow table, where no vertical
# layer is free, the router kept 40 GCells of the cfg_clk trunk at an overflow of 200 through 59 iterations; they
# now move aside of the macros (usmac_clear_column below). The trunks also route at the default width and spacing:
# with double width and spacing, global routing around the link RAM and the flow table could not clear overflow
# (458 after 59 iterations in route-3, and the router itself dropped the rule on one H-tree net).
set_wire_rc -clock -layers {Metal4 Metal5}

# A point moved out of any macro and its halo, to the nearest side
set halo [expr {round([dict get [usmac_floorplan_plan] halo] * $dbu) + 2 * $dbu}]
set ::clock_macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc usmac_clear_of_macros {x y} {
  foreach box $::clock_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [[ord::get_db_block] getCoreArea]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]]
}

# Trunk buffer in front of every load of a net
proc usmac_trunk_buffer {net name x y} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set buffer [usmac_insert_before_loads $::clock_trunk_master $name $net $loads {*}[usmac_clear_of_macros $x $y]]
  set output [[$buffer findITerm X] getNet]
  $output setSigType CLOCK
  lappend ::clock_trunk_nets $output
  return $output
}

# Column for an upright trunk run from y0 to y1 near x, clear of every macro in that height range
proc usmac_clear_column {x y0 y1} {
  set low [expr {min($y0, $y1)}]
  set high [expr {max($y0, $y1)}]
  set blocking {}
  set candidates [list $x]
  foreach box $::clock_macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by1 < $low || $by0 > $high} continue
    lappend blocking $box
    lappend candidates [expr {$bx0 - 10000}] [expr {$bx1 + 2000}]
  }
  set best {}
  foreach candidate $candidates {
    set clear 1
    foreach box $blocking {
      lassign $box bx0 by0 bx1 by1
      if {$candidate > $bx0 - 10000 && $candidate < $bx1 + 2000} {
        set clear 0
        break
      }
    }
    if {$clear && ($best eq "" || abs($candidate - $x) < abs($best - $x))} {
      set best $candidate
    }
  }
  return $best
}

# Trunk from a port to (x, y), with a repeater every step
# The trunk runs up from the port and then across. Where the upright run would cross a macro, it first moves aside
# to the nearest clear column, because a clock wire cannot cross an SRAM upright: a cfg_clk trunk straight over the
# link RAM and flow table kept global routing at an overflow of 200 in 40 GCells.
proc usmac_trunk {port_name x y step} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set net [$port getNet]
  $net setSigType CLOCK
  lappend ::clock_trunk_nets $net
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set net [usmac_trunk_buffer $net ${port_name}_port_buffer $x0 $y0]
  set column [usmac_clear_column $x0 $y0 $y]
  set corners [list [list $x0 $y0] [list $column $y0] [list $column $y] [list $x $y]]

  # Repeaters evenly along the three legs
  set legs {}
  set length 0
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(1, int(ceil($length / double($step))))}]
  for {set n 1} {$n <= $count} {incr n} {
    set along [expr {$n * $length / double($count)}]
    foreach leg $legs {
      lassign $leg from to size
      if {$along <= $size || $leg eq [lindex $legs end]} {
        set share [expr {$size > 0 ? min(1.0, $along / double($size)) : 1.0}]
        set point [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
          [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
        break
      }
      set along [expr {$along - $size}]
    }
    set net [usmac_trunk_buffer $net ${port_name}_trunk_$n {*}$point]
  }
  return $net
}

proc usmac_is_gate {iterm} {
  return [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
}

proc usmac_centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Register bisection
# Each split cuts a set of loads at the median across the wider side of their box and puts a buffer at the centroid of
# each half, so every tap below gets the same number of registers, within one, over a compact area. The tree builder
# then builds trees of one depth below every tap. A geometric H-tree over this floorplan gave taps of 210 to 1,092
# registers, whose trees were three to six levels deep.
set ::clock_tap_size 128

proc usmac_split_levels {count} {
  set levels 0
  while {$count > $::clock_tap_size << $levels} {
    incr levels
  }
  return $levels
}

proc usmac_bisect {net loads levels name} {
  if {$levels == 0} {
    return [list $net]
  }
  set points [lmap iterm $loads {list $iterm {*}[[$iterm getInst] getLocation]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set middle [expr {[llength $sorted] / 2}]
  set taps {}
  foreach side {0 1} half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    set members [lmap point $half {lindex $point 0}]
    set buffer [usmac_insert_before_loads $::clock_trunk_master ${name}_$side $net $members \
      {*}[usmac_clear_of_macros {*}[usmac_centroid $members]]]
    set output [[$buffer findITerm X] getNet]
    $output setSigType CLOCK
    if {$levels > 1} {
      lappend ::clock_trunk_nets $output
    } else {
      dict set ::clock_tap_parents $output [list $net {*}[$buffer getLocation]]
    }
    lappend taps {*}[usmac_bisect $output $members [expr {$levels - 1}] ${name}_$side]
  }
  return $taps
}

# Gated branches
# A gate output that drives both registers and further gates gets one buffer for the gates, so that the builder never
# balances gates against registers with a chain of delay buffers. The registers of a gate are bisected like the
# ungated ones: the builders' claim and flow registers sit up to 1,000 um north of their builder, and one builder
# tree over all of them had leaves 0.4 ns apart. A buffer beside the gate drives the bisection, because a gate
# (sg13g2_slgcp_1) driving the first split buffers itself came 0.95 to 1.28 ns after the net it hung on.
set clk_port_net [[[$block findBTerm clk] getNet] getName]
set ::clock_gated_loads {}
set ::clock_emptied_gates {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set registers {}
  set gates {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    if {[usmac_is_gate $iterm]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  if {![llength $registers]} continue
  $output setSigType CLOCK
  set name [string map {. _ \\ "" [ "" ] ""} [$inst getName]]
  if {[llength $gates]} {
    set buffer [usmac_insert_before_loads $::clock_trunk_master ${name}_gates $output $gates {*}[usmac_centroid $gates]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
  }
  set levels [usmac_split_levels [llength $registers]]
  if {!$levels || [[[$inst findITerm CLK] getNet] getName] ne $clk_port_net} {
    lappend tap_nets {*}[usmac_bisect $output $registers $levels $name]
    continue
  }

  # A gate whose registers fill more than one tap hands them to the clk bisection. Each tap then gets its own copy
  # of the gate for its share, so that no gated subtree crosses regions that other taps serve.
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [$block findNet $clk_port_net]
    dict set ::clock_gated_loads [$iterm getName] $inst
  }
  if {[llength $gates]} {
    $inst setLocation {*}[usmac_clear_of_macros {*}[usmac_centroid $gates]]
  } else {
    lappend ::clock_emptied_gates $inst
  }
}

# clk trunk from the port in the south to the core centre
set clk_net [[$block findBTerm clk] getNet]
set clk_gates {}
set clk_registers {}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[usmac_is_gate $iterm]} {
    lappend clk_gates $iterm
  } else {
    lappend clk_registers $iterm
  }
}
foreach iterm $clk_gates {
  $iterm disconnect
}

# The trunk ends at the core centre rather than at the register centroid, which lies above the link RAM and the flow
# table: the detour around them took two more trunk buffers and 0.29 ns.
set root [usmac_trunk clk [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}] 450000]
set ::clock_tap_parents {}
lappend tap_nets {*}[usmac_bisect $root $clk_registers [usmac_split_levels [llength $clk_registers]] clk_split]
set clk_tap_parents $::clock_tap_parents

# Gate copies at the taps
# A copy takes the gate's enable and test enable, hangs on the tap's parent net beside the tap buffer, and drives the
# gated registers of that tap. A tap left with no ungated register loses its buffer.
proc usmac_gate_copy {gate name} {
  set copy [odb::dbInst_create [ord::get_db_block] [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  return $copy
}

set gate_copies 0
set clk_taps_removed 0
set clk_tap_nets {}
dict for {tap parent} $clk_tap_parents {
  lassign $parent parent_net
  set groups {}
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal] || ![dict exists $::clock_gated_loads [$iterm getName]]} continue
    dict lappend groups [dict get $::clock_gated_loads [$iterm getName]] $iterm
  }
  dict for {gate members} $groups {
    set copy [usmac_gate_copy $gate "[$gate getName]_tap_$gate_copies"]
    set output [odb::dbNet_create $block "[$copy getName]_clk"]
    $output setSigType CLOCK
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    [$copy findITerm GCLK] connect $output
    [$copy findITerm CLK] connect $parent_net
    $copy setLocation {*}[usmac_clear_of_macros {*}[usmac_centroid $members]]
    $copy setPlacementStatus PLACED
    lappend tap_nets $output
    incr gate_copies
  }
  set loads [lmap iterm [$tap getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {![llength $loads]} {
    set buffer [[$tap getFirstOutput] getInst]
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $tap]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap
    incr clk_taps_removed
    continue
  }
  dict set clk_tap_nets $tap $parent
}
set clk_tap_parents $clk_tap_nets
foreach gate $::clock_emptied_gates {
  set clk_gates [lsearch -all -inline -not -exact $clk_gates [$gate findITerm CLK]]
  set output [[$gate findITerm GCLK] getNet]
  odb::dbInst_destroy $gate
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
puts "gate copies: $gate_copies at the clk taps for [dict size $::clock_gated_loads] registers, $clk_taps_removed taps removed"

# Clock gates of the macros and builders
# Each hangs on the net that feeds the clk tap nearest to it. flow/post_cts.tcl and flow/gate_balance.tcl then move it
# up its branch to the arrival it needs.
foreach iterm $clk_gates {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  dict for {tap parent} $clk_tap_parents {
    lassign $parent net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# cfg_clk trunk to the middle of its registers, bisected like clk
set cfg_registers {}
foreach iterm [[[$block findBTerm cfg_clk] getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend cfg_registers $iterm }
}
set cfg_root [usmac_trunk cfg_clk {*}[usmac_centroid $cfg_registers] 450000]
lappend tap_nets {*}[usmac_bisect $cfg_root $cfg_registers [usmac_split_levels [llength $cfg_registers]] cfg_clk_split]

puts "clock trunks: [llength $::clock_trunk_nets] nets, [llength $tap_nets] tap nets for the tree builder"

# The tree builder builds below the taps only, so the tap nets are added to the flags of config.mk here. The builder
# splits the list at spaces and looks up each name as written, escaped brackets included.
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [lmap net $tap_nets {$net getName}]]}"
