# Clock arrivals of the clk registers on port paths against the mean of all clk registers, slow corner, with the
# tree cells that feed the earliest and latest ones (the figures of the port skew reading in runs/)
# Run: PROBE_DB=<database> PROBE_SPEF=<slow SPEF, or empty to estimate from placement> \
#   openroad -no_splash -exit -threads 4 runs/port_skew_probe.tcl
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach kind {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
              RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${kind}_slow_1p08V_125C.lib
}
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc constraints/usmac_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
proc arrival {pin} {
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}
set all {}
foreach pin [all_registers -clock_pins -rise_clock clk] {
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  dict set all [get_full_name [get_cells -of_objects $pin]] $pin
}
set sum 0.0
dict for {name pin} $all { set sum [expr {$sum + [arrival $pin]}] }
set mean [expr {$sum / [dict size $all]}]
set port_cells {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_port]} continue
  dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set rows {}
dict for {name dummy} $port_cells {
  if {![dict exists $all $name]} continue
  set pin [dict get $all $name]
  set iterm [sta::sta_to_db_pin $pin]
  set chain {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend chain "[$inst getName]([[$inst getMaster] getName])"
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set net [$input getNet]
  }
  lappend rows [list [expr {[arrival $pin] - $mean}] $name [llength $chain] [join [lrange $chain 0 3] " < "]]
}
set rows [lsort -real -index 0 $rows]
# Sign-off's reading may take the mean over the port registers alone, so that mean is printed too
set port_mean [expr {$mean + [tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
puts [format "mean of the port registers %.3f ns, %d of them over 0.5 ns from it" $port_mean \
  [llength [lmap row $rows {expr {abs($mean + [lindex $row 0] - $port_mean) > 0.5 ? 1 : [continue]}}]]]
puts [format "clk registers %d, mean %.3f ns; port registers %d, from %+.3f to %+.3f ns of the mean" [dict size $all] \
  $mean [llength $rows] [lindex $rows 0 0] [lindex $rows end 0]]
set over 0
foreach row $rows { if {abs([lindex $row 0]) > 0.5} { incr over } }
puts "port registers over 0.5 ns from the mean: $over"
foreach row [concat [lrange $rows 0 24] [list {}] [lrange $rows end-9 end]] {
  if {$row eq ""} { puts "..."; continue }
  lassign $row offset name depth chain
  puts [format "%+.3f  %-45s depth %2d  %s" $offset $name $depth $chain]
}
