# Clock gate placement before the tree (GATE_PLACEMENT)

# centroid puts each gate at the centre of the registers it clocks, so
# its gated branch is short and its full-rate input long; root puts it
# at the centre of the core's clock sinks, where the tree's upper levels
# branch, so its input is short and its branch runs at the stage's rate.
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]] && ![string match "spare*" [$inst getName]]} {
    lappend gates $inst
  }
}
proc sink_centre {net} {
  set x 0
  set y 0
  set n 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] px py
      incr x $px
      incr y $py
      incr n
    }
  }
  return [list [expr {$n ? $x / $n : 0}] [expr {$n ? $y / $n : 0}] $n]
}
set clock_net [[$block findBTerm core_clk] getNet]
lassign [sink_centre $clock_net] root_x root_y
foreach gate $gates {
  lassign [$gate getLocation] old_x old_y
  lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y count
  if {$::env(GATE_PLACEMENT) eq "root"} {
    set x $root_x
    set y $root_y
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts [format "Gate placement: %s %d registers, moved %.1f um" [$gate getName] $count \
    [expr {hypot($x - $old_x, $y - $old_y) / 1000.0}]]
}
detailed_placement
