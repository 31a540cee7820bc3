# A tile SPEF with the capacitance of its clock nets scaled, a bad input
# that the flat clock slew check must fail

# tclsh scale_clock_spef.tcl SOURCE FACTOR TARGET
# Clock nets are the clock ports and the tree's nets (clknet_*). Resistance
# and every other net are left as they are.
lassign $argv source factor target
set clock_pattern {^(core_clk|ring_clk|clknet_.*)$}
set input [open $source r]
set output [open $target w]
set names [dict create]
set section ""
set scaled 0
set clock_net 0
while {[gets $input line] >= 0} {
  if {$section eq "*NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
    dict set names $index $name
  } elseif {[regexp {^(\*D_NET\s+)(\S+)(\s+)(\S+)} $line -> head net space total]} {
    set name [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]
    set clock_net [regexp $clock_pattern $name]
    if {$clock_net} {
      set line "$head$net$space[expr {$total * $factor}]"
      incr scaled
    }
  } elseif {[string index $line 0] eq "*"} {
    regexp {^\S+} $line section
  } elseif {$clock_net && $section eq "*CAP" && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
    set line "$head[expr {$value * $factor}]"
  }
  puts $output $line
}
close $input
close $output
if {$scaled == 0} {
  puts stderr "scale_clock_spef: no clock net in $source"
  exit 1
}
puts "scale_clock_spef: $scaled clock nets scaled by $factor"
