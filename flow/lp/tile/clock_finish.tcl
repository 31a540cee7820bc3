# Slice registers on leaves of their own, then timing repair behind the tree

# The tree is built for a slew that costs the slice registers (the
# modulators' integrators and HB3's output registers that feed them)
# clock-to-output time, and the loop sets the clock. Their clock pins
# therefore move from each leaf net onto a new leaf beside it, driven
# from the same parent by the smallest cell that gives release 1.4's
# clock slew at their count of pins (LOOP_CLOCK_BUFFERS: most pins and
# cell, in rising order).
set block [ord::get_db_block]
set by_leaf [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  foreach pattern $::env(LOOP_CLOCK_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      set pin [$inst findITerm CLK]
      dict lappend by_leaf [[$pin getNet] getName] $pin
      break
    }
  }
}

set count 0
dict for {leaf pins} $by_leaf {
  set net [$block findNet $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
    error "slice leaves: $leaf has no buffer driving it"
  }
  set parent [[$driver findITerm A] getNet]
  set cell ""
  foreach {most name} $::env(LOOP_CLOCK_BUFFERS) {
    if {[llength $pins] <= $most} {
      set cell $name
      break
    }
  }
  if {$cell eq ""} {
    error "slice leaves: no cell for [llength $pins] pins"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clkbuf_slice_$count"]
  set slice_net [odb::dbNet_create $block "clknet_slice_$count"]
  $slice_net setSigType CLOCK
  set x 0
  set y 0
  foreach pin $pins {
    $pin disconnect
    $pin connect $slice_net
    lassign [[$pin getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $slice_net
  puts "Slice leaves: [llength $pins] pins of $leaf onto [$buffer getName] ($cell)"
  incr count
}
global_connect

source $::env(FLOW_COMMON)/cts_repair.tcl
