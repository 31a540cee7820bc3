# Connectivity of a database as a table for the range test search
# One line per connected pin: instance, master, pin, direction, net, and
# the instance's centre in database units.
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_NETLIST_TABLE) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out [join [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName] $x $y] "\t"]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
    puts $out [join [list PORT PORT [$bterm getName] [$bterm getIoType] [$net getName] 0 0] "\t"]
  }
}
close $out
