# Bit-ordered slices of the modulator loops

# For each rail, bit b of HB3's two output registers and of the
# integrators s1, s2 and s3 stand side by side in one row, and the rows
# are stacked by bit, on every other row so that the candidate adders
# and the selects fill the rows between. The slices of the I and Q
# modulators sit at the north end, west and east of the centre line. The
# registers are fixed before global placement, and their sites are
# written for the slice report.

# The flow sources this file inside a procedure, and slice_place shares these
global block taken sites_file placed core_x0 site_width

source $::env(FLOW_COMMON)/netlist.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Bit index from a register name such as u_mod_i.s1_q[5] or s1_q_reg_5_
proc slice_bit {name} {
  if {[regexp {\[(\d+)\\?\][^\[]*$} $name -> bit] || [regexp {_(\d+)_?$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Register base name without its last index
proc slice_base {name} {
  if {![regsub {\\?\[\d+\\?\][^\[]*$} $name "" base]} {
    regsub {_\d+_?$} $name "" base
  }
  return $base
}

proc slice_is_flop {inst} {
  return [[$inst getMaster] isSequential]
}

# Registers whose names match a pattern and that reach the given flops
# through logic alone, without another register between
proc slice_feeding_registers {block pattern targets} {
  set feeding {}
  foreach inst [$block getInsts] {
    if {![slice_is_flop $inst] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set frontier [list $net]
    set seen [dict create]
    set found 0
    for {set depth 0} {$depth < 64 && !$found && [llength $frontier] > 0} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[dict exists $seen $load]} {
            continue
          }
          dict set seen $load 1
          if {[slice_is_flop $load]} {
            if {[dict exists $targets $load]} {
              set found 1
              break
            }
            continue
          }
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
        if {$found} {
          break
        }
      }
      set frontier $next
    }
    if {$found} {
      lappend feeding $inst
    }
  }
  return $feeding
}

# Spans {begin end} in dbu of the cells already placed, by row
proc slice_taken_spans {block} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

proc slice_row_orient {block y} {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      return [$row getOrient]
    }
  }
  error "slices: no row at y = $y"
}

set taken [slice_taken_spans $block]
set sites_file [open $::env(RESULTS_DIR)/slice_sites.tsv w]
puts $sites_file "instance\tx_um\ty_um\torient"
set placed 0

# Fix a register on the first free site from x in the row at y, and
# write the site for the report
proc slice_place {inst x y} {
  global block taken sites_file placed core_x0 site_width
  set cell_width [[$inst getMaster] getWidth]
  set spans {}
  if {[dict exists $taken $y]} {
    set spans [lsort -integer -index 0 [dict get $taken $y]]
  }
  foreach span $spans {
    lassign $span begin end
    if {$x < $end && $x + $cell_width > $begin} {
      set x [expr {$core_x0 + (($end - $core_x0 + $site_width - 1) / $site_width) * $site_width}]
    }
  }
  set orient [slice_row_orient $block $y]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $cell_width}]]
  puts $sites_file [format "%s\t%.3f\t%.3f\t%s" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $orient]
  incr placed
}

# SLICE_MODULATORS names the modulator instances, west first, and
# SLICE_FEEDERS the pattern of HB3's registers.
foreach prefix $::env(SLICE_MODULATORS) column_centre {0.25 0.75} {
  set columns {}
  set integrators [dict create]
  foreach stage {1 2 3} {
    set registers {}
    foreach inst [$block getInsts] {
      if {[slice_is_flop $inst] && [regexp "^${prefix}\[./\]s${stage}_q" [$inst getName]]} {
        lappend registers [list [slice_bit [$inst getName]] $inst]
        dict set integrators $inst 1
      }
    }
    if {[llength $registers] == 0} {
      error "slices: no s${stage}_q registers under $prefix"
    }
    dict set columns "s${stage}" [lsort -integer -index 0 $registers]
  }

  # HB3's last registers, found by what they feed
  set feeding [slice_feeding_registers $block $::env(SLICE_FEEDERS) $integrators]
  if {[llength $feeding] == 0} {
    error "slices: no register like $::env(SLICE_FEEDERS) feeds $prefix"
  }
  set hb3 [dict create]
  foreach inst $feeding {
    dict lappend hb3 [slice_base [$inst getName]] [list [slice_bit [$inst getName]] $inst]
  }
  set hb3_columns {}
  foreach base [lsort [dict keys $hb3]] {
    lappend hb3_columns [list "hb3 $base" [lsort -integer -index 0 [dict get $hb3 $base]]]
  }
  set order {}
  foreach column $hb3_columns {
    lappend order $column
  }
  foreach stage {s1 s2 s3} {
    lappend order [list $stage [dict get $columns $stage]]
  }

  # Two sites' worth of flop per column, bits on every other row, the
  # highest bit two rows below the top of the core
  set flop_width [[[lindex [dict get $columns s3] 0 1] getMaster] getWidth]
  set pitch [expr {2 * $flop_width}]
  set pitch [expr {(($pitch + $site_width - 1) / $site_width) * $site_width}]
  set bits [llength [dict get $columns s3]]
  set width [expr {[llength $order] * $pitch}]
  set left [expr {$core_x0 + round(($core_x1 - $core_x0) * $column_centre) - $width / 2}]
  set left [expr {$core_x0 + (($left - $core_x0) / $site_width) * $site_width}]
  set bottom [expr {$core_y1 - (2 * $bits + 2) * $row_height}]

  set column_index 0
  foreach column $order {
    lassign $column label registers
    foreach entry $registers {
      lassign $entry bit inst
      slice_place $inst [expr {$left + $column_index * $pitch}] [expr {$bottom + 2 * $bit * $row_height}]
    }
    incr column_index
  }
  puts "Slice $prefix: [llength $order] columns ([join [lmap column $order {lindex $column 0}] {, }]), $bits rows, [ord::dbu_to_microns $width] um wide at x = [ord::dbu_to_microns $left] um"
}

# Mixer's output registers side by side in the second row, under the
# ser_data pins, so the decision bits cross the tile once, inside it
set outputs {}
foreach bterm [$block getBTerms] {
  if {[string match "ser_data*" [$bterm getName]]} {
    set flop [driving_flop [$bterm getNet]]
    if {$flop ne "NULL"} {
      lassign [$bterm getFirstPinLocation] found pin_x pin_y
      lappend outputs [list $pin_x $flop]
    }
  }
}
if {[llength $outputs] == 0} {
  error "slices: no register drives the ser_data ports"
}
set outputs [lsort -integer -index 0 $outputs]
set flop_width [[[lindex $outputs 0 1] getMaster] getWidth]
set pin_centre [expr {([lindex $outputs 0 0] + [lindex $outputs end 0]) / 2}]
set x [expr {$pin_centre - [llength $outputs] * $flop_width / 2}]
set x [expr {$core_x0 + (($x - $core_x0) / $site_width) * $site_width}]
foreach entry $outputs {
  slice_place [lindex $entry 1] $x [expr {[$core yMin] + $row_height}]
  set x [expr {$x + $flop_width}]
}
puts "Mixer: [llength $outputs] output registers fixed under the ser_data pins"

close $sites_file
puts "Slices: $placed registers fixed"
