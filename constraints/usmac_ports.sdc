# Port environment and budgets shared by every mode of usmac

# Electrical environment
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Margins
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clock reference
# Budgets count from the mean clock arrival at the registers, which the tree only fixes once it is built. Here a
# reference register carries that arrival, so no latency is added. The hand-off views replace these four lines with
# the layout's means as numbers, against the clock edge at the port.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival cfg_clk]
set port_latency {clk 0.0 cfg_clk 0.0}

proc set_port_budget {arrival budget inputs outputs} {
  set latency [dict get $::port_latency [lindex $arrival 1]]
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max [expr {$latency + $budget}] $inputs
    set_input_delay {*}$arrival -min $latency $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max [expr {$budget - $latency}] $outputs
    set_output_delay {*}$arrival -min [expr {-$latency}] $outputs
  }
}

# Host stream
set_port_budget $core_arrival 3.7 \
  [get_ports {host_tdata[*] host_tkeep[*] host_tuser[*] host_tlast host_tvalid}] \
  [get_ports host_tready]

# Grant link and timebase
set_port_budget $core_arrival 3.3 [get_ports {grant_data[*] grant_valid}] [get_ports grant_ready]
set_port_budget $core_arrival 3.3 [get_ports {timebase[*]}] {}

# Burst ports
set_port_budget $core_arrival 4.1 \
  [get_ports {burst*_ready}] \
  [get_ports {burst*_data[*] burst*_keep[*] burst*_last burst*_valid}]

# Register interface
set_port_budget $register_arrival 6.5 \
  [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}] \
  [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]

# Resets
set_port_budget $core_arrival 0.0 [get_ports rst_n] {}
set_port_budget $register_arrival 0.0 [get_ports cfg_rst_n] {}
# Both resets assert asynchronously and are released through a two-flop synchroniser in their own domain,
# so their path to the synchronisers is bounded to one core period instead of timed to a clock edge, and has no hold check.
set_max_delay 8.138 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
