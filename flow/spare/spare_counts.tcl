# Spare cells by kind and flavor, and a copy of the database without them

# The copy lets the release's counts (the SLVT share among them) cover
# the function's cells alone.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set spares {}
set kinds [dict create]
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z]+)\d*$} [$inst getName] -> group kind]} {
    lappend spares $inst
    dict incr kinds "$kind [[$inst getMaster] getName]"
    dict set groups $group 1
  }
}
if {[llength $spares] == 0} {
  puts "Spares FAIL no spare cells in $::env(ODB_FILE)"
  exit 1
}

dict for {kind count} $kinds {
  puts [format "%-28s %5d" $kind $count]
}
set cells [llength [$block getInsts]]
puts "Spares: [llength $spares] cells in [dict size $groups] groups, apart from [expr {$cells - [llength $spares]}] other instances"

# The spares and their ties are held against repair, which also holds
# them against this
foreach net [$block getNets] {
  if {[string match "spare_g*_low" [$net getName]]} {
    $net setDoNotTouch 0
  }
}
foreach inst $spares {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[string match "spare_g*_low" [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
write_db $::env(FUNCTION_ODB)
