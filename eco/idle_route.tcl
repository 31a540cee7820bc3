# ECO 2 routing in a scratch session from the patched DEF. Every net
# but the changed ones is held as special wiring with its own shapes, so
# the router sees it as fixed metal and moves none of it. The changed
# nets keep their wiring: the router trims what no pin needs and joins
# the new pins to it, on the layers that set_net_routing gives them.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [split [string trim [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(ECO_ROUTE_NETS) r]
while {[gets $file name] >= 0} {
  if {$name ne ""} {
    lappend changed $name
  }
}
close $file

# Shapes of a wire as special wiring of its net
proc hold_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  set count 0
  while {[$iterator next $shape]} {
    incr count
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  return $count
}

# A net that only gains pins and has wiring on M5 or above is held
# whole, and each new pin is joined to the nearest old pin of the net on
# a standard cell by a net of its own, which the splice merges back
set tap_file [open $::env(ECO_TAP_NETS) w]
set tap_index 0
set gained {}
if {[file exists $::env(ECO_TAPS)]} {
  set file [open $::env(ECO_TAPS) r]
  while {[gets $file line] >= 0} {
    lappend gained [lindex $line 1]
  }
  close $file
  set file [open $::env(ECO_TAPS) r]
  while {[gets $file line] >= 0} {
    if {$line eq ""} {
      continue
    }
    lassign $line name pin
    set net [$block findNet $name]
    lassign [split $pin /] inst_name pin_name
    set new_pin [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$new_pin getAvgXY] found px py
    set nearest ""
    set best 1e12
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getType] ne "CORE" \
        || [lsearch -exact $gained "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] >= 0} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best} {
        set best $distance
        set nearest $iterm
      }
    }
    if {$nearest eq ""} {
      error "ECO2: no old pin of $name on a standard cell"
    }
    set tap [odb::dbNet_create $block "eco2_tap_$tap_index"]
    incr tap_index
    $new_pin disconnect
    $new_pin connect $tap
    $nearest disconnect
    $nearest connect $tap
    puts $tap_file "[$tap getName] $name"
    set index [lsearch -exact $changed $name]
    if {$index >= 0} {
      set changed [lreplace $changed $index $index]
    }
    lappend changed [$tap getName]
    puts "ECO2: $pin joins $name at [[$nearest getInst] getName]/[[$nearest getMTerm] getName], [expr {$best / 1000.0}] um away"
  }
  close $file
}
close $tap_file

# Held nets
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  hold_shapes $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
puts "ECO2: $held nets held as special wiring, [llength $changed] nets to route"

# Changed nets on M2 to M4; the top layer stays the flow's, because a
# lower one would route anew every changed net that has wire above it
set nets {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO2: no net $name"
  }
  lappend nets $name
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER) $nets
global_route -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco2_route_drc.rpt -verbose 1
check_antennas
write_def $::env(ECO_SCRATCH_DEF)
