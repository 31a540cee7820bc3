# Procedures of the top's clock scripts

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_centre $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A placed buffer NAME_buffer that drives a new clock net NAME. The two
# names differ, because a SPEF reader takes a pin of an instance that
# shares its name with a net for a node of that net. Inside a placement
# region the buffer joins that region's group, because the legalizer
# keeps other cells out of a region.
set ::clock_buffers {}
proc clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master ${name}_buffer]
  set x [expr {int($x)}]
  set y [expr {int($y)}]

  # Clock buffers keep TOP_ROW_END_KEEP um off the ends of their row,
  # where the rails are fed from one side only and buffers would pile up
  # next to the macros' halos.
  set keep [ord::microns_to_dbu $::env(TOP_ROW_END_KEEP)]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] - $keep && $x < [$box xMax] + $keep} {
      set x [expr {max([$box xMin] + $keep, min($x, [$box xMax] - $keep - [$master getWidth]))}]
      break
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $inst
      }
    }
  }
  lappend ::clock_buffers $inst
  return $net
}

# Mean of the tile's min and max clock tree path at a pin, in ps, from
# its Liberty view
proc tile_insertion_delay {liberty pin} {
  set channel [open $liberty r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "clock tree: no pin $pin in $liberty"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type\\s*:\\s*$type;\[^\}\]*values\\(\"(\[-0-9.eE+\]+)" $body -> value]} {
      error "clock tree: no $type at $pin in $liberty"
    }
    lappend delays $value
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# Nets behind the clock gates, which the tree builder must be given too
proc gated_clock_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match "ICG*" [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return $nets
}

# Group of a clock net made by the tree scripts: {clock kind column},
# from names such as core_clk_leaf_3, core_clk_gate_west_pad1 or
# ring_clk_tile_5
proc clock_net_group {name} {
  if {[regexp {^(core_clk|ring_clk)_(leaf|gate|tile)_([0-9]+|west)(_|$)} $name -> clock kind column]} {
    return [list $clock $kind $column]
  }
  return ""
}

# Trunk, tree, taps and delay chains of one clock. Sinks on the port's
# net are parted by column (the west region, else the nearest tap) and
# by kind (clock gates apart from registers); tiles go on their tap.
# Returns the leaf and gate nets for the tree builder.
proc build_clock_tree {clock rows_under} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set geometry $::clock_geometry
  set clock_master [$db findMaster $::env(TOP_CLOCK_BUFFER)]
  set delay_master [$db findMaster $::env(TOP_DELAY_BUFFER)]
  if {$clock_master eq "NULL" || $delay_master eq "NULL"} {
    error "clock tree: no master $::env(TOP_CLOCK_BUFFER) or $::env(TOP_DELAY_BUFFER)"
  }
  set west_end [expr {[lindex [dict get $geometry tile0] 0] - [ord::microns_to_dbu $::env(TOP_CHANNEL)]}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set tree_y [expr {[lindex [dict get $geometry tile0] 1] - $rows_under * $row_height}]

  # The trunk and the west branch run eight rows under the tree, so that
  # the tree's west half has no clock wire of its own beside it.
  set trunk_y [expr {$tree_y - 8 * $row_height}]

  # Port and tiles
  set port [$block findBTerm $clock]
  set clock_net [$port getNet]
  set tiles [dict create]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dstx_tile"} {
      dict set tiles [top_chain_index [$iterm getInst]] $iterm
    }
  }
  if {[dict size $tiles] != 8} {
    error "clock tree: $clock reaches [dict size $tiles] tiles, not 8"
  }
  set taps {}
  foreach k [lsort -integer [dict keys $tiles]] {
    lappend taps [list $k [lindex [iterm_centre [dict get $tiles $k]] 0]]
  }

  # Sinks by column and kind; SRAM clock pins wait for the leaf trees
  set groups [dict create]
  foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      continue
    }
    set kind [expr {[string match "ICG*" [$master getName]] ? "gate" : "leaf"}]
    set x [lindex [iterm_centre $iterm] 0]
    set column west
    if {$x >= $west_end} {
      set distance ""
      foreach tap $taps {
        lassign $tap k tap_x
        if {$distance eq "" || abs($x - $tap_x) < $distance} {
          set column $k
          set distance [expr {abs($x - $tap_x)}]
        }
      }
    }
    dict lappend groups "$column $kind" $iterm
  }
  foreach iterm [$clock_net getITerms] {
    $iterm disconnect
  }

  # Entry buffer beside the port, then the trunk to the root in steps of
  # at most TOP_TRUNK_STEP
  set port_box [$port getBBox]
  set entry_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set net [clock_buffer ${clock}_entry $clock_master [expr {[$core xMin] + 4 * $row_height}] $entry_y $clock_net]
  set root_x [expr {([lindex $taps 0 1] + [lindex $taps end 1]) / 2}]
  set trunk_start [expr {$west_end + 2 * $row_height}]
  set segments [expr {int(ceil(double($root_x - $trunk_start) / [ord::microns_to_dbu $::env(TOP_TRUNK_STEP)]))}]
  for {set i 0} {$i < $segments} {incr i} {
    set x [expr {$trunk_start + $i * ($root_x - $trunk_start) / $segments}]
    set net [clock_buffer ${clock}_trunk_$i $clock_master $x $trunk_y $net]
  }
  set trunk_net $net
  set root_net [clock_buffer ${clock}_root $clock_master $root_x $tree_y $net]

  # Binary tree: each level halves the taps, down to one buffer a tap
  set tap_nets [dict create]
  set level [list [list $taps $root_net]]
  set depth 0
  while {[llength $level] > 0} {
    set next {}
    foreach entry $level {
      lassign $entry part net
      if {[llength $part] == 1} {
        lassign [lindex $part 0] k x
        dict set tap_nets $k [clock_buffer ${clock}_tap_$k $clock_master $x $tree_y $net]
        continue
      }
      set half [expr {[llength $part] / 2}]
      foreach side [list [lrange $part 0 [expr {$half - 1}]] [lrange $part $half end]] {
        if {[llength $side] == 1} {
          lappend next [list $side $net]
          continue
        }
        set x [expr {([lindex $side 0 1] + [lindex $side end 1]) / 2}]
        lappend next [list $side [clock_buffer ${clock}_branch_${depth}_[lindex $side 0 0] $clock_master $x $tree_y $net]]
      }
    }
    set level $next
    incr depth
  }

  # West branch: beside the root, on the trunk's last net, so that the
  # root drives the two halves of the tree alone, then as many buffers
  # as the tree has levels to the centre of the west region's sinks
  set west_sinks [concat {*}[lmap key [dict keys $groups "west *"] {dict get $groups $key}]]
  if {[llength $west_sinks] > 0} {
    lassign [centroid $west_sinks] west_x west_y
    set levels [expr {int(round(log([llength $taps]) / log(2))) + 1}]
    set net $trunk_net
    for {set i 1} {$i <= $levels} {incr i} {
      set x [expr {$root_x + ($west_x - $root_x) * $i / $levels}]
      set y [expr {$i == $levels ? $west_y : $trunk_y}]
      set net [clock_buffer ${clock}_west_$i $clock_master $x $y $net]
    }
    dict set tap_nets west $net
  }

  # Delay chains from the taps. Each group's first guess is its own
  # delay (the tile's from its Liberty, the leaf and gated trees from
  # TOP_LEAF_DELAY and TOP_GATED_DELAY) held back to the latest of them,
  # in stages of TOP_DELAY_STEP; the leaf and gate nets get at least one
  # stage, so that the tree builder starts below the tap.
  set step $::env(TOP_DELAY_STEP)
  set own [dict create tile [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_slow.lib $clock] \
    leaf [expr {$::env(TOP_LEAF_DELAY) + $step}] gate [expr {$::env(TOP_GATED_DELAY) + $step}]]
  set latest [tcl::mathfunc::max {*}[dict values $own]]
  dict for {kind delay} $own {
    dict set stages $kind [expr {int(round(($latest - $delay) / $step)) + ($kind eq "tile" ? 0 : 1)}]
  }
  puts [format "Clock tree: %s, tile insertion %.1f ps, delay stages tile %d, leaf %d, gate %d" $clock \
    [dict get $own tile] [dict get $stages tile] [dict get $stages leaf] [dict get $stages gate]]

  set leaf_nets {}
  dict for {column tap_net} $tap_nets {
    lassign [iterm_centre [$tap_net getFirstOutput]] tap_x tap_y
    if {$column ne "west"} {
      set pin [dict get $tiles $column]
      lassign [iterm_centre $pin] pin_x pin_y
      set net $tap_net
      for {set i 1} {$i <= [dict get $stages tile]} {incr i} {
        set net [clock_buffer ${clock}_tile_${column}_$i $delay_master $pin_x [expr {$tree_y + $i * $row_height}] $net]
      }
      $pin connect $net
    }
    foreach kind {leaf gate} {
      if {![dict exists $groups "$column $kind"]} {
        continue
      }
      set sinks [dict get $groups "$column $kind"]
      lassign [centroid $sinks] sink_x sink_y
      set count [dict get $stages $kind]
      set net $tap_net
      for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$tap_x + ($sink_x - $tap_x) * $i / ($count + 1)}]
        set y [expr {$tap_y + ($sink_y - $tap_y) * $i / ($count + 1)}]
        set name [expr {$i == $count ? "${clock}_${kind}_$column" : "${clock}_delay_${kind}_${column}_$i"}]
        set net [clock_buffer $name $delay_master $x $y $net]
      }
      foreach iterm $sinks {
        $iterm connect $net
      }
      lappend leaf_nets [$net getName]
      puts [format "Clock tree: %s column %s, %d %s sinks around (%.1f, %.1f) um, %d stages" $clock $column \
        [llength $sinks] $kind [ord::dbu_to_microns $sink_x] [ord::dbu_to_microns $sink_y] $count]
    }
  }
  return $leaf_nets
}

# Group of the tree scripts above a register's clock pin, walked up
# through buffers and clock gates
proc clock_group_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set group [clock_net_group [$net getName]]
    if {$group ne ""} {
      return $group
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[string match "ICG*" [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
  }
  return ""
}

# Mean arrival of each group at its registers' clock pins, in ps: late
# at the slow corner and early at the fast corner. A tile's group is its
# clock pin's arrival plus the tile's own insertion delay at that corner.
proc clock_group_arrivals {block clock} {
  set sums [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set group [clock_group_of $iterm]
    dict lappend sums $group [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  set slow [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_slow.lib $clock]
  set fast [tile_insertion_delay $::env(TILE_VIEWS)/dstx_tile_fast.lib $clock]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dstx_tile"} {
      set pin [get_pins "[$inst getName]/$clock"]
      dict set sums [list $clock tile [top_chain_index $inst]] \
        [list [list [expr {[get_property $pin arrival_max_rise] + $slow}] [expr {[get_property $pin arrival_min_rise] + $fast}]]]
    }
  }
  set means [dict create]
  dict for {group values} $sums {
    set late [lmap value $values {lindex $value 0}]
    set early [lmap value $values {lindex $value 1}]
    dict set means $group [list [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
      [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [llength $values] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
  }
  return $means
}

# Adds one delay stage to a group: before a tile's clock pin, or at the
# root of a leaf or gate net, between its chain and its leaf tree
proc pad_clock_group {group master} {
  set block [ord::get_db_block]
  lassign $group clock kind column
  set base "${clock}_${kind}_$column"
  set index 1
  while {[$block findNet ${base}_pad$index] ne "NULL"} {
    incr index
  }
  if {$kind eq "tile"} {
    set pin ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "dstx_tile" && [top_chain_index $inst] == $column} {
        set pin [$inst findITerm $clock]
      }
    }
    set net [$pin getNet]
    lassign [iterm_centre [$net getFirstOutput]] x y
    $pin disconnect
    $pin connect [clock_buffer ${base}_pad$index $master $x $y $net]
    return
  }
  set net [$block findNet $base]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  lassign [iterm_centre [$net getFirstOutput]] x y
  set padded [clock_buffer ${base}_pad$index $master $x $y $net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $padded
  }
}

# Net of a leaf tree, below the named net, that drives registers and
# whose driver stands nearest to a point
proc leaf_net_near {root_name point} {
  set block [ord::get_db_block]
  lassign $point px py
  set best "NULL"
  set frontier [list [$block findNet $root_name]]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          incr registers
        } elseif {[regexp {^BUF} [$master getName]]} {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$registers > 0} {
        lassign [iterm_centre [$net getFirstOutput]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
    set frontier $next
  }
  if {$best eq "NULL"} {
    error "clock finish: no register net below $root_name"
  }
  return $best
}

# Group arrivals of both clocks, the taps' insertion and the spread over
# the top's registers and the tiles' groups, in a report
proc report_clock_groups {block file} {
  set report [open $file w]
  foreach clock {core_clk ring_clk} {
    set means [clock_group_arrivals $block $clock]
    puts $report "$clock: group, registers, mean late arrival at SS (min to max), mean early arrival at FF, ps"
    set lows {}
    set highs {}
    foreach group [lsort [dict keys $means]] {
      lassign [dict get $means $group] late early count low high
      puts $report [format "  %-14s %5d  %7.1f (%7.1f to %7.1f)  %7.1f" [lrange $group 1 2] $count $late $low $high $early]
      lappend lows $low
      lappend highs $high
    }
    puts $report [format "  spread of group arrivals at SS: %.1f ps" [expr {[tcl::mathfunc::max {*}$highs] - [tcl::mathfunc::min {*}$lows]}]]
    foreach inst [lsort -command {apply {{a b} {expr {[top_chain_index $a] - [top_chain_index $b]}}}} \
      [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "dstx_tile" ? $inst : ""}}] "?*"]] {
      set pin [get_pins "[$inst getName]/$clock"]
      puts $report [format "  tap %d: insertion %.1f ps at SS, %.1f ps at FF" [top_chain_index $inst] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
  }
  close $report
  puts "Clock groups: [file tail $file]"
}
