# Far loads and fanout of the tree builder's nets, mended in the tree stage before the branch balance
#
# On route-7 and eco-4 (tree 5), 158 register clock pins took over 150 ps of slew at typical, up to 564 ps. They hang
# on about 25 leaf nets of the builder whose sg13g2_buf_16 lies 350 to 620 um from its registers: the registers of
# some clock gates are scattered over 750 by 900 um, and a cluster of eight of them still spans hundreds of um.
# Eco-3 gave those loads local buffers on the routed layout, and the incremental route that followed lengthened the
# clock nets it touched (runs/eco_3.rst). Here the loads get them before routing, and the branch balance that follows
# counts their delay.

source flow/netlist_edit.tcl
source flow/pin_groups.tcl

proc usmac_clock_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A register clock pin further than reach_um from its driver's output is grouped with others of the same net, at
# most eight loads over at most extent_um of half perimeter, and each group gets a local buffer at its centre.
# Clock gates and macro pins stay where the tree and the branch moves put them.
proc usmac_clock_local_buffers {reach_um extent_um master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set extent [expr {round($extent_um * $dbu)}]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lassign [usmac_pin_point $driver] dx dy
    set far {}
    foreach iterm [usmac_clock_loads $net] {
      set load_master [[$iterm getInst] getMaster]
      set load_name [$load_master getName]
      if {[$load_master isBlock] || [string match sg13g2_buf_* $load_name] ||
          [string match sg13g2_dlygate* $load_name] || [string match *lgcp* $load_name]} continue
      lassign [usmac_pin_point $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    foreach group [usmac_pin_groups $far 8 $extent] {
      set buffer [usmac_insert_before_loads $master clock_local_$buffers $net $group {*}[usmac_pin_centre $group]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr buffers
    }
    incr nets
  }
  return [list $nets $buffers]
}

# A clock buffer driving more than eight loads keeps one group of eight, and each other group gets a copy of the
# buffer beside it on the same input net. A copy can take its input net over eight in turn, so the pass repeats.
proc usmac_clock_fanout_split {} {
  set block [ord::get_db_block]
  set copies 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set over 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set loads [usmac_clock_loads $net]
      if {[llength $loads] <= 8} continue
      incr over
      set input [[$inst findITerm A] getNet]
      lassign [$inst getLocation] x y
      foreach group [lrange [usmac_pin_groups $loads 8 [expr {1 << 40}]] 1 end] {
        set copy [usmac_insert_before_loads [[$inst getMaster] getName] clock_fanout_$copies $input $group $x $y]
        [[$copy findITerm X] getNet] setSigType CLOCK
        incr copies
      }
    }
    if {!$over} {
      return $copies
    }
  }
  error "clock buffers still over a fanout of 8 after four passes"
}
