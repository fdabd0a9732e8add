# usmac hand-off views, one step and one corner a session

set start [clock seconds]
set step $::env(HANDOFF_STEP)
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
set output $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
set database $::env(HANDOFF_DB)

# One line for the manifest, next to the step's log
proc write_source {view text} {
  set file [open [file join $::work [file tail $view].source] w]
  puts $file $text
  close $file
}

# Database
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Corners
# The SRAM fast view is characterised at -55 C and the cells at -40 C, so the fast corner pairs the two, as in the
# flow. OpenRCX has only nominal rules for the kit, so max and min RC scale their capacitance by 1.12 and 0.88, the
# scale with which sign-off extracts its slow and fast corners.
set corners {
  slow {cells slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12 rc max}
  typ  {cells typ_1p20V_25C   sram typ_1p20V_25C   capacitance 1.0  rc nominal}
  fast {cells fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88 rc min}
}

switch $step {
  abstract {
    write_abstract_lef -bloat_occupied_layers $output
    write_source $output "write_abstract_lef -bloat_occupied_layers on $database"

    # Fill and decap cells are CORE SPACER and taps CORE WELLTAP. IHP has no taps, so only spacers are dropped.
    # Antenna cells stay, since they are real devices in LVS.
    set netlist $::env(HANDOFF_NETLIST)
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend physical [$master getName]
      }
    }
    set physical [lsort -unique $physical]
    write_verilog -remove_cells $physical $netlist
    if {[llength $physical]} {
      write_source $netlist "write_verilog on $database without [join $physical {, }]"
    } else {
      write_source $netlist "write_verilog on $database, which holds no fill or tap cells"
    }
  }

  spef {
    if {!$routed} {
      puts "HANDOFF ERROR: $database has no routed signal net, so there are no parasitics to extract.\
            SPEF is written from the routed database only."
      exit 1
    }
    set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    set scale [dict get $corners $corner capacitance]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $output
    write_source $output "extract_parasitics on $database with $rules,\
      capacitance times $scale ([dict get $corners $corner rc] RC)"
  }

  model {
    set cells [dict get $corners $corner cells]
    set sram [dict get $corners $corner sram]
    read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
      }
    }
    foreach macro [lsort -unique $macros] {
      read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram.lib
    }

    # The budgets in the SDC follow the built tree, so the tree must be known before it is read.
    set spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built $routed
    read_sdc $::env(HANDOFF_SDC)
    if {$routed} {
      if {$spef eq ""} {
        puts "HANDOFF ERROR: $database is routed, so its timing model needs the extracted parasitics."
        exit 1
      }
      set_propagated_clock [all_clocks]
      read_spef $spef
      set parasitics "parasitics [file tail $spef]"
    } else {
      if {$spef ne ""} {
        puts "HANDOFF ERROR: $spef was given for $database, which is not routed."
        exit 1
      }
      # A placed database is modelled only to try the step. Such a view is never handed off.
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
      set parasitics "placement estimates and ideal clocks (not routed)"
    }
    write_timing_model -library_name usmac_$cells -cell_name usmac $output
    write_source $output "write_timing_model on $database, $cells cells and $sram SRAM views,\
      func constraints without set_driving_cell, $parasitics"
  }

  default {
    puts "HANDOFF ERROR: unknown step $step"
    exit 1
  }
}

puts "HANDOFF $step $corner done in [expr {[clock seconds] - $start}] s"
