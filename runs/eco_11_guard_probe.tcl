# Probe of the ECO's Liberty limit guard (flow/eco_electrical.tcl), run with tclsh outside the flow:
#   STD=<slow cell Liberty> tclsh runs/eco_11_guard_probe.tcl <SRAM slow Liberty> <copy with bus(A_DOUT) renamed>
# It takes the parse proc and the guard from the script's text, parses each file beside the cell Liberty and runs
# the guard, which must pass on the kit's file and stop on the copy without the bus.
set text [read [open flow/eco_electrical.tcl]]
regexp {proc usmac_liberty_capacitance_limits \{files\} \{.*?\n\}\n} $text procdef
eval $procdef
set guard [lindex [regexp -inline {foreach key \{sg13g2_buf_1/X[^\n]*\n(?:[^\n]*\n){4}} $text] 0]
foreach f [lrange $argv 0 end] {
  set capacitance_limits [usmac_liberty_capacitance_limits [list $::env(STD) $f]]
  puts "[file tail $f]: A_DOUT limit [expr {[dict exists $capacitance_limits RM_IHPSG13_1P_512x64_c2_bm_bist/A_DOUT] ? [dict get $capacitance_limits RM_IHPSG13_1P_512x64_c2_bm_bist/A_DOUT] : {none}}]"
  if {[catch {eval $guard} message]} { puts "  guard: $message" } else { puts "  guard: passed" }
}
