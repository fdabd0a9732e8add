# Macro clock buffers, branch balance and timing repair after the clock tree

# Port budgets count from the mean register arrival, which exists only now, so the constraints are read again
# before repair. ORFS has unset SDC_FILE by this step. The re-read also drops the early macros' placement latency.
source flow/netlist_edit.tcl
set ::clock_tree_built 1
read_sdc $::env(USMAC_FLOW_SDC)
estimate_parasitics -placement

# Far register loads and fanout of the builder's nets
source flow/clock_local.tcl
set clock_local [usmac_clock_local_buffers 200 100 sg13g2_buf_8]
set clock_fanout_copies [usmac_clock_fanout_split]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, at the slow corner
proc usmac_arrival {pin_name} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise 1]
  return [dict get $times clk slow]
}

proc usmac_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Insert a cell between a clock port and every load of its net, at the given location
proc usmac_insert_at_root {port_name master_name name x y} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  return [usmac_insert_before_loads $master_name $name $net [$net getITerms] $x $y]
}

# Macro clock buffers
# A macro clock pin has a slew limit of 0.6 ns at slow, and a clock gate placed by the logic it serves reaches it over
# up to 700 um (1.68 ns on the routed layout without a buffer). A clock buffer just past the halo on the pin side now
# drives each macro's clock pins, ahead of the branch moves below, so that they count its delay.
source flow/plan.tcl
set block [ord::get_db_block]
set gap [expr {round(([dict get [usmac_floorplan_plan] halo] + 1.0) * [$block getDbUnitsPerMicron])}]
set buffer_height [[[ord::get_db] findMaster sg13g2_buf_8] getHeight]
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    error "[usmac_pin_name $iterm] is not driven by its clock gate"
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  set buffer [usmac_insert_before_loads sg13g2_buf_8 macro_clock_buffer_$macro_buffers $net $loads \
    {*}[usmac_pin_side_location $iterm $buffer_height $gap]]
  [[$buffer findITerm X] getNet] setSigType CLOCK
  incr macro_buffers
}
estimate_parasitics -placement

# Gated register branches, balanced to the clk register mean
source flow/gate_balance.tcl
set gate_balance_cells [usmac_balance_branches]

# Macro clock gates
# The banks, link RAM and flow table read in over 6 ns, so their gates hang where the macro clock lands 0.8 ns before
# the mean register arrival. The grant tables stay on the register tree and land on the mean. Each gate may take any
# net of its own branch up to the port, or a tree net within 300 um of it, and takes the one whose arrival plus the
# gate's own delay (buffer and wire to the pin included) comes closest to its target.
set early_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm A_CLK]
  set gate [[[$iterm getNet] getFirstOutput] getInst]
  while {[$gate findITerm GCLK] eq "NULL" && [$gate findITerm A] ne "NULL"} {
    set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
  }
  if {[$gate findITerm GCLK] eq "NULL"} {
    error "[$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set offset [expr {[[$inst getMaster] getName] in $early_masters ? -0.8e-9 : 0.0}]
  dict set gates [$gate getName] [list [usmac_pin_name $iterm] $offset]
}
if {[dict size $gates] != 14} {
  error "found [dict size $gates] macro clock gates instead of 14"
}

# Tree nets of clk that no gate switches, since a macro gate behind another gate would take on its enable
proc usmac_ungated {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {$net eq [[[ord::get_db_block] findBTerm clk] getNet]}]
}

set reach [expr {300 * [$block getDbUnitsPerMicron]}]
set tree_outputs {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  if {[usmac_ungated [$output getNet]]} {
    lappend tree_outputs [list $output {*}[$inst getLocation]]
  }
}

# Two passes, since the gates hung on a trunk net load it and move the register mean after their targets are set.
for {set pass 0} {$pass < 2} {incr pass} {
  set mean [dict get [lindex [::clock_arrival::measure clk] 2] slow]
  set moves {}
  dict for {gate_name plan} $gates {
    lassign $plan macro_pin offset
    set target [expr {$mean + $offset}]
    set gate [$block findInst $gate_name]
    set clock_input [$gate findITerm CLK]
    set start [usmac_arrival $macro_pin]
    set gate_delay [expr {$start - [usmac_arrival [usmac_pin_name $clock_input]]}]

    # Candidate nets: the branch up to the port, and tree nets nearby
    set candidates {}
    set net [$clock_input getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      dict set candidates $net $driver
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
    lassign [$gate getLocation] x y
    foreach tree_output $tree_outputs {
      lassign $tree_output output bx by
      if {abs($bx - $x) + abs($by - $y) <= $reach} {
        dict set candidates [$output getNet] $output
      }
    }

    set best [$clock_input getNet]
    set best_error [expr {abs($start - $target)}]
    dict for {net driver} $candidates {
      # The cell library's fanout limit of 8 binds here, and route-6's clk_trunk_2 took a ninth load this way
      if {$net ne [$clock_input getNet] && [llength [$net getITerms]] > 8} continue
      if {[catch {usmac_arrival [usmac_pin_name $driver]} arrival]} continue
      set error [expr {abs($arrival + $gate_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne [$clock_input getNet]} {
      $clock_input disconnect
      $clock_input connect $best
    }
    estimate_parasitics -placement
    lappend moves [list $gate_name [$best getName] $start [usmac_arrival $macro_pin] $target]
  }
}

# Register clock balance
# cfg_clk has its own trunk from its port, so its registers are clocked ahead of the clk registers that they meet, and
# every crossing would need hold buffers. Delay is added at the cfg_clk port until the crossing registers of the two
# clocks agree within 0.06 ns.
lassign [::clock_arrival::measure clk] name register_pins means
set clk_cells {}
dict for {pin corners} $register_pins {
  dict set clk_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set crossing {}
set met {}
foreach pin [all_registers -clock_pins -rise_clock cfg_clk] {
  set cell [get_cells -of_objects $pin]
  set others [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {$input ne $pin} {
      lappend others {*}[get_fanin -to $input -startpoints_only -flat]
    }
  }
  foreach other $others {
    if {[get_property $other is_port]} continue
    set other_name [get_full_name [get_cells -of_objects $other]]
    if {[dict exists $clk_cells $other_name]} {
      dict set crossing [get_full_name $cell] 1
      dict set met $other_name 1
    }
  }
}
if {![dict size $crossing]} {
  error "no cfg_clk register has a path to or from a clk register"
}

# Mean slow arrival of the named registers of a clock
proc usmac_register_mean {clock cells} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sum 0.0
  set count 0
  dict for {pin corners} $pins {
    if {[dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Each balance cell starts as the longest delay cell and steps down to shorter ones while it puts cfg_clk more than
# 0.06 ns behind. A single sg13g2_dlygate4sd3_1 for a gap of 0.48 ns left cfg_clk 0.15 ns late.
set cfg_unbalanced [usmac_register_mean cfg_clk $crossing]
set first_load [[[lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0] getInst] getLocation]
set met_mean [usmac_register_mean clk $met]
set balance_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_16 sg13g2_buf_4}
set balance_cells {}
while {1} {
  set crossing_mean [usmac_register_mean cfg_clk $crossing]
  set gap [expr {$met_mean - $crossing_mean}]
  if {$gap < 0.06e-9} break
  if {[llength $balance_cells] >= 24} {
    error "cfg_clk still [format %.3f [expr {$gap * 1e9}]] ns ahead of clk after 24 balance cells"
  }
  set cell [usmac_insert_at_root cfg_clk [lindex $balance_masters 0] cfg_clk_balance_[llength $balance_cells] \
    {*}$first_load]
  lappend balance_cells $cell
  estimate_parasitics -placement
  foreach master [lrange $balance_masters 1 end] {
    if {$met_mean - [usmac_register_mean cfg_clk $crossing] > -0.06e-9} break
    $cell swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
  }
  if {$met_mean - [usmac_register_mean cfg_clk $crossing] <= -0.06e-9} break
}
set crossing_mean [usmac_register_mean cfg_clk $crossing]

# Clock arrivals at the slow corner
lassign [::clock_arrival::measure clk] name register_pins means
set latencies {}
dict for {pin corners} $register_pins {
  lappend latencies [dict get $corners slow]
}
set report [open $::env(REPORTS_DIR)/4_clock_arrivals.txt w]
puts $report [format "registers on clk  %d, mean %.3f ns, earliest %.3f ns, latest %.3f ns, skew %.3f ns" \
  [llength $latencies] [expr {[dict get $means slow] * 1e9}] [expr {[tcl::mathfunc::min {*}$latencies] * 1e9}] \
  [expr {[tcl::mathfunc::max {*}$latencies] * 1e9}] \
  [expr {([tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]) * 1e9}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    set arrival [usmac_arrival [usmac_pin_name $iterm]]
    puts $report [format "%-50s %.3f ns, %+.3f ns from the mean" [usmac_pin_name $iterm] [expr {$arrival * 1e9}] \
      [expr {($arrival - [dict get $means slow]) * 1e9}]]
  }
}
puts $report [format "crossing registers on cfg_clk %d, mean %.3f ns, before the balance cells %.3f ns, %d balance cells" \
  [dict size $crossing] [expr {$crossing_mean * 1e9}] [expr {$cfg_unbalanced * 1e9}] [llength $balance_cells]]
puts $report [format "clk registers that they meet %d, mean %.3f ns" [dict size $met] [expr {$met_mean * 1e9}]]
puts $report "far register loads: [lindex $clock_local 1] local buffers on [lindex $clock_local 0] nets"
puts $report "fanout: $clock_fanout_copies buffer copies"
puts $report "gated branches: [lindex $gate_balance_cells 0] delay cells, [lindex $gate_balance_cells 1] gate moves"
foreach move $moves {
  lassign $move gate_name net_name start arrival target
  puts $report [format "  %s on %s, macro arrival %.3f ns for a target of %.3f ns, before the move %.3f ns" \
    $gate_name $net_name [expr {$arrival * 1e9}] [expr {$target * 1e9}] [expr {$start * 1e9}]]
}
close $report

# Setup repair by sizing, pin swaps, cloning and load splits
# Its buffering moves strung builder 0's release compare through a chain of over 18 rebuffer cells (route gate
# -1.124 ns on 74c3be6), which no later stage can take out (runs/route_8.rst), where the same repair without them
# (cts-9) had cost 0.044 ns at the gate.
repair_timing_helper -skip_buffering

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

