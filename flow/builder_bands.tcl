# Release registers of each builder placed in the south band over its burst pins

# The grant slot, the dispatch lead and profile copies and the timebase sample are landing registers of register-to-register
# crossings from the north edge, and nothing in their logic ties them to either end of the wire. Left to the placer
# they went up to the grant intake, 1 mm and more from their builder, and took the release and dispatch registers
# with them. Global placement diverged at its first iteration with a fence region per builder (GPL-0304), so each
# builder's set is placed here in rows at half density, just under the lowest banks' halo, and held FIRM through
# global placement. flow/builder_bands_release.tcl sets them back to PLACED before repair.
source flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan [usmac_floorplan_plan]
set band_top [expr {round(([dict get $plan south_band_top] - [dict get $plan halo]) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]
set release_registers {next_|slot_|lead_copy|enable_copy|max_burst_copy|pad_copy|timebase_sample|release_time|dispatch_|copies_fresh|u_next_gate|u_slot_gate|u_wait_gate}

# Row orientation by row origin
foreach row [$block getRows] {
  set orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

for {set n 0} {$n < 4} {incr n} {
  set members {}
  foreach inst [$block getInsts] {
    if {![regexp "^u_builder$n\\.($release_registers)" [$inst getName]]} continue
    if {![[$inst getMaster] isSequential]} continue
    lappend members $inst
  }
  if {![llength $members]} {
    error "builder $n: no release registers found"
  }

  # Span of the builder's burst pins, on the site grid
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    if {![string match "burst${n}_*" [$bterm getName]]} continue
    set box [$bterm getBBox]
    if {$low eq {} || [$box xMin] < $low} { set low [$box xMin] }
    if {$high eq {} || [$box xMax] > $high} { set high [$box xMax] }
  }
  set low [expr {[$core xMin] + ($low - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set high [expr {[$core xMin] + ($high - [$core xMin]) / $site_width * $site_width}]

  # Each register takes twice its width along the row, top row first
  set y [expr {[$core yMin] + ($band_top - [$core yMin]) / $row_height * $row_height - $row_height}]
  set x $low
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $high} {
      set x $low
      set y [expr {$y - $row_height}]
    }
    if {![info exists orient($y)]} {
      error "builder $n: no row at y = [expr {$y / double($dbu)}] um for its release registers"
    }
    $inst setOrient $orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + 2 * $width}]
  }
  puts [format "builder %d: %d release registers placed in (%.1f %.1f) (%.1f %.1f) um" $n [llength $members] \
    [expr {$low / double($dbu)}] [expr {$y / double($dbu)}] [expr {$high / double($dbu)}] [expr {$band_top / double($dbu)}]]
}

source flow/bank_registers.tcl
