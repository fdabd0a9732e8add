# Slow and fast corners, each with the cells' and the SRAMs' Liberty views

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# Constraints once the parasitics are read
# The port budgets count from the mean register arrival, which the SDC's at_mean_arrival fixes when the SDC is read,
# so a session that reads parasitics reads the SDC again after them. On eco-4 the flow read +0.054 ns of hold at fast
# with the SDC read only before them, and -0.120 ns after reading it again, against sign-off's -0.117 ns
# (runs/eco_4.rst).
proc usmac_read_sdc_after_parasitics {} {
  read_sdc $::env(USMAC_FLOW_SDC)
  set_propagated_clock [all_clocks]
}
