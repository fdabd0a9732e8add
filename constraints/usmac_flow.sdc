# usmac constraints for placement, clock tree and repair

# Clocks
create_clock -name clk -period 8.138 [get_ports clk]
# cfg_clk is the chip's divide-by-two of clk and rises with every other clk edge.
create_clock -name cfg_clk -period 16.276 -waveform {0.0 8.138} [get_ports cfg_clk]

# Early macro branch
# The banks, link RAM and flow table read in over 6 ns at the slow corner, so the tree clocks them about 0.8 ns ahead
# of the mean register arrival. Until that tree exists the offset is given here as a latency on their clock pins, so
# that placement and repair see the read-data capture and macro input paths as they will be after the tree.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set early_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x64_* || ref_name =~ RM_IHPSG13_2P_512x32_* || ref_name =~ RM_IHPSG13_1P_64x64_*"]
  if {[llength $early_macros] != 10} {
    error "found [llength $early_macros] macros for the early clock branch instead of ten"
  }
  set_clock_latency -0.8 [get_pins -of_objects $early_macros -filter "name == A_CLK || name == B_CLK"]
} else {
  # The copy of this file that the flow wrote at placement still carries the offset, so it is removed once the tree
  # gives the macros their real arrival.
  unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK || name == B_CLK"]
}

source constraints/usmac_ports.sdc

# Test controls
# scan_en and test_mode are left free here so that repair sees the shift paths as well as the functional ones.
# Every sign-off mode holds both constant, and they change only while both clocks run at the shift rate or are
# stopped (integration notes, Scan and test). Their own fanout is therefore timed for setup over four clk periods,
# 32.6 ns less the 2 ns outside, within the 40 ns shift period less its 8 ns outside budget. A hold check on them
# would only add delay cells to the enable trees.
set_input_delay {*}$core_arrival 2.0 [get_ports {scan_en test_mode}]
set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# Scan chains
# Shift runs at 25 MHz, but here the chains are timed at the core period. The scan ports get 2 ns of outside delay
# so that setup repair stays off them while hold is repaired against the same 0 ns minimum as in shift.
set_port_budget $core_arrival 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_port_budget $register_arrival 2.0 [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]
