# Read registers of each bank placed at its data output pins

# A bank reads in over 6 ns at the slow corner, so the path from its clock to its read register has about 1.3 ns for
# the wire, even on the early macro branch. Left to the placer, the registers sat up to 0.33 pF of wire from their
# pins, and bank 0's read data missed by 0.69 ns after global-route repair (runs/layout_14.rst). Each bank's 64 read
# registers are laid in two rows just past the halo on its pin side, each at its pin's column, and held FIRM through
# global placement, so that the scan stitch sees them there. The crossing to the crossbar then starts from a
# register with a whole cycle.
source flow/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(([dict get [usmac_floorplan_plan] halo] + 1.0) * $dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

set banks 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_1P_512x64* [[$macro getMaster] getName]]} continue
  incr banks
  set box [$macro getBBox]

  # Register behind each output pin, by pin position
  set members {}
  foreach iterm [$macro getITerms] {
    if {![string match {A_DOUT*} [[$iterm getMTerm] getName]]} continue
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} { lappend loads $load }
    }
    set register [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![[$register getMaster] isSequential]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] does not drive a single register"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lappend members [list $pin_x $register $pin_y]
  }
  if {[llength $members] != 64} {
    error "[$macro getName]: [llength $members] read registers instead of 64"
  }

  # Two rows outward from the pin side, alternate pins in each, every register at its pin's column or just after
  # the one before it
  set below [expr {[lindex $members 0 2] - [$box yMin] < [$box yMax] - [lindex $members 0 2]}]
  if {$below} {
    set first_row [expr {[$core yMin] + ([$box yMin] - $gap - [$core yMin]) / $row_height * $row_height - $row_height}]
    set step [expr {-$row_height}]
  } else {
    set first_row [expr {[$core yMin] + ([$box yMax] + $gap - [$core yMin] + $row_height - 1) / $row_height * $row_height}]
    set step $row_height
  }
  set cursor {0 0}
  set index 0
  foreach member [lsort -real -index 0 $members] {
    lassign $member pin_x register
    set row [expr {$index % 2}]
    set y [expr {$first_row + $row * $step}]
    set width [[$register getMaster] getWidth]
    set x [expr {[$core xMin] + ($pin_x - $width / 2 - [$core xMin]) / $site_width * $site_width}]
    if {$x < [lindex $cursor $row]} { set x [lindex $cursor $row] }
    if {![info exists row_orient($y)]} {
      error "[$macro getName]: no row at y = [expr {$y / double($dbu)}] um for its read registers"
    }
    $register setOrient $row_orient($y)
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lset cursor $row [expr {$x + $width}]
    incr index
  }
}
if {$banks != 8} {
  error "found $banks banks instead of 8"
}
puts "read registers of $banks banks placed at their output pins"
