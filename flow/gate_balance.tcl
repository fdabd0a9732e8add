# Gated branch balance after the tree

# The tree builder builds below each gate apart from the rest, so a gated branch lands a gate delay and a tree of its
# own away from the register mean. Each round takes the branches largest first. A late branch moves its gate up its own
# branch to the net that brings its registers' mean nearest the mean of all registers, and an early one gets a delay
# cell at the gate's clock input, until every branch lies within 0.1 ns. A branch that shares registers with one
# already changed in the round waits for the next round.

# Register clock pins below a clock gate, through buffers, inverters and further gates
proc usmac_branch_registers {driver register_pins} {
  set found {}
  set nets [list [[$driver findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      # The database and the timer escape brackets differently, so names are compared without the escapes.
      set name [string map {"\\" ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[dict exists $register_pins $name]} {
        lappend found $name
        continue
      }
      foreach output_name {X Y GCLK} {
        set next [$inst findITerm $output_name]
        if {$next ne "NULL" && [$next getNet] ne "NULL" && [$next getNet] ne $net} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Slow arrival at the output of a net's driver, or nothing for a port
proc usmac_net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return ""
  }
  return [dict get $times clk slow]
}

proc usmac_balance_branches {} {
  set block [ord::get_db_block]
  set inserted 0
  set moved 0
  for {set round 0} {$round < 8} {incr round} {
    lassign [::clock_arrival::measure clk] name register_pins means
    set arrivals {}
    dict for {pin corners} $register_pins {
      dict set arrivals [string map {"\\" ""} [sta::get_full_name $pin]] [dict get $corners slow]
    }
    set mean [dict get $means slow]

    # Clock gates with their registers and their mean, the largest branch first
    set branches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set names [usmac_branch_registers $inst $arrivals]
      if {[llength $names] < 8} continue
      set sum 0.0
      foreach pin $names {
        set sum [expr {$sum + [dict get $arrivals $pin]}]
      }
      lappend branches [list $inst $names [expr {$sum / [llength $names]}]]
    }
    set branches [lsort -integer -decreasing -index 1 [lmap branch $branches {
      lassign $branch inst names branch_mean
      list $inst [llength $names] $branch_mean $names
    }]]

    set changed {}
    foreach branch $branches {
      lassign $branch driver count branch_mean names
      set gap [expr {$mean - $branch_mean}]
      if {abs($gap) < 0.1e-9} continue
      set overlap 0
      foreach pin $names {
        if {[dict exists $changed $pin]} { set overlap 1; break }
      }
      if {$overlap} continue

      set input [$driver findITerm CLK]
      if {$gap > 0} {
        set master [expr {$gap > 0.45e-9 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_8"}]
        usmac_insert_before_loads $master branch_balance_$inserted [$input getNet] [list $input] {*}[$driver getLocation]
        incr inserted
      } else {
        # Up the branch through the tree's buffers
        set start [usmac_net_arrival [$input getNet]]
        if {$start eq ""} continue
        set best [$input getNet]
        set best_error [expr {abs($gap)}]
        set net [$input getNet]
        while {[set buffer [$net getFirstOutput]] ne "NULL"} {
          set buffer_input [[$buffer getInst] findITerm A]
          if {$buffer_input eq "NULL" || [$buffer_input getNet] eq "NULL"} break
          set net [$buffer_input getNet]
          set arrival [usmac_net_arrival $net]
          if {$arrival eq ""} break
          set error [expr {abs($mean - ($branch_mean + $arrival - $start))}]
          if {$error < $best_error} {
            set best $net
            set best_error $error
          }
        }
        if {$best eq [$input getNet]} continue
        $input disconnect
        $input connect $best
        incr moved
      }
      foreach pin $names { dict set changed $pin 1 }
    }
    estimate_parasitics -placement
    puts "branch balance round $round: $inserted delay cells and $moved moves so far"
    if {![dict size $changed]} break
  }
  return [list $inserted $moved]
}
