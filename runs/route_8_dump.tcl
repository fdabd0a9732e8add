# Instances, masters, places and connections of a database (DB), written to OUT; two such files compared by cmp
# showed tree 8's stage database equal to a2fa52c's own stage (runs/route_8.rst).
read_db $::env(DB)
set f [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  puts $f "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  foreach it [$inst getITerms] { set n [$it getNet]; if {$n ne "NULL"} { puts $f "  [[$it getMTerm] getName] [$n getName]" } }
}
close $f
