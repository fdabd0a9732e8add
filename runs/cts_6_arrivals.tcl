# Clock arrival and slew at every register and macro clock pin at slow, with each pin's clock path back to its port
# (runs/cts_6.rst). Run from the repository's top folder:
#   ARR_DB=<odb> ARR_OUT=<tsv> [ARR_SPEF=<spef> | ARR_CLOCK_LAYERS="Metal2 Metal3" | ARR_CLOCK_RC="<ohm/um> <fF/um>"]
#   PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 openroad -no_splash -exit -threads 4 runs/cts_6_arrivals.tcl
# With ARR_SPEF the parasitics are read from it; otherwise they are estimated from placement with the flow's layer
# values and the clock wire values given. Arrivals and slews are the late rise values, in ns.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach kind {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${kind}_slow_1p08V_125C.lib
}
read_db $::env(ARR_DB)
set ::clock_tree_built 1
read_sdc constraints/usmac_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(ARR_SPEF)]} {
  read_spef $::env(ARR_SPEF)
} else {
  # flow/layer_rc.tcl's values in a session of one corner: its slow values stand, its fast ones are left out
  rename set_layer_rc usmac_set_layer_rc
  proc set_layer_rc {args} {
    set at [lsearch -exact $args -corner]
    if {$at >= 0} {
      if {[lindex $args $at+1] ne "slow"} return
      set args [lreplace $args $at $at+1]
    }
    usmac_set_layer_rc {*}$args
  }
  source flow/layer_rc.tcl
  rename set_layer_rc {}
  rename usmac_set_layer_rc set_layer_rc
  if {[info exists ::env(ARR_CLOCK_RC)]} {
    lassign $::env(ARR_CLOCK_RC) ohms femtofarads
    set_wire_rc -clock -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$femtofarads * 1e-3}]
  } else {
    set_wire_rc -clock -layers $::env(ARR_CLOCK_LAYERS)
  }
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set out [open $::env(ARR_OUT) w]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  set chain {}
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set cell [$driver getInst]
    lassign [$cell getLocation] x y
    lappend chain "[$cell getName]@[expr {$x / 1000}],[expr {$y / 1000}]"
    set next "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s\t%d,%d\t%.4f\t%.4f\t%s" $name [expr {$x / 1000}] [expr {$y / 1000}] \
    [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
    [join $chain { < }]]
}
close $out
