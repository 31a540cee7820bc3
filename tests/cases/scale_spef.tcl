# A level's SPEF with every resistance and capacitance scaled, a bad
# input that the flat timing check must fail

# tclsh scale_spef.tcl SOURCE FACTOR TARGET
lassign $argv source factor target
set input [open $source r]
set output [open $target w]
set section ""
while {[gets $input line] >= 0} {
  if {[regexp {^(\*D_NET\s+\S+\s+)(\S+)} $line -> head total]} {
    set line "$head[expr {$total * $factor}]"
  } elseif {[string index $line 0] eq "*"} {
    regexp {^\S+} $line section
  } elseif {$section in {*CAP *RES} && [regexp {^(\d+\s.*\s)(\S+)\s*$} $line -> head value]} {
    set line "$head[expr {$value * $factor}]"
  }
  puts $output $line
}
close $input
close $output
