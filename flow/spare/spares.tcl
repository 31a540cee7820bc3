# Spare cell groups for metal-only ECOs

# Groups stand on a grid over the rows (SPARE_GRID, columns and rows) or
# on staggered rows (SPARE_LATTICE, a pitch and the rows' heights above
# the core's south edge). On a staggered row each stretch between macro
# halos gets its own even spacing, no wider than the pitch, from one end
# to the other, and the rows between also take the midpoints. Both ends
# of every stretch hold a group on each row, so that cells beside a
# memory have one on their own side. A point that falls in a slice,
# a placement blockage, a macro's halo or the pin access zone moves to
# the nearest free place, and a point off every row is dropped. A group
# takes two rows, about 3 um wide, so it fits the 4.6 um of rows east
# of the last memory. The cells are fixed, so placement works around
# them. A rough placement first gives the ring registers' places for the
# groups that take a ring_clk flop.

global block db halos keepouts free_rows upper_of site_width row_height
source $::env(FLOW_COMMON)/netlist.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Cells of a group in its lower and upper row, in their order along it
set lower_cells {
  tie   TIELOx1_ASAP7_75t_R
  inv0  INVx2_ASAP7_75t_R
  inv1  INVx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0  NOR2x1_ASAP7_75t_R
  nor1  NOR2x1_ASAP7_75t_R
  aoi0  AOI22x1_ASAP7_75t_R
}
set upper_cells {
  oai0  OAI22x1_ASAP7_75t_R
  xor0  XOR2x1_ASAP7_75t_R
  buf0  BUFx4_ASAP7_75t_R
  flop0 SDFHx1_ASAP7_75t_R
}
set ring_flop {flop1 SDFHx1_ASAP7_75t_R}
set ring_groups $::env(SPARE_RING_GROUPS)
proc cells_width {cells} {
  global db
  set width 0
  foreach {function master_name} $cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set width [expr {$width + [$master getWidth]}]
  }
  return $width
}
set group_width [expr {max([cells_width [concat $lower_cells $ring_flop]], [cells_width $upper_cells])}]

# Grid points
set points {}
if {[info exists ::env(SPARE_GRID)] && $::env(SPARE_GRID) ne ""} {
  lassign $::env(SPARE_GRID) columns rows
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list [expr {[$core xMin] + (2 * $column + 1) * $width / (2 * $columns)}] \
        [expr {[$core yMin] + (2 * $row + 1) * $height / (2 * $rows)}]]
    }
  }
}

# Areas a group must not take: slices, blockages, macro halos, and the
# rows along an edge under its pins
set keepouts {}
if {[file exists $::env(RESULTS_DIR)/slice_sites.tsv]} {
  set slices [dict create]
  set sites [open $::env(RESULTS_DIR)/slice_sites.tsv]
  gets $sites
  while {[gets $sites line] >= 0} {
    set name [lindex [split $line "\t"] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spares: slice register $name is not in the design"
    }
    set box [$inst getBBox]
    set slice [lindex [split $name .] 0]
    if {[dict exists $slices $slice]} {
      lassign [dict get $slices $slice] x0 y0 x1 y1
      dict set slices $slice [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set slices $slice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  close $sites
  set margin [um $::env(SPARE_SLICE_MARGIN)]
  dict for {slice box} $slices {
    lassign $box x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# A point in a memory's halo moves out of it; one over a tile or a
# channel has no rows near it and is dropped.
set halos {}
if {[info exists ::env(SPARE_MACRO_HALO)]} {
  lassign $::env(SPARE_MACRO_HALO) halo_x halo_y
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [list [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
        [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]]
      lappend keepouts $halo
      if {[string match $::env(SPARE_HALO_MASTERS) [[$inst getMaster] getName]]} {
        lappend halos $halo
      }
    }
  }
}
if {[info exists ::env(SPARE_PIN_ZONE)]} {
  set pin_min ""
  set pin_max ""
  foreach bterm [$block getBTerms] {
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    if {$found && $pin_y <= [$core yMin]} {
      set pin_min [expr {$pin_min eq "" ? $pin_x : min($pin_min, $pin_x)}]
      set pin_max [expr {$pin_max eq "" ? $pin_x : max($pin_max, $pin_x)}]
    }
  }
  if {$pin_min ne ""} {
    lassign $::env(SPARE_PIN_ZONE) margin depth
    lappend keepouts [list [expr {$pin_min - [um $margin]}] [$core yMin] [expr {$pin_max + [um $margin]}] [expr {[$core yMin] + [um $depth]}]]
  }
}

# Free spans of each row: the row less its fixed cells and the keep-outs
proc subtract_span {spans begin end} {
  set result {}
  foreach span $spans {
    lassign $span x0 x1
    if {$end <= $x0 || $begin >= $x1} {
      lappend result $span
      continue
    }
    if {$begin > $x0} {
      lappend result [list $x0 $begin]
    }
    if {$end < $x1} {
      lappend result [list $end $x1]
    }
  }
  return $result
}

set fixed_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set spans [list [list [$box xMin] [$box xMax]]]
  if {[dict exists $fixed_by_row $y]} {
    foreach taken [dict get $fixed_by_row $y] {
      set spans [subtract_span $spans {*}$taken]
    }
  }
  foreach area $keepouts {
    lassign $area x0 y0 x1 y1
    if {$y < $y1 && $y + $row_height > $y0} {
      set spans [subtract_span $spans $x0 $x1]
    }
  }
  lappend free_rows [list $row $y [lindex [$row getOrigin] 0] $spans]
}

# Staggered rows: each stretch of rows between halos at a row's height
# gets points at even spacing
if {[info exists ::env(SPARE_LATTICE)] && $::env(SPARE_LATTICE) ne ""} {
  set heights [lassign $::env(SPARE_LATTICE) pitch]
  set pitch [um $pitch]
  set index 0
  foreach height $heights {
    set y [expr {[$core yMin] + [um $height]}]
    set stretches {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        lappend stretches [list [$box xMin] [$box xMax]]
      }
    }
    foreach area $halos {
      lassign $area x0 y0 x1 y1
      if {$y >= $y0 && $y < $y1} {
        set stretches [subtract_span $stretches $x0 $x1]
      }
    }
    foreach stretch $stretches {
      lassign $stretch begin end
      set length [expr {$end - $begin}]
      set inner [expr {$length - $group_width}]
      set count [expr {max(1, int(ceil(double($inner) / $pitch)))}]
      if {$length < 2 * $group_width} {
        lappend points [list [expr {$begin + $length / 2}] $y]
      } elseif {$index % 2 == 0} {
        for {set i 0} {$i <= $count} {incr i} {
          lappend points [list [expr {$begin + $group_width / 2 + $i * $inner / $count}] $y]
        }
      } else {
        lappend points [list [expr {$begin + $group_width / 2}] $y] [list [expr {$end - $group_width / 2}] $y]
        for {set i 0} {$i < $count} {incr i} {
          lappend points [list [expr {$begin + $group_width / 2 + (2 * $i + 1) * $inner / (2 * $count)}] $y]
        }
      }
    }
    incr index
  }
}

# A point stands on a row, or in a halo, or is dropped
proc on_rows {x y} {
  global block halos
  foreach area $halos {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Two rows, one on the other, with their free spans in common
proc intersect_spans {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set begin [expr {max([lindex $a 0], [lindex $b 0])}]
      set end [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$end > $begin} {
        lappend result [list $begin $end]
      }
    }
  }
  return $result
}

set rows_at [dict create]
set index 0
foreach entry $free_rows {
  dict lappend rows_at [lindex $entry 1] $index
  incr index
}
set upper_of [dict create]
set index 0
foreach entry $free_rows {
  lassign $entry row row_y origin_x
  set above {}
  if {[dict exists $rows_at [expr {$row_y + $row_height}]]} {
    foreach upper [dict get $rows_at [expr {$row_y + $row_height}]] {
      if {[lindex $free_rows $upper 2] % $site_width == $origin_x % $site_width} {
        lappend above $upper
      }
    }
  }
  dict set upper_of $index $above
  incr index
}

# Nearest free place for a group centred on a point: a lower row, an
# upper row and the left edge
proc nearest_place {x y width} {
  global free_rows upper_of site_width row_height
  set best ""
  set best_cost ""
  set index 0
  foreach entry $free_rows {
    lassign $entry row row_y origin_x spans
    set dy [expr {abs($row_y + $row_height - $y)}]
    if {$best_cost ne "" && $dy >= $best_cost} {
      incr index
      continue
    }
    foreach upper [dict get $upper_of $index] {
      foreach span [intersect_spans $spans [lindex $free_rows $upper 3]] {
        lassign $span x0 x1
        set low [expr {$origin_x + (($x0 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
        set high [expr {$origin_x + (($x1 - $width - $origin_x) / $site_width) * $site_width}]
        if {$high < $low} {
          continue
        }
        set want [expr {$origin_x + (($x - $width / 2 - $origin_x) / $site_width) * $site_width}]
        set left [expr {max($low, min($high, $want))}]
        set cost [expr {abs($left + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
          set best_cost $cost
          set best [list $index $upper $left]
        }
      }
    }
    incr index
  }
  return $best
}

# Take a place out of both rows' free spans
proc take_place {lower upper left width} {
  global free_rows
  foreach index [list $lower $upper] {
    lset free_rows $index 3 [subtract_span [lindex $free_rows $index 3] $left [expr {$left + $width}]]
  }
}

# Ring segment: the ring registers' centre after a rough placement,
# which the chain stitch reads too
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  global_placement -density [place_density_with_lb_addon] -skip_io
}
set by_clock [scan_flops_by_clock $block]
if {![dict exists $by_clock ring_clk] || ![dict exists $by_clock core_clk]} {
  error "spares: no core_clk or no ring_clk registers"
}
set ring_x 0
set ring_y 0
set ring_flops [dict get $by_clock ring_clk]
foreach inst $ring_flops {
  lassign [$inst getLocation] x y
  set ring_x [expr {$ring_x + $x}]
  set ring_y [expr {$ring_y + $y}]
}
set ring_x [expr {$ring_x / [llength $ring_flops]}]
set ring_y [expr {$ring_y / [llength $ring_flops]}]

# Places of the groups
set places {}
set dropped 0
set moved 0
foreach point $points {
  lassign $point x y
  if {![on_rows $x $y]} {
    incr dropped
    continue
  }
  set place [nearest_place $x $y $group_width]
  if {$place eq ""} {
    error "spares: no free place for a group near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $place lower upper left
  take_place $lower $upper $left $group_width
  set row_y [lindex $free_rows $lower 1]
  if {abs($left + $group_width / 2 - $x) + abs($row_y + $row_height - $y) > 2 * $row_height} {
    incr moved
  }
  lappend places [list $lower $upper $left $row_y [expr {abs($left + $group_width / 2 - $ring_x) + abs($row_y - $ring_y)}]]
}

# The groups nearest the ring segment take a ring_clk flop too
set by_distance [lsort -integer -index 4 $places]
set ring_places [lrange $by_distance 0 [expr {$ring_groups - 1}]]

# Cells, ties and connections
set scan_enable [[$block findBTerm scan_en] getNet]
set core_clock [[$block findBTerm core_clk] getNet]
set ring_clock [[$block findBTerm ring_clk] getNet]
set map [open $::env(RESULTS_DIR)/spare_map.csv w]
puts $map "group,group_x_um,group_y_um,instance,function,master,x_um,y_um,orient,domain"
set places [lsort -integer -index 2 [lsort -integer -index 3 $places]]
set group 0
set cells 0
foreach place $places {
  lassign $place lower upper left row_y
  set rows [list $lower $lower_cells $upper $upper_cells]
  if {[lsearch -exact $ring_places $place] >= 0} {
    lset rows 1 [concat $lower_cells $ring_flop]
  }
  set tie_net [odb::dbNet_create $block "spare_g${group}_low"]
  set rows_out {}
  set right $left
  foreach {index cell_list} $rows {
    set row [lindex $free_rows $index 0]
    set y [lindex $free_rows $index 1]
    set x $left
    foreach {function master_name} $cell_list {
      set master [$db findMaster $master_name]
      set name [expr {$function eq "tie" ? "spare_g${group}_tie" : "spare_g${group}_$function"}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set domain ""
      if {$function eq "tie"} {
        [$inst findITerm L] connect $tie_net
        $inst setDoNotTouch 1
      } elseif {[string match "flop*" $function]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $scan_enable
        set domain [expr {$function eq "flop0" ? "core_clk" : "ring_clk"}]
        [$inst findITerm CLK] connect [expr {$function eq "flop0" ? $core_clock : $ring_clock}]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lappend rows_out [list $name $function $master_name $x $y [$row getOrient] $domain]
      set x [expr {$x + [$master getWidth]}]
      set right [expr {max($right, $x)}]
      incr cells
    }
  }
  $tie_net setDoNotTouch 1

  # Anchor: the centre of the group's cells
  set units [$block getDbUnitsPerMicron]
  set centre_x [expr {($left + $right) / 2.0 / $units}]
  set centre_y [expr {($row_y + $row_height) / double($units)}]
  foreach entry $rows_out {
    lassign $entry name function master_name cell_x cell_y orient domain
    puts $map [format "%d,%.3f,%.3f,%s,%s,%s,%.3f,%.3f,%s,%s" $group $centre_x $centre_y \
      $name $function $master_name [ord::dbu_to_microns $cell_x] [ord::dbu_to_microns $cell_y] $orient $domain]
  }
  incr group
}
close $map
global_connect

puts "Spares: $group groups, $cells cells ([llength $ring_places] with a ring_clk flop), $moved moved off their grid point, $dropped grid points off the rows"
