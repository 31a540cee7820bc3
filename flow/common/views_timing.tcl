# Timing of a level from its hand-off views at one corner: annotation of
# the netlist by the SPEF and, at the top, the worst setup and hold slack
# through each port of the hardened tile, which stands as its Liberty

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)
read_spef $::env(VIEWS_SPEF)
if {$::env(VIEWS_SDC) ne ""} {
  read_sdc $::env(VIEWS_SDC)
  read_spef $::env(VIEWS_SPEF)
}

set out [open $::env(VIEWS_TIMING_OUT) w]
puts $out "design $::env(VIEWS_DESIGN) corner $::env(VIEWS_CORNER)"

# Annotation
# Tie cells and outputs that drive nothing have no wire to extract.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set unloaded 0
set listed 0
set found 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $name -> count]} {
    incr found $count
    continue
  }
  if {$name eq ""} {
    continue
  }
  incr listed
  set pin [get_pins -quiet [string map {\\ {}} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {[llength $loads] == 0 || [string match "TIE*" [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr unloaded
  } else {
    lappend missing $name
  }
}
if {$listed != $found} {
  error "annotation report lists $listed drivers against $found counted"
}
puts $out "annotation [llength $missing] missing $unloaded unloaded"
foreach name $missing {
  puts $out "missing $name"
}

# Worst slack through each port of the tile copies, as flat timing
# reports it
if {$::env(VIEWS_BOUNDARY_CELL) ne ""} {
  # A path through the model's clock pin is its clock-to-output arc,
  # which flat timing sees as a path from a register inside the tile, so
  # the clock pins are left out.
  set tile_pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(VIEWS_BOUNDARY_CELL)" *]] {
    if {![sta::is_clock $pin]} {
      lappend tile_pins [get_full_name $pin]
    }
  }
  if {[llength $tile_pins] == 0} {
    error "no instance of $::env(VIEWS_BOUNDARY_CELL) in $::env(VIEWS_DESIGN)"
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "no $check path timed"
    }
    puts $out [format "worst %s %.1f" $check [get_property [lindex $paths 0] slack]]
    foreach name $tile_pins {
      set pin [get_pins [string map {[ \\[ ] \\]} $name]]
      foreach path [find_timing_paths -through $pin -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $out [format "boundary %s %.1f %s %s %s %s %s" $check [get_property $path slack] $name \
          [get_property $pin direction] [get_name [get_property $path endpoint_clock]] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
    }
  }
}
puts $out "end"
close $out
