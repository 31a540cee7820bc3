# Pin placement from a committed order file

# Reads "edge group pin" lines and places each group's pins in file
# order, spread evenly over the stretch of the edge that spans gives
# (a dict of group to {begin end} in um). South and north pins go on the
# vertical layer, west and east pins on the horizontal one, each on a track.
proc place_pins_in_order {order_file spans vertical_layer horizontal_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set die_x0 [ord::dbu_to_microns [$die xMin]]
  set die_y0 [ord::dbu_to_microns [$die yMin]]
  set die_x1 [ord::dbu_to_microns [$die xMax]]
  set die_y1 [ord::dbu_to_microns [$die yMax]]

  set group_edge [dict create]
  set group_pins [dict create]
  set channel [open $order_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line edge group pin
    if {[$block findBTerm $pin] eq "NULL"} {
      error "pin order: $pin is not a port of [$block getName]"
    }
    dict set group_edge $group $edge
    dict lappend group_pins $group $pin
  }
  close $channel

  set placed 0
  dict for {group pins} $group_pins {
    set edge [dict get $group_edge $group]
    if {![dict exists $spans $group]} {
      error "pin order: no stretch of edge given for group $group"
    }
    lassign [dict get $spans $group] begin end
    if {$edge in {south north}} {
      set layer $vertical_layer
    } else {
      set layer $horizontal_layer
    }
    set track_grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {south north}} {
      set tracks [$track_grid getGridX]
    } else {
      set tracks [$track_grid getGridY]
    }
    set first [ord::dbu_to_microns [lindex $tracks 0]]
    set pitch [expr {[ord::dbu_to_microns [lindex $tracks 1]] - $first}]
    set count [llength $pins]
    set step [expr {($end - $begin) / $count}]
    if {$step < 2 * $pitch} {
      error "pin order: group $group needs [expr {2 * $pitch * $count}] um and has [expr {$end - $begin}]"
    }
    set index 0
    foreach pin $pins {
      set along [expr {$begin + ($index + 0.5) * $step}]
      set along [expr {$first + round(($along - $first) / $pitch) * $pitch}]
      switch $edge {
        south {set location [list $along $die_y0]}
        north {set location [list $along $die_y1]}
        west {set location [list $die_x0 $along]}
        east {set location [list $die_x1 $along]}
        default {error "pin order: unknown edge $edge"}
      }
      place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
      incr index
      incr placed
    }
  }

  set missing {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "pin order: ports without a place: $missing"
  }
  puts "Placed $placed pins from $order_file"
}
