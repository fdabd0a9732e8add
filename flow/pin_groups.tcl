# Pin positions and geometric groups of loads, shared by the tree stage and the ECO

# Where a pin lies, from its shapes, or the cell origin where it has none
proc usmac_pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Loads cut at the median across the wider side of their box until each group has at most max_count loads and a
# half perimeter of at most max_extent (database units)
proc usmac_pin_groups {iterms max_count max_extent} {
  set points [lmap iterm $iterms {list $iterm {*}[usmac_pin_point $iterm]}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $max_count && $width + $height <= $max_extent)} {
    return [list $iterms]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  set groups {}
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    lappend groups {*}[usmac_pin_groups [lmap point $half {lindex $point 0}] $max_count $max_extent]
  }
  return $groups
}

# Mean point of a group of pins
proc usmac_pin_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [usmac_pin_point $iterm] px py
    incr x $px
    incr y $py
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}
