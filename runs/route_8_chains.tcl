# Rebuffer chains of a database (DB): for each rebuffer cell whose driver is not one, the chain's length, driver,
# input net and the pin count each chain cell drives. Used for the chain counts in runs/route_8.rst.
read_db $::env(DB)
set block [ord::get_db_block]
proc outnet {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }; return NULL }
proc innet {inst} { foreach it [$inst getITerms] { if {[$it isInputSignal]} { return [$it getNet] } }; return NULL }
set reb {}
foreach inst [$block getInsts] { if {[string match rebuffer* [$inst getName]]} { lappend reb $inst } }
# chain heads: rebuffer whose input driver is not a rebuffer
set lens {}
foreach r $reb {
  set drv [[innet $r] getFirstOutput]
  if {$drv ne "NULL" && [string match rebuffer* [[$drv getInst] getName]]} continue
  # walk: follow the rebuffer loads
  set len 1; set cur $r; set loads {}
  while 1 {
    set net [outnet $cur]; set next ""
    set nl 0
    foreach t [$net getITerms] { if {[$t isInputSignal]} { incr nl; if {[string match rebuffer* [[$t getInst] getName]]} { set next [$t getInst] } } }
    lappend loads $nl
    if {$next eq ""} break
    incr len; set cur $next
  }
  lappend lens [list $len [[$drv getInst] getName] [[innet $r] getName] $loads]
}
foreach l [lsort -integer -decreasing -index 0 $lens] { puts $l }
