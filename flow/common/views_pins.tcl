# Pin order of a routed level: every signal pin with its side, layer and
# position along the side, in order along each side

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x0 [ord::dbu_to_microns [$die xMin]]
set y0 [ord::dbu_to_microns [$die yMin]]
set x1 [ord::dbu_to_microns [$die xMax]]
set y1 [ord::dbu_to_microns [$die yMax]]

# Side of a pin shape: the die edge nearest to its centre
set rows {}
set supplies 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin [$bterm getName] has [llength $bpins] shapes, one expected"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] == 0} {
    error "pin [$bterm getName] is not placed"
  }
  set box [lindex $boxes 0]
  set x [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set y [expr {[ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  set gaps [list [expr {$y - $y0}] south [expr {$x1 - $x}] east [expr {$y1 - $y}] north [expr {$x - $x0}] west]
  set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
  set along [expr {$side in {south north} ? $x - $x0 : $y - $y0}]
  lappend rows [list $side [format %.3f $along] [[$box getTechLayer] getName] [$bterm getName]]
}

set table [open $::env(VIEWS_PINS_OUT) w]
puts $table "# [$block getName]: [llength $rows] signal pins, die [format {%.3f x %.3f} [expr {$x1 - $x0}] [expr {$y1 - $y0}]] um, $supplies supply pins not listed"
puts $table "# position in um from the west end of the south and north sides and from the south end of the west and east sides"
puts $table "side\tposition\tlayer\tpin"
foreach side {south east north west} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    puts $table [join $row "\t"]
  }
}
close $table
puts "Wrote [llength $rows] pins of [$block getName] to $::env(VIEWS_PINS_OUT)"
