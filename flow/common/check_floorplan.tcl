# Placed design and flow settings against the floorplan and scan targets

# Reads CHECK_DEF with CHECK_LEFS, the level's settings from CHECK_CONFIG
# and its pin order file, prints one line a check and exits 1 on a miss.
source [file dirname [info script]]/netlist.tcl

set level $::env(CHECK_LEVEL)
set failures 0
proc verdict {ok name detail} {
  global failures
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

# Settings as written in the level's config.mk
set settings [dict create]
set channel [open $::env(CHECK_CONFIG) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
set flow_root [file dirname [file dirname [file normalize [info script]]]]
proc setting {name} {
  global settings flow_root
  if {[dict exists $settings $name]} {
    return [string map [list {$(FLOW_ROOT)} $flow_root {$(FLOW_COMMON)} $flow_root/common] [dict get $settings $name]]
  }
  return ""
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Limits of the level
if {$level eq "tile"} {
  set top_layer M6
  set supply_layer M6
} else {
  set top_layer M7
  set supply_layer M9
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Placement
set unplaced 0
set outside 0
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      incr outside
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
verdict [expr {$unplaced == 0 && $outside == 0}] placement "$unplaced unplaced, $outside cells outside the core"

# Outline
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "tile"} {
  set target [setting TILE_UTILIZATION]
  verdict [expr {$target == 58}] util_setting "TILE_UTILIZATION $target, the requirement's 58%"
  verdict [expr {$utilization >= $target - 2 && $utilization <= $target + 4}] utilization \
    [format "%.1f%% of the core placed (cells and taps), %s%% -2/+4 allowed" $utilization $target]
  set aspect [expr {$die_height / $die_width}]
  verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] outline [format "%.3f x %.3f um, %.2f:1 tall" $die_width $die_height $aspect]
} else {
  set aspect [expr {$die_width / $die_height}]
  verdict [expr {$aspect >= 3.6 && $aspect <= 4.4}] outline [format "%.3f x %.3f um, %.2f:1, long side south" $die_width $die_height $aspect]
}

# Pins: side and order from the order file, every port listed
set order {}
set channel [open [setting PIN_ORDER_FILE] r]
while {[gets $channel line] >= 0} {
  if {![regexp {^\s*(#|$)} $line]} {
    lappend order $line
  }
}
close $channel
set listed [dict create]
set wrong_side {}
set out_of_order {}
set last_along [dict create]
foreach entry $order {
  lassign $entry edge group pin
  dict set listed $pin 1
  set bterm [$block findBTerm $pin]
  if {$bterm eq "NULL"} {
    lappend wrong_side "$pin (missing)"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  switch $edge {
    south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin]}
    north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin]}
    west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin]}
    east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin]}
  }
  if {!$on_edge} {
    lappend wrong_side $pin
  }
  if {[dict exists $last_along $edge] && $along <= [dict get $last_along $edge]} {
    lappend out_of_order $pin
  }
  dict set last_along $edge $along
  set pin_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$pin_layer > $top_level} {
    lappend wrong_side "$pin (above $top_layer)"
  }
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && ![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {[llength $wrong_side] == 0 && [llength $unlisted] == 0}] pin_sides \
  "[llength $order] pins, [llength $wrong_side] off their edge or layer [lrange $wrong_side 0 4], [llength $unlisted] unlisted [lrange $unlisted 0 4]"
verdict [expr {[llength $out_of_order] == 0}] pin_order "[llength $out_of_order] out of the file's order [lrange $out_of_order 0 4]"

# Routing layers and supply pins
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] layers "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], limit $top_layer"
set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net_name none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set found $net_name [[$box getTechLayer] getName] 1
    }
  }
  lappend supply_layers "$net_name [lsort [dict keys [dict get $found $net_name]]]"
}
set supply_ok [expr {[lsearch $supply_layers "*none*"] < 0}]
foreach entry $supply_layers {
  if {[lrange $entry 1 end] ne $supply_layer} {
    set supply_ok 0
  }
}
verdict $supply_ok supply_pins "[join $supply_layers {, }], wanted $supply_layer"

# Macros and keep-outs of the top
if {$level eq "top"} {
  set tiles {}
  set srams {}
  set turned {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "dstx_tile"} {
      lappend tiles $inst
    } elseif {$name eq "fakeram7_256x32"} {
      lappend srams $inst
    } else {
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  set upright [expr {[llength $srams] == 8}]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box getDY] <= [$box getDX]} {
      set upright 0
    }
  }
  verdict [expr {[llength $tiles] == 8 && $upright && [llength $turned] == 0}] macros \
    "[llength $tiles] tiles, [llength $srams] SRAMs upright [expr {$upright ? "yes" : "no"}], turned: [llength $turned] [lrange $turned 0 3]"

  # Tiles in one row from west to east, each SRAM under its tile
  set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
  set channels {}
  set tile_y [[[lindex $tiles 0] getBBox] yMin]
  set row_ok 1
  for {set k 0} {$k < [llength $tiles]} {incr k} {
    set box [[lindex $tiles $k] getBBox]
    if {[$box yMin] != $tile_y} {
      set row_ok 0
    }
    if {$k > 0} {
      lappend channels [um [expr {[$box xMin] - [[[lindex $tiles [expr {$k - 1}]] getBBox] xMax]}]]
    }
    set under 0
    foreach sram $srams {
      set sram_box [$sram getBBox]
      if {[$sram_box xMin] >= [$box xMin] && [$sram_box xMax] <= [$box xMax] && [$sram_box yMax] <= [$box yMin]} {
        incr under
      }
    }
    if {$under != 1} {
      set row_ok 0
    }
  }
  set widest [tcl::mathfunc::max {*}$channels]
  verdict [expr {$row_ok && $widest <= 12.0}] channels "tiles in one row, one SRAM under each: [expr {$row_ok ? "yes" : "no"}], channels [lsort -unique $channels] um (at most 12)"

  # No cell in a channel or within a macro's halo
  lassign [setting TOP_HALO] halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set keepouts {}
  foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  for {set k 1} {$k < [llength $tiles]} {incr k} {
    set left [[[lindex $tiles [expr {$k - 1}]] getBBox] xMax]
    set right [[[lindex $tiles $k] getBBox] xMin]
    lappend keepouts [list $left $tile_y $right [$core yMax]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $keepouts {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr intruders
        break
      }
    }
  }
  verdict [expr {$intruders == 0}] keepouts "$intruders cells in a channel or a macro's halo"

  # Lane k's pins below tile k
  set lanes_ok 1
  for {set k 0} {$k < 8} {incr k} {
    set box [[lindex $tiles $k] getBBox]
    for {set bit [expr {4 * $k}]} {$bit < 4 * $k + 4} {incr bit} {
      set pin_box [[lindex [[$block findBTerm "ser_data\[$bit\]"] getBPins] 0] getBBox]
      if {[$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
        set lanes_ok 0
      }
    }
  }
  verdict $lanes_ok lanes "ser_data of lane k below tile k"
}

# Scan chains
proc scan_next {net} {
  # Loads of a net through buffers: scan flops' SI pins and output ports
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match "SDFH*" [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[$master isBlock]} {
          lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

set by_clock [scan_flops_by_clock $block]
set receivers [crossing_receivers $by_clock]
set clock_of [dict create]
dict for {root insts} $by_clock {
  foreach inst $insts {
    dict set clock_of $inst $root
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    incr plain_flops
  }
}

set own_chains [concat {*}[dict values [setting SCAN_CHAINS]]]
set on_chain [dict create]
set chain_lines {}
set chains_ok 1
foreach index $own_chains {
  set in_pin [$block findBTerm "scan_in\[$index\]"]
  set net [$in_pin getNet]
  set length 0
  set clocks [dict create]
  set last ""
  set end ""
  while {1} {
    set next [scan_next $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0 1]
      if {[dict exists $on_chain $last]} {
        set end "loop"
        break
      }
      dict set on_chain $last $index
      dict incr clocks [dict get $clock_of $last]
      incr length
      set net [[$last findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$index\]"] >= 0} {
      set end "scan_out\[$index\]"
      break
    } else {
      set end "[llength $flops] flops and [llength $ports] ports next"
      break
    }
  }
  set ends_well [expr {$end eq "scan_out\[$index\]"}]
  set one_clock [expr {[dict size $clocks] == 1}]
  set last_ok [expr {$last ne "" && ![dict exists $receivers $last]}]
  set ok [expr {$ends_well && $one_clock && $last_ok && $length > 0 && $length <= 3000}]
  if {!$ok} {
    set chains_ok 0
  }
  lappend chain_lines "chain $index: $length flops on [dict keys $clocks], ends at $end[expr {$last_ok ? "" : ", last flop takes data from another clock"}]"
}
set missed 0
dict for {root insts} $by_clock {
  foreach inst $insts {
    if {![dict exists $on_chain $inst]} {
      incr missed
    }
  }
}
verdict [expr {$chains_ok && $missed == 0 && $plain_flops == 0}] chains \
  "[llength $own_chains] own chains, [dict size $on_chain] flops on them, $missed scan flops off every chain, $plain_flops flops without scan"
foreach line $chain_lines {
  puts "                    $line"
}

# The tiles' chains pass through them: scan_in[3k+j] to tile k's
# scan_in[j], through the gates that hold them while scan_en is low
proc gated_loads {net} {
  set found {}
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend found [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
        } elseif {![$master isSequential]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

if {$level eq "top"} {
  set through_ok 1
  for {set k 0} {$k < 8} {incr k} {
    set tile [lindex $tiles $k]
    for {set j 0} {$j < 3} {incr j} {
      set port_index [expr {3 * $k + $j}]
      set reached 0
      foreach load [gated_loads [[$block findBTerm "scan_in\[$port_index\]"] getNet]] {
        if {[lindex $load 1] eq "[$tile getName]/scan_in\[$j\]"} {
          incr reached
        }
      }
      foreach load [gated_loads [[$tile findITerm "scan_out\[$j\]"] getNet]] {
        if {[lindex $load 1] eq "scan_out\[$port_index\]"} {
          incr reached
        }
      }
      if {$reached != 2} {
        set through_ok 0
      }
    }
  }
  verdict $through_ok tile_chains "scan_in and scan_out 3k to 3k+2 reach tile k, west to east"
}

puts "[expr {$failures == 0 ? "PASS" : "FAIL"}]: $failures of the checks failed on $::env(CHECK_DEF)"
exit [expr {$failures == 0 ? 0 : 1}]
