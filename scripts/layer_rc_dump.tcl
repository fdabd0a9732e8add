# Extracted wire capacitance of every signal net of at least 150 um, for scripts/layer_rc_fit.py

source flow/corners.tcl
read_db $::env(RC_DB)
read_spef -corner slow $::env(RC_SPEF)

set block [ord::get_db_block]
set out [open $::env(RC_OUT) w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2} continue
  set box [$net getTermBBox]
  set hpwl [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / 1000.0}]
  if {$hpwl < 150} continue

  # report_net gives a range where rise and fall differ, and the upper end is kept
  sta::redirect_string_begin
  report_net -corner slow -digits 5 [$net getName]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: (?:[0-9.e]+-)?([0-9.e-]+)} $text -> wire]} {
    error "no wire capacitance for [$net getName]"
  }
  puts $out "[$net getName] $hpwl $wire"
}
close $out
