# ECO 2: the database of the spliced DEF, which holds the patched
# netlist, the release's wiring and the changed nets' new wiring

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(ECO_SPLICED_DEF)
set block [ord::get_db_block]

set unrouted 0
set file [open $::env(ECO_ROUTE_NETS) r]
while {[gets $file name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "ECO2: net $name has no wiring"
    incr unrouted
  }
}
close $file
if {$unrouted > 0} {
  error "ECO2: $unrouted changed nets are not routed"
}
check_antennas
write_db $::env(ECO_RESULT_ODB)
