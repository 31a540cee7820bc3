# Setup and hold by path class at one level, tile alone or flat top

set level $::env(PATHS_LEVEL)
set tile_spef $::env(PATHS_TILE_SPEF)

foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}

# Netlists and parasitics
# At the top every tile stays an instance and takes the tile's SPEF
# under its own name, as in flat timing.
if {$level eq "tile"} {
  read_verilog $::env(PATHS_TILE_NETLIST)
  link_design dstx_tile
  set level_spef $tile_spef
  read_spef $level_spef
} else {
  read_verilog $::env(PATHS_TOP_NETLIST)
  read_verilog $::env(PATHS_TILE_NETLIST)
  link_design -hier dstx_top
  set level_spef $::env(PATHS_TOP_SPEF)
  read_spef $level_spef
  foreach tile [get_cells -filter "ref_name == dstx_tile" *] {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# The SDC takes the mean clock arrival over the extracted wires. The
# level's SPEF is read again after it, so that the port loads it sets
# are timed with the wires.
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]
read_spef $level_spef

# Path classes, first match wins
# Each entry gives the class, which end of a path must match the
# pattern (from, to, either or both) and the pattern. Inside a tile the
# names are matched without the instance prefix.
set tile_classes {
  {"feed ports"       from   {^(dfe_data\[|dfe_valid$)}}
  {"lane ports"       to     {^ser_data\[}}
  {"modulator loop"   both   {^u_mod_[iq]\.}}
  {"modulator input"  to     {^u_mod_[iq]\.}}
  {"ring"             either {^u_ring\.}}
  {"correction"       to     {^u_correct\.}}
  {"half-band 1"      to     {^g_rail\[[0-9]+\]\.u_hb1\.}}
  {"half-band 2"      to     {^g_rail\[[0-9]+\]\.u_hb2\.}}
  {"half-band 3"      to     {^g_rail\[[0-9]+\]\.u_hb3\.}}
}
set top_classes {
  {"DFE input"        from   {^dfe_(data|tag|valid)\[}}
  {"ser_data outputs" either {^ser_data\[}}
  {"SRAM"             either {\.u_sram\.u_macro/}}
  {"spine"            either {^spine_}}
  {"chain buffer"     either {^gen_chain\[[0-9]+\]\.u_buffer\.}}
  {"ring"             either {^u_ring\.}}
}

proc match_class {classes start end} {
  foreach class $classes {
    lassign $class name side pattern
    set from [regexp $pattern $start]
    set to [regexp $pattern $end]
    if {($side eq "from" && $from) || ($side eq "to" && $to) || ($side eq "either" && ($from || $to))
        || ($side eq "both" && $from && $to)} {
      return $name
    }
  }
  return "other"
}

# Paths that cross a tile port are classed by direction, paths within
# one tile by the tile's classes.
proc path_class {start end} {
  set tile_pattern {^(u_tile\[[0-9]+\])/(.*)$}
  set start_tile [regexp $tile_pattern $start -> start_instance start_name]
  set end_tile [regexp $tile_pattern $end -> end_instance end_name]
  if {$start_tile && $end_tile && $start_instance eq $end_instance} {
    return "in tile: [match_class $::tile_classes $start_name $end_name]"
  }
  if {$end_tile} {
    return "into a tile"
  }
  if {$start_tile} {
    return "out of a tile"
  }
  if {$::level eq "tile"} {
    return [match_class $::tile_classes $start $end]
  }
  return [match_class $::top_classes $start $end]
}

# Delay of a path after its startpoint, split into the cells of each
# threshold flavor and the wires
proc path_cells {path} {
  set counts [dict create R 0 L 0 SL 0]
  set delays [dict create R 0.0 L 0.0 SL 0.0 wire 0.0]
  set previous ""
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set step [expr {$arrival - $previous}]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [get_property $pin direction] eq "output"
          && [regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr counts $flavor
        dict set delays $flavor [expr {[dict get $delays $flavor] + $step}]
      } else {
        dict set delays wire [expr {[dict get $delays wire] + $step}]
      }
    } else {
      set first $arrival
    }
    set previous $arrival
  }
  format "%.1f ps after the startpoint: RVT %d cells %.1f ps, LVT %d cells %.1f ps, SLVT %d cells %.1f ps, wires %.1f ps" \
    [expr {$previous - $first}] [dict get $counts R] [dict get $delays R] [dict get $counts L] [dict get $delays L] \
    [dict get $counts SL] [dict get $delays SL] [dict get $delays wire]
}

# Port paths, searched on their own
# A port path is seldom the worst path into its register, so the
# classes can miss it.
if {$level eq "tile"} {
  set port_groups {
    "feed ports"       from {dfe_data[*] dfe_valid}
    "lane ports"       to   {ser_data[*]}
  }
} else {
  set port_groups {
    "DFE input"        from {dfe_data[*] dfe_tag[*] dfe_valid[*]}
    "ser_data outputs" to   {ser_data[*]}
  }
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

set report [open $::env(PATHS_REPORT) w]
puts $report "Path classes of $level, $::env(PATHS_CORNER) corner, [file tail $::env(PATHS_SDC)]"

# Worst path of every endpoint, classed
# An endpoint counts once, under the class of its worst path. Only names
# and slacks are kept, because the timer's path handles do not outlive
# a large search.
foreach {check delay} {setup max hold min} {
  set worst_by_end [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $worst_by_end $end] || $slack < [lindex [dict get $worst_by_end $end] 0]} {
      dict set worst_by_end $end [list $slack [get_full_name [get_property $path startpoint]]]
    }
  }

  set classes [dict create]
  dict for {end figures} $worst_by_end {
    lassign $figures slack start
    set class [path_class $start $end]
    if {![dict exists $classes $class]} {
      dict set classes $class [dict create ends 0 failing 0 total 0.0 slack $slack start $start end $end]
    }
    dict update classes $class row {
      dict incr row ends
      if {$slack < 0} {
        dict incr row failing
        dict set row total [expr {[dict get $row total] + $slack}]
      }
      if {$slack < [dict get $row slack]} {
        dict set row slack $slack
        dict set row start $start
        dict set row end $end
      }
    }
  }

  puts $report "\n$check"
  puts $report [format "%-28s %6s %9s %7s %10s" class ends "worst ps" failing "TNS ps"]
  set order [lsort -real -index 1 [lmap {class row} $classes {list $class [dict get $row slack]}]]
  foreach entry $order {
    set row [dict get $classes [lindex $entry 0]]
    puts $report [format "%-28s %6d %9.1f %7d %10.1f" [lindex $entry 0] [dict get $row ends] \
      [dict get $row slack] [dict get $row failing] [dict get $row total]]
  }

  foreach {name side ports} $port_groups {
    set paths [find_timing_paths -$side [get_ports $ports] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
    set failing 0
    set total 0.0
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
    puts $report [format "%-28s %6d %9.1f %7d %10.1f  %s -> %s" "$name, own search" [llength $paths] \
      [lindex $worst 0] $failing $total [lindex $worst 1] [lindex $worst 2]]
  }

  puts $report "\nWorst $check path of each class"
  foreach entry $order {
    set row [dict get $classes [lindex $entry 0]]
    puts $report [format "%-28s %8.1f ps  %s -> %s" [lindex $entry 0] [dict get $row slack] [dict get $row start] [dict get $row end]]
    set path [find_timing_paths -path_delay $delay -from [pin_or_port [dict get $row start]] -to [pin_or_port [dict get $row end]]]
    puts $report [format "%-28s %s" "" [path_cells [lindex $path 0]]]
  }
}

close $report
