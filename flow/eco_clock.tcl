# Clock tree repairs on the routed database
#
# Route-7's tree, read at typical on its own extraction before this stage was written (signoff-5 and a query of the
# base layout): 74 root buffers that the tree builder put below tree 5's taps drive 16 loads against the cell
# library's fanout limit of 8, and 158 register and clock gate clock pins take over 150 ps of slew. Those pins hang on
# 25 leaf nets whose sg13g2_buf_16 sits 350 to 620 um from its registers, and on trunk nets that macro clock gates
# hang on, up to 1,550 um from the trunk buffer. Both are mended here, before the ECO's timing repair, which then
# repairs the setup and hold that the new clock arrivals give.

source flow/netlist_edit.tcl

# A clock net whose loads lie further than this from their driver gets a local buffer for each group of them (um)
set ::eco_clock_reach 200
# Largest half perimeter of the box of one group's loads (um)
set ::eco_clock_group_extent 100
set ::eco_clock_local_master sg13g2_buf_8
set ::eco_clock_fanout 8

proc usmac_eco_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads cut at the median across the wider side of their box until each group has at most max_count loads and a
# half perimeter of at most max_extent (database units)
proc usmac_eco_groups {iterms max_count max_extent} {
  set points [lmap iterm $iterms {list $iterm {*}[usmac_eco_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $max_count && $width + $height <= $max_extent)} {
    return [list $iterms]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  set groups {}
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lappend groups {*}[usmac_eco_groups [lmap point $half {lindex $point 0}] $max_count $max_extent]
  }
  return $groups
}

proc usmac_eco_group_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [usmac_eco_point $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc usmac_eco_is_clock_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name] ||
    [string match *lgcp* $name]}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]

# Fanout
# A clock buffer over the fanout limit keeps one group of its loads, and each other group gets a copy of the buffer
# beside it on the same input net. The loads' wires stay as they were, so their arrivals move only by the lighter load.
set split_count 0
set split_buffers 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $::eco_clock_fanout} continue
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set groups [usmac_eco_groups $loads $::eco_clock_fanout [expr {1 << 40}]]
  foreach group [lrange $groups 1 end] {
    usmac_insert_before_loads [[$inst getMaster] getName] eco_clock_split_$split_buffers $input $group $x $y
    incr split_buffers
  }
  incr split_count
}
puts "ECO clock: $split_count clock buffers over a fanout of $::eco_clock_fanout, $split_buffers copies added"

# Reach
# Register and clock gate clock pins further than the reach from their driver are grouped, and each group gets a
# local buffer at its centre on the same net. Macro clock pins are left as the tree and the early branch placed them.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]
set reach [expr {$::eco_clock_reach * $dbu}]
set extent [expr {$::eco_clock_group_extent * $dbu}]
set local_nets 0
set local_buffers 0
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![usmac_eco_is_clock_cell [$driver getInst]]} continue
  lassign [usmac_eco_point $driver] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || ([usmac_eco_is_clock_cell $inst] && ![string match *lgcp* [[$inst getMaster] getName]])} {
      continue
    }
    lassign [usmac_eco_point $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} {
      lappend far $iterm
    }
  }
  if {![llength $far]} continue
  foreach group [usmac_eco_groups $far $::eco_clock_fanout $extent] {
    usmac_insert_before_loads $::eco_clock_local_master eco_clock_local_$local_buffers $net $group \
      {*}[usmac_eco_group_centre $group]
    incr local_buffers
  }
  incr local_nets
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > $::eco_clock_fanout} {
    puts "ECO clock: [$net getName] drives [llength $loads] loads after its local buffers"
  }
}
puts "ECO clock: $local_nets clock nets with loads over $::eco_clock_reach um away, $local_buffers local buffers added"
