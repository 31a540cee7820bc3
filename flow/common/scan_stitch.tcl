# Scan chains stitched by location

# SCAN_CHAINS names, for each clock port, the scan port indices of its
# chains, e.g. "core_clk {0 1} ring_clk {2}". The flops of a clock are
# cut into equal groups from west to east, and each group is walked in
# vertical strips, north and south in turn, from its scan_in pin.

source $::env(FLOW_COMMON)/netlist.tcl
set block [ord::get_db_block]

# Rough places for the walk
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] -skip_io
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by clock, and those that must not end a chain
set flops_by_clock [scan_flops_by_clock $block]
set first_stages [crossing_receivers $flops_by_clock]
puts "Scan: [dict size $first_stages] flops take data from another clock"

set chain_spec $::env(SCAN_CHAINS)
dict for {root flops} $flops_by_clock {
  if {![dict exists $chain_spec $root]} {
    error "scan: [llength $flops] flops on clock '$root', which SCAN_CHAINS does not name"
  }
}

set net_index 0
dict for {root indices} $chain_spec {
  if {![dict exists $flops_by_clock $root]} {
    error "scan: no flops on clock $root"
  }
  set flops [dict get $flops_by_clock $root]
  set count [llength $indices]

  # Chains from west to east, in the order of their scan_in pins
  set ports {}
  foreach index $indices {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    lappend ports [list $index $pin_x]
  }
  set ports [lsort -integer -index 1 $ports]

  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[scan_centre $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set total [llength $keyed]

  for {set group 0} {$group < $count} {incr group} {
    set index [lindex $ports $group 0]
    set begin [expr {$group * $total / $count}]
    set end [expr {($group + 1) * $total / $count - 1}]
    set members [lrange $keyed $begin $end]

    # Strips walked from the end nearer the scan_in pin
    set x_min [lindex $members 0 1]
    set x_max [lindex $members end 1]
    set span [expr {max(1, $x_max - $x_min)}]
    set strips [expr {2 * max(1, round($span / 20000.0))}]
    set in_pin [$block findBTerm "scan_in\[$index\]"]
    lassign [$in_pin getFirstPinLocation] found pin_x pin_y
    set from_east [expr {abs($pin_x - $x_max) < abs($pin_x - $x_min)}]
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set strip [expr {min($strips - 1, int(($x - $x_min) * $strips / ($span + 1)))}]
      if {$from_east} {
        set strip [expr {$strips - 1 - $strip}]
      }
      set key [expr {$strip % 2 == 0 ? $y : -$y}]
      lappend ordered [list $inst $strip $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set chain {}
    foreach item $ordered {
      lappend chain [lindex $item 0]
    }

    # No chain ends on a synchronizer's first stage
    set last [expr {[llength $chain] - 1}]
    for {set swap $last} {$swap >= 0 && [dict exists $first_stages [lindex $chain $swap]]} {incr swap -1} {}
    if {$swap != $last} {
      set moved [lindex $chain $swap]
      set chain [lreplace $chain $swap $swap]
      lappend chain $moved
    }

    if {[llength $chain] > 3000} {
      utl::warn FLW 902 "Scan chain $index has [llength $chain] flops, over 3000"
    }

    # Stitch
    set previous [$in_pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_net_$index"]
      $in_pin connect $previous
    }
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_$net_index"]
        incr net_index
        $qn connect $previous
      }
    }
    set out_pin [$block findBTerm "scan_out\[$index\]"]
    set old_net [$out_pin getNet]
    if {$old_net ne $previous} {
      $out_pin disconnect
      if {$old_net ne "NULL"} {
        set driver [net_driver $old_net]
        if {$driver ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
          odb::dbInst_destroy [$driver getInst]
          odb::dbNet_destroy $old_net
        }
      }
      $out_pin connect $previous
    }
    puts "Scan chain $index on $root: [llength $chain] flops, first [[lindex $chain 0] getName], last [[lindex $chain end] getName]"
  }
}
