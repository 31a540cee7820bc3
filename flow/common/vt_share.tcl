# Standard cells per threshold flavor, and the SLVT share against its limit

# Reads ODB_FILE and fails when the SLVT cells are more than VT_LIMIT
# percent of the counted cells. Macros, taps, fill and decaps are not
# counted. Tie cells are, because they are logic cells in every flavor.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set limit $::env(VT_LIMIT)

set counts [dict create R 0 L 0 SL 0]
set skipped [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [$master getType]
  if {[$master isBlock] || $kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match "ENDCAP*" $kind]} {
    dict incr skipped $kind
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  puts "VT FAIL no standard cells in $::env(ODB_FILE)"
  exit 1
}

# Report
puts "Design [$block getName], database $::env(ODB_FILE)"
foreach {flavor name} {R RVT L LVT SL SLVT} {
  set count [dict get $counts $flavor]
  puts [format "%-5s %7d  %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts [format "%-5s %7d" total $total]
dict for {kind count} $skipped {
  puts [format "not counted: %d %s" $count $kind]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set failed 0
if {[llength $unknown] > 0} {
  puts "VT FAIL [llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
  set failed 1
}
if {$share > $limit} {
  puts [format "VT FAIL SLVT share %.1f%% is over the limit of %s%%" $share $limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "VT PASS SLVT share %.1f%%, limit %s%%" $share $limit]
