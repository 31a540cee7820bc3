# Flat timing of the top with every tile's own netlist and parasitics

# One mode at one corner a session. FLAT_LIBS holds that corner's
# Liberty, FLAT_TOP_NETLIST and FLAT_TILE_NETLIST the two levels' final
# netlists, FLAT_TOP_SPEF and FLAT_TILE_SPEF their parasitics at that
# corner (FLAT_TOP_ORIGIN and FLAT_TILE_ORIGIN say whose extraction),
# and FLAT_SDC the top's constraints of the mode. The report
# FLAT_REPORT ends with PASS or FAIL, and FAIL means a negative slack or
# a net that the parasitics miss.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tile_cell $::env(FLAT_TILE_CELL)
set path_count $::env(FLAT_PATHS)

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)

# The tiles stay instances, so that each can take its own SPEF. OpenSTA
# keeps the hierarchy as read, OpenROAD only when asked.
if {[info commands ::ord::get_db] ne ""} {
  link_design -hier dstx_top
} else {
  link_design dstx_top
}

# Tile copies
set tiles [get_cells -filter "ref_name == $tile_cell" *]
set tile_names [lsort -dictionary [lmap tile $tiles {get_full_name $tile}]]
if {[llength $tiles] != $::env(FLAT_TILE_COUNT)} {
  error "flat timing: [llength $tiles] instances of $tile_cell in dstx_top, $::env(FLAT_TILE_COUNT) expected"
}

# Parasitics, each tile's under its instance name
read_spef $::env(FLAT_TOP_SPEF)
foreach name $tile_names {
  read_spef -path $name $::env(FLAT_TILE_SPEF)
}

# The SDC finds the mean clock arrival over the extracted wires, and the
# top's SPEF is read once more after it, so that the loads it sets on
# the ports are timed with the wires.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_TOP_SPEF)

set report [open $::env(FLAT_REPORT) w]
proc line {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
line "Flat timing of dstx_top, mode $mode, corner $corner"
line "  top: $::env(FLAT_TOP_NETLIST), $::env(FLAT_TOP_SPEF) ($::env(FLAT_TOP_ORIGIN))"
line "  tile: $::env(FLAT_TILE_NETLIST), $::env(FLAT_TILE_SPEF) ($::env(FLAT_TILE_ORIGIN))"
line "  tile instances: [join $tile_names {, }]"
line "  constraints: $::env(FLAT_SDC)"

# Annotation
# Tie cells and outputs that drive nothing have no wire to extract.
# Any other driver without parasitics fails the check.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $name]
  if {![regexp {^[^ ]+/[^ /]+$} $name]} {
    continue
  }
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0 || [string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
line [format "Parasitics: %d drivers without a wire (tie cells and unloaded outputs), %d loaded drivers missing" \
  $unloaded [llength $missing]]
foreach name [lrange $missing 0 19] {
  line "  missing: $name"
}

# Level of a pin: the tile instance it lies in, or the top
proc level_of {pin_name} {
  foreach name $::tile_names {
    if {[string first "$name/" $pin_name] == 0} {
      return $name
    }
  }
  return top
}

# Where a path passes between the levels, as the tile's port nets
proc crossing {path} {
  set previous_level ""
  set previous_pin ""
  set steps {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set level [level_of [get_full_name $pin]]
    if {$previous_level ne "" && $level ne $previous_level} {
      if {$level eq "top"} {
        lappend steps "out at [get_full_name [get_nets -of_objects $previous_pin]]"
      } else {
        lappend steps "in at [get_full_name [get_nets -of_objects $pin]]"
      }
    }
    set previous_level $level
    set previous_pin $pin
  }
  set start [level_of [get_full_name [get_property $path startpoint]]]
  if {[llength $steps] == 0} {
    return "inside $start"
  }
  return "from $start [join $steps {, }]"
}

proc describe {path} {
  format "%8.1f ps  %s -> %s  (%s)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [crossing $path]
}

proc by_slack {paths} {
  lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : [get_property $a slack] > [get_property $b slack]}
  }}} $paths
}

# Setup and hold, over the whole hierarchy
set failed 0
set figures {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  set worst [expr {[llength $paths] ? [get_property [lindex [by_slack $paths] 0] slack] : ""}]
  set ends [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 10000000 -endpoint_path_count 1]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [get_property $end slack]}]
  }
  if {$worst eq ""} {
    line "$mode $corner $check: no path timed"
    incr failed
    continue
  }
  if {$worst < 0} {
    incr failed
  }
  lappend figures [format "%s %+.1f ps" $check $worst]
  line [format "%s %s %s: worst slack %.1f ps, TNS %.1f ps, %d failing ends" $mode $corner $check $worst $total [llength $ends]]
  line "  worst: [describe [lindex [by_slack $paths] 0]]"

  # Worst end by level, over every end
  set levels [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set from [level_of [get_full_name [get_property $path startpoint]]]
    set to [level_of [get_full_name [get_property $path endpoint]]]
    set class [expr {$from ne $to ? "between levels" : $from eq "top" ? "inside the top" : "inside a tile"}]
    if {![dict exists $levels $class] || $slack < [lindex [dict get $levels $class] 0]} {
      dict set levels $class [list $slack $from $to]
    }
  }
  foreach class {"inside the top" "inside a tile" "between levels"} {
    if {[dict exists $levels $class]} {
      lassign [dict get $levels $class] slack from to
      line [format "  %-15s %8.1f ps  (%s to %s)" $class $slack $from $to]
    } else {
      line [format "  %-15s no path timed" $class]
    }
  }
}

# Paths from scan_en, which only the shift mode times
if {$mode eq "shift"} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      line "$mode $corner scan_en $check: no path timed"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    line [format "%s %s scan_en %s: worst slack %.1f ps at %s (%s)" $mode $corner $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [level_of [get_full_name [get_property $path endpoint]]]]
  }
}

# Paths through the tiles' ports
# The worst path through each port of each tile is found on its own,
# and the list keeps the worst bit of the worst tile for each port, so
# that one wide bus does not fill it. Pins are looked up by name for
# each search, because the timer's handles do not outlive many searches.
set tile_ports {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $tile_cell" *]] {
  lappend tile_ports [list [get_full_name $pin] [get_property $pin direction]]
}
foreach {check delay} {setup max hold min} {
  set rows {}
  foreach port $tile_ports {
    lassign $port name direction
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      lappend rows [list [get_property $path slack] $name $direction \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  line "Worst $check paths across a tile boundary"
  set seen [dict create]
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack port direction start end
    regsub {\[[0-9]+\]$} [lindex [split $port /] end] {} bus
    if {[dict exists $seen $bus]} {
      continue
    }
    dict set seen $bus 1
    line [format "%8.1f ps  %s -> %s  (%s at %s)" $slack $start $end $direction $port]
    if {[dict size $seen] == $path_count} {
      break
    }
  }
}

# Paths behind the figures
foreach {title command} {
  "Worst setup paths" {report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1}
  "Worst hold paths" {report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -fields {slew cap} -digits 1}
  "Constraints (check_setup)" {check_setup -verbose}
} {
  with_output_to_variable text $command
  puts $report "\n$title\n$text"
}

if {[llength $missing] > 0} {
  incr failed
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
line "$verdict $mode $corner: [join $figures {, }], [llength $missing] nets without parasitics"
close $report
exit [expr {$failed ? 1 : 0}]
