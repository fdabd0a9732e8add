# Clock arrivals at the registers and macros of usmac against the clock targets, slow corner

proc stop {message} {
  puts $message
  puts "CLOCKS FAIL"
  exit 1
}

# Inputs
foreach name {CLOCK_DB FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set database $::env(CLOCK_DB)
set sdc constraints/usmac_func.sdc
if {[info exists ::env(CLOCK_SDC)] && $::env(CLOCK_SDC) ne ""} {
  set sdc $::env(CLOCK_SDC)
}
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
  set spef $::env(CLOCK_SPEF)
}

# Slow views only
# With two corners in one session OpenSTA mixes their clock latencies, so the fast views are never read here.
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach kind {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${kind}_slow_1p08V_125C.lib
}
foreach file [list $database $sdc {*}$libraries] {
  if {![file exists $file]} {
    stop "missing $file"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database
set block [ord::get_db_block]

# Constraints as after the tree
# The flow's SDC puts a planned latency on the early macros until it sees the tree flag, and the real arrivals are
# what we measure here.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

if {$spef ne ""} {
  if {![file exists $spef]} {
    stop "missing $spef"
  }
  read_spef $spef
  set parasitics "read from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF given"
}

puts "database     $database"
puts "constraints  $sdc"
puts "parasitics   $parasitics"
puts "corner       slow_1p08V_125C only"
puts "arrivals     ns from the clock port edge, midway between the early and late derated times"
puts ""

set failures 0
proc judge {passed text} {
  if {$passed} {
    puts "PASS  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

proc arrival {pin edge} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    return ""
  }
  return [expr {($late + $early) / 2.0 - $edge}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Register clock pins
set clocks {clk cfg_clk}
set register_pins {}
set register_cells {}
set register_names {}
foreach name $clocks {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    stop "clock $name is not defined by $sdc"
  }
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock $name] {
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lappend pins $pin
    dict set register_cells [get_full_name $cell] $name
    dict set register_names [$inst getName] 1
  }
  if {![llength $pins]} {
    stop "no register is clocked by $name"
  }
  dict set register_pins $name $pins
}

# Tree from each clock port
# Every register must have at least one tree cell between it and its port. Clock gates are not counted, since they
# sit in front of the registers before the tree is built too.
proc tree_depths {port_name} {
  set depths {}
  set cells 0
  set queue [list [list [[[ord::get_db_block] findBTerm $port_name] getNet] 0]]
  set seen {}
  for {set index 0} {$index < [llength $queue]} {incr index} {
    lassign [lindex $queue $index] net depth
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      dict set depths $iterm $depth
      set inst [$iterm getInst]
      if {[dict exists $::register_names [$inst getName]] || [[$inst getMaster] isBlock]} continue
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {![llength $outputs]} continue
      set step [expr {[string match *lgcp* [[$inst getMaster] getName]] ? 0 : 1}]
      incr cells $step
      foreach output $outputs {
        lappend queue [list $output [expr {$depth + $step}]]
      }
    }
  }
  return [list $cells $depths]
}

set tree_built 1
foreach name $clocks {
  set ports [get_property [get_clocks $name] sources]
  if {[llength $ports] != 1} {
    stop "clock $name has [llength $ports] sources, one port expected"
  }
  lassign [tree_depths [get_full_name [lindex $ports 0]]] cells depths
  set levels {}
  set missing 0
  foreach pin [dict get $register_pins $name] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[dict exists $depths $iterm]} {
      lappend levels [dict get $depths $iterm]
    } else {
      incr missing
    }
  }
  set flat [llength [lsearch -all -exact $levels 0]]
  set total [llength [dict get $register_pins $name]]
  if {$missing || $flat} {
    set tree_built 0
  }
  set text [format "%-8s tree of %d cells" $name $cells]
  if {!$flat && [llength $levels]} {
    append text [format ", %d to %d of them ahead of each register" [tcl::mathfunc::min {*}$levels] \
      [tcl::mathfunc::max {*}$levels]]
  }
  if {$flat} {
    append text ", $flat of $total registers with none: the clock is not propagated through a built tree"
  }
  if {$missing} {
    append text ", $missing of $total registers not reached from the port"
  }
  judge [expr {!$missing && !$flat}] $text
}
if {!$tree_built} {
  stop "arrivals are not measured before the clock tree is built"
}

# Arrivals at the registers
set skew_limit 0.6
set insertion_limit 3.0
set register_arrival {}
set summary {}
puts ""
puts [format "%-8s %9s %8s %9s %8s %8s %10s" clock registers mean earliest latest skew insertion]
foreach name $clocks {
  set edge [sta::time_sta_ui [lindex [[sta::find_clock $name] waveform] 0]]
  set times {}
  set unclocked 0
  foreach pin [dict get $register_pins $name] {
    set time [arrival $pin $edge]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    lappend times $time
    dict set register_arrival [get_full_name [get_cells -of_objects $pin]] $time
  }
  if {$unclocked} {
    stop "$unclocked registers of $name have no clock arrival"
  }
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  dict set summary $name [list [mean $times] $earliest $latest]
  puts [format "%-8s %9d %8.3f %9.3f %8.3f %8.3f %10.3f" $name [llength $times] [mean $times] $earliest $latest \
    [expr {$latest - $earliest}] $latest]
}
puts ""
foreach name $clocks {
  lassign [lrange [dict get $summary $name] 1 2] earliest latest
  judge [expr {$latest - $earliest <= $skew_limit}] \
    [format "%-8s skew %.3f ns, limit %.3f ns" $name [expr {$latest - $earliest}] $skew_limit]
  judge [expr {$latest <= $insertion_limit}] \
    [format "%-8s insertion %.3f ns, limit %.3f ns" $name $latest $insertion_limit]
}

# Macro clock pins
# "About 0.8 ns" ahead comes with no tolerance in the specification, so we accept 0.6 to 1.0 ns, a quarter either way.
set early_window {-1.0 -0.6}
set macro_plan {
  u_xbar.u_bank0.u_macro                  early
  u_xbar.u_bank1.u_macro                  early
  u_xbar.u_bank2.u_macro                  early
  u_xbar.u_bank3.u_macro                  early
  u_xbar.u_bank4.u_macro                  early
  u_xbar.u_bank5.u_macro                  early
  u_xbar.u_bank6.u_macro                  early
  u_xbar.u_bank7.u_macro                  early
  u_link_mgr.u_link_ram.u_macro           early
  u_flow_mgr.u_flow_table.u_macro         early
  u_grant_intake.u_grant_table0.u_macro   register
  u_grant_intake.u_grant_table1.u_macro   register
  u_grant_intake.u_grant_table2.u_macro   register
  u_grant_intake.u_grant_table3.u_macro   register
}
# A grant table is one more sink of the register tree, so it must lie within half the skew limit of the register mean.
set register_window [list [expr {-$skew_limit / 2}] [expr {$skew_limit / 2}]]
set clk_mean [lindex [dict get $summary clk] 0]

foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock] && ![dict exists $macro_plan [$macro getName]]} {
    judge 0 "[$macro getName] is a macro that the clock plan does not list"
  }
}
puts ""
puts [format "%-44s %-14s %8s %8s %17s" "macro clock pin" plan arrival offset "offset window"]
set macro_lines {}
dict for {macro_name plan} $macro_plan {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    lappend macro_lines [list 0 "$macro_name is missing"]
    continue
  }
  set window [expr {$plan eq "early" ? $early_window : $register_window}]
  set label [expr {$plan eq "early" ? "early branch" : "register tree"}]
  set clock_pins 0
  foreach iterm [$macro getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {A_CLK B_CLK}} continue
    incr clock_pins
    set pin [get_pins $macro_name/$pin_name]
    set clocked [lmap clock [get_property $pin clocks] {get_name $clock}]
    set time [arrival $pin 0.0]
    if {"clk" ni $clocked || $time eq ""} {
      puts [format "%-44s %-14s %8s" $macro_name/$pin_name $label "none"]
      lappend macro_lines [list 0 "$macro_name/$pin_name has no arrival of clk"]
      continue
    }
    set offset [expr {$time - $clk_mean}]
    lassign $window low high
    puts [format "%-44s %-14s %8.3f %+8.3f %+8.3f to %+.3f" $macro_name/$pin_name $label $time $offset $low $high]
    lappend macro_lines [list [expr {$offset >= $low && $offset <= $high}] \
      [format "%-44s offset %+.3f ns, %s window %+.3f to %+.3f ns" $macro_name/$pin_name $offset $label $low $high]]
  }
  if {!$clock_pins} {
    lappend macro_lines [list 0 "$macro_name has no clock pin"]
  }
}
puts ""
foreach line $macro_lines {
  judge {*}$line
}

# Registers that cross between cfg_clk and clk
# Balance has no figure in the specification, so we allow 0.1 ns between the two means, below the 0.12 to 0.2 ns
# clock-to-output of a scan flop at the fast corner.
set balance_limit 0.1
set crossing {}
set met {}
foreach pin [dict get $register_pins cfg_clk] {
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {$input ne $pin} {
      lappend inputs $input
    }
  }
  set others {}
  if {[llength $outputs]} {
    lappend others {*}[get_fanout -from $outputs -endpoints_only -flat]
  }
  if {[llength $inputs]} {
    lappend others {*}[get_fanin -to $inputs -startpoints_only -flat]
  }
  foreach other $others {
    if {[get_property $other is_port]} continue
    set other_name [get_full_name [get_cells -of_objects $other]]
    if {[dict exists $register_cells $other_name] && [dict get $register_cells $other_name] eq "clk"} {
      dict set crossing $cell_name 1
      dict set met $other_name 1
    }
  }
}
if {![dict size $crossing]} {
  stop "no cfg_clk register has a path to or from a clk register"
}
set crossing_mean [mean [lmap name [dict keys $crossing] {dict get $register_arrival $name}]]
set met_mean [mean [lmap name [dict keys $met] {dict get $register_arrival $name}]]
puts ""
puts [format "crossing registers  cfg_clk %d with mean %.3f ns, clk %d with mean %.3f ns" [dict size $crossing] \
  $crossing_mean [dict size $met] $met_mean]
judge [expr {abs($crossing_mean - $met_mean) <= $balance_limit}] \
  [format "cfg_clk against clk at the crossing registers %+.3f ns, limit %.3f ns" [expr {$crossing_mean - $met_mean}] \
    $balance_limit]

puts ""
if {$failures} {
  puts "$failures targets missed"
  puts "CLOCKS FAIL"
  exit 1
}
puts "CLOCKS PASS"
