# Wire parasitics of the flow's estimates, read by every ORFS stage in place of the platform's setRC.tcl
# (LAYER_PARASITICS_FILE)
#
# The platform's values stand, except the signal layers' capacitance, which is fitted per corner to the extraction
# of route-6 (runs/rc_1.rst): a least-squares fit of each long net's extracted wire capacitance at slow against its
# routed length on Metal2 to Metal5, over 7,777 nets of at least 150 um. The platform gives Metal5 0.086 fF/um,
# where the routed layout reads 0.218 fF/um at slow, so the global-route estimate of the long nets that ride on
# Metal5 came out at half their extracted capacitance. Sign-off scales the one extraction by 1.12 at slow and
# 0.88 at fast, so the fast values are the slow ones times 0.88 / 1.12.

source $::env(PLATFORM_DIR)/setRC.tcl

# set_layer_rc sets both values, so the platform's resistance (kohm/um) is given again. A fit of the extracted
# resistance, with vias lumped in, read 1.47, 1.03, 0.73 and 0.76 ohm/um, so the platform's Metal2 and Metal3 stay
# on the pessimistic side.
foreach {layer ohms slow} {Metal2 2.53519E-03 1.599E-04 Metal3 1.54329E-03 1.909E-04 Metal4 6.31424E-04 1.812E-04
                           Metal5 6.84051E-04 2.178E-04} {
  set_layer_rc -layer $layer -corner slow -resistance $ohms -capacitance $slow
  set_layer_rc -layer $layer -corner fast -resistance $ohms -capacitance [expr {$slow * 0.88 / 1.12}]
}
