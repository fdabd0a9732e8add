# Port register skew mended by sizing leaf clock drivers
#
# Sign-off holds the clk registers on port paths within 0.5 ns of their mean at every corner (3% of the period, or
# 500 ps with macros). Eco-7 had 76 of 664 over at slow, the earliest u_builder3.spare_data[11] at 2.059 ns against
# a mean of 2.602 ns, after the tree stage had estimated every port register within 0.36 ns of the mean. The wire of
# the routed tree makes the difference, so the mending is done here, on the extracted layout: the leaf driver of an
# early port register steps down through the drive strengths of its own family, and that of a late one up, while
# every register clock pin on the net stays under the clock slew margin of flow/eco_electrical.tcl and no port
# register on it passes the mean by the target on the other side. Sizing keeps each net's extracted wire, so the
# arrivals read here hold once the driver is routed again; no clock net is split or added.

# usmac_next_master and margin_clock_slew come from flow/eco_electrical.tcl, which runs first.
set port_skew_target 0.42e-9

# clk register cells on paths from an input or to an output port, with their clock pins. The flow's constraints
# leave scan_en and test_mode free, and through them every register would count, so they are left out, as the
# functional mode's case analysis leaves them out at sign-off; the chains' scan_in and scan_out ports stay in.
proc usmac_port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {$name ni {scan_en test_mode}} { lappend inputs $port }
  }
  set outputs [all_outputs]
  set cells {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $cells [get_full_name $cell]]} continue
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    lappend pins $pin
  }
  return $pins
}

# Slow arrivals of the given clock pins, midway between early and late, and their mean
proc usmac_slow_arrivals {pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set arrival [dict get $times clk slow]
    dict set arrivals [get_full_name $pin] $arrival
    set sum [expr {$sum + $arrival}]
  }
  return [list $arrivals [expr {$sum / [llength $pins]}]]
}

# Whether every clock pin of a net stays under the slew margin, and no port register on it passes the target on the
# side away from the one being mended
proc usmac_leaf_fits {net arrivals mean side} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $::margin_clock_slew} {
      return 0
    }
    set name [get_full_name $pin]
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {($side eq "early" && $offset > $::port_skew_target) || ($side eq "late" && $offset < -$::port_skew_target)} {
      return 0
    }
  }
  return 1
}

set port_pins [usmac_port_register_pins]
lassign [usmac_slow_arrivals $port_pins] arrivals mean
set port_skew_before [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals {expr {abs($arrival - $mean)}}]]
set port_skew_sized {}
set port_skew_kept {}
for {set round 0} {$round < 6} {incr round} {
  # Leaf drivers of the port registers outside the target, with the side they lie on
  set drivers {}
  foreach pin $port_pins {
    set offset [expr {[dict get $arrivals [get_full_name $pin]] - $mean}]
    if {abs($offset) <= $port_skew_target} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} continue
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [expr {$offset < 0 ? "early" : "late"}]
  }
  if {![dict size $drivers]} break
  set changed 0
  dict for {cell_name side} $drivers {
    if {[dict exists $port_skew_kept $cell_name]} continue
    set inst [[ord::get_db_block] findInst $cell_name]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      dict set port_skew_kept $cell_name "[$master getName], not a buffer ($side)"
      continue
    }
    set next [usmac_next_master $master [expr {$side eq "early" ? -1 : 1}]]
    if {$next eq "NULL"} {
      dict set port_skew_kept $cell_name "[$master getName], no further size ($side)"
      continue
    }
    replace_cell $cell_name [$next getName]
    lassign [usmac_slow_arrivals $port_pins] trial_arrivals trial_mean
    set net [get_nets -of_objects [get_pins $cell_name/X]]
    if {[usmac_leaf_fits $net $trial_arrivals $trial_mean $side]} {
      dict set port_skew_sized $cell_name "[$master getName] to [$next getName] ($side)"
      set arrivals $trial_arrivals
      set mean $trial_mean
      incr changed
    } else {
      replace_cell $cell_name [$master getName]
      dict set port_skew_kept $cell_name "[$master getName], the next size breaks the slew margin or the target ($side)"
    }
  }
  if {!$changed} break
  lassign [usmac_slow_arrivals $port_pins] arrivals mean
}
set port_skew_after [tcl::mathfunc::max {*}[lmap {name arrival} $arrivals {expr {abs($arrival - $mean)}}]]
puts [format "port skew: %d port registers, mean %.3f ns, worst offset %.3f ns before and %.3f ns after; %d drivers\
  sized, %d kept" [llength $port_pins] [expr {$mean * 1e9}] [expr {$port_skew_before * 1e9}] \
  [expr {$port_skew_after * 1e9}] [dict size $port_skew_sized] [dict size $port_skew_kept]]
dict for {name change} $port_skew_sized { puts "  sized $name $change" }
dict for {name reason} $port_skew_kept { puts "  kept $name on $reason" }
