# Builders' release registers and the banks' read registers free to move again before repair and legalisation

# flow/builder_bands.tcl and flow/bank_registers.tcl held them FIRM through global placement. Repair may resize them
# and the legaliser may shift them by a few sites, which keeps them in their band.
set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} continue
  if {![regexp {^(u_builder[0-3]\.|u_xbar\.u_bank[0-7]\.read_data)} [$inst getName]]} continue
  $inst setPlacementStatus PLACED
  incr released
}
if {!$released} {
  error "no builder or bank registers held FIRM"
}
puts "released $released builder and bank registers for repair"
