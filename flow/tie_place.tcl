# Tie cells and clock gates at their macro pins

# Every SRAM has about 200 BIST and margin inputs tied off, each by its own tie cell. Global placement drops many of
# those cells inside the macro, and legalisation then pushes them out over the far edge, so their nets cross the whole
# macro where it has no horizontal and little vertical capacity. Each such tie cell is moved to its pin's column,
# just past the macro's halo on the pin side, before legalisation.
source flow/plan.tcl
source flow/netlist_edit.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round(([dict get [usmac_floorplan_plan] halo] + 1.0) * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} continue
  set output [$inst findITerm [expr {[[$inst getMaster] getName] eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} continue
  if {![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue

  $inst setLocation {*}[usmac_pin_side_location [lindex $loads 0] [[$inst getMaster] getHeight] $gap]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "moved $moved tie cells to their macro pins"
if {$moved == 0} {
  error "no tie cell of a macro pin found"
}

# Macro clock gates
# A macro's clock gate and its memory enable take the same registered request, so the placer can leave the gate
# anywhere along that net, up to 1.5 mm from its macro, and the tree stage's long-wire repair then buffers the gated
# clock net ahead of the macro clock buffer. A gate more than 700 um from its macro is moved to the macro's clock
# pin, just past the halo. The others stay where they are: with every gate moved, global-route repair ended at
# -0.998 ns on the link RAM's A_MEN (runs/layout_14.rst).
set gates 0
set moved_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm A_CLK]
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match *lgcp* [[[$driver getInst] getMaster] getName]]} {
    error "[$inst getName]/A_CLK is not driven by its clock gate"
  }
  incr gates
  set gate [$driver getInst]
  lassign [$gate getLocation] gate_x gate_y
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  if {abs($gate_x - $pin_x) + abs($gate_y - $pin_y) <= 700 * $dbu} continue
  $gate setLocation {*}[usmac_pin_side_location $clock_pin [[$gate getMaster] getHeight] $gap]
  $gate setPlacementStatus PLACED
  incr moved_gates
}
puts "moved $moved_gates of $gates macro clock gates to their clock pins"
if {$gates != 14} {
  error "found $gates macro clock gates instead of 14"
}
